// Frequency estimator over the UW and pilot, with 16-symbol blocks and four lags.
module brx_freq
  import brx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic signed [19:0] bin_step,       // detected bin, 2^-20 turns a block
  input  logic               quad_valid,
  input  logic        [63:0] quad,           // burst offsets 4q .. 4q+3, symbol k in [16k+15:16k]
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
  input  logic               store_pop,
  output logic signed [9:0]  store_re,
  output logic signed [9:0]  store_im,
  output logic               step_valid,
  output logic signed [19:0] step,           // 2^-20 turns a block
  output logic        [15:0] freq            // 2^-16 turns a symbol
);

  localparam logic [1:0] TAG_BIN = 2'd0;
  localparam logic [1:0] TAG_VECTOR = 2'd3;
  localparam int BLOCKS = 68;
  localparam int LAG_SCALE = 26416;         // 2^16 x 262 / 650

  typedef enum logic [2:0] {
    COLLECT,
    NORMALIZE,
    VECTOR,
    SCALE,
    ADD_BIN,
    ROUND,
    FINISHED
  } state_t;

  state_t state;

  // REFERENCE SIGNS
  // Quads 0 to 15 hold the UW, the rest the pilot. The LFSR steps eight times a pilot quad,
  // and every output bit of those steps comes straight from the state.
  logic [8:0]  quad_count;
  logic [14:0] lfsr;
  logic [8:1]  pilot_bits;
  logic [3:0]  sign_i;
  logic [3:0]  sign_q;
  logic        uw_quad;

  assign uw_quad = quad_count < 9'd16;

  always_comb begin
    for (int t = 1; t <= 8; t++)
      pilot_bits[t] = lfsr[15-t] ^ lfsr[14-t];
    for (int k = 0; k < 4; k++) begin
      if (uw_quad) begin
        sign_i[k] = UW_I_SIGNS[{quad_count[3:0], 2'(k)}];
        sign_q[k] = UW_Q_SIGNS[{quad_count[3:0], 2'(k)}];
      end else begin
        sign_i[k] = pilot_bits[2*k+1];
        sign_q[k] = pilot_bits[2*k+2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_count <= '0;
      lfsr <= PILOT_SEED;
    end else if (clear) begin
      quad_count <= '0;
      lfsr <= PILOT_SEED;
    end else if (quad_valid) begin
      quad_count <= quad_count + 9'd1;
      if (!uw_quad)
        lfsr <= {lfsr[6:0], pilot_bits[1], pilot_bits[2], pilot_bits[3], pilot_bits[4],
                 pilot_bits[5], pilot_bits[6], pilot_bits[7], pilot_bits[8]};
    end
  end

  // MODULATION STRIP
  logic signed [9:0] strip_re [4];
  logic signed [9:0] strip_im [4];
  logic              strip_valid;
  logic              strip_first;
  logic              strip_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      strip_valid <= 1'b0;
    else
      strip_valid <= quad_valid & ~clear;
  end

  always_ff @(posedge clk) begin
    strip_first <= quad_count[1:0] == 2'd0;
    strip_last <= quad_count[1:0] == 2'd3;
    for (int k = 0; k < 4; k++) begin
      logic signed [9:0] i_part;
      logic signed [9:0] q_part;
      i_part = 10'(signed'(quad[16*k+8 +: 8]));
      q_part = 10'(signed'(quad[16*k +: 8]));
      strip_re[k] <= (sign_i[k] ? -i_part : i_part) + (sign_q[k] ? -q_part : q_part);
      strip_im[k] <= (sign_i[k] ? -q_part : q_part) + (sign_q[k] ? i_part : -i_part);
    end
  end

  // BLOCK SUMS
  logic signed [13:0] block_re;
  logic signed [13:0] block_im;
  logic               block_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_valid <= 1'b0;
    else
      block_valid <= strip_valid & strip_last & ~clear;
  end

  always_ff @(posedge clk) begin
    if (strip_valid) begin
      block_re <= (strip_first ? 14'sd0 : block_re)
                  + 14'(strip_re[0]) + 14'(strip_re[1]) + 14'(strip_re[2]) + 14'(strip_re[3]);
      block_im <= (strip_first ? 14'sd0 : block_im)
                  + 14'(strip_im[0]) + 14'(strip_im[1]) + 14'(strip_im[2]) + 14'(strip_im[3]);
    end
  end

  // BLOCK STORE
  // A shift register of the rounded block sums, oldest at entry 0, read out by the phase step.
  logic signed [9:0]  store_new_re;
  logic signed [9:0]  store_new_im;
  logic signed [9:0]  stored_re [BLOCKS];
  logic signed [9:0]  stored_im [BLOCKS];

  assign store_new_re = 10'((15'(block_re) + 15'sd8) >>> 4);
  assign store_new_im = 10'((15'(block_im) + 15'sd8) >>> 4);

  always_ff @(posedge clk) begin
    if (block_valid || store_pop) begin
      for (int n = 0; n < BLOCKS - 1; n++) begin
        stored_re[n] <= stored_re[n+1];
        stored_im[n] <= stored_im[n+1];
      end
      stored_re[BLOCKS-1] <= store_new_re;
      stored_im[BLOCKS-1] <= store_new_im;
    end
  end

  assign store_re = stored_re[0];
  assign store_im = stored_im[0];

  // BIN REMOVAL
  // Block n is turned by -n times the bin step in the shared CORDIC.
  logic [19:0] bin_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bin_angle <= '0;
    else if (clear)
      bin_angle <= '0;
    else if (block_valid)
      bin_angle <= bin_angle - bin_step;
  end

  // LAG SUM
  // The four lags are summed as D'[n] conj(D'[n-1] + .. + D'[n-4]), one real product a cycle.
  logic signed [11:0] rotated_re;
  logic signed [11:0] rotated_im;
  logic [3:0][11:0]   recent_re;
  logic [3:0][11:0]   recent_im;
  logic signed [11:0] current_re;
  logic signed [11:0] current_im;
  logic signed [13:0] window_re;
  logic signed [13:0] window_im;
  logic               rotated_valid;
  logic [2:0]         lag_issue;             // products left for the current block
  logic signed [11:0] factor_a;
  logic signed [13:0] factor_b;
  logic [1:0]         factor_slot;
  logic               factor_valid;
  logic signed [25:0] product;
  logic [1:0]         product_slot;
  logic               product_valid;
  logic signed [27:0] lag_re;
  logic signed [27:0] lag_im;
  logic [6:0]         lag_blocks;
  logic               lag_fits;

  assign rotated_valid = result_valid && result_tag == TAG_BIN;
  assign rotated_re = 12'(result_x >>> 4);
  assign rotated_im = 12'(result_y >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        recent_re[m] <= '0;
        recent_im[m] <= '0;
      end
    end else if (clear) begin
      for (int m = 0; m < 4; m++) begin
        recent_re[m] <= '0;
        recent_im[m] <= '0;
      end
    end else if (rotated_valid) begin
      recent_re[0] <= rotated_re;
      recent_im[0] <= rotated_im;
      for (int m = 1; m < 4; m++) begin
        recent_re[m] <= recent_re[m-1];
        recent_im[m] <= recent_im[m-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rotated_valid) begin
      current_re <= rotated_re;
      current_im <= rotated_im;
      window_re <= 14'(signed'(recent_re[0])) + 14'(signed'(recent_re[1]))
                 + 14'(signed'(recent_re[2])) + 14'(signed'(recent_re[3]));
      window_im <= 14'(signed'(recent_im[0])) + 14'(signed'(recent_im[1]))
                 + 14'(signed'(recent_im[2])) + 14'(signed'(recent_im[3]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_issue <= '0;
      factor_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (clear) begin
      lag_issue <= '0;
      factor_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      if (rotated_valid)
        lag_issue <= 3'd4;
      else if (lag_issue != 3'd0)
        lag_issue <= lag_issue - 3'd1;
      factor_valid <= lag_issue != 3'd0;
      product_valid <= factor_valid;
    end
  end

  // Blocks come at least four cycles apart, so the products of one never meet the next.
  assert property (@(posedge clk) disable iff (!rst_n) !rotated_valid || lag_issue <= 3'd1);

  // Slots 0 to 3: re += Dr Wr, re += Di Wi, im += Di Wr, im -= Dr Wi
  always_ff @(posedge clk) begin
    factor_slot <= 2'(3'd4 - lag_issue);
    case (lag_issue)
      3'd4: begin
        factor_a <= current_re;
        factor_b <= window_re;
      end
      3'd3: begin
        factor_a <= current_im;
        factor_b <= window_im;
      end
      3'd2: begin
        factor_a <= current_im;
        factor_b <= window_re;
      end
      default: begin
        factor_a <= current_re;
        factor_b <= window_im;
      end
    endcase
    product <= 26'(factor_a) * 26'(factor_b);
    product_slot <= factor_slot;
  end

  // ANGLE AND STEP
  logic signed [15:0] alpha;
  logic signed [30:0] scaled;
  logic signed [20:0] rounded;

  assign rounded = 21'(step) + 21'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
      lag_blocks <= '0;
      cordic_valid <= 1'b0;
      step_valid <= 1'b0;
    end else if (clear) begin
      state <= COLLECT;
      lag_blocks <= '0;
      cordic_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      cordic_valid <= 1'b0;
      step_valid <= 1'b0;
      case (state)
        COLLECT: begin
          if (block_valid)
            cordic_valid <= 1'b1;
          if (product_valid && product_slot == 2'd3)
            lag_blocks <= lag_blocks + 7'd1;
          if (lag_blocks == 7'(BLOCKS))
            state <= NORMALIZE;
        end
        NORMALIZE: begin
          if (lag_fits) begin
            cordic_valid <= 1'b1;
            state <= VECTOR;
          end
        end
        VECTOR: begin
          if (result_valid && result_tag == TAG_VECTOR)
            state <= SCALE;
        end
        SCALE:
          state <= ADD_BIN;
        ADD_BIN:
          state <= ROUND;
        ROUND: begin
          step_valid <= 1'b1;
          state <= FINISHED;
        end
        default: ;
      endcase
    end
  end

  // The lag sum is shifted right until both parts fit 14 bits for the vectoring.
  assign lag_fits = (lag_re[27:13] == '0 || lag_re[27:13] == '1)
                    && (lag_im[27:13] == '0 || lag_im[27:13] == '1);

  always_ff @(posedge clk) begin
    if (clear) begin
      lag_re <= '0;
      lag_im <= '0;
    end else if (state == NORMALIZE) begin
      if (!lag_fits) begin
        lag_re <= lag_re >>> 1;
        lag_im <= lag_im >>> 1;
      end
    end else if (product_valid) begin
      case (product_slot)
        2'd0, 2'd1: lag_re <= lag_re + 28'(product >>> 4);
        2'd2: lag_im <= lag_im + 28'(product >>> 4);
        default: lag_im <= lag_im - 28'(product >>> 4);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == COLLECT) begin
      cordic_vector <= 1'b0;
      cordic_tag <= TAG_BIN;
      cordic_x <= 16'(block_re) <<< 1;
      cordic_y <= 16'(block_im) <<< 1;
      cordic_z <= bin_angle[19:4];
    end else begin
      cordic_vector <= 1'b1;
      cordic_tag <= TAG_VECTOR;
      cordic_x <= 16'(signed'(lag_re[13:0]));
      cordic_y <= 16'(signed'(lag_im[13:0]));
      cordic_z <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == VECTOR)
      alpha <= signed'(result_z);
    if (state == SCALE)
      scaled <= 31'(alpha) * 31'(LAG_SCALE);
    if (state == ADD_BIN)
      step <= bin_step + 20'(scaled >>> 12);
    if (state == ROUND)
      freq <= 16'(rounded >>> 8);
  end

endmodule
