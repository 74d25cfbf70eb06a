// Symbol port and ring writes of each taken symbol into the capture buffer.
module brx_capture (
  input  logic        clk,            // always-on branch
  input  logic        gated_clk,      // capture gate
  input  logic        rst_n,

  // SYMBOL PORT
  input  logic        sym_valid,
  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q,
  output logic        sym_ready,

  // SEQUENCER
  input  logic        enable,         // a capture buffer is assigned
  input  logic        restart,
  input  logic [1:0]  buffer,
  output logic [10:0] write_index,    // ring index of the next symbol

  // DETECTOR STREAM
  output logic        out_valid,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic [10:0] out_index,

  // PORT 0 OF THE SIX BANKS, ONE REGISTER SET PER ROW
  output logic [5:0]  bank_csb,
  output logic [8:0]  row_address [2],
  output logic [15:0] row_data [2],
  output logic [1:0]  row_mask [2]
);

  logic        taken;
  logic        in_valid;
  logic [7:0]  in_i;
  logic [7:0]  in_q;
  logic        store;
  logic [10:0] slot;
  logic        row;

  // PORT HANDSHAKE
  assign taken = sym_valid && sym_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= !taken;
    end
  end

  // PORT REGISTERS
  // These stay on the always-on branch. On the capture gate, a symbol taken at
  // the last edge before the gate closed was held until the next arming and
  // then stored as the first symbol of the new ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      in_i <= sym_i;
      in_q <= sym_q;
    end
  end

  // RING POINTER
  // A symbol that meets a restart goes to index 0 of the new capture buffer,
  // because at the full rate it is the first symbol of a burst that follows
  // the last one with no gap
  assign store = in_valid && enable;
  assign slot = restart ? 11'd0 : write_index;
  assign row = slot[1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (restart || store) begin
      write_index <= slot + 11'(store);
    end
  end

  // DETECTOR STREAM
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= store;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store) begin
      out_i <= in_i;
      out_q <= in_q;
      out_index <= slot;
    end
  end

  // PORT 0 WRITES
  // Each symbol goes into its own half word with the mask, so no write waits
  // for the other symbol of the word
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_csb <= '1;
    end else begin
      for (int bank = 0; bank < 6; bank++) begin
        bank_csb[bank] <= !(store && buffer == 2'(bank / 2) && row == 1'(bank % 2));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store) begin
      row_address[row] <= slot[10:2];
      row_data[row] <= {in_i, in_q};
      row_mask[row] <= slot[0] ? 2'b10 : 2'b01;
    end
  end

endmodule
