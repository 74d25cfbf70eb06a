  // REGISTERS
  localparam logic [12:0] REG_CONTROL = 13'h000;        // enable [0], lock request [1]
  localparam logic [12:0] REG_STATUS = 13'h004;         // core in reset [0], configuration pending [1]
  localparam logic [12:0] REG_LAMBDA = 13'h008;
  localparam logic [12:0] REG_QTHRESH = 13'h00C;
  localparam logic [12:0] REG_IRQ_STATUS = 13'h010;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h014;
  localparam logic [12:0] REG_FREQ = 13'h018;
  localparam logic [12:0] REG_PHASE = 13'h01C;
  localparam logic [12:0] REG_RESULT = 13'h020;         // mode [6:0], ack [8], kept [9], burst [31:16]
  localparam logic [12:0] REG_NO_ACK = 13'h024;
  localparam logic [12:0] REG_CORE_STATUS = 13'h040;    // armed [0], locked [1], held [2], burst [3], held burst [31:16]
  localparam logic [12:0] REG_DETECTED = 13'h044;
  localparam logic [12:0] REG_DROPPED = 13'h048;
  localparam logic [12:0] REG_NOT_KEPT = 13'h04C;
  localparam logic [12:0] BUFFER_WINDOW = 13'h1000;

  localparam int CORE_ARMED = 0;
  localparam int CORE_LOCKED = 1;
  localparam int CORE_HELD = 2;
  localparam int CORE_BURST = 3;

  // CONFIGURATION
  task automatic set_control(logic enable, logic lock);
    apb_write(REG_CONTROL, {30'd0, lock, enable});
  endtask

  task automatic set_lambda(logic [15:0] value);
    apb_write(REG_LAMBDA, {16'd0, value});
    lambda_now = value;
  endtask

  task automatic set_qthresh(logic [15:0] value);
    apb_write(REG_QTHRESH, {16'd0, value});
    qthresh_now = value;
  endtask

  // The configuration crosses to the core in a handshake; wait until the
  // status shows nothing pending.
  task automatic wait_configured();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(REG_STATUS, data);
      tries++;
      if (tries > 50)
        fail($sformatf("configuration still pending after %0d status reads (%08h)", tries, data));
    end while (data[1:0] != 2'b00);
  endtask

  task automatic expect_core_bit(int position, logic value, string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(REG_CORE_STATUS, data);
      tries++;
      if (tries > 40)
        fail($sformatf("%s: core status %08h, bit %0d never %0d", what, data, position, value));
    end while (data[position] != value);
  endtask

  task automatic expect_counter(logic [12:0] address, int value, string what);
    apb_expect(address, 32'hFFFFFFFF, value, what);
  endtask

  task automatic expect_detected(string what);
    expect_counter(REG_DETECTED, detected_count, what);
  endtask

  // Arm through lc_window with no symbol moving, so that the ring restart
  // lands between two known symbols. The window is dropped first, so that
  // the arming is this edge and not an earlier one.
  task automatic arm();
    pause(48);
    while (!(active >= 0 && command_kind[active % QUEUE] == COMMAND_PAUSE && active_done >= 2))
      @(negedge clk);
    lc_window = 1'b0;
    while (active_done < 24)
      @(negedge clk);
    lc_window = 1'b1;
    ring_next = 0;
    wait_source();
  endtask

  task automatic close_window();
    @(negedge clk);
    lc_window = 1'b0;
  endtask

  // INTERRUPTS AND RESULT REGISTERS
  longint serviced = 0;                    // results whose registers were read
  logic   irq_before = 1'b0;
  logic   service_on = 1'b0;
  logic   lock_held = 1'b0;                // the test holds the lock: results are not kept

  // apb_irq rises one cycle after the status bit, which is set 5 to 7 pclk
  // cycles after dm_valid. While software answers every interrupt, each
  // result must raise it.
  logic apb_reset_seen = 1'b0;

  always @(negedge pclk) begin
    longint edges;
    if (!presetn || !rst_n) begin
      apb_reset_seen = presetn ? apb_reset_seen : 1'b1;
      irq_before = 1'b0;
      irq_timing_pending = 1'b0;
    end else if (apb_reset_seen) begin
      edges = pcycle - pcycle_at_result;
      if (apb_irq && !irq_before) begin
        irq_rises++;
        if (irq_timing_pending && (edges < 6 || edges > 8))
          fail($sformatf("apb_irq rose %0d pclk edges after dm_valid, not 6 to 8", edges));
        irq_timing_pending = 1'b0;
      end else if (irq_timing_pending && service_on && edges > 8) begin
        fail($sformatf("no apb_irq %0d pclk edges after dm_valid", edges));
      end
      irq_before = apb_irq;
    end
  end

  task automatic service_interrupt();
    logic [31:0] freq;
    logic [31:0] phase;
    logic [31:0] result;
    int k;
    int number;

    while (!apb_irq)
      @(negedge pclk);
    if (results_seen != serviced + 1)
      fail($sformatf("apb_irq with %0d results issued and %0d serviced", results_seen, serviced));
    k = int'(results_seen) - 1;
    apb_read(REG_FREQ, freq);
    apb_read(REG_PHASE, phase);
    apb_read(REG_RESULT, result);
    if (freq[15:0] != issued_freq[k] || phase[15:0] != issued_phase[k] || result[6:0] != issued_mode[k] ||
        result[8] != issued_ack[k])
      fail($sformatf("result registers %04h %04h %02h ack %0d, dm outputs were %04h %04h %02h ack %0d",
                     freq[15:0], phase[15:0], result[6:0], result[8],
                     issued_freq[k], issued_phase[k], issued_mode[k], issued_ack[k]));
    if (result[9] != !lock_held)
      fail($sformatf("result %0d: kept flag %0d with the lock %s", k, result[9], lock_held ? "held" : "free"));
    number = int'(result[31:16]);
    if (number != entry_number[issued_entry[k]])
      fail($sformatf("result %0d: burst number %0d, expected %0d", k, number, entry_number[issued_entry[k]]));
    issued_number[k] = number;

    apb_write(REG_IRQ_STATUS, 32'h1);
    pclocks(3);
    if (apb_irq)
      fail("apb_irq still high three cycles after its status was cleared");
    serviced++;
    services++;
  endtask

  // Answers every interrupt while service_on is set.
  initial begin
    forever begin
      while (!(service_on && apb_irq))
        @(negedge pclk);
      service_interrupt();
    end
  end

  task automatic settle();
    wait_source();
    wait_results();
    if (service_on)
      while (serviced != results_seen)
        @(negedge pclk);
  endtask

  // READBACK
  // Ring index of burst offset k of an entry, from its recorded UW start.
  function automatic int ring_of(int entry, int offset);
    return (uw_ring[entry] + offset) % 2048;
  endfunction

  task automatic read_symbol_word(int entry, int offset, output logic [31:0] data);
    int index;
    index = ring_of(entry, offset);
    apb_read(BUFFER_WINDOW + 13'(4 * (index >> 1)), data);
  endtask

  function automatic logic word_matches(int entry, int offset, logic [31:0] data);
    int index;
    int k;
    logic ok;
    index = ring_of(entry, offset);
    ok = 1'b1;
    for (int half = 0; half < 2; half++) begin
      k = offset - (index & 1) + half;
      if (k >= 0 && k < BURST && k < length_of(entry))
        if (data[16 * half +: 16] != symbols[first_of(entry) + k])
          ok = 1'b0;
    end
    return ok;
  endfunction

  // Whether both halves of a word read at a ring index agree with the entry,
  // where they lie inside its burst.
  function automatic logic ring_matches(int entry, int index, logic [31:0] data);
    int k;
    logic ok;
    ok = 1'b1;
    for (int half = 0; half < 2; half++) begin
      k = ((index & ~1) + half - uw_ring[entry] + 2048) % 2048;
      if (k < BURST && k < length_of(entry))
        if (data[16 * half +: 16] != symbols[first_of(entry) + k])
          ok = 1'b0;
    end
    return ok;
  endfunction

  task automatic check_word(int entry, int offset);
    logic [31:0] data;
    read_symbol_word(entry, offset, data);
    if (!word_matches(entry, offset, data))
      fail($sformatf("readback of entry %0d offset %0d (ring %0d): %08h, sent %04h at that offset", entry, offset,
                     ring_of(entry, offset), data, symbols[first_of(entry) + offset]));
  endtask

  // UW start and end, the UW-pilot and pilot-header joins, the ring wrap, and
  // a few words between.
  task automatic check_readback(int entry);
    int wrap;
    int offsets [16] = '{0, 2, 63, 64, 300, 511, 777, 1024, 1087, 1088, 1150, 1213, 1214, 1215, 0, 0};
    wrap = 2048 - uw_ring[entry];
    offsets[14] = wrap < BURST ? wrap : 5;
    offsets[15] = wrap - 1 < BURST && wrap >= 1 ? wrap - 1 : 7;
    for (int n = 0; n < 16; n++)
      check_word(entry, offsets[n]);
  endtask

  task automatic check_readback_whole(int entry);
    for (int offset = 0; offset < BURST; offset += 2)
      check_word(entry, offset);
  endtask

  // START-UP
  task automatic start_receiver();
    service_on = 1'b1;
    set_control(1'b1, 1'b0);
    wait_configured();
    arm();
    expect_core_bit(CORE_ARMED, 1'b1, "arming");
  endtask

  // WORKLOAD
  // A steady stream at the full rate: the bursts follow each other with a
  // few symbols between them, and software answers every interrupt.
  task automatic test_workload();
    int gaps [10] = '{1, 2, 5, 1, 37, 1, 3, 1, 9, 600};
    start_receiver();
    send_gap(157);
    for (int e = 0; e < 10; e++) begin
      send_burst(e, EXPECT_RESULT);
      send_gap(gaps[e]);
    end
    settle();
    expect_detected("detected bursts");
    expect_counter(REG_DETECTED, 10, "detected bursts");
    expect_counter(REG_DROPPED, 0, "dropped bursts");
    expect_counter(REG_NOT_KEPT, 0, "results not kept");
  endtask

  // BACK TO BACK
  // Each burst starts in the cycle pair right after the last symbol of the
  // one before, so it is detected while that one is still processed.
  task automatic test_back_to_back();
    start_receiver();
    send_gap(64);
    for (int e = 0; e < 4; e++)
      send_burst(e, EXPECT_RESULT);
    send_gap(600);
    settle();
    check_readback(3);
    expect_counter(REG_DETECTED, 4, "bursts back to back");
  endtask

  // IDLE
  // Disarmed by the window with symbols at the full rate, then armed inside a
  // UW: that burst is not found, the next one is.
  task automatic test_idle();
    start_receiver();
    close_window();
    fill_gaps = 1'b1;
    clocks(100);
    expect_core_bit(CORE_ARMED, 1'b0, "disarming");
    $display("FIGURE idle_start_ns %0d", $time);
    send_gap(700);
    send_burst(0, EXPECT_NONE);
    send_gap(900);
    send_burst(1, EXPECT_NONE);
    send_gap(300);
    wait_source();
    $display("FIGURE idle_end_ns %0d", $time);
    expect_counter(REG_DETECTED, 0, "bursts detected while disarmed");

    send_part(2, 0, 20, EXPECT_NONE);
    wait_source();
    @(negedge clk);
    lc_window = 1'b1;
    send_part(2, 20, BURST - 20, EXPECT_NONE);
    send_gap(333);
    send_burst(3, EXPECT_RESULT);
    send_gap(300);
    settle();
    expect_counter(REG_DETECTED, 1, "bursts detected after arming inside a UW");

    // disarmed by CTRL with each buffer held in turn
    hold_and_disarm(0, 0);
    hold_and_disarm(1, 2);
    hold_and_disarm(3, 3);
    expect_counter(REG_DETECTED, 5, "bursts detected between the disarmed stretches");
    for (int bank = 0; bank < 6; bank++)
      if (quiet_after_read[bank] == 0)
        fail($sformatf("no idle stretch after a readback from %s", brx_sram_check_pkg::bank_name[bank]));
  endtask

  // Each kept result moves the held buffer on, and the buffer that arming
  // takes for capture is not specified, so one of the three armed stretches
  // sends two bursts. The coverage check above fails if the held buffers
  // still repeat.
  task automatic hold_and_disarm(int first, int last);
    int offset;
    set_control(1'b1, 1'b0);
    wait_configured();
    arm();
    for (int entry = first; entry <= last; entry++) begin
      send_gap(100);
      send_burst(entry, EXPECT_RESULT);
    end
    send_gap(64);
    settle();

    // a readback of an even word, then of an odd one, each leaving its own
    // bank as the last one read when the idle stretch opens
    set_control(1'b0, 1'b0);
    @(negedge clk);
    lc_window = 1'b0;
    clocks(QUIET_AFTER_CONTROL + 40);
    for (int parity = 0; parity < 2; parity++) begin
      offset = 200;
      while (((ring_of(last, offset) >> 1) & 1) != parity)
        offset++;
      check_word(last, offset);
      clocks(QUIET_AFTER_READBACK + 40);
    end
  endtask

  // DOPPLER
  task automatic test_doppler();
    start_receiver();
    for (int e = 0; e < 10; e++) begin
      send_gap(211 + 57 * e);
      send_burst(e, EXPECT_RESULT);
    end
    send_gap(100);
    send_burst(10, EXPECT_NONE);
    send_burst(11, EXPECT_NONE);
    send_gap(200);
    settle();
    expect_counter(REG_DETECTED, 10, "detected bursts");
  endtask

  // RING
  // UW starts near and at the ring wrap, on odd and even indices. Burst 3
  // ends with the window closing and sym_valid pausing right after its last
  // header symbol; burst 4 with a pause alone.
  task automatic test_ring();
    start_receiver();
    send_gap(961);
    send_burst(0, EXPECT_RESULT);
    settle();
    check_readback(0);
    send_gap(2046);
    send_burst(1, EXPECT_RESULT);
    settle();
    check_readback(1);
    send_gap(2047);
    send_burst(2, EXPECT_RESULT);
    settle();
    check_readback(2);
    send_gap(1500);
    send_burst(3, EXPECT_RESULT);
    wait_taken(3, HEADER_LAST);
    lc_window = 1'b0;
    pause(600);
    wait_source();
    wait_results();
    arm();
    send_gap(1001);
    send_burst(4, EXPECT_RESULT);
    pause(500);
    send_burst(5, EXPECT_RESULT);
    send_gap(100);
    settle();
    check_readback(5);
    if (uw_ring[0] != 961 || uw_ring[1] != 2046 || uw_ring[2] != 2047 || uw_ring[4] != 1001 || uw_ring[5] != 0)
      fail("ring placement of the bursts is not as the test meant");
  endtask

  // READBACK AND LOCK
  task automatic test_readback();
    logic [31:0] data;
    int changed;
    int offset;

    // reset values, unmapped addresses, and the window with nothing held
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "control at reset");
    apb_expect(REG_LAMBDA, 32'hFFFF_FFFF, 32'h6000, "lambda at reset");
    apb_expect(REG_QTHRESH, 32'hFFFF_FFFF, 32'h8000, "qthresh at reset");
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "interrupt status at reset");
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "interrupt enable at reset");
    apb_expect(REG_FREQ, 32'hFFFF_FFFF, 32'h0, "frequency at reset");
    apb_expect(REG_PHASE, 32'hFFFF_FFFF, 32'h0, "phase at reset");
    apb_expect(REG_RESULT, 32'hFFFF_FFFF, 32'h0, "result at reset");
    apb_expect(REG_STATUS, 32'hFFFF_FFFC, 32'h0, "status at reset");
    apb_expect(REG_CORE_STATUS, 32'hFFFF_FFFF, 32'h0, "core status at reset");
    apb_expect(REG_DROPPED, 32'hFFFF_FFFF, 32'h0, "dropped count at reset");
    apb_expect(REG_NOT_KEPT, 32'hFFFF_FFFF, 32'h0, "not-kept count at reset");
    apb_expect(BUFFER_WINDOW + 13'h10, 32'hFFFF_FFFF, 32'h0, "readback with no buffer held");
    apb_write(REG_NO_ACK, 32'hFFFF);
    apb_expect(REG_NO_ACK, 32'hFFFF_FFFF, 32'h0, "NO_ACK at reset after a write");
    apb_expect(13'h03C, 32'hFFFF_FFFF, 32'h0, "unmapped 0x03C");
    apb_expect(13'h050, 32'hFFFF_FFFF, 32'h0, "unmapped 0x050");
    apb_expect(13'h0FFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFC");
    apb_write(REG_DETECTED, 32'h1234);
    apb_expect(REG_DETECTED, 32'hFFFF_FFFF, 32'h0, "write to a core register");
    apb_write(REG_RESULT, 32'h1234);
    apb_expect(REG_RESULT, 32'hFFFF_FFFF, 32'h0, "write to a result register");

    start_receiver();
    send_gap(401);
    send_burst(0, EXPECT_RESULT);
    send_gap(64);
    settle();
    check_readback(0);
    apb_expect(REG_CORE_STATUS, 32'hFFFF0004, {16'(issued_number[0]), 16'h0004}, "held burst after result 0");

    // lock: the next result is reported but not kept
    set_control(1'b1, 1'b1);
    expect_core_bit(CORE_LOCKED, 1'b1, "lock grant");
    lock_held = 1'b1;
    send_gap(77);
    send_burst(1, EXPECT_RESULT);
    send_gap(50);
    settle();
    check_readback(0);
    apb_expect(REG_CORE_STATUS, 32'hFFFF0006, {16'(issued_number[0]), 16'h0006}, "held burst under the lock");
    expect_counter(REG_NOT_KEPT, 1, "results not kept");

    // unlock: kept again
    set_control(1'b1, 1'b0);
    expect_core_bit(CORE_LOCKED, 1'b0, "lock release");
    lock_held = 1'b0;
    send_gap(10);
    send_burst(2, EXPECT_RESULT);
    send_gap(30);
    settle();
    check_readback(2);

    // readbacks running while burst 3 ends and its results are issued
    send_gap(500);
    send_burst(3, EXPECT_RESULT);
    send_gap(600);
    wait_taken(3, 1100);
    changed = 0;
    for (int n = 0; n < 60; n++) begin
      offset = 1100 + 2 * (n % 50);
      read_symbol_word(2, offset, data);
      if (word_matches(2, offset, data)) begin
        if (changed != 0)
          fail("readback returned the old held burst after the new one");
      end else if (ring_matches(3, ring_of(2, offset), data)) begin
        changed = 1;
        if (results_seen < 4)
          fail("readback returned burst 3 before its results were issued");
      end else begin
        fail($sformatf("readback across the burst end: %08h at ring %0d is neither burst", data, ring_of(2, offset)));
      end
    end
    if (changed == 0)
      fail("readback never returned burst 3");
    settle();
    check_readback(3);

    // the whole of burst 4
    send_gap(3);
    send_burst(4, EXPECT_RESULT);
    send_gap(40);
    settle();
    check_readback_whole(4);
    expect_counter(REG_DETECTED, 5, "detected bursts");
  endtask

  // CORE RESET
  // rst_n falls just after the falling edge that shows dm_valid, so the
  // result is issued and its transfer to the APB side is in flight.
  logic reset_at_result = 1'b0;

  always @(negedge clk) begin
    if (reset_at_result && dm_valid) begin
      #1;
      rst_n = 1'b0;
      reset_at_result = 1'b0;
      forget_results();
    end
  end

  real core_reset_time = -1.0;

  always @(negedge rst_n)
    core_reset_time = $realtime;

  // A readback that is waiting when the core reset comes ends in an error.
  task automatic core_read_during_reset(int count);
    real start;
    for (int n = 0; n < count && rst_n; n++) begin
      start = $realtime;
      apb_transfer(1'b0, BUFFER_WINDOW + 13'(4 * n), 32'h0);
      if (apb_error && apb_data != 32'h0)
        fail($sformatf("readback ended in an error with data %08h", apb_data));
      if (core_reset_time > start + PCLK_PERIOD && !apb_error)
        fail("readback waiting when the core reset came ended without an error");
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    start_receiver();
    set_lambda(16'hC000);
    set_qthresh(16'hC000);
    wait_configured();
    send_gap(300);
    send_burst(0, EXPECT_RESULT);
    send_gap(100);
    settle();

    // a quiet core reset keeps the programmed thresholds: the weak burst is
    // not found and the poor header is not acknowledged, though both would
    // pass at the reset values
    if (field(2, 10) <= 16'h6000 || field(3, 11) * 2 < field(3, 15))
      fail("the weak burst or the poor header would fail at the reset thresholds too");
    core_reset(10);
    clocks(10);
    wait_configured();
    expect_core_bit(CORE_ARMED, 1'b1, "rearming after the core reset");
    arm();
    send_gap(200);
    send_burst(2, EXPECT_NONE);
    send_gap(150);
    send_burst(3, EXPECT_RESULT);
    send_gap(150);
    settle();

    // a threshold written while the core is in reset
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    pclocks(4);
    apb_expect(REG_STATUS, 32'h1, 32'h1, "core in reset");
    apb_read(REG_DETECTED, data, 1'b1);
    set_qthresh(16'h9000);
    clocks(5);
    #1;
    rst_n = 1'b1;
    clocks(10);
    wait_configured();
    arm();
    send_gap(99);
    send_burst(3, EXPECT_RESULT);
    send_gap(150);
    settle();

    // reset in mid-traffic, with a readback and a result transfer in flight
    set_lambda(16'h6000);
    wait_configured();
    send_gap(300);
    send_burst(4, EXPECT_RESULT);
    send_gap(600);
    service_on = 1'b0;
    reset_at_result = 1'b1;
    wait_taken(4, 1150);
    core_read_during_reset(400);
    if (rst_n)
      fail("the core reset did not come during the readbacks");
    clocks(6);

    // access in the first cycle after the release: its setup meets the first
    // pclk edge, so it fails; the next one starts at the fourth and completes
    @(negedge pclk);
    rst_n = 1'b1;
    apb_aligned = 1'b1;
    apb_transfer(1'b0, REG_CORE_STATUS, 32'h0);
    if (!apb_error || apb_data != 32'h0 || apb_waits != 1)
      fail($sformatf("core-backed read at the core reset release: pslverr %0d, data %08h, %0d wait states",
                     apb_error, apb_data, apb_waits));
    apb_aligned = 1'b1;
    apb_waits_free = 1'b1;
    apb_read(REG_CORE_STATUS, data);
    if (data != 32'h0)
      fail($sformatf("core status %08h right after the core reset, not 0", data));
    apb_expect(REG_LAMBDA, 32'hFFFF, 32'h6000, "lambda kept over the core reset");
    apb_expect(REG_DROPPED, 32'hFFFFFFFF, 32'h0, "dropped count after the core reset");
    apb_expect(REG_NOT_KEPT, 32'hFFFFFFFF, 32'h0, "not-kept count after the core reset");
    pclocks(40);
    if (apb_irq)
      fail("apb_irq for a result dropped by the core reset");
    serviced = results_seen;
    service_on = 1'b1;
    wait_configured();
    expect_core_bit(CORE_HELD, 1'b0, "buffers free after the core reset");
    expect_counter(REG_DETECTED, 0, "bursts counted after the core reset");
    arm();
    send_gap(250);
    send_burst(5, EXPECT_RESULT);
    send_gap(100);
    settle();
    check_readback(5);
    expect_counter(REG_DETECTED, 1, "bursts counted since the core reset");
  endtask

  // APB RESET
  // A read of the buffer window is started by hand and presetn falls a
  // given number of pclk cycles into it.
  task automatic readback_cut_by_apb_reset(int cycles);
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = BUFFER_WINDOW + 13'(4 * (100 + cycles));
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (cycles) begin
      @(negedge pclk);
      if (apb_pready) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
    #1;
    presetn = 1'b0;
    lambda_now = 16'h6000;
    qthresh_now = 16'h8000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    pclocks(3);
    presetn = 1'b1;
    apb_busy = 1'b0;
    apb_aligned = 1'b1;
  endtask

  task automatic test_apb_reset();
    start_receiver();
    send_gap(200);
    send_burst(0, EXPECT_RESULT);
    send_gap(64);
    settle();

    // presetn during a readback at several phases, then an access in the
    // first cycle after the release
    for (int phase = 0; phase < 6; phase++) begin
      service_on = 1'b0;
      readback_cut_by_apb_reset(phase);
      apb_waits_free = 1'b1;
      if (phase % 2 == 0)
        apb_expect(REG_LAMBDA, 32'hFFFF, 32'h6000, "lambda right after the APB reset");
      else
        apb_expect(REG_CORE_STATUS, 32'hFFFF_FFFF, {16'(entry_number[0]), 16'h0004}, "core status right after the APB reset");
      apb_expect(REG_STATUS, 32'hFFFF_FFFC, 32'h0, "status after the APB reset");
      apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "interrupt status after the APB reset");
      apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "interrupt enable after the APB reset");
      apb_expect(REG_RESULT, 32'hFFFF_FFFF, 32'h0, "result after the APB reset");
      apb_expect(REG_CONTROL, 32'h3, 32'h0, "control after the APB reset");
      if (apb_irq)
        fail("apb_irq high after the APB reset");
      expect_core_bit(CORE_ARMED, 1'b0, "disarm by the APB reset");
      service_on = 1'b1;
      set_control(1'b1, 1'b0);
      wait_configured();
      check_readback(0);
    end

    // presetn with a result transfer in flight
    arm();
    send_gap(120);
    send_burst(1, EXPECT_RESULT);
    send_gap(600);
    while (!dm_valid)
      @(negedge clk);
    service_on = 1'b0;
    #1;
    presetn = 1'b0;
    pclocks(4);
    presetn = 1'b1;
    pclocks(30);
    if (apb_irq)
      fail("apb_irq for a result dropped by the APB reset");
    serviced = results_seen;
    service_on = 1'b1;
    set_control(1'b1, 1'b0);
    wait_configured();
    arm();
    send_gap(150);
    send_burst(2, EXPECT_RESULT);
    send_gap(100);
    settle();
    check_readback(2);

    // presetn in mid-burst drops it; presetn during processing does not stop it
    send_gap(100);
    send_burst(5, EXPECT_NONE);
    wait_taken(5, 300);
    @(negedge pclk);
    presetn = 1'b0;
    lambda_now = 16'h6000;
    qthresh_now = 16'h8000;
    detected_count++;
    pclocks(3);
    presetn = 1'b1;
    wait_source();
    clocks(600);
    expect_counter(REG_DROPPED, 1, "burst dropped by the APB reset");
    expect_detected("burst dropped by the APB reset keeps its number");
    set_control(1'b1, 1'b0);
    wait_configured();
    arm();
    send_gap(100);
    send_burst(6, EXPECT_RESULT);
    wait_taken(6, HEADER_LAST);
    clocks(20);
    @(negedge pclk);
    presetn = 1'b0;
    pclocks(3);
    presetn = 1'b1;
    settle();
    check_readback(6);
    apb_expect(REG_CORE_STATUS, 32'h1, 32'h0, "disarmed by the APB reset");
    set_control(1'b1, 1'b0);
    wait_configured();
    arm();

    // disarm in mid-burst
    send_gap(100);
    send_burst(3, EXPECT_NONE);
    wait_taken(3, 500);
    set_control(1'b0, 1'b0);
    detected_count++;
    wait_source();
    clocks(500);
    expect_counter(REG_DROPPED, 2, "bursts dropped by the enable bit");
    expect_detected("a dropped burst keeps its number");
    set_control(1'b1, 1'b0);
    wait_configured();
    arm();
    send_gap(40);
    send_burst(4, EXPECT_RESULT);
    send_gap(100);
    settle();
    check_readback(4);
  endtask

  // WINDOW
  task automatic test_window();
    start_receiver();

    // interrupt masked: the status is set and the line stays low until enabled
    apb_write(REG_IRQ_ENABLE, 32'h0);
    service_on = 1'b0;
    send_gap(100);
    send_burst(0, EXPECT_RESULT);
    send_gap(100);
    wait_source();
    wait_results();
    pclocks(20);
    if (apb_irq)
      fail("apb_irq high with IRQ_ENABLE cleared");
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "interrupt status with the interrupt masked");
    apb_expect(REG_RESULT, 32'hFFFF_FFFF, {16'(entry_number[0]), 16'h0300 | 16'(field(0, 1))}, "result with the interrupt masked");
    irq_timing_pending = 1'b0;
    apb_write(REG_IRQ_ENABLE, 32'h1);
    pclocks(1);
    if (!apb_irq)
      fail("apb_irq low a cycle after IRQ_ENABLE was set with the status pending");
    service_on = 1'b1;
    settle();

    // window closing after 60 of the 64 UW symbols, rearmed before the last four
    send_part(1, 0, 60, EXPECT_NONE);
    wait_source();
    lc_window = 1'b0;
    pause(40);
    wait_source();
    arm();
    send_part(1, 60, BURST - 60, EXPECT_NONE);
    send_gap(400);
    send_burst(2, EXPECT_RESULT);
    send_gap(100);
    settle();
    expect_counter(REG_DETECTED, 2, "bursts after the window closed inside a UW");

    // window closing after detection does not stop the burst
    send_gap(50);
    send_burst(3, EXPECT_RESULT);
    wait_taken(3, 600);
    expect_core_bit(CORE_BURST, 1'b1, "burst flag during a burst");
    lc_window = 1'b0;
    wait_source();
    settle();
    arm();

    // a UW that arrives during a burst is ignored
    send_gap(50);
    send_burst(6, EXPECT_RESULT);
    send_gap(300);
    settle();
    check_readback(6);
    expect_counter(REG_DETECTED, 4, "a UW during a burst is ignored");

    // window closing at the full rate, then a burst at ring index 0
    for (int phase = 0; phase < 4; phase++)
      rearm_after_stream(phase, 7 + phase);
    expect_counter(REG_DETECTED, 8, "bursts after re-arming");
  endtask

  // The window falls phase cycles after the falling edge that offers a
  // symbol, so phases 0 and 2 close it on an edge that takes one. The burst
  // that follows the re-arming must start at ring index 0 with no symbol of
  // the stream before it.
  task automatic rearm_after_stream(int phase, int entry);
    fill_gaps = 1'b1;
    @(negedge clk);
    #1;
    while (!offered) begin
      @(negedge clk);
      #1;
    end
    clocks(phase);
    lc_window = 1'b0;
    clocks(60);
    fill_gaps = 1'b0;
    wait_source();
    arm();
    send_burst(entry, EXPECT_RESULT);
    send_gap(64);
    settle();
    if (uw_ring[entry] != 0)
      fail($sformatf("entry %0d was not sent first after re-arming (ring %0d)", entry, uw_ring[entry]));
    check_readback(entry);
    apb_expect(BUFFER_WINDOW, 32'hFFFF_FFFF, {symbols[first_of(entry) + 1], symbols[first_of(entry)]},
               $sformatf("ring word 0 after re-arming at phase %0d", phase));
  endtask

  // REGISTERS
  // Every writable register takes the four patterns, each read back and
  // shown to act on the next burst. Bursts are sent alone, with no symbols
  // between them, so that a low LAMBDA sees no noise.
  localparam logic [15:0] PATTERNS [4] = '{16'h0000, 16'hFFFF, 16'hAAAA, 16'h5555};

  task automatic write_readback(logic [12:0] address, logic [15:0] value, logic [31:0] expected, string what);
    apb_write(address, {value, value});
    apb_expect(address, 32'hFFFF_FFFF, expected, $sformatf("%s after writing %04h", what, value));
  endtask

  task automatic write_lambda(logic [15:0] value);
    write_readback(REG_LAMBDA, value, {16'd0, value}, "LAMBDA");
    lambda_now = value;
    wait_configured();
  endtask

  task automatic write_qthresh(logic [15:0] value);
    write_readback(REG_QTHRESH, value, {16'd0, value}, "QTHRESH");
    qthresh_now = value;
    wait_configured();
  endtask

  task automatic send_alone(int entry, int expect_kind);
    arm();
    send_burst(entry, expect_kind);
    settle();
    pause(20);
    wait_source();
  endtask

  // One burst at the programmed QTHRESH, with the acknowledgment the test
  // means it to get at the port and in RESULT_MODE.
  task automatic send_for_ack(int entry, logic ack);
    send_alone(entry, EXPECT_RESULT);
    if (issued_entry[results_seen - 1] != entry || issued_ack[results_seen - 1] != ack)
      fail($sformatf("entry %0d at qthresh %04h: lc_ack_req %0d, the test means %0d", entry, qthresh_now,
                     issued_ack[results_seen - 1], ack));
    apb_expect(REG_RESULT, 32'h100, {23'd0, ack, 8'd0}, $sformatf("RESULT_MODE.ACK of entry %0d", entry));
  endtask

  function automatic logic [15:0] quality_limit(int entry);
    return 16'(longint'(field(entry, 11)) * 65536 / longint'(field(entry, 15)));
  endfunction

  task automatic test_registers();
    logic [15:0] limit;
    logic [31:0] data;

    if (field(0, 11) != field(0, 15) || field(0, 15) == 0)
      fail("entry 0 is not a clean header");
    if (field(6, 10) <= 16'h5555 || field(6, 10) > 16'hAAAA || field(7, 10) == 0 || field(7, 10) > 16'h5555 ||
        field(8, 10) > 16'hFFFF)
      fail("detection levels of entries 6 to 8 are not as the LAMBDA patterns need");
    if (quality_limit(1) < 16'hAAAA || quality_limit(2) < 16'h5555 || quality_limit(2) >= 16'hAAAA ||
        quality_limit(3) >= 16'h5555)
      fail("header qualities of entries 1 to 3 are not as the QTHRESH patterns need");

    start_receiver();

    // CTRL: lock alone, nothing, both, enable alone
    write_readback(REG_CONTROL, 16'hAAAA, 32'h2, "CTRL");
    wait_configured();
    expect_core_bit(CORE_LOCKED, 1'b1, "lock granted by CTRL 0xAAAA");
    expect_core_bit(CORE_ARMED, 1'b0, "disarmed by CTRL 0xAAAA");
    write_readback(REG_CONTROL, 16'h0000, 32'h0, "CTRL");
    wait_configured();
    expect_core_bit(CORE_LOCKED, 1'b0, "lock released by CTRL 0");
    expect_core_bit(CORE_ARMED, 1'b0, "disarmed by CTRL 0");
    send_alone(8, EXPECT_NONE);
    expect_counter(REG_DETECTED, 0, "burst sent with CTRL 0");
    write_readback(REG_CONTROL, 16'hFFFF, 32'h3, "CTRL");
    wait_configured();
    expect_core_bit(CORE_LOCKED, 1'b1, "lock granted by CTRL 0xFFFF");
    lock_held = 1'b1;
    send_alone(8, EXPECT_RESULT);
    expect_counter(REG_NOT_KEPT, 1, "result under CTRL 0xFFFF");
    write_readback(REG_CONTROL, 16'h5555, 32'h1, "CTRL");
    wait_configured();
    expect_core_bit(CORE_LOCKED, 1'b0, "lock released by CTRL 0x5555");
    lock_held = 1'b0;
    send_alone(8, EXPECT_RESULT);
    expect_core_bit(CORE_ARMED, 1'b1, "armed by CTRL 0x5555");
    expect_counter(REG_NOT_KEPT, 1, "result under CTRL 0x5555");

    // LAMBDA against bursts of known level
    write_lambda(16'hFFFF);
    send_alone(8, EXPECT_NONE);
    write_lambda(16'hAAAA);
    send_alone(6, EXPECT_NONE);
    write_lambda(16'h5555);
    send_alone(6, EXPECT_RESULT);
    send_alone(7, EXPECT_NONE);
    write_lambda(16'h0000);
    send_alone(7, EXPECT_RESULT);
    write_lambda(16'h6000);
    expect_detected("bursts found under the LAMBDA patterns");

    // QTHRESH against headers of known quality
    write_qthresh(16'h0000);
    send_for_ack(3, 1'b1);
    write_qthresh(16'h5555);
    send_for_ack(3, 1'b0);
    send_for_ack(2, 1'b1);
    write_qthresh(16'hAAAA);
    send_for_ack(2, 1'b0);
    send_for_ack(1, 1'b1);
    write_qthresh(16'hFFFF);
    send_for_ack(1, 1'b0);
    send_for_ack(0, 1'b1);

    // QTHRESH at the exact limit of flipped headers, and one above
    for (int entry = 3; entry <= 5; entry++) begin
      limit = quality_limit(entry);
      write_qthresh(limit);
      send_for_ack(entry, 1'b1);
      write_qthresh(limit + 16'd1);
      send_for_ack(entry, 1'b0);
    end

    // IRQ_ENABLE and IRQ_STATUS, answered by hand. IRQ_STATUS.NO_ACK is
    // still set from the results without ACK above, because the interrupt
    // service clears RESULT alone.
    service_on = 1'b0;
    write_readback(REG_IRQ_ENABLE, 16'h0000, 32'h0, "IRQ_ENABLE");
    send_alone(0, EXPECT_RESULT);
    pclocks(20);
    if (apb_irq)
      fail("apb_irq high with IRQ_ENABLE 0");
    write_readback(REG_IRQ_STATUS, 16'h0000, 32'h3, "IRQ_STATUS");
    write_readback(REG_IRQ_STATUS, 16'hAAAA, 32'h1, "IRQ_STATUS");
    write_readback(REG_IRQ_ENABLE, 16'hAAAA, 32'h2, "IRQ_ENABLE");
    pclocks(3);
    if (apb_irq)
      fail("apb_irq high with IRQ_ENABLE 0xAAAA");
    irq_timing_pending = 1'b0;
    write_readback(REG_IRQ_ENABLE, 16'h5555, 32'h1, "IRQ_ENABLE");
    if (!apb_irq)
      fail("apb_irq low with IRQ_ENABLE 0x5555 and the status set");
    write_readback(REG_IRQ_STATUS, 16'h5555, 32'h0, "IRQ_STATUS");
    if (apb_irq)
      fail("apb_irq high after writing 0x5555 to IRQ_STATUS");
    services++;
    write_readback(REG_IRQ_ENABLE, 16'hFFFF, 32'h3, "IRQ_ENABLE");
    send_alone(8, EXPECT_RESULT);
    while (!apb_irq)
      @(negedge pclk);
    write_readback(REG_IRQ_STATUS, 16'hFFFF, 32'h0, "IRQ_STATUS");
    if (apb_irq)
      fail("apb_irq high after writing 0xFFFF to IRQ_STATUS");
    services++;
    serviced = results_seen;
    service_on = 1'b1;
    apb_read(REG_RESULT, data);
    if (data[31:16] != 16'(detected_count))
      fail($sformatf("RESULT_MODE.BURST %0d after the interrupt tests, expected %0d", data[31:16], detected_count));
    expect_detected("bursts found in the register run");
  endtask

  // PACED HEADER
  // Header symbols come with pauses between them, so processing catches up
  // with the write pointer early and takes each header quad as it is stored.
  task automatic send_spaced(int entry, int first, int gap, int spread);
    for (int offset = first; offset < BURST; offset++) begin
      while (command_tail - command_head >= QUEUE - 3)
        @(negedge clk);
      send_part(entry, offset, 1, EXPECT_RESULT);
      pause(gap + offset % spread);
    end
  endtask

  task automatic test_paced();
    start_receiver();

    // even gaps after the pilot
    send_gap(300);
    send_part(0, 0, 1088, EXPECT_RESULT);
    send_spaced(0, 1088, 5, 1);
    send_gap(200);
    settle();
    check_readback(0);

    // uneven gaps, from the last few pilot symbols on
    send_part(1, 0, 1080, EXPECT_RESULT);
    send_spaced(1, 1080, 1, 9);
    send_gap(150);
    settle();
    check_readback(1);

    // gaps through the whole burst
    send_gap(77);
    send_part(2, 0, 1, EXPECT_RESULT);
    send_spaced(2, 1, 0, 4);
    send_gap(100);
    settle();
    check_readback_whole(2);

    // long gaps in the second copy of the header only
    send_part(3, 0, 1152, EXPECT_RESULT);
    send_spaced(3, 1152, 17, 5);
    pause(100);
    settle();
    check_readback(3);
    expect_counter(REG_DETECTED, 4, "paced bursts");
  endtask

  // NO ACKNOWLEDGMENT COUNT
  // Results issued without lc_ack_req since presetn or the last write to
  // NO_ACK, as the pclk edge count at their dm_valid. NO_ACK counts each one
  // when it arrives, 5 to 7 pclk edges later.
  localparam int ARRIVAL_EDGES = 7;

  longint no_ack_issues [$];
  int     no_ack_before = 0;               // latest read, for the reads around an arrival

  always @(negedge clk) begin
    if (rst_n && presetn && dm_valid === 1'b1 && lc_ack_req === 1'b0)
      no_ack_issues.push_back(pclk_edge_time > $realtime - clk_period / 2.0 ? pcycle - 1 : pcycle);
  end

  always @(negedge presetn) begin
    no_ack_issues.delete();
    no_ack_before = 0;
  end

  function automatic logic ack_at(int entry, logic [15:0] qthresh);
    return field(entry, 15) > 0 && longint'(field(entry, 11)) * 65536 >= longint'(qthresh) * longint'(field(entry, 15));
  endfunction

  // The read must count every result that arrived before it started and none
  // issued after it ended, and never go back.
  task automatic expect_no_ack(string what, output int value);
    longint first;
    int arrived;
    int issued;
    logic [31:0] data;
    first = pcycle;
    apb_read(REG_NO_ACK, data);
    arrived = 0;
    issued = 0;
    foreach (no_ack_issues[k]) begin
      if (no_ack_issues[k] + ARRIVAL_EDGES <= first)
        arrived++;
      if (no_ack_issues[k] < pcycle)
        issued++;
    end
    value = int'(data[15:0]);
    if (data[31:16] != 16'h0 || value < arrived || value > issued || value < no_ack_before)
      fail($sformatf("%s: NO_ACK %08h, expected %0d to %0d and not below %0d", what, data, arrived, issued,
                     no_ack_before));
    no_ack_before = value;
  endtask

  task automatic check_no_ack(int count, string what);
    int value;
    expect_no_ack(what, value);
    if (value != count || no_ack_issues.size() != count)
      fail($sformatf("%s: NO_ACK %0d with %0d results without ACK issued, the test sent %0d", what, value,
                     no_ack_issues.size(), count));
  endtask

  // A write of any data clears NO_ACK. The test writes only while no result
  // without ACK is on its way, so every result issued before the write is
  // dropped from the count and every one issued after it stays.
  task automatic clear_no_ack(logic [31:0] data);
    longint first;
    while (apb_busy)
      @(negedge pclk);
    first = pcycle;
    foreach (no_ack_issues[k])
      if (no_ack_issues[k] < first && no_ack_issues[k] + ARRIVAL_EDGES >= first)
        fail($sformatf("write to NO_ACK while a result issued at pclk edge %0d may arrive", no_ack_issues[k]));
    apb_write(REG_NO_ACK, data);
    while (no_ack_issues.size() > 0 && no_ack_issues[0] < first)
      void'(no_ack_issues.pop_front());
    no_ack_before = 0;
  endtask

  // Reads NO_ACK from the last part of a burst until its result has been
  // answered, so that some reads meet the arrival. Each read is followed by
  // two idle pclk cycles, or the interrupt service would never get the bus.
  // With clear_at set, NO_ACK is cleared when that symbol of the burst is
  // taken.
  task automatic send_polled(int entry, int clear_at = -1);
    longint target;
    int first;
    int value;
    send_burst(entry, EXPECT_RESULT);
    send_gap(64);
    if (clear_at >= 0) begin
      wait_taken(entry, clear_at);
      clear_no_ack(32'h0000_5555);
      check_no_ack(0, $sformatf("NO_ACK cleared during entry %0d", entry));
    end
    wait_taken(entry, HEADER_LAST - 40);
    target = results_seen + 1;
    expect_no_ack($sformatf("NO_ACK before entry %0d arrives", entry), first);
    value = first;
    while (serviced < target) begin
      pclocks(2);
      expect_no_ack($sformatf("NO_ACK while entry %0d arrives", entry), value);
    end
    if (value != first + (ack_at(entry, qthresh_now) ? 0 : 1))
      fail($sformatf("entry %0d: NO_ACK went from %0d to %0d over its result", entry, first, value));
  endtask

  // NO_ACK INTERRUPT
  // Answered by hand. The checks follow the line's rises, so that the
  // count of interrupts answered matches the bench's count of rises.
  logic irq_line = 1'b0;

  task automatic check_interrupt(logic [1:0] status, logic [1:0] enables, string what);
    logic line;
    line = |(status & enables);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, {30'd0, status}, what);
    if (apb_irq !== line)
      fail($sformatf("%s: apb_irq %0d with IRQ_STATUS %02b and IRQ_ENABLE %02b", what, apb_irq, status, enables));
    if (line && !irq_line)
      services++;
    irq_line = line;
  endtask

  task automatic set_interrupt_enable(logic [1:0] enables);
    apb_write(REG_IRQ_ENABLE, {30'd0, enables});
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, {30'd0, enables}, "IRQ_ENABLE");
  endtask

  // One result under one setting of the two enables, then each status bit
  // cleared alone, NO_ACK first or RESULT first.
  task automatic send_for_interrupt(int entry, logic [1:0] enables, int first_bit);
    logic [1:0] status;
    string what;
    int position;
    what = $sformatf("entry %0d with IRQ_ENABLE %02b", entry, enables);
    check_interrupt(2'b00, enables, {what, ", before"});
    set_interrupt_enable(enables);
    send_gap(100);
    send_burst(entry, EXPECT_RESULT);
    send_gap(64);
    wait_source();
    wait_results();
    pclocks(ARRIVAL_EDGES + 2);
    status = {!ack_at(entry, qthresh_now), 1'b1};
    check_interrupt(status, enables, what);
    irq_timing_pending = 1'b0;
    for (int n = 0; n < 2; n++) begin
      position = n == 0 ? first_bit : 1 - first_bit;
      apb_write(REG_IRQ_STATUS, 32'h1 << position);
      status[position] = 1'b0;
      check_interrupt(status, enables, $sformatf("%s, bit %0d cleared", what, position));
    end
  endtask

  task automatic test_no_ack();
    int count;
    logic [1:0] status;

    for (int entry = 0; entry < 4; entry++)
      if (ack_at(entry, qthresh_now) != (entry == 0 || entry == 3))
        fail($sformatf("entry %0d: acknowledgment at QTHRESH %04h is not as the test means", entry, qthresh_now));

    // reset values
    count = 0;
    check_no_ack(count, "NO_ACK at reset");
    clear_no_ack(32'hFFFF_FFFF);
    check_no_ack(count, "NO_ACK after writing all ones");
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS at reset");
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE at reset");

    // results with and without ACK
    start_receiver();
    send_gap(200);
    send_polled(1);
    count++;
    send_polled(0);
    send_polled(2);
    count++;
    settle();
    check_no_ack(count, "NO_ACK after three results");

    // a write clears the count, between bursts and in mid-burst; a result
    // after the write is counted from 0
    clear_no_ack(32'h0);
    count = 0;
    check_no_ack(count, "NO_ACK after writing 0");
    send_polled(1);
    count++;
    check_no_ack(count, "NO_ACK counted again after a write");
    send_gap(30);
    send_polled(2, 600);
    count = 1;
    send_polled(0, 900);
    count = 0;
    send_polled(1);
    count++;
    settle();
    check_no_ack(count, "NO_ACK after the writes in mid-burst");

    // not kept under the lock, counted alike
    set_control(1'b1, 1'b1);
    expect_core_bit(CORE_LOCKED, 1'b1, "lock grant");
    lock_held = 1'b1;
    send_gap(50);
    send_polled(2);
    count++;
    settle();
    expect_counter(REG_NOT_KEPT, 1, "result not kept");
    check_no_ack(count, "NO_ACK after a result not kept");
    set_control(1'b1, 1'b0);
    expect_core_bit(CORE_LOCKED, 1'b0, "lock release");
    lock_held = 1'b0;

    // rst_n alone in mid-burst leaves the count, read in reset and in the
    // first cycle after the release
    send_gap(100);
    send_burst(3, EXPECT_NONE);
    wait_taken(3, 400);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    lc_window = 1'b0;
    pclocks(3);
    check_no_ack(count, "NO_ACK with the core in reset");
    rst_n = 1'b1;
    apb_aligned = 1'b1;
    check_no_ack(count, "NO_ACK in the first cycle after the core reset");
    wait_source();
    wait_configured();
    arm();
    send_gap(150);
    send_polled(1);
    count++;
    send_polled(3);
    settle();
    check_no_ack(count, "NO_ACK after the core reset");

    // the interrupt under each setting of the two enables, with and without
    // ACK, from a status that the interrupt service has left with NO_ACK set
    service_on = 1'b0;
    irq_line = 1'b0;
    check_interrupt(2'b10, 2'b01, "NO_ACK left set by the interrupt service");
    apb_write(REG_IRQ_STATUS, 32'h2);
    send_for_interrupt(0, 2'b00, 0);
    send_for_interrupt(1, 2'b00, 1);
    send_for_interrupt(2, 2'b01, 0);
    send_for_interrupt(3, 2'b01, 1);
    send_for_interrupt(0, 2'b10, 1);
    send_for_interrupt(2, 2'b10, 0);
    send_for_interrupt(3, 2'b11, 0);
    send_for_interrupt(1, 2'b11, 1);
    count += 4;
    check_no_ack(count, "NO_ACK after the interrupt settings");

    // a pending status raises the line when its enable is set, and only then
    send_gap(100);
    send_burst(1, EXPECT_RESULT);
    count++;
    set_interrupt_enable(2'b00);
    wait_source();
    wait_results();
    pclocks(ARRIVAL_EDGES + 2);
    irq_timing_pending = 1'b0;
    status = 2'b11;
    check_interrupt(status, 2'b00, "no enable");
    for (int enables = 1; enables < 4; enables++) begin
      set_interrupt_enable(2'(enables));
      check_interrupt(status, 2'(enables), "enable set with the status pending");
      set_interrupt_enable(2'b00);
      check_interrupt(status, 2'b00, "enable cleared with the status pending");
    end
    apb_write(REG_IRQ_STATUS, 32'h1);
    status = 2'b10;
    set_interrupt_enable(2'b10);
    check_interrupt(status, 2'b10, "NO_ACK pending before the APB reset");
    serviced = results_seen;

    // presetn alone in mid-burst clears the count, the status and the
    // enables; the burst, already detected, is dropped and keeps its number
    send_gap(100);
    send_burst(3, EXPECT_NONE);
    wait_taken(3, 300);
    while (apb_busy)
      @(negedge pclk);
    @(negedge pclk);
    #1;
    presetn = 1'b0;
    lambda_now = 16'h6000;
    qthresh_now = 16'h8000;
    detected_count++;
    pclocks(3);
    presetn = 1'b1;
    apb_aligned = 1'b1;
    apb_waits_free = 1'b1;
    count = 0;
    check_no_ack(count, "NO_ACK in the first cycle after the APB reset");
    irq_line = 1'b0;
    check_interrupt(2'b00, 2'b01, "after the APB reset");
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE after the APB reset");
    service_on = 1'b1;
    set_control(1'b1, 1'b0);
    wait_source();
    wait_configured();
    arm();
    send_gap(120);
    send_polled(2);
    count++;
    send_polled(0);
    settle();
    check_no_ack(count, "NO_ACK counted again after the APB reset");
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS.NO_ACK left set by the interrupt service");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "back_to_back": test_back_to_back();
      "idle": test_idle();
      "doppler": test_doppler();
      "ring": test_ring();
      "readback": test_readback();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "window": test_window();
      "registers": test_registers();
      "paced": test_paced();
      "no_ack": test_no_ack();
      default: fail({"unknown test ", test_name});
    endcase
  endtask
