// Behavioural model of the 512x32 dual-port SRAM macro with the macro's pins and read timing.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  // INPUT REGISTERS
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #1 'x;
  end

  // WRITE AND READ AT THE FALLING EDGE
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_reg[lane]) begin
          memory[addr0_reg][lane*8 +: 8] <= din0_reg[lane*8 +: 8];
        end
      end
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #3 memory[addr1_reg];
    end
  end

  assign dout0 = 'x;

endmodule
