// One Doppler bin: rotates and adds the segment sums, then squares the result.
module brx_uwd_bin
  import brx_uwd_coeff_pkg::*;
#(
  parameter int BINS = 8,
  parameter int BIN = 0
) (
  input  logic               clk,
  input  logic [7:0][12:0]   cos_operand,      // S_real, then S_imag
  input  logic [7:0][12:0]   sin_operand,      // S_imag, then -S_real
  input  logic               second_half,      // second half of a window in the group sums
  output logic        [29:0] metric            // |C_b|^2
);

  localparam int HALF = 1 << (COEF_FRACTION - 1);

  logic signed [20:0] term [8];
  logic signed [20:0] group_next [4];
  logic [3:0][20:0]   group;
  logic signed [22:0] total;
  logic signed [15:0] component;
  logic signed [31:0] square_full;
  logic        [29:0] square;
  logic               accumulate;

  // CONSTANT ROTATION
  // Segment 0 has the weight 1 in every bin, so its sine operand is unused.
  for (genvar m = 0; m < 8; m++) begin : rotate
    localparam logic signed [20:0] COS = 21'(coef_cos(BINS, BIN, m));
    localparam logic signed [20:0] SIN = 21'(coef_sin(BINS, BIN, m));

    if (m == 0) begin : first
      assign term[m] = signed'(cos_operand[m]) * COS;
    end else begin : other
      assign term[m] = signed'(cos_operand[m]) * COS + signed'(sin_operand[m]) * SIN;
    end
  end

  // PAIRS OF SEGMENTS
  // The rounding half of the final shift enters with the first pair.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_next[g] = term[2*g] + term[2*g+1];
    end
    group_next[0] = group_next[0] + 21'(HALF);
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++)
      group[g] <= group_next[g];
  end

  // SUM AND SCALE
  assign total = 23'(signed'(group[0])) + 23'(signed'(group[1]))
               + 23'(signed'(group[2])) + 23'(signed'(group[3]));

  always_ff @(posedge clk) begin
    component <= 16'(total >>> COEF_FRACTION);
  end

  // SQUARE AND ADD THE HALVES
  assign square_full = component * component;

  // A local copy of the half flag keeps its fan-out to this bin.
  always_ff @(posedge clk) begin
    square <= square_full[29:0];
    accumulate <= second_half;
  end

  always_ff @(posedge clk) begin
    metric <= accumulate ? metric + square : square;
  end

endmodule
