// Phase estimator and header derotator.
module brx_phase (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               step_valid,
  input  logic signed [19:0] step,           // 2^-20 turns a block
  output logic               store_pop,
  input  logic signed [9:0]  store_re,
  input  logic signed [9:0]  store_im,
  input  logic               header_valid,
  input  logic        [63:0] header_quad,    // four header symbols, symbol k in [16k+15:16k]
  output logic               cordic_valid,
  output logic               cordic_vector,
  output logic signed [15:0] cordic_x,
  output logic signed [15:0] cordic_y,
  output logic        [15:0] cordic_z,
  output logic        [1:0]  cordic_tag,
  input  logic               result_valid,
  input  logic        [1:0]  result_tag,
  input  logic signed [15:0] result_x,
  input  logic signed [15:0] result_y,
  input  logic        [15:0] result_z,
  output logic               phase_valid,
  output logic        [15:0] phase           // 2^-16 turns at burst offset 1216
);

  localparam logic [1:0] TAG_PHASE = 2'd1;
  localparam logic [1:0] TAG_HEADER = 2'd2;
  localparam logic [1:0] TAG_VECTOR = 2'd3;
  localparam int BLOCKS = 68;
  localparam int PHASE_REFERENCE = 2417;    // 2 x (1216 - 7.5)

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    COLLECT,
    NORMALIZE,
    VECTOR,
    REFERENCE,
    OFFSET,
    HEADER
  } state_t;

  state_t             state;
  logic [6:0]         issued;
  logic [6:0]         collected;
  logic signed [19:0] block_step;
  logic [19:0]        block_angle;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;
  logic               sum_fits;
  logic signed [15:0] gamma;
  logic [24:0]        step_product;
  logic [24:0]        reference;
  logic [24:0]        header_angle;          // minus the derotation angle, 2^-25 turns
  logic [15:0]        header_lanes [4];
  logic [2:0]         header_left;

  assign store_pop = state == ROTATE;
  assign sum_fits = (sum_re[21:13] == '0 || sum_re[21:13] == '1)
                    && (sum_im[21:13] == '0 || sum_im[21:13] == '1);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      issued <= '0;
      collected <= '0;
      cordic_valid <= 1'b0;
      phase_valid <= 1'b0;
      header_left <= '0;
    end else if (clear) begin
      state <= IDLE;
      issued <= '0;
      collected <= '0;
      cordic_valid <= 1'b0;
      phase_valid <= 1'b0;
      header_left <= '0;
    end else begin
      cordic_valid <= 1'b0;
      phase_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (step_valid)
            state <= ROTATE;
        end
        ROTATE: begin
          cordic_valid <= 1'b1;
          issued <= issued + 7'd1;
          if (issued == 7'(BLOCKS - 1))
            state <= COLLECT;
        end
        COLLECT: begin
          if (collected == 7'(BLOCKS))
            state <= NORMALIZE;
        end
        NORMALIZE: begin
          if (sum_fits) begin
            cordic_valid <= 1'b1;
            state <= VECTOR;
          end
        end
        VECTOR: begin
          if (result_valid && result_tag == TAG_VECTOR)
            state <= REFERENCE;
        end
        REFERENCE:
          state <= OFFSET;
        OFFSET: begin
          phase_valid <= 1'b1;
          state <= HEADER;
        end
        default: begin
          if (header_valid)
            header_left <= 3'd4;
          else if (header_left != 3'd0)
            header_left <= header_left - 3'd1;
          cordic_valid <= header_left != 3'd0;
        end
      endcase
      if (result_valid && result_tag == TAG_PHASE)
        collected <= collected + 7'd1;
    end
  end

  // PHASE STEP
  always_ff @(posedge clk) begin
    if (step_valid)
      block_step <= step;
    if (state == IDLE)
      block_angle <= '0;
    else if (state == ROTATE)
      block_angle <= block_angle - block_step;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (state == NORMALIZE) begin
      if (!sum_fits) begin
        sum_re <= sum_re >>> 1;
        sum_im <= sum_im >>> 1;
      end
    end else if (result_valid && result_tag == TAG_PHASE) begin
      sum_re <= sum_re + 22'(result_x);
      sum_im <= sum_im + 22'(result_y);
    end
  end

  // PHASE AT THE HEADER END
  // The sum's angle holds at the centre of block 0, offset 7.5, so the step carries it to
  // offset 1216. Angles here are in 2^-25 turns.
  always_ff @(posedge clk) begin
    if (state == VECTOR)
      gamma <= signed'(result_z);
    if (state == REFERENCE) begin
      step_product <= 25'(block_step) * 25'(PHASE_REFERENCE);
    end
    if (state == OFFSET) begin
      reference <= {gamma, 9'd0} + step_product;
    end
  end

  assign phase = 16'((reference + 25'd256) >> 9);

  // HEADER DEROTATION
  // Header symbol k (offset 1088 + k) is turned by -(phase at 1088 + k, plus 1/8 turn), so
  // that the real part of the result is the projection on the diagonal.
  always_ff @(posedge clk) begin
    if (state == HEADER && phase_valid)
      header_angle <= (25'(block_step) <<< 8) - reference - 25'h0400000;
    else if (header_left != 3'd0)
      header_angle <= header_angle - (25'(block_step) <<< 1);
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      for (int k = 0; k < 4; k++)
        header_lanes[k] <= header_quad[16*k +: 16];
    end else if (header_left != 3'd0) begin
      for (int k = 0; k < 3; k++)
        header_lanes[k] <= header_lanes[k+1];
    end
  end

  // A header quad never arrives before the previous one is sent on.
  assert property (@(posedge clk) disable iff (!rst_n) !header_valid || header_left <= 3'd1);

  // CORDIC REQUESTS
  always_ff @(posedge clk) begin
    case (state)
      ROTATE: begin
        cordic_vector <= 1'b0;
        cordic_tag <= TAG_PHASE;
        cordic_x <= 16'(store_re) <<< 5;
        cordic_y <= 16'(store_im) <<< 5;
        cordic_z <= block_angle[19:4];
      end
      HEADER: begin
        cordic_vector <= 1'b0;
        cordic_tag <= TAG_HEADER;
        cordic_x <= 16'(signed'(header_lanes[0][15:8])) <<< 6;
        cordic_y <= 16'(signed'(header_lanes[0][7:0])) <<< 6;
        cordic_z <= header_angle[24:9];
      end
      default: begin
        cordic_vector <= 1'b1;
        cordic_tag <= TAG_VECTOR;
        cordic_x <= 16'(signed'(sum_re[13:0]));
        cordic_y <= 16'(signed'(sum_im[13:0]));
        cordic_z <= '0;
      end
    endcase
  end

endmodule
