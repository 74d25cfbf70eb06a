// Four-phase request and acknowledge handshake that carries held data between two clock domains.
module brx_handshake #(
  parameter int WIDTH = 8
) (
  // SOURCE SIDE
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clear,   // synchronous, covers both resets
  input  logic             src_valid,   // taken only while src_ready
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  // DESTINATION SIDE
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clear,   // synchronous, covers both resets
  output logic             dst_valid,   // one cycle
  output logic [WIDTH-1:0] dst_data     // held until the next transfer
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] hold;
  logic             launch;

  // SOURCE
  assign src_ready = !request && !acknowledge_sync && !src_clear;
  assign launch = src_valid && src_ready;

  // Requests and acknowledges take three stages, one more than the synchronizer
  // behind each clear. The clears of the two sides overlap long enough that both
  // lines are low and flushed through these stages before either side leaves
  // its clear, so no level left over from before a reset reads as a request.
  brx_sync #(.STAGES(3)) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .in    (acknowledge),
    .out   (acknowledge_sync)
  );

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_clear) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The held word has no reset, so that a reset on either side never changes it
  // while the other side may be sampling it
  always_ff @(posedge src_clk) begin
    if (launch) begin
      hold <= src_data;
    end
  end

  // DESTINATION
  brx_sync #(.STAGES(3)) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .in    (request),
    .out   (request_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else if (dst_clear) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      dst_valid <= request_sync && !acknowledge;
    end
  end

  assign dst_data = hold;

endmodule
