// Burst format, ring layout and shared constants of the receiver.
package brx_pkg;

  // BURST FORMAT
  localparam int UW_SYMBOLS = 64;
  localparam int PILOT_SYMBOLS = 1024;
  localparam int HEADER_SYMBOLS = 128;
  localparam int PILOT_OFFSET = UW_SYMBOLS;
  localparam int HEADER_OFFSET = UW_SYMBOLS + PILOT_SYMBOLS;
  localparam int BURST_SYMBOLS = UW_SYMBOLS + PILOT_SYMBOLS + HEADER_SYMBOLS;

  // Bit k is the sign of symbol k, 1 for negative
  localparam logic [63:0] UW_I_SIGNS = 64'h734421FD1E5CE257;
  localparam logic [63:0] UW_Q_SIGNS = 64'hD0DF22FECEE54524;

  // Pilot LFSR x^15 + x^14 + 1; two output bits per symbol, I sign first
  localparam logic [14:0] PILOT_SEED = 15'h7FFF;

  // RING AND BANKS
  localparam int RING_SYMBOLS = 2048;
  localparam int RING_BITS = 11;
  localparam int BANK_WORDS = 512;
  localparam int BUFFERS = 3;

  // Processing read latency, from the cycle with rd_en high to the cycle with rd_valid high
  localparam int READ_LATENCY = 3;

endpackage
