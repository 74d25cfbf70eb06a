// Burst sequencer with arming, buffer roles, processing control, results and core registers.
module brx_sequencer (
  input  logic        clk,                  // always-on branch
  input  logic        rst_n,
  input  logic        link_clear,           // either reset, synchronized

  // CONFIGURATION
  input  logic        config_valid,
  input  logic        config_enable,
  input  logic        config_lock,
  input  logic [15:0] config_lambda,
  input  logic [15:0] config_qthresh,
  output logic [15:0] lambda,
  output logic [15:0] qthresh,

  // EAST PORTS
  input  logic        lc_window,
  output logic        lc_ack_req,
  output logic        dm_valid,
  output logic [15:0] dm_freq,
  output logic [15:0] dm_phase,
  output logic [6:0]  dm_mode,

  // CAPTURE
  output logic        capture_enable,
  output logic        restart,
  output logic [1:0]  capture_buffer,
  input  logic [10:0] write_index,

  // DETECTOR
  input  logic        detect,
  input  logic [3:0]  detect_bin,
  input  logic [10:0] detect_start,

  // PROCESSING
  output logic        process_start,
  output logic        process_abort,
  output logic [10:0] process_uw_start,
  output logic [3:0]  process_bin,
  output logic [10:0] process_written,
  output logic        process_active,
  output logic [1:0]  process_buffer,
  input  logic        process_done,
  input  logic [15:0] process_freq,
  input  logic [15:0] process_phase,
  input  logic [6:0]  process_mode,
  input  logic        process_ack,

  // CORE READS FROM APB
  input  logic        read_valid,
  input  logic [10:0] read_address,
  output logic        reply_valid,
  output logic [31:0] reply_data,
  output logic        readback_enable,
  output logic [9:0]  readback_word,
  output logic [1:0]  readback_buffer,
  input  logic        readback_valid,
  input  logic [31:0] readback_data,

  // RESULTS TO APB
  output logic        result_valid,
  output logic        result_ack,
  output logic        result_kept,
  output logic [15:0] result_number,

  // ROOT GATES
  output logic        capture_gate_enable,
  output logic        detector_gate_enable,
  output logic        process_gate_enable
);

  import brx_pkg::*;

  localparam logic [10:0] BURST_LENGTH = 11'(BURST_SYMBOLS);

  // CONFIGURATION COPY
  logic        enabled;
  logic        lock_requested;
  logic        configured;

  // ARMING AND ROLES
  logic        window;
  logic        armed;
  logic        capture_valid;
  logic        finished_valid;                // processing role, burst ended
  logic [1:0]  finished_buffer;
  logic        held_valid;
  logic [1:0]  held_buffer;
  logic [15:0] held_number;
  logic        lock_granted;

  // BURST
  logic        burst_active;
  logic [1:0]  burst_buffer;
  logic [15:0] burst_number;                  // also the count of detected bursts
  logic        start_pending;
  logic [10:0] stored;
  logic [10:0] end_index;                     // ring index after the last burst symbol

  // PROCESSING
  logic        process_on_burst;
  logic [15:0] process_number;
  logic        issue_pending;

  // COUNTERS AND CORE READS
  logic [15:0] dropped_count;
  logic [15:0] not_kept_count;
  logic        read_busy;

  // EVENTS
  logic        armed_next;
  logic        detect_accept;
  logic        burst_end;
  logic        burst_drop;
  logic        start;
  logic        issue;
  logic        read_buffer;
  logic        read_register;
  logic [31:0] register_data;

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      lock_requested <= 1'b0;
      configured <= 1'b0;
      lambda <= 16'h6000;
      qthresh <= 16'h8000;
    end else if (link_clear) begin
      enabled <= 1'b0;
      lock_requested <= 1'b0;
      configured <= 1'b0;
    end else if (config_valid) begin
      enabled <= config_enable;
      lock_requested <= config_lock;
      configured <= 1'b1;
      lambda <= config_lambda;
      qthresh <= config_qthresh;
    end
  end

  // EVENTS
  // The stored count runs from the UW start modulo the ring, and the burst ends
  // when the write of its last symbol is issued, so the next symbol already
  // meets the restart into the new capture buffer
  assign stored = write_index - process_uw_start;
  assign burst_end = burst_active && write_index == end_index;
  assign burst_drop = burst_active && !(enabled && configured);
  assign detect_accept = detect && armed && capture_valid && !burst_active && !restart;
  assign start = start_pending && !burst_drop && !process_active && !issue_pending;
  assign issue = issue_pending && !read_busy && !read_valid;
  assign armed_next = enabled && configured && window;

  // ROLES
  // Order inside one cycle: the issue frees the old held buffer, the burst end
  // hands capture to processing, and only then is a free buffer made capture
  logic        capture_valid_next;
  logic [1:0]  capture_buffer_next;
  logic        finished_valid_next;
  logic [1:0]  finished_buffer_next;
  logic        held_valid_next;
  logic [1:0]  held_buffer_next;
  logic        burst_active_next;
  logic [2:0]  free;
  logic        restart_next;

  always_comb begin
    capture_valid_next = capture_valid;
    capture_buffer_next = capture_buffer;
    finished_valid_next = finished_valid;
    finished_buffer_next = finished_buffer;
    held_valid_next = held_valid;
    held_buffer_next = held_buffer;
    burst_active_next = burst_active;
    restart_next = 1'b0;

    if (issue) begin
      finished_valid_next = 1'b0;
      if (!lock_granted) begin
        held_valid_next = 1'b1;
        held_buffer_next = finished_buffer;
      end
    end

    if (burst_drop) begin
      burst_active_next = 1'b0;
    end else if (burst_end) begin
      burst_active_next = 1'b0;
      finished_valid_next = 1'b1;
      finished_buffer_next = capture_buffer;
      capture_valid_next = 1'b0;
    end else if (detect_accept) begin
      burst_active_next = 1'b1;
    end

    if (capture_valid_next && !armed_next && !burst_active_next) begin
      capture_valid_next = 1'b0;
    end

    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      free[buffer] = !(capture_valid_next && capture_buffer_next == 2'(buffer))
                  && !(finished_valid_next && finished_buffer_next == 2'(buffer))
                  && !(held_valid_next && held_buffer_next == 2'(buffer));
    end

    if (!capture_valid_next && armed_next && free != 3'b000) begin
      capture_valid_next = 1'b1;
      restart_next = 1'b1;
      if (free[0]) begin
        capture_buffer_next = 2'd0;
      end else if (free[1]) begin
        capture_buffer_next = 2'd1;
      end else begin
        capture_buffer_next = 2'd2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      armed <= 1'b0;
      capture_valid <= 1'b0;
      capture_buffer <= '0;
      finished_valid <= 1'b0;
      finished_buffer <= '0;
      held_valid <= 1'b0;
      held_buffer <= '0;
      burst_active <= 1'b0;
      restart <= 1'b0;
      lock_granted <= 1'b0;
    end else begin
      window <= lc_window;
      armed <= armed_next;
      capture_valid <= capture_valid_next;
      capture_buffer <= capture_buffer_next;
      finished_valid <= finished_valid_next;
      finished_buffer <= finished_buffer_next;
      held_valid <= held_valid_next;
      held_buffer <= held_buffer_next;
      burst_active <= burst_active_next;
      restart <= restart_next;
      lock_granted <= lock_requested;
    end
  end

  assign capture_enable = capture_valid;

  // ROOT GATES
  // The capture and detector gates stay open one cycle after capture stops, so
  // that the port 0 registers return to idle before their clock halts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_gate_enable <= 1'b0;
      detector_gate_enable <= 1'b0;
    end else begin
      capture_gate_enable <= capture_valid_next || capture_valid;
      detector_gate_enable <= capture_valid_next || capture_valid;
    end
  end

  assign process_gate_enable = process_active;

  // DETECTION AND BURST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_number <= '0;
      dropped_count <= '0;
      start_pending <= 1'b0;
      burst_buffer <= '0;
      process_uw_start <= '0;
      process_bin <= '0;
      process_written <= '0;
      end_index <= '0;
    end else begin
      if (detect_accept) begin
        burst_number <= burst_number + 16'd1;
        burst_buffer <= capture_buffer;
        process_uw_start <= detect_start;
        process_bin <= detect_bin;
        end_index <= detect_start + BURST_LENGTH;
      end
      if (burst_drop) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (detect_accept) begin
        start_pending <= 1'b1;
      end else if (burst_drop || start) begin
        start_pending <= 1'b0;
      end
      if (burst_active && !burst_end && (start || process_on_burst)) begin
        process_written <= stored;
      end else begin
        process_written <= BURST_LENGTH;
      end
    end
  end

  // PROCESSING CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      process_start <= 1'b0;
      process_abort <= 1'b0;
      process_active <= 1'b0;
      process_buffer <= '0;
      process_number <= '0;
      process_on_burst <= 1'b0;
      issue_pending <= 1'b0;
    end else begin
      process_start <= start;
      process_abort <= burst_drop && process_active && process_on_burst;
      if (start) begin
        process_active <= 1'b1;
        process_buffer <= burst_buffer;
        process_number <= burst_number;
      end else if (process_abort || process_done) begin
        process_active <= 1'b0;
      end
      if (start) begin
        process_on_burst <= burst_active && !burst_end;
      end else if (burst_end || burst_drop) begin
        process_on_burst <= 1'b0;
      end
      if (process_done) begin
        issue_pending <= 1'b1;
      end else if (issue) begin
        issue_pending <= 1'b0;
      end
    end
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      lc_ack_req <= 1'b0;
      dm_freq <= '0;
      dm_phase <= '0;
      dm_mode <= '0;
      result_ack <= 1'b0;
      result_kept <= 1'b0;
      result_number <= '0;
      held_number <= '0;
      not_kept_count <= '0;
    end else begin
      dm_valid <= issue;
      lc_ack_req <= issue && process_ack;
      if (issue) begin
        dm_freq <= process_freq;
        dm_phase <= process_phase;
        dm_mode <= process_mode;
        result_ack <= process_ack;
        result_kept <= !lock_granted;
        result_number <= process_number;
        if (lock_granted) begin
          not_kept_count <= not_kept_count + 16'd1;
        end else begin
          held_number <= process_number;
        end
      end
    end
  end

  assign result_valid = dm_valid;

  // CORE READS
  // A read of the buffer window holds off the issue of results until its word
  // is back, so the held buffer never changes under a readback
  assign read_buffer = read_valid && read_address[10];
  assign read_register = read_valid && !read_address[10];

  always_comb begin
    case (read_address[1:0])
      2'd0: register_data = {held_number, 12'd0, burst_active, held_valid, lock_granted, armed};
      2'd1: register_data = {16'd0, burst_number};
      2'd2: register_data = {16'd0, dropped_count};
      default: register_data = {16'd0, not_kept_count};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      readback_enable <= 1'b0;
      readback_word <= '0;
      readback_buffer <= '0;
    end else begin
      readback_enable <= read_buffer && held_valid && !link_clear;
      if (read_buffer) begin
        readback_word <= read_address[9:0];
        readback_buffer <= held_buffer;
      end
      if (link_clear) begin
        read_busy <= 1'b0;
      end else if (read_buffer && held_valid) begin
        read_busy <= 1'b1;
      end else if (readback_valid) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    reply_valid = 1'b0;
    reply_data = '0;
    if (read_register) begin
      reply_valid = 1'b1;
      reply_data = register_data;
    end else if (read_buffer && !held_valid) begin
      reply_valid = 1'b1;
    end else if (readback_valid && read_busy) begin
      reply_valid = 1'b1;
      reply_data = readback_data;
    end
  end

  // OWNERSHIP RULES
  // At most one buffer per role, and no buffer in two roles
  assert property (@(posedge clk) disable iff (!rst_n)
    !(capture_valid && finished_valid && capture_buffer == finished_buffer));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(capture_valid && held_valid && capture_buffer == held_buffer));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(finished_valid && held_valid && finished_buffer == held_buffer));
  assert property (@(posedge clk) disable iff (!rst_n)
    capture_buffer < 2'd3 && finished_buffer < 2'd3 && held_buffer < 2'd3);

  // While armed exactly one buffer is capture
  assert property (@(posedge clk) disable iff (!rst_n) !armed || capture_valid);

  // A burst lies in the capture buffer, which does not change until its end
  assert property (@(posedge clk) disable iff (!rst_n)
    !burst_active || capture_valid && capture_buffer == burst_buffer && !restart);

  // A buffer becomes capture only together with a ring restart
  assert property (@(posedge clk) disable iff (!rst_n)
    !(capture_valid && !($past(capture_valid) && capture_buffer == $past(capture_buffer))) || restart);

  // A detection during a burst is ignored
  assert property (@(posedge clk) disable iff (!rst_n) !(detect_accept && burst_active));

  // A free buffer exists when an armed burst ends
  assert property (@(posedge clk) disable iff (!rst_n)
    !(burst_end && !burst_drop && armed_next) || free != 3'b000);

  // Processing keeps its own buffer until its results are issued, and that
  // buffer is never the held one
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(process_active) || process_buffer == $past(process_buffer));
  assert property (@(posedge clk) disable iff (!rst_n)
    !process_active || !(held_valid && held_buffer == process_buffer));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(process_active && !process_on_burst && !process_abort) || finished_valid && finished_buffer == process_buffer);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(process_active && process_on_burst) || burst_active && burst_buffer == process_buffer);

  // Results are issued only for a burst that has ended in the processing role
  assert property (@(posedge clk) disable iff (!rst_n)
    !process_done || process_active && !process_on_burst);
  assert property (@(posedge clk) disable iff (!rst_n)
    !issue || finished_valid && finished_buffer == process_buffer);

  // Issued results turn the processing buffer into the held one unless the
  // lock is granted, and an aborted burst gives no results
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(issue && !lock_granted) || held_valid && held_buffer == $past(finished_buffer));
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(issue && lock_granted) || held_valid == $past(held_valid) && held_buffer == $past(held_buffer));
  assert property (@(posedge clk) disable iff (!rst_n) !(process_done && process_abort));

  // Processing starts only when the previous burst's processing has ended, and
  // no second detection is taken while a start waits
  assert property (@(posedge clk) disable iff (!rst_n)
    !process_start || !$past(process_active));
  assert property (@(posedge clk) disable iff (!rst_n) !(detect_accept && start_pending));

  // The held buffer does not change while a readback is in flight or while the
  // lock is granted
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(read_busy) || (held_valid == $past(held_valid) && held_buffer == $past(held_buffer)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(lock_granted && !link_clear) || held_buffer == $past(held_buffer));

  // A readback reads the held buffer only
  assert property (@(posedge clk) disable iff (!rst_n)
    !readback_enable || held_valid && readback_buffer == held_buffer);

endmodule
