// Processing unit, which gives the frequency, phase and mode of a burst read behind the write pointer.
module brx_process #(parameter int BINS = 8) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [10:0] uw_start,
  input  logic [3:0]  bin,
  input  logic [10:0] written,
  input  logic [15:0] qthresh,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        done,
  output logic [15:0] freq,
  output logic [15:0] phase,
  output logic [6:0]  mode,
  output logic        ack
);

  localparam logic [10:0] PILOT_END = 11'd1088;     // first offset after the pilot
  localparam logic [10:0] BURST_END = 11'd1216;
  localparam logic [8:0]  PILOT_QUADS = 9'd272;
  localparam logic [8:0]  HEADER_QUADS = 9'd32;

  typedef enum logic [2:0] {
    IDLE,
    FREQUENCY_PASS,
    PREPARE,
    HEADER_PASS,
    FINISH
  } state_t;

  state_t state;
  logic   clear;

  assign clear = start | abort;

  // BIN STEPS
  // Phase step of bin b over one block, round(2^20 (2b - B + 1) / 5B) turns, half away from zero.
  function automatic logic [19:0] bin_step_of(int bin_count, int b);
    int v;
    int magnitude;
    v = 2 * b - bin_count + 1;
    magnitude = ((v < 0 ? -v : v) * (1 << 21) + 5 * bin_count) / (10 * bin_count);
    return 20'(v < 0 ? -magnitude : magnitude);
  endfunction

  logic [19:0] bin_steps [16];

  for (genvar b = 0; b < 16; b++) begin : g_bin
    assign bin_steps[b] = bin_step_of(BINS, b);
  end

  // START COPY
  logic [10:0]        burst_start;
  logic [1:0]         skew;
  logic signed [19:0] bin_step;

  assign skew = burst_start[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start <= '0;
      bin_step <= '0;
    end else if (start && !abort) begin
      burst_start <= uw_start;
      bin_step <= bin_steps[bin];
    end
  end

  // READS
  // A quad is read once the written count covers every burst symbol in it, used or not, so
  // that no word is read in the cycle that capture writes it. The header pass reads at most
  // one quad in four cycles, the rate of its derotation.
  logic        header_pass;
  logic [8:0]  read_addr;
  logic [8:0]  reads_left;
  logic [10:0] need;
  logic [10:0] need_limit;
  logic [1:0]  pace;
  logic        issue;
  logic        phase_valid;
  logic        header_done;

  assign issue = (state == FREQUENCY_PASS || state == HEADER_PASS)
                 && reads_left != 9'd0 && written >= need && pace == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      header_pass <= 1'b0;
      read_addr <= '0;
      reads_left <= '0;
      need <= '0;
      need_limit <= '0;
      pace <= '0;
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else if (abort) begin
      state <= IDLE;
      header_pass <= 1'b0;
      reads_left <= '0;
      pace <= '0;
      rd_en <= 1'b0;
    end else if (start) begin
      state <= FREQUENCY_PASS;
      header_pass <= 1'b0;
      read_addr <= uw_start[10:2];
      reads_left <= PILOT_QUADS + 9'(uw_start[1:0] != 2'd0);
      need <= 11'd4 - 11'(uw_start[1:0]);
      need_limit <= BURST_END;
      pace <= '0;
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue;
      if (issue) begin
        rd_addr <= read_addr;
        read_addr <= read_addr + 9'd1;
        reads_left <= reads_left - 9'd1;
        need <= need + 11'd4 > need_limit ? need_limit : need + 11'd4;
        if (header_pass)
          pace <= 2'd3;
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      case (state)
        FREQUENCY_PASS: begin
          if (reads_left == 9'd0)
            state <= PREPARE;
        end
        PREPARE: begin
          if (phase_valid) begin
            state <= HEADER_PASS;
            header_pass <= 1'b1;
            read_addr <= burst_start[10:2] + PILOT_QUADS;
            reads_left <= HEADER_QUADS + 9'(skew != 2'd0);
            need <= PILOT_END + 11'd4 - 11'(skew);
            need_limit <= BURST_END;
          end
        end
        HEADER_PASS: begin
          if (reads_left == 9'd0)
            state <= FINISH;
        end
        FINISH: begin
          if (header_done)
            state <= IDLE;
        end
        default: ;
      endcase
    end
  end

  // READ DATA
  // Data returns three cycles after rd_en. Returns of reads issued before an abort or start
  // are dropped.
  logic [2:0]  pending;
  logic        accept;
  logic        prime;
  logic [63:16] previous;
  logic        quad_valid;
  logic [63:0] quad;

  assign accept = rd_valid & pending[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else if (clear)
      pending <= '0;
    else
      pending <= {pending[1:0], rd_en};
  end

  // ALIGNMENT
  // With the UW start at skew s in its quad, burst quad q is lanes s..3 of one read and
  // lanes 0..s-1 of the next, so the first read of a pass only primes when s > 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime <= 1'b0;
      quad_valid <= 1'b0;
    end else if (clear) begin
      prime <= uw_start[1:0] != 2'd0;
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= accept & ~prime;
      if (accept)
        prime <= 1'b0;
      else if (state == PREPARE && phase_valid)
        prime <= skew != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      previous <= rd_data[63:16];
      case (skew)
        2'd1: quad <= {rd_data[15:0], previous[63:16]};
        2'd2: quad <= {rd_data[31:0], previous[63:32]};
        2'd3: quad <= {rd_data[47:0], previous[63:48]};
        default: quad <= rd_data;
      endcase
    end
  end

  // UNITS
  logic               freq_cordic_valid;
  logic               freq_cordic_vector;
  logic signed [15:0] freq_cordic_x;
  logic signed [15:0] freq_cordic_y;
  logic        [15:0] freq_cordic_z;
  logic        [1:0]  freq_cordic_tag;
  logic               phase_cordic_valid;
  logic               phase_cordic_vector;
  logic signed [15:0] phase_cordic_x;
  logic signed [15:0] phase_cordic_y;
  logic        [15:0] phase_cordic_z;
  logic        [1:0]  phase_cordic_tag;
  logic               result_valid;
  logic signed [15:0] result_x;
  logic signed [15:0] result_y;
  logic        [15:0] result_z;
  logic        [1:0]  result_tag;
  logic               store_pop;
  logic signed [9:0]  store_re;
  logic signed [9:0]  store_im;
  logic               step_valid;
  logic signed [19:0] step;
  logic        [15:0] freq_word;
  logic        [15:0] phase_word;
  logic        [6:0]  header_mode;
  logic               header_ack;

  brx_freq u_freq (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .bin_step      (bin_step),
    .quad_valid    (quad_valid & ~header_pass),
    .quad          (quad),
    .cordic_valid  (freq_cordic_valid),
    .cordic_vector (freq_cordic_vector),
    .cordic_x      (freq_cordic_x),
    .cordic_y      (freq_cordic_y),
    .cordic_z      (freq_cordic_z),
    .cordic_tag    (freq_cordic_tag),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_x      (result_x),
    .result_y      (result_y),
    .result_z      (result_z),
    .store_pop     (store_pop),
    .store_re      (store_re),
    .store_im      (store_im),
    .step_valid    (step_valid),
    .step          (step),
    .freq          (freq_word)
  );

  brx_phase u_phase (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .step_valid    (step_valid),
    .step          (step),
    .store_pop     (store_pop),
    .store_re      (store_re),
    .store_im      (store_im),
    .header_valid  (quad_valid & header_pass),
    .header_quad   (quad),
    .cordic_valid  (phase_cordic_valid),
    .cordic_vector (phase_cordic_vector),
    .cordic_x      (phase_cordic_x),
    .cordic_y      (phase_cordic_y),
    .cordic_z      (phase_cordic_z),
    .cordic_tag    (phase_cordic_tag),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_x      (result_x),
    .result_y      (result_y),
    .result_z      (result_z),
    .phase_valid   (phase_valid),
    .phase         (phase_word)
  );

  // The two units never request in the same cycle, because the phase unit starts after the step.
  brx_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (clear),
    .in_valid  (freq_cordic_valid | phase_cordic_valid),
    .in_vector (freq_cordic_valid ? freq_cordic_vector : phase_cordic_vector),
    .in_x      (freq_cordic_valid ? freq_cordic_x : phase_cordic_x),
    .in_y      (freq_cordic_valid ? freq_cordic_y : phase_cordic_y),
    .in_z      (freq_cordic_valid ? freq_cordic_z : phase_cordic_z),
    .in_tag    (freq_cordic_valid ? freq_cordic_tag : phase_cordic_tag),
    .out_valid (result_valid),
    .out_x     (result_x),
    .out_y     (result_y),
    .out_z     (result_z),
    .out_tag   (result_tag)
  );

  brx_header u_header (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .soft_valid (result_valid && result_tag == 2'd2),
    .soft_value (result_x[15:7]),
    .qthresh    (qthresh),
    .done       (header_done),
    .mode       (header_mode),
    .ack        (header_ack)
  );

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      freq <= '0;
      phase <= '0;
      mode <= '0;
      ack <= 1'b0;
    end else begin
      done <= state == FINISH && header_done && !clear;
      if (state == FINISH && header_done && !clear) begin
        freq <= freq_word;
        phase <= phase_word;
        mode <= header_mode;
        ack <= header_ack;
      end
    end
  end

  // CHECKS
  // Every burst symbol of a read quad lies below the written count.
  logic [10:0] read_offset [4];
  logic [3:0]  read_allowed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_offset[k] = {rd_addr, 2'(k)} - burst_start;
      read_allowed[k] = read_offset[k] >= BURST_END || read_offset[k] < written;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !rd_en || &read_allowed);
  assert property (@(posedge clk) disable iff (!rst_n) !pending[2] || clear || rd_valid);

endmodule
