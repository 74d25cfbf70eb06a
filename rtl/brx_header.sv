// Header decoder with copy combining, a 64-point fast Hadamard transform and a peak search.
module brx_header (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              soft_valid,
  input  logic signed [8:0] soft_value,           // derotated header symbols in order
  input  logic       [15:0] qthresh,
  output logic              done,
  output logic       [6:0]  mode,
  output logic              ack
);

  // COMBINING
  // The first copy waits in a 64-deep shift register, so symbol k + 64 meets symbol k at its head.
  logic [63:0][8:0]  first_copy;
  logic [6:0]        received;
  logic              second_copy;
  logic signed [9:0] combined;
  logic              combined_valid;
  logic              combined_last;

  assign second_copy = received[6];

  always_ff @(posedge clk) begin
    if (soft_valid) begin
      for (int j = 0; j < 63; j++)
        first_copy[j] <= first_copy[j+1];
      first_copy[63] <= soft_value;
    end
    combined <= 10'(signed'(first_copy[0])) + 10'(soft_value);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
      combined_valid <= 1'b0;
      combined_last <= 1'b0;
    end else if (clear) begin
      received <= '0;
      combined_valid <= 1'b0;
      combined_last <= 1'b0;
    end else begin
      if (soft_valid)
        received <= received + 7'd1;
      combined_valid <= soft_valid & second_copy;
      combined_last <= soft_valid && received == 7'd127;
    end
  end

  // TRANSFORM
  // Six single-path delay-feedback stages (spans 32 to 1) take one value a tick. Ticks follow
  // the combined values, then run every cycle to flush the transform, whose output comes in
  // natural order.
  logic        flushing;
  logic        advance;
  logic [6:0]  stage_valid;
  logic [15:0] stage_data  [7];

  assign advance = combined_valid | flushing;
  assign stage_valid[0] = combined_valid;
  assign stage_data[0] = 16'(combined);

  for (genvar s = 0; s < 6; s++) begin : g_stage
    localparam int SPAN = 32 >> s;
    localparam int WIDTH = 11 + s;

    logic [SPAN-1:0][WIDTH-1:0] delay;
    logic signed [WIDTH-1:0] head;
    logic signed [WIDTH-1:0] value;
    logic [7:0]              ticks;
    logic                    started;
    logic                    fill;
    logic signed [WIDTH-1:0] result;

    assign head = delay[0];
    assign value = WIDTH'(signed'(stage_data[s][WIDTH-2:0]));
    assign fill = ~ticks[5-s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ticks <= '0;
        started <= 1'b0;
        stage_valid[s+1] <= 1'b0;
      end else if (clear) begin
        ticks <= '0;
        started <= 1'b0;
        stage_valid[s+1] <= 1'b0;
      end else if (advance && (started || stage_valid[s])) begin
        started <= 1'b1;
        ticks <= ticks + 8'd1;
        stage_valid[s+1] <= ticks >= 8'(SPAN) && ticks < 8'(SPAN + 64);
      end
    end

    always_ff @(posedge clk) begin
      if (advance && (started || stage_valid[s])) begin
        for (int j = 0; j < SPAN - 1; j++)
          delay[j] <= delay[j+1];
        delay[SPAN-1] <= fill ? value : head - value;
        result <= fill ? head : head + value;
      end
    end

    assign stage_data[s+1] = 16'(result);
  end

  // PEAK SEARCH
  logic [15:0] magnitude;
  logic [5:0]  index;
  logic [15:0] best;
  logic [5:0]  best_index;
  logic        best_negative;
  logic        searched;

  assign magnitude = stage_data[6][15] ? -stage_data[6] : stage_data[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      index <= '0;
      searched <= 1'b0;
    end else if (clear) begin
      flushing <= 1'b0;
      index <= '0;
      searched <= 1'b0;
    end else begin
      if (combined_last)
        flushing <= 1'b1;
      if (advance && stage_valid[6]) begin
        index <= index + 6'd1;
        if (index == 6'd63) begin
          flushing <= 1'b0;
          searched <= 1'b1;
        end
      end
    end
  end

  // Ties go to the lower index.
  always_ff @(posedge clk) begin
    if (advance && stage_valid[6] && (index == 6'd0 || magnitude > best)) begin
      best <= magnitude;
      best_index <= index;
      best_negative <= stage_data[6][15];
    end
  end

  // QUALITY
  // The magnitude sum of the combined values times qthresh is formed by shift and add while
  // the transform flushes, then compared with the peak times 2^16.
  logic [15:0] total;
  logic [31:0] threshold;
  logic [15:0] multiplier;
  logic [4:0]  multiply_left;
  logic        multiplied;

  always_ff @(posedge clk) begin
    if (clear) begin
      total <= '0;
    end else if (combined_valid) begin
      total <= total + (combined[9] ? 16'(-combined) : 16'(combined));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_left <= '0;
      multiplied <= 1'b0;
    end else if (clear) begin
      multiply_left <= '0;
      multiplied <= 1'b0;
    end else if (flushing && !multiplied && multiply_left == 5'd0) begin
      multiply_left <= 5'd16;
    end else if (multiply_left != 5'd0) begin
      multiply_left <= multiply_left - 5'd1;
      if (multiply_left == 5'd1)
        multiplied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flushing && !multiplied && multiply_left == 5'd0) begin
      threshold <= '0;
      multiplier <= qthresh;
    end else if (multiply_left != 5'd0) begin
      threshold <= (threshold << 1) + (multiplier[15] ? 32'(total) : 32'd0);
      multiplier <= multiplier << 1;
    end
  end

  // RESULT
  logic reported;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      reported <= 1'b0;
      mode <= '0;
      ack <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
      reported <= 1'b0;
    end else begin
      done <= searched & multiplied & ~reported;
      reported <= reported | (searched & multiplied);
      if (searched && multiplied && !reported) begin
        mode <= {best_negative, best_index};
        ack <= total != 16'd0 && {best, 16'd0} >= threshold;
      end
    end
  end

endmodule
