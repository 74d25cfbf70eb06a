// Unit testbench of the detector: plays the model's vectors and compares every detection.
module uwd_tb;

  localparam int DUTS = 5;
  localparam int COUNTS [DUTS] = '{4, 7, 8, 12, 16};
  localparam int CYCLES_MAX = 16384;
  localparam int DETECTIONS_MAX = 2048;
  localparam logic [31:0] END = 32'hFFFF_FFFF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        sym_valid = 1'b0;
  logic [7:0]  sym_i = '0;
  logic [7:0]  sym_q = '0;
  logic [10:0] sym_index = '0;
  logic [15:0] lambda = '0;
  logic [31:0] stimulus [4*CYCLES_MAX];
  string       folder;
  int          cycle = 0;
  bit          running = 1'b1;
  int          failures [DUTS];
  int          matched [DUTS];
  bit          complete [DUTS];

  always #6.25 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/unit/uwd";
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
  end

  // STIMULUS
  always @(posedge clk) begin
    if (running) begin
      if ($isunknown(stimulus[4*cycle]) || stimulus[4*cycle] == END) begin
        running <= 1'b0;
        rst_n <= 1'b1;
        restart <= 1'b0;
        sym_valid <= 1'b0;
      end else begin
        rst_n <= !stimulus[4*cycle][2];
        restart <= stimulus[4*cycle][1];
        sym_valid <= stimulus[4*cycle][0];
        sym_i <= stimulus[4*cycle+1][15:8];
        sym_q <= stimulus[4*cycle+1][7:0];
        sym_index <= stimulus[4*cycle+2][10:0];
        lambda <= stimulus[4*cycle+3][15:0];
      end
      cycle <= cycle + 1;
    end
  end

  // DETECTORS AND CHECKERS
  // At the edge that ends cycle c the checker sees the outputs of cycle c.
  for (genvar d = 0; d < DUTS; d++) begin : unit
    logic        detect;
    logic [3:0]  detect_bin;
    logic [10:0] detect_start;
    logic [31:0] expected [3*DETECTIONS_MAX];
    int          next = 0;

    brx_uwd #(
      .BINS (COUNTS[d])
    ) dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .restart      (restart),
      .sym_valid    (sym_valid),
      .sym_i        (sym_i),
      .sym_q        (sym_q),
      .sym_index    (sym_index),
      .lambda       (lambda),
      .detect       (detect),
      .detect_bin   (detect_bin),
      .detect_start (detect_start)
    );

    initial begin
      #1;
      $readmemh($sformatf("%s/expected_%0d.hex", folder, COUNTS[d]), expected);
    end

    always @(posedge clk) begin
      if (running && cycle > 0) begin
        if (expected[3*next] == 32'(cycle - 1)) begin
          if (detect !== 1'b1 || detect_bin !== expected[3*next+1][3:0] ||
              detect_start !== expected[3*next+2][10:0]) begin
            $display("BINS=%0d cycle %0d: detect %b bin %0d start %0d, expected bin %0d start %0d",
                     COUNTS[d], cycle - 1, detect, detect_bin, detect_start,
                     expected[3*next+1], expected[3*next+2]);
            failures[d] = failures[d] + 1;
          end else begin
            matched[d] = matched[d] + 1;
          end
          next <= next + 1;
        end else if (detect !== 1'b0) begin
          $display("BINS=%0d cycle %0d: detect %b bin %0d start %0d, none expected",
                   COUNTS[d], cycle - 1, detect, detect_bin, detect_start);
          failures[d] = failures[d] + 1;
        end
      end
    end

    assign complete[d] = !$isunknown(expected[0]) && expected[3*next] == END;
  end

  // RESULT
  initial begin
    bit pass;
    wait (!running);
    repeat (4) @(posedge clk);
    pass = !$isunknown(stimulus[0]);
    if (!pass) begin
      $display("no stimulus read from %s", folder);
    end
    for (int d = 0; d < DUTS; d++) begin
      $display("BINS=%0d: %0d detections matched, %0d failures", COUNTS[d], matched[d], failures[d]);
      if (!complete[d]) begin
        $display("BINS=%0d: expected detections missing", COUNTS[d]);
      end
      pass = pass && failures[d] == 0 && complete[d] && matched[d] > 0;
    end
    $display("%0d cycles", cycle);
    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(12.5 * (CYCLES_MAX + 100));
    $display("watchdog: stimulus did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
