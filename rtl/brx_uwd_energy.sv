// Running window energy and the detection threshold taken from it.
module brx_uwd_energy (
  input  logic              clk,
  input  logic              load,       // a symbol entered the window
  input  logic              fresh,      // it is the first since the flush
  input  logic              drop,       // the window was full, so the oldest symbol leaves
  input  logic signed [8:0] new_plus,
  input  logic signed [8:0] new_minus,
  input  logic signed [8:0] old_plus,
  input  logic signed [8:0] old_minus,
  input  logic       [15:0] lambda,     // taken with the symbol
  output logic       [27:0] threshold   // lambda * 2E / 2^10, nine cycles after load
);

  localparam int DELAY = 6;

  logic signed [17:0] new_plus_square;
  logic signed [17:0] new_minus_square;
  logic signed [17:0] old_plus_square;
  logic signed [17:0] old_minus_square;
  logic        [16:0] new_energy;
  logic        [16:0] old_energy;
  logic               load_delayed;
  logic               fresh_delayed;
  logic        [15:0] lambda_delayed [2];
  logic        [22:0] energy;            // twice the window energy, sum of P^2 + M^2
  logic        [30:0] product_low;
  logic        [30:0] product_high;
  logic        [38:0] product;
  logic        [27:0] threshold_delayed [DELAY];

  // SYMBOL ENERGIES
  // P^2 + M^2 is 2 (I^2 + Q^2), so the window sum is 2E and stays exact.
  assign new_plus_square = new_plus * new_plus;
  assign new_minus_square = new_minus * new_minus;
  assign old_plus_square = old_plus * old_plus;
  assign old_minus_square = old_minus * old_minus;

  always_ff @(posedge clk) begin
    new_energy <= 17'(new_plus_square) + 17'(new_minus_square);
    old_energy <= drop ? 17'(old_plus_square) + 17'(old_minus_square) : '0;
    load_delayed <= load;
    fresh_delayed <= fresh;
    lambda_delayed[0] <= lambda;
    lambda_delayed[1] <= lambda_delayed[0];
  end

  // RUNNING SUM
  // A fresh symbol overwrites the sum, so the flush needs no reset here.
  always_ff @(posedge clk) begin
    if (load_delayed) begin
      energy <= (fresh_delayed ? 23'd0 : energy) + 23'(new_energy) - 23'(old_energy);
    end
  end

  // THRESHOLD
  always_ff @(posedge clk) begin
    product_low <= lambda_delayed[1][7:0] * energy;
    product_high <= lambda_delayed[1][15:8] * energy;
  end

  assign product = {product_high, 8'd0} + 39'(product_low);

  always_ff @(posedge clk) begin
    threshold_delayed[0] <= product[37:10];
    for (int k = 1; k < DELAY; k++) begin
      threshold_delayed[k] <= threshold_delayed[k-1];
    end
  end

  assign threshold = threshold_delayed[DELAY-1];

endmodule
