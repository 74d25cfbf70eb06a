// Reset synchronizer with asynchronous assertion and synchronized release, bypassed in test mode.
module brx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // In test mode the port reset drives the domain directly, so that a shifted 0
  // in the last stage can never reset the chains
  assign rst_n_out = test_mode ? rst_n : stage[STAGES-1];

endmodule
