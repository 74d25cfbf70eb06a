// APB registers, core reads and the crossings between the APB and core domains.
module brx_apb (
  // APB DOMAIN
  input  logic        pclk,
  input  logic        presetn,              // port reset, for the link reset
  input  logic        apb_rst_n,            // synchronized
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,                // port reset, for the link reset
  input  logic        core_rst_n,           // synchronized
  input  logic        test_mode,
  output logic        link_clear,
  output logic        config_valid,
  output logic        config_enable,
  output logic        config_lock,
  output logic [15:0] config_lambda,
  output logic [15:0] config_qthresh,
  output logic        read_valid,
  output logic [10:0] read_address,
  input  logic        reply_valid,
  input  logic [31:0] reply_data,
  input  logic        result_valid,
  input  logic [15:0] result_freq,
  input  logic [15:0] result_phase,
  input  logic [6:0]  result_mode,
  input  logic        result_ack,
  input  logic        result_kept,
  input  logic [15:0] result_number
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    RESPOND
  } state_t;

  localparam int RESULT_WIDTH = 57;

  // LINK RESETS
  // Either port reset clears both halves of every handshake. Each domain sees
  // the combined reset through a long release chain and then a synchronizer,
  // and uses it only as a synchronous clear. The eight release stages make the
  // clears of the two domains overlap long enough to flush every request and
  // acknowledge line, for clock periods up to twice apart.
  logic link_reset_n;
  logic link_apb_n;
  logic link_core_n;
  logic link_up_apb;
  logic link_up_core;
  logic link_clear_apb;
  logic core_reset_seen_n;
  logic core_up;
  logic core_in_reset;

  assign link_reset_n = rst_n && presetn;

  brx_reset_sync #(.STAGES(8)) u_link_reset_apb (
    .clk       (pclk),
    .rst_n     (link_reset_n),
    .test_mode (test_mode),
    .rst_n_out (link_apb_n)
  );

  brx_sync u_link_sync_apb (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .in    (link_apb_n),
    .out   (link_up_apb)
  );

  brx_reset_sync #(.STAGES(8)) u_link_reset_core (
    .clk       (clk),
    .rst_n     (link_reset_n),
    .test_mode (test_mode),
    .rst_n_out (link_core_n)
  );

  brx_sync u_link_sync_core (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    (link_core_n),
    .out   (link_up_core)
  );

  assign link_clear_apb = !link_up_apb;
  assign link_clear = !link_up_core;

  // The APB side takes the core as running after its own reset, so that an
  // access right after presetn waits for the link instead of failing
  brx_reset_sync u_core_reset_apb (
    .clk       (pclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_seen_n)
  );

  brx_sync #(.RESET_VALUE(1'b1)) u_core_sync_apb (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .in    (core_reset_seen_n),
    .out   (core_up)
  );

  assign core_in_reset = !core_up;

  // HANDSHAKES
  logic                    config_launch;
  logic                    config_ready;
  logic                    request_launch;
  logic                    request_ready;
  logic                    read_arrived;
  logic                    reply_ready;
  logic                    reply_arrived;
  logic [31:0]             reply_word;
  logic                    result_ready;
  logic                    result_arrived;
  logic [RESULT_WIDTH-1:0] result_word;

  logic        ctrl_enable;
  logic        ctrl_lock;
  logic [15:0] lambda;
  logic [15:0] qthresh;
  logic [12:2] address;

  brx_handshake #(.WIDTH(34)) u_config (
    .src_clk   (pclk),
    .src_rst_n (apb_rst_n),
    .src_clear (link_clear_apb),
    .src_valid (config_launch),
    .src_data  ({ctrl_lock, ctrl_enable, qthresh, lambda}),
    .src_ready (config_ready),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n),
    .dst_clear (link_clear),
    .dst_valid (config_valid),
    .dst_data  ({config_lock, config_enable, config_qthresh, config_lambda})
  );

  brx_handshake #(.WIDTH(11)) u_request (
    .src_clk   (pclk),
    .src_rst_n (apb_rst_n),
    .src_clear (link_clear_apb),
    .src_valid (request_launch),
    .src_data  ({address[12], address[11:2]}),
    .src_ready (request_ready),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n),
    .dst_clear (link_clear),
    .dst_valid (read_arrived),
    .dst_data  (read_address)
  );

  brx_handshake #(.WIDTH(32)) u_reply (
    .src_clk   (clk),
    .src_rst_n (core_rst_n),
    .src_clear (link_clear),
    .src_valid (reply_valid),
    .src_data  (reply_data),
    .src_ready (reply_ready),
    .dst_clk   (pclk),
    .dst_rst_n (apb_rst_n),
    .dst_clear (link_clear_apb),
    .dst_valid (reply_arrived),
    .dst_data  (reply_word)
  );

  brx_handshake #(.WIDTH(RESULT_WIDTH)) u_result (
    .src_clk   (clk),
    .src_rst_n (core_rst_n),
    .src_clear (link_clear),
    .src_valid (result_valid),
    .src_data  ({result_number, result_kept, result_ack, result_mode, result_phase, result_freq}),
    .src_ready (result_ready),
    .dst_clk   (pclk),
    .dst_rst_n (apb_rst_n),
    .dst_clear (link_clear_apb),
    .dst_valid (result_arrived),
    .dst_data  (result_word)
  );

  // CORE READS
  // A read goes on to the sequencer only while the reply crossing is idle.
  // The previous reply's handshake may still be returning to idle when the
  // next request arrives, and a reply offered then would be lost. The waiting
  // read keeps its address in the request crossing, which the APB side uses
  // again only after the reply.
  logic read_pending;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (read_arrived || read_pending) && !reply_ready && !link_clear;
    end
  end

  assign read_valid = (read_arrived || read_pending) && reply_ready;

  // Every reply meets an idle crossing, since nothing else launches on it
  // between the read and its reply, and the APB side asks again only after
  // the reply. Results need no such wait because they leave at least 1,800
  // clk cycles apart (a burst takes 2,432 and its results follow its end by
  // at most 440), while the crossing is idle again within 8 pclk and 7 clk
  // cycles of a launch.
  assert property (@(posedge clk) disable iff (!core_rst_n) !(reply_valid && !link_clear) || reply_ready);
  assert property (@(posedge clk) disable iff (!core_rst_n) !(read_arrived && read_pending));
  assert property (@(posedge clk) disable iff (!core_rst_n) !(result_valid && !link_clear) || result_ready);

  // PORT REGISTERS
  logic        select;
  logic        enable;
  logic        write;
  logic [15:0] write_data;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      write <= apb_pwrite;
      address <= apb_paddr[12:2];
      write_data <= apb_pwdata[15:0];
    end
  end

  // A transfer starts at its sampled setup phase. The first one after reset may
  // start at its access phase, because its setup phase can fall into the
  // reset release, and it would otherwise never complete.
  state_t state;
  logic   resumed;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      resumed <= 1'b1;
    end else if (select) begin
      resumed <= 1'b0;
    end
  end

  // DECODE
  // Core-backed: the buffer window at 0x1000 and the core registers at 0x040
  logic       start;
  logic       core_access;
  logic [3:0] local_index;
  logic       local_hit;

  assign start = select && (!enable || resumed) && state == IDLE;
  assign core_access = address[12] || address[11:4] == 8'h04;
  assign local_index = address[5:2];
  assign local_hit = address[12:6] == 7'd0;

  // REGISTERS
  logic        irq_status;
  logic        irq_enable;
  logic        irq_no_ack_status;
  logic        irq_no_ack_enable;
  logic        config_dirty;
  logic [15:0] freq;
  logic [15:0] phase;
  logic [6:0]  mode;
  logic        ack;
  logic        kept;
  logic [15:0] number;
  logic        local_write;
  logic [31:0] local_data;

  assign local_write = start && write && !core_access && local_hit;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_lock <= 1'b0;
      lambda <= 16'h6000;
      qthresh <= 16'h8000;
      irq_enable <= 1'b1;
      irq_no_ack_enable <= 1'b0;
    end else if (local_write) begin
      case (local_index)
        4'd0: begin
          ctrl_enable <= write_data[0];
          ctrl_lock <= write_data[1];
        end
        4'd2: lambda <= write_data[15:0];
        4'd3: qthresh <= write_data[15:0];
        4'd5: begin
          irq_enable <= write_data[0];
          irq_no_ack_enable <= write_data[1];
        end
        default: ;
      endcase
    end
  end

  // A result that arrives with a write of 1 to IRQ_STATUS leaves the bit set
  localparam int ACK_BIT = 39;

  logic no_ack_arrived;
  logic status_write;

  assign no_ack_arrived = result_arrived && !result_word[ACK_BIT];
  assign status_write = local_write && local_index == 4'd4;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= 1'b0;
      irq_no_ack_status <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      if (result_arrived) begin
        irq_status <= 1'b1;
      end else if (status_write && write_data[0]) begin
        irq_status <= 1'b0;
      end
      if (no_ack_arrived) begin
        irq_no_ack_status <= 1'b1;
      end else if (status_write && write_data[1]) begin
        irq_no_ack_status <= 1'b0;
      end
      apb_irq <= (irq_status && irq_enable) || (irq_no_ack_status && irq_no_ack_enable);
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      freq <= '0;
      phase <= '0;
      mode <= '0;
      ack <= 1'b0;
      kept <= 1'b0;
      number <= '0;
    end else if (result_arrived) begin
      {number, kept, ack, mode, phase, freq} <= result_word;
    end
  end

  // NO_ACK COUNT
  // Results that arrive with ACK = 0, counted from presetn or the last write
  // and wrapping at 16 bits. A result at the edge of a write is counted.
  logic [15:0] no_ack_count;
  logic        no_ack_clear;

  assign no_ack_clear = local_write && local_index == 4'd9;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      no_ack_count <= '0;
    end else if (no_ack_arrived) begin
      no_ack_count <= (no_ack_clear ? 16'd0 : no_ack_count) + 16'd1;
    end else if (no_ack_clear) begin
      no_ack_count <= '0;
    end
  end

  // CONFIGURATION TRANSFER
  // The whole configuration is sent again after every change, after either
  // reset, and while the core is in reset, so the core always ends with the
  // latest values
  logic config_write;

  assign config_write = local_write && (local_index == 4'd0 || local_index == 4'd2 || local_index == 4'd3);
  assign config_launch = config_dirty && !core_in_reset;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_dirty <= 1'b1;
    end else if (config_write || core_in_reset) begin
      config_dirty <= 1'b1;
    end else if (config_launch && config_ready) begin
      config_dirty <= 1'b0;
    end
  end

  always_comb begin
    local_data = '0;
    case (local_index)
      4'd0: local_data = {30'd0, ctrl_lock, ctrl_enable};
      4'd1: local_data = {30'd0, config_dirty || !config_ready, core_in_reset};
      4'd2: local_data = {16'd0, lambda};
      4'd3: local_data = {16'd0, qthresh};
      4'd4: local_data = {30'd0, irq_no_ack_status, irq_status};
      4'd5: local_data = {30'd0, irq_no_ack_enable, irq_enable};
      4'd6: local_data = {16'd0, freq};
      4'd7: local_data = {16'd0, phase};
      4'd8: local_data = {number, 6'd0, kept, ack, 1'b0, mode};
      4'd9: local_data = {16'd0, no_ack_count};
      default: ;
    endcase
    if (!local_hit) begin
      local_data = '0;
    end
  end

  // TRANSFER CONTROL
  // Every access takes one wait state for the port registers. A core-backed
  // access ends with an error while the core is in reset, also when the reset
  // arrives during the access.
  state_t      state_next;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  assign request_launch = state == LAUNCH && !core_in_reset;

  always_comb begin
    state_next = state;
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    case (state)
      IDLE: begin
        if (start) begin
          if (!core_access) begin
            respond = 1'b1;
            if (!write) begin
              respond_data = local_data;
            end
          end else if (core_in_reset) begin
            respond = 1'b1;
            respond_error = 1'b1;
          end else if (write) begin
            respond = 1'b1;
          end else begin
            state_next = LAUNCH;
          end
        end
      end
      LAUNCH: begin
        if (core_in_reset) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end else if (request_ready) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (core_in_reset) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end else if (reply_arrived) begin
          respond = 1'b1;
          respond_data = reply_word;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (respond) begin
      state_next = RESPOND;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      state <= state_next;
      apb_pready <= respond;
      apb_pslverr <= respond_error;
      apb_prdata <= respond_data;
    end
  end

endmodule
