// Pipelined CORDIC shared by the processing steps, rotating or vectoring one operand a cycle.
module brx_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               in_valid,
  input  logic               in_vector,     // 1: vectoring, 0: rotation by in_z
  input  logic signed [15:0] in_x,
  input  logic signed [15:0] in_y,
  input  logic        [15:0] in_z,          // 2^-16 turns
  input  logic        [1:0]  in_tag,
  output logic               out_valid,
  output logic signed [15:0] out_x,
  output logic signed [15:0] out_y,
  output logic        [15:0] out_z,
  output logic        [1:0]  out_tag
);

  localparam int STAGES = 14;

  // round(2^16 atan(2^-i) / 2 pi)
  localparam logic [15:0] ATAN [STAGES] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  logic [STAGES:0]    valid;
  logic               vector [STAGES+1];
  logic        [1:0]  tag    [STAGES+1];
  logic signed [15:0] x      [STAGES+1];
  logic signed [15:0] y      [STAGES+1];
  logic        [15:0] z      [STAGES+1];

  // QUADRANT
  // Rotation takes any angle by first turning a half turn when |z| > 1/4. Vectoring starts
  // from the right half plane and counts the half turn in z.
  logic flip;

  always_comb begin
    if (in_vector)
      flip = in_x[15];
    else
      flip = in_z[15] ^ in_z[14];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid[0] <= 1'b0;
    else
      valid[0] <= in_valid & ~flush;
  end

  always_ff @(posedge clk) begin
    vector[0] <= in_vector;
    tag[0] <= in_tag;
    x[0] <= flip ? -in_x : in_x;
    y[0] <= flip ? -in_y : in_y;
    if (in_vector)
      z[0] <= {flip, 15'd0};
    else
      z[0] <= {in_z[15] ^ flip, in_z[14:0]};
  end

  // MICRO-ROTATIONS
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic up;

    assign up = vector[i] ? y[i][15] : ~z[i][15];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        valid[i+1] <= 1'b0;
      else
        valid[i+1] <= valid[i] & ~flush;
    end

    always_ff @(posedge clk) begin
      vector[i+1] <= vector[i];
      tag[i+1] <= tag[i];
      if (up) begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - ATAN[i];
      end else begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + ATAN[i];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_x = x[STAGES];
  assign out_y = y[STAGES];
  assign out_z = z[STAGES];
  assign out_tag = tag[STAGES];

endmodule
