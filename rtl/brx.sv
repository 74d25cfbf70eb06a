// Fernbird-BRX burst acquisition and handshake receiver.
module brx #(parameter int DOPPLER_BINS = 7) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  input  logic [7:0]  sym_i,
  input  logic [7:0]  sym_q,
  output logic        sym_ready,
  input  logic        lc_window,
  output logic        lc_ack_req,
  output logic        dm_valid,
  output logic [15:0] dm_freq,
  output logic [15:0] dm_phase,
  output logic [6:0]  dm_mode,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out        // tied low until the chains are stitched
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  brx_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  brx_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ROOT CLOCK GATES
  logic capture_gate_enable;
  logic detector_gate_enable;
  logic process_gate_enable;
  logic capture_clk;
  logic detector_clk;
  logic process_clk;

  brx_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (capture_gate_enable),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  brx_clock_gate u_gate_detector (
    .clk       (clk),
    .enable    (detector_gate_enable),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (detector_clk)
  );

  brx_clock_gate u_gate_process (
    .clk       (clk),
    .enable    (process_gate_enable),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (process_clk)
  );

  // CAPTURE
  logic        capture_enable;
  logic        restart;
  logic [1:0]  capture_buffer;
  logic [10:0] write_index;
  logic        stream_valid;
  logic [7:0]  stream_i;
  logic [7:0]  stream_q;
  logic [10:0] stream_index;
  logic [5:0]  write_csb;
  logic [8:0]  row_address [2];
  logic [15:0] row_data [2];
  logic [1:0]  row_mask [2];

  brx_capture u_capture (
    .clk            (clk),
    .gated_clk      (capture_clk),
    .rst_n          (core_rst_n),
    .sym_valid      (sym_valid),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_ready      (sym_ready),
    .enable         (capture_enable),
    .restart        (restart),
    .buffer         (capture_buffer),
    .write_index    (write_index),
    .out_valid      (stream_valid),
    .out_i          (stream_i),
    .out_q          (stream_q),
    .out_index      (stream_index),
    .bank_csb       (write_csb),
    .row_address    (row_address),
    .row_data       (row_data),
    .row_mask       (row_mask)
  );

  // UNIQUE-WORD DETECTOR
  logic [15:0] lambda;
  logic        detect;
  logic [3:0]  detect_bin;
  logic [10:0] detect_start;

  brx_uwd #(.BINS(DOPPLER_BINS)) u_uwd (
    .clk          (detector_clk),
    .rst_n        (core_rst_n),
    .restart      (restart),
    .sym_valid    (stream_valid),
    .sym_i        (stream_i),
    .sym_q        (stream_q),
    .sym_index    (stream_index),
    .lambda       (lambda),
    .detect       (detect),
    .detect_bin   (detect_bin),
    .detect_start (detect_start)
  );

  // PROCESSING
  logic        process_start;
  logic        process_abort;
  logic [10:0] process_uw_start;
  logic [3:0]  process_bin;
  logic [10:0] process_written;
  logic [15:0] qthresh;
  logic        process_active;
  logic [1:0]  process_buffer;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        read_valid;
  logic [63:0] read_data;
  logic        process_done;
  logic [15:0] process_freq;
  logic [15:0] process_phase;
  logic [6:0]  process_mode;
  logic        process_ack;

  brx_process #(.BINS(DOPPLER_BINS)) u_process (
    .clk      (process_clk),
    .rst_n    (core_rst_n),
    .start    (process_start),
    .abort    (process_abort),
    .uw_start (process_uw_start),
    .bin      (process_bin),
    .written  (process_written),
    .qthresh  (qthresh),
    .rd_en    (read_enable),
    .rd_addr  (read_address),
    .rd_valid (read_valid),
    .rd_data  (read_data),
    .done     (process_done),
    .freq     (process_freq),
    .phase    (process_phase),
    .mode     (process_mode),
    .ack      (process_ack)
  );

  // SEQUENCER
  logic        link_clear;
  logic        config_valid;
  logic        config_enable;
  logic        config_lock;
  logic [15:0] config_lambda;
  logic [15:0] config_qthresh;
  logic        core_read_valid;
  logic [10:0] core_read_address;
  logic        reply_valid;
  logic [31:0] reply_data;
  logic        readback_enable;
  logic [9:0]  readback_word;
  logic [1:0]  readback_buffer;
  logic        readback_valid;
  logic [31:0] readback_data;
  logic        result_valid;
  logic        result_ack;
  logic        result_kept;
  logic [15:0] result_number;

  brx_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .link_clear           (link_clear),
    .config_valid         (config_valid),
    .config_enable        (config_enable),
    .config_lock          (config_lock),
    .config_lambda        (config_lambda),
    .config_qthresh       (config_qthresh),
    .lambda               (lambda),
    .qthresh              (qthresh),
    .lc_window            (lc_window),
    .lc_ack_req           (lc_ack_req),
    .dm_valid             (dm_valid),
    .dm_freq              (dm_freq),
    .dm_phase             (dm_phase),
    .dm_mode              (dm_mode),
    .capture_enable       (capture_enable),
    .restart              (restart),
    .capture_buffer       (capture_buffer),
    .write_index          (write_index),
    .detect               (detect),
    .detect_bin           (detect_bin),
    .detect_start         (detect_start),
    .process_start        (process_start),
    .process_abort        (process_abort),
    .process_uw_start     (process_uw_start),
    .process_bin          (process_bin),
    .process_written      (process_written),
    .process_active       (process_active),
    .process_buffer       (process_buffer),
    .process_done         (process_done),
    .process_freq         (process_freq),
    .process_phase        (process_phase),
    .process_mode         (process_mode),
    .process_ack          (process_ack),
    .read_valid           (core_read_valid),
    .read_address         (core_read_address),
    .reply_valid          (reply_valid),
    .reply_data           (reply_data),
    .readback_enable      (readback_enable),
    .readback_word        (readback_word),
    .readback_buffer      (readback_buffer),
    .readback_valid       (readback_valid),
    .readback_data        (readback_data),
    .result_valid         (result_valid),
    .result_ack           (result_ack),
    .result_kept          (result_kept),
    .result_number        (result_number),
    .capture_gate_enable  (capture_gate_enable),
    .detector_gate_enable (detector_gate_enable),
    .process_gate_enable  (process_gate_enable)
  );

  // APB REGISTERS AND CROSSINGS
  brx_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .link_clear     (link_clear),
    .config_valid   (config_valid),
    .config_enable  (config_enable),
    .config_lock    (config_lock),
    .config_lambda  (config_lambda),
    .config_qthresh (config_qthresh),
    .read_valid     (core_read_valid),
    .read_address   (core_read_address),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .result_valid   (result_valid),
    .result_freq    (dm_freq),
    .result_phase   (dm_phase),
    .result_mode    (dm_mode),
    .result_ack     (result_ack),
    .result_kept    (result_kept),
    .result_number  (result_number)
  );

  // BURST BUFFERS
  // Buffer b is banks 2b (bottom row) and 2b + 1 (top row)
  logic [5:0]  bank_read_csb;
  logic [8:0]  bank_read_address [6];
  logic [31:0] bank_read_data [6];

  brx_readmux u_readmux (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .process_active  (process_active),
    .process_enable  (read_enable),
    .process_address (read_address),
    .process_buffer  (process_buffer),
    .process_valid   (read_valid),
    .process_data    (read_data),
    .readback_enable (readback_enable),
    .readback_word   (readback_word),
    .readback_buffer (readback_buffer),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data),
    .bank_csb        (bank_read_csb),
    .bank_address    (bank_read_address),
    .bank_data       (bank_read_data)
  );

  brx_sram u_bank0 (
    .rst_n         (core_rst_n),
    .write_clk     (capture_clk),
    .write_csb     (write_csb[0]),
    .write_address (row_address[0]),
    .write_data    ({row_data[0], row_data[0]}),
    .write_mask    ({row_mask[0][1], row_mask[0][1], row_mask[0][0], row_mask[0][0]}),
    .read_clk      (clk),
    .read_csb      (bank_read_csb[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0])
  );

  brx_sram u_bank1 (
    .rst_n         (core_rst_n),
    .write_clk     (capture_clk),
    .write_csb     (write_csb[1]),
    .write_address (row_address[1]),
    .write_data    ({row_data[1], row_data[1]}),
    .write_mask    ({row_mask[1][1], row_mask[1][1], row_mask[1][0], row_mask[1][0]}),
    .read_clk      (clk),
    .read_csb      (bank_read_csb[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1])
  );

  brx_sram u_bank2 (
    .rst_n         (core_rst_n),
    .write_clk     (capture_clk),
    .write_csb     (write_csb[2]),
    .write_address (row_address[0]),
    .write_data    ({row_data[0], row_data[0]}),
    .write_mask    ({row_mask[0][1], row_mask[0][1], row_mask[0][0], row_mask[0][0]}),
    .read_clk      (clk),
    .read_csb      (bank_read_csb[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2])
  );

  brx_sram u_bank3 (
    .rst_n         (core_rst_n),
    .write_clk     (capture_clk),
    .write_csb     (write_csb[3]),
    .write_address (row_address[1]),
    .write_data    ({row_data[1], row_data[1]}),
    .write_mask    ({row_mask[1][1], row_mask[1][1], row_mask[1][0], row_mask[1][0]}),
    .read_clk      (clk),
    .read_csb      (bank_read_csb[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3])
  );

  brx_sram u_bank4 (
    .rst_n         (core_rst_n),
    .write_clk     (capture_clk),
    .write_csb     (write_csb[4]),
    .write_address (row_address[0]),
    .write_data    ({row_data[0], row_data[0]}),
    .write_mask    ({row_mask[0][1], row_mask[0][1], row_mask[0][0], row_mask[0][0]}),
    .read_clk      (clk),
    .read_csb      (bank_read_csb[4]),
    .read_address  (bank_read_address[4]),
    .read_data     (bank_read_data[4])
  );

  brx_sram u_bank5 (
    .rst_n         (core_rst_n),
    .write_clk     (capture_clk),
    .write_csb     (write_csb[5]),
    .write_address (row_address[1]),
    .write_data    ({row_data[1], row_data[1]}),
    .write_mask    ({row_mask[1][1], row_mask[1][1], row_mask[1][0], row_mask[1][0]}),
    .read_clk      (clk),
    .read_csb      (bank_read_csb[5]),
    .read_address  (bank_read_address[5]),
    .read_data     (bank_read_data[5])
  );

  // A word is never read in the cycle in which it is written
  for (genvar bank = 0; bank < 6; bank++) begin : g_collision
    assert property (@(posedge clk) disable iff (!core_rst_n)
      !(!write_csb[bank] && !bank_read_csb[bank] && row_address[bank % 2] == bank_read_address[bank]));
  end

  // SCAN
  assign scan_out = '0;

endmodule
