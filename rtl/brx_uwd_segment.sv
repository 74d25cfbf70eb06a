// Correlation of eight window symbols with the conjugated unique word.
module brx_uwd_segment
  import brx_pkg::*;
#(
  parameter int SEGMENT = 0
) (
  input  logic               clk,
  input  logic signed [8:0]  plus [8],   // I + Q, oldest symbol first
  input  logic signed [8:0]  minus [8],  // I - Q
  output logic signed [12:0] sum_real,
  output logic signed [12:0] sum_imag
);

  localparam logic [7:0] I_SIGNS = UW_I_SIGNS[8*SEGMENT +: 8];
  localparam logic [7:0] Q_SIGNS = UW_Q_SIGNS[8*SEGMENT +: 8];

  logic signed [12:0] plus_wide [8];
  logic signed [12:0] minus_wide [8];
  logic signed [12:0] real_next;
  logic signed [12:0] imag_next;

  for (genvar k = 0; k < 8; k++) begin : widen
    assign plus_wide[k] = 13'(plus[k]);
    assign minus_wide[k] = 13'(minus[k]);
  end

  // SIGN FLIPS AND ADDER TREE
  // With a, b the signs of the UW symbol, x conj(u) is (a P, -a M) when a = b
  // and (a M, a P) otherwise.
  always_comb begin
    real_next = '0;
    imag_next = '0;
    for (int k = 0; k < 8; k++) begin
      if (I_SIGNS[k] == Q_SIGNS[k]) begin
        real_next = I_SIGNS[k] ? real_next - plus_wide[k] : real_next + plus_wide[k];
        imag_next = I_SIGNS[k] ? imag_next + minus_wide[k] : imag_next - minus_wide[k];
      end else begin
        real_next = I_SIGNS[k] ? real_next - minus_wide[k] : real_next + minus_wide[k];
        imag_next = I_SIGNS[k] ? imag_next - plus_wide[k] : imag_next + plus_wide[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_real <= real_next;
    sum_imag <= imag_next;
  end

endmodule
