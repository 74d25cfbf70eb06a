// Port 1 steering of the six banks and selection of the read words for processing and readback.
module brx_readmux (
  input  logic        clk,
  input  logic        rst_n,

  // PROCESSING, BOTH BANKS OF ITS BUFFER
  input  logic        process_active,
  input  logic        process_enable,
  input  logic [8:0]  process_address,
  input  logic [1:0]  process_buffer,
  output logic        process_valid,
  output logic [63:0] process_data,

  // READBACK, ONE WORD OF THE HELD BUFFER
  input  logic        readback_enable,
  input  logic [9:0]  readback_word,
  input  logic [1:0]  readback_buffer,
  output logic        readback_valid,
  output logic [31:0] readback_data,

  // PORT 1 OF THE SIX BANKS
  output logic [5:0]  bank_csb,
  output logic [8:0]  bank_address [6],
  input  logic [31:0] bank_data [6]
);

  logic [1:0] process_pending;
  logic [1:0] process_buffer_d1;
  logic [1:0] process_buffer_d2;
  logic [1:0] readback_pending;
  logic [2:0] readback_bank_d1;
  logic [2:0] readback_bank_d2;
  logic [2:0] readback_bank;

  assign readback_bank = {readback_buffer, readback_word[0]};

  // STEERING
  // Processing and readback never address the same buffer, so each buffer's
  // address comes from processing exactly when it is the processing buffer
  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      bank_csb[bank] = 1'b1;
      bank_address[bank] = readback_word[9:1];
      if (process_active && process_buffer == 2'(bank / 2)) begin
        bank_address[bank] = process_address;
        if (process_enable) begin
          bank_csb[bank] = 1'b0;
        end
      end else if (readback_enable && readback_bank == 3'(bank)) begin
        bank_csb[bank] = 1'b0;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      process_pending <= '0;
      readback_pending <= '0;
      process_valid <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      process_pending <= {process_pending[0], process_enable && process_active};
      readback_pending <= {readback_pending[0], readback_enable};
      process_valid <= process_pending[1];
      readback_valid <= readback_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    process_buffer_d1 <= process_buffer;
    process_buffer_d2 <= process_buffer_d1;
    readback_bank_d1 <= readback_bank;
    readback_bank_d2 <= readback_bank_d1;
  end

  // WORD SELECT
  logic [63:0] process_word;
  logic [31:0] readback_word_data;

  always_comb begin
    case (process_buffer_d2)
      2'd0: process_word = {bank_data[1], bank_data[0]};
      2'd1: process_word = {bank_data[3], bank_data[2]};
      default: process_word = {bank_data[5], bank_data[4]};
    endcase
    case (readback_bank_d2)
      3'd0: readback_word_data = bank_data[0];
      3'd1: readback_word_data = bank_data[1];
      3'd2: readback_word_data = bank_data[2];
      3'd3: readback_word_data = bank_data[3];
      3'd4: readback_word_data = bank_data[4];
      default: readback_word_data = bank_data[5];
    endcase
  end

  always_ff @(posedge clk) begin
    if (process_pending[1]) begin
      process_data <= process_word;
    end
    if (readback_pending[1]) begin
      readback_data <= readback_word_data;
    end
  end

endmodule
