`timescale 1ns/1ps

module brx_reset_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_OFFSET = 3.1;       // keeps the two clocks' edges apart
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 24;       // pclk cycles until the crossings are up
  localparam int IDLE_CYCLES = 600;
  localparam int READ_TIMEOUT = 64;
  localparam logic [12:0] CORE_STATUS = 13'h040;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        sym_valid = 1'b0;
  logic [7:0]  sym_i = '0;
  logic [7:0]  sym_q = '0;
  logic        sym_ready;
  logic        lc_window = 1'b0;
  logic        lc_ack_req;
  logic        dm_valid;
  logic [15:0] dm_freq;
  logic [15:0] dm_phase;
  logic [6:0]  dm_mode;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  brx dut (.*);

  // KNOWN-VALUE MONITORS
  logic checking = 1'b0;
  int   core_samples = 0;
  int   apb_samples = 0;
  int   unknown = 0;
  int   ready_high = 0;

  task automatic report(string name, logic [31:0] value);
    unknown++;
    if (unknown <= 10) begin
      $display("%0.1f ns: %s is %0b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(sym_ready)) report("sym_ready", sym_ready);
      if (sym_ready === 1'b1) ready_high++;
      if ($isunknown(lc_ack_req)) report("lc_ack_req", lc_ack_req);
      if ($isunknown(dm_valid)) report("dm_valid", dm_valid);
      if ($isunknown(dm_freq)) report("dm_freq", dm_freq);
      if ($isunknown(dm_phase)) report("dm_phase", dm_phase);
      if ($isunknown(dm_mode)) report("dm_mode", dm_mode);
      if ($isunknown(scan_out)) report("scan_out", scan_out);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report("apb_pslverr", apb_pslverr);
      if ($isunknown(apb_irq)) report("apb_irq", apb_irq);
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) report("apb_prdata", apb_prdata);
    end
  end

  logic [31:0] read_data;
  logic        read_error;
  int          wait_states;
  bit          read_done;
  realtime     check_start;
  realtime     rst_n_release;

  initial begin
    // RESET FROM AN UNKNOWN STATE
    // Every register starts unknown. The resets are asserted at time 0, as at
    // power-up, because the design's assertions are disabled only by a low
    // reset and fire on an unknown one.
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1 checking = 1'b1;
    check_start = $realtime;
    repeat (RESET_CYCLES) @(posedge pclk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    rst_n_release = $realtime;
    repeat (3) @(posedge pclk);
    #(PCLK_PERIOD / 4) presetn = 1'b1;
    $display("checks from %0.1f ns, rst_n released at %0.1f ns, presetn at %0.1f ns", check_start, rst_n_release,
             $realtime);
    repeat (SETTLE_CYCLES) @(posedge pclk);

    // IDLE
    repeat (IDLE_CYCLES) @(posedge clk);

    // ONE APB READ OF A CORE-BACKED REGISTER
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = CORE_STATUS;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    wait_states = 0;
    read_done = 0;
    while (!read_done && wait_states < READ_TIMEOUT) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        read_done = 1;
        read_data = apb_prdata;
        read_error = apb_pslverr;
      end else begin
        wait_states++;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    if (!read_done) begin
      $display("CORE_STATUS read got no pready in %0d cycles", READ_TIMEOUT);
      unknown++;
    end else begin
      $display("CORE_STATUS read: %h, pslverr %b, %0d wait states", read_data, read_error, wait_states);
    end

    // IDLE AFTER THE READ
    repeat (IDLE_CYCLES) @(posedge clk);

    checking = 1'b0;
    $display("samples: %0d clk, %0d pclk, %0d unknown, sym_ready high in %0d", core_samples, apb_samples, unknown,
             ready_high);
    if (unknown == 0 && read_done && ready_high > 2 * IDLE_CYCLES) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
