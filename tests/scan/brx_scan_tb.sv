`timescale 1ns/1ps

module brx_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int SKEW = 7;                 // cycles between the patterns of neighbouring chains
  localparam int MARGIN = 64;

  // Chain lengths come from the netlist reader as +length0=N and so on
  int length [CHAINS];
  int longest;

  // PATTERN PHASES
  int alternate_end;
  int one_at;
  int ones_start;
  int zero_at;
  int cycles;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        sym_ready;
  logic        lc_ack_req;
  logic        dm_valid;
  logic [15:0] dm_freq;
  logic [15:0] dm_phase;
  logic [6:0]  dm_mode;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  brx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sym_valid   (1'b0),
    .sym_i       (8'd0),
    .sym_q       (8'd0),
    .sym_ready   (sym_ready),
    .lc_window   (1'b0),
    .lc_ack_req  (lc_ack_req),
    .dm_valid    (dm_valid),
    .dm_freq     (dm_freq),
    .dm_phase    (dm_phase),
    .dm_mode     (dm_mode),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (13'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // 0011 repeated, a single 1 in zeros, then a single 0 in ones
  function automatic logic pattern(int cycle);
    if (cycle < 0) begin
      return 1'b0;
    end
    if (cycle < alternate_end) begin
      return cycle[1];
    end
    if (cycle < ones_start) begin
      return cycle == one_at;
    end
    return cycle != zero_at;
  endfunction

  int errors [CHAINS];
  int compared [CHAINS];
  int one_seen [CHAINS];
  int zero_seen [CHAINS];
  int failures;

  initial begin
    // The shift mode holds test_mode at 1. A plusarg can drop it to show that
    // the check catches a reset synchronizer that is not bypassed.
    test_mode = $test$plusargs("no_test_mode") ? 1'b0 : 1'b1;
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("chain %0d: no length given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    alternate_end = longest + SKEW * CHAINS + MARGIN;
    one_at = 2 * alternate_end;
    ones_start = 3 * alternate_end;
    zero_at = 4 * alternate_end;
    cycles = 5 * alternate_end;

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      one_seen[chain] = -1;
      zero_seen[chain] = -1;
    end

    // SHIFT AND COMPARE
    // A bit driven before rising edge n leaves the chain before rising edge n plus its length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int start;
        logic expected;
        start = cycle - length[chain];
        expected = pattern(start - SKEW * chain);
        if (start >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
          if (cycle > one_at && cycle < ones_start && scan_out[chain] === 1'b1 && one_seen[chain] < 0) begin
            one_seen[chain] = cycle - one_at - SKEW * chain;
          end
          if (cycle > zero_at && scan_out[chain] === 1'b0 && zero_seen[chain] < 0) begin
            zero_seen[chain] = cycle - zero_at - SKEW * chain;
          end
        end
        scan_in[chain] = pattern(cycle - SKEW * chain);
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, single 1 out after %0d, single 0 out after %0d, %0d bits compared, %0d errors",
               chain, length[chain], one_seen[chain], zero_seen[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || one_seen[chain] != length[chain] || zero_seen[chain] != length[chain]) begin
        failures++;
      end
    end
    $display("shift cycles %0d at %0.0f ns, test_mode %b", cycles, PERIOD, test_mode);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
