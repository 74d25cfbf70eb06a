// Unique-word detector over the Doppler bins, with its window, peak search and threshold test.
module brx_uwd
  import brx_pkg::*;
#(
  parameter int BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        sym_valid,
  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q,
  input  logic [10:0] sym_index,
  input  logic [15:0] lambda,
  output logic        detect,
  output logic [3:0]  detect_bin,
  output logic [10:0] detect_start
);

  localparam int GROUPS = (BINS + 3) / 4;   // segment sum copies, four bins each
  localparam int STAGES = 10;               // window valid stages before detect

  logic signed [8:0]  symbol_i;
  logic signed [8:0]  symbol_q;
  logic signed [8:0]  plus_in;
  logic signed [8:0]  minus_in;
  logic signed [8:0]  window_plus [UW_SYMBOLS];
  logic signed [8:0]  window_minus [UW_SYMBOLS];
  logic signed [8:0]  leaving_plus;
  logic signed [8:0]  leaving_minus;
  logic        [6:0]  fill;                 // symbols since the flush, up to 64
  logic               symbol_taken;
  logic               symbol_fresh;
  logic               symbol_drop;
  logic        [15:0] symbol_lambda;
  logic        [STAGES:1] window_valid;
  logic        [10:0] start [STAGES];
  logic signed [12:0] segment_real [8];
  logic signed [12:0] segment_imag [8];
  logic signed [12:0] negated_real [8];
  logic [GROUPS-1:0]  copy_swap;            // second half, one flag per group
  logic [GROUPS-1:0][7:0][12:0] copy_cos;
  logic [GROUPS-1:0][7:0][12:0] copy_sin;
  logic        [29:0] bin_metric [16];     // zero above the last bin
  logic        [29:0] level1_metric [8];
  logic        [3:0]  level1_bin [8];
  logic        [29:0] level2_metric [4];
  logic        [3:0]  level2_bin [4];
  logic        [29:0] held_metric [4];
  logic        [3:0]  held_bin [4];
  logic        [29:0] level3_metric [2];
  logic        [3:0]  level3_bin [2];
  logic        [29:0] level4_metric;
  logic        [3:0]  level4_bin;
  logic        [29:0] peak_metric;
  logic        [3:0]  peak_bin;
  logic        [27:0] threshold;
  logic               detect_next;

  // WINDOW
  // Symbols are stored as P = I + Q and M = I - Q, which halves the segment
  // adders, since every product with a UW symbol is plus or minus P or M.
  assign symbol_i = {sym_i[7], sym_i};
  assign symbol_q = {sym_q[7], sym_q};
  assign plus_in = symbol_i + symbol_q;
  assign minus_in = symbol_i - symbol_q;

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      for (int k = 0; k < UW_SYMBOLS - 1; k++) begin
        window_plus[k] <= window_plus[k+1];
        window_minus[k] <= window_minus[k+1];
      end
      window_plus[UW_SYMBOLS-1] <= plus_in;
      window_minus[UW_SYMBOLS-1] <= minus_in;
      leaving_plus <= window_plus[0];
      leaving_minus <= window_minus[0];
    end
  end

  // FILL AND FLUSH
  // A symbol in the cycle of restart is the first symbol of the new window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (restart) begin
      fill <= {6'd0, sym_valid};
    end else if (sym_valid && fill != 7'(UW_SYMBOLS)) begin
      fill <= fill + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_taken <= 1'b0;
      symbol_fresh <= 1'b0;
      symbol_drop <= 1'b0;
      window_valid <= '0;
    end else begin
      symbol_taken <= sym_valid;
      symbol_fresh <= restart || fill == 7'd0;
      symbol_drop <= !restart && fill == 7'(UW_SYMBOLS);
      window_valid[1] <= sym_valid && !restart && fill >= 7'(UW_SYMBOLS - 1);
      for (int k = 2; k <= STAGES; k++) begin
        window_valid[k] <= window_valid[k-1] && !restart;
      end
    end
  end

  always_ff @(posedge clk) begin
    symbol_lambda <= lambda;
    start[0] <= sym_index - 11'(UW_SYMBOLS - 1);
    for (int k = 1; k < STAGES; k++) begin
      start[k] <= start[k-1];
    end
  end

  symbol_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(sym_valid && symbol_taken));

  // SEGMENT SUMS
  for (genvar m = 0; m < 8; m++) begin : segment
    brx_uwd_segment #(
      .SEGMENT (m)
    ) u_segment (
      .clk      (clk),
      .plus     (window_plus[8*m +: 8]),
      .minus    (window_minus[8*m +: 8]),
      .sum_real (segment_real[m]),
      .sum_imag (segment_imag[m])
    );

    assign negated_real[m] = -segment_real[m];
  end

  // COPIES FOR THE BIN GROUPS
  // The segment sums hold for two cycles. The bins take (S_real, S_imag) in
  // the first and (S_imag, -S_real) in the second, which gives the imaginary
  // part of C_b from the same constant rotation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_swap <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        copy_swap[g] <= window_valid[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < 8; m++) begin
        copy_cos[g][m] <= copy_swap[g] ? segment_imag[m] : segment_real[m];
        copy_sin[g][m] <= copy_swap[g] ? negated_real[m] : segment_imag[m];
      end
    end
  end

  // BINS
  for (genvar b = 0; b < BINS; b++) begin : bin
    brx_uwd_bin #(
      .BINS (BINS),
      .BIN  (b)
    ) u_bin (
      .clk         (clk),
      .cos_operand (copy_cos[b/4]),
      .sin_operand (copy_sin[b/4]),
      .second_half (window_valid[6]),
      .metric      (bin_metric[b])
    );
  end

  for (genvar b = BINS; b < 16; b++) begin : unused
    assign bin_metric[b] = '0;
  end

  // ENERGY
  brx_uwd_energy u_energy (
    .clk       (clk),
    .load      (symbol_taken),
    .fresh     (symbol_fresh),
    .drop      (symbol_drop),
    .new_plus  (window_plus[UW_SYMBOLS-1]),
    .new_minus (window_minus[UW_SYMBOLS-1]),
    .old_plus  (leaving_plus),
    .old_minus (leaving_minus),
    .lambda    (symbol_lambda),
    .threshold (threshold)
  );

  // PEAK SEARCH
  // Pairs are compared in bin order and the right one wins only when larger,
  // so ties go to the lower bin and the zero entries above the last bin never
  // win. Levels 1 and 2 share a cycle, as do 3 and 4.
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      if (bin_metric[2*n+1] > bin_metric[2*n]) begin
        level1_metric[n] = bin_metric[2*n+1];
        level1_bin[n] = 4'(2*n + 1);
      end else begin
        level1_metric[n] = bin_metric[2*n];
        level1_bin[n] = 4'(2*n);
      end
    end

    for (int n = 0; n < 4; n++) begin
      if (level1_metric[2*n+1] > level1_metric[2*n]) begin
        level2_metric[n] = level1_metric[2*n+1];
        level2_bin[n] = level1_bin[2*n+1];
      end else begin
        level2_metric[n] = level1_metric[2*n];
        level2_bin[n] = level1_bin[2*n];
      end
    end
  end

  always_ff @(posedge clk) begin
    held_metric <= level2_metric;
    held_bin <= level2_bin;
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      if (held_metric[2*n+1] > held_metric[2*n]) begin
        level3_metric[n] = held_metric[2*n+1];
        level3_bin[n] = held_bin[2*n+1];
      end else begin
        level3_metric[n] = held_metric[2*n];
        level3_bin[n] = held_bin[2*n];
      end
    end

    if (level3_metric[1] > level3_metric[0]) begin
      level4_metric = level3_metric[1];
      level4_bin = level3_bin[1];
    end else begin
      level4_metric = level3_metric[0];
      level4_bin = level3_bin[0];
    end
  end

  always_ff @(posedge clk) begin
    peak_metric <= level4_metric;
    peak_bin <= level4_bin;
  end

  // THRESHOLD TEST
  // metric * 2^10 > lambda * 2E is the same as metric > floor(lambda * 2E / 2^10).
  assign detect_next = window_valid[STAGES] && !restart && peak_metric > 30'(threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect <= 1'b0;
      detect_bin <= '0;
      detect_start <= '0;
    end else begin
      detect <= detect_next;
      if (detect_next) begin
        detect_bin <= peak_bin;
        detect_start <= start[STAGES-1];
      end
    end
  end

endmodule
