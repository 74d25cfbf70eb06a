// One burst-buffer bank, the 512x32 macro with its port 1 read register at the pins.
module brx_sram (
  input  logic        rst_n,

  // PORT 0, WRITE ONLY, CAPTURE GATE
  input  logic        write_clk,
  input  logic        write_csb,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,

  // PORT 1, READ, ALWAYS-ON CLOCK
  input  logic        read_clk,
  input  logic        read_csb,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic        read_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_csb),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (read_csb),
    .addr1  (read_address),
    .dout1  (macro_dout)
  );

  // Read data is valid 3 ns after the falling edge, so it is registered at the
  // next rising edge right at the pins. The register loads only after a read,
  // because dout1 is unknown between reads.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= !read_csb;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

endmodule
