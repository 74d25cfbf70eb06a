// Behavioural model of the 512x32 dual-port SRAM macro with the macro's pins and read timing, and checks of its use.
package brx_sram_check_pkg;

  localparam int MAX_BANKS = 8;

  // Set by the testbench
  logic  checking = 1'b0;                 // the first reset has acted
  logic  idle = 1'b0;                     // every bank must be deselected on both ports

  // Set by the models
  int    banks = 0;                       // model instances so far
  string bank_name [MAX_BANKS];
  real   last_read_time = -1.0;           // latest port 1 read of any bank
  int    last_read_banks = 0;             // banks read at that time
  int    last_reader = -1;

endpackage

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

  // CHECKS
  // A word read and written at one edge is undefined in the macro, and
  // banks must be deselected while the testbench declares the receiver
  // idle. Nothing is judged until the testbench sets checking.
  import brx_sram_check_pkg::*;

  int          index = -1;
  string       name = "";
  real         write_time = -1.0;
  logic        write_on = 1'b0;
  logic [8:0]  write_address = '0;
  real         read_time = -1.0;
  logic        read_on = 1'b0;
  logic [8:0]  read_address = '0;
  logic        write_clocked = 1'b0;      // port 0 has had an edge since the first reset

  // Names are kept from the macro instance on, as in u_bank0.u_macro
  initial begin
    name = $sformatf("%m");
    for (int k = 0; k + 4 <= name.len(); k++) begin
      if (name.substr(k, k + 3) == "dut.") begin
        name = name.substr(k + 4, name.len() - 1);
        break;
      end
    end
    index = banks;
    banks = banks + 1;
    if (index < MAX_BANKS)
      bank_name[index] = name;
  end

  task automatic complain(string text);
    $display("BENCH FAIL sram: %s (%s, %0t ps)", text, name, $time);
    $error("sram: %s", text);
    $finish;
  endtask

  // Both edges keep what they sampled with their time. Whichever block wakes
  // second at a shared time compares the two, so the order in which the
  // simulator runs them does not matter.
  task automatic compare_ports();
    if (checking && write_time == read_time && write_on && read_on && write_address == read_address)
      complain($sformatf("port 0 writes and port 1 reads address %03h at one edge", write_address));
  endtask

  // A flop whose asynchronous reset starts low in a two-state simulation
  // sees no reset edge, so csb0 keeps its random start value until the
  // capture gate first opens. Its level is judged only after that edge.
  task automatic check_idle();
    if (checking && idle && (csb1 !== 1'b1 || (write_clocked && csb0 !== 1'b1)))
      complain($sformatf("selected while the receiver is idle (csb0 %b, csb1 %b, addr1 %03h)", csb0, csb1, addr1));
  endtask

  always @(posedge clk0) begin
    write_time = $realtime;
    write_on = !csb0 && !web0;
    write_address = addr0;
    write_clocked = checking;
    compare_ports();
    check_idle();
  end

  always @(posedge clk1) begin
    read_time = $realtime;
    read_on = !csb1;
    read_address = addr1;
    if (checking && read_on) begin
      if (last_read_time != read_time) begin
        last_read_time = read_time;
        last_read_banks = 0;
      end
      last_read_banks = last_read_banks + 1;
      last_reader = index;
    end
    compare_ports();
    check_idle();
  end

endmodule
