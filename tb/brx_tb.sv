module brx_tb;

  // RUN SETTINGS
  localparam int BURST = 1216;
  localparam int HEADER_LAST = BURST - 1;
  localparam int ACK_LIMIT = 440;
  localparam int FREQ_BOUND = 2;           // LSB of dm_freq, noiseless bursts
  localparam int PHASE_BOUND = 1024;       // LSB of dm_phase
  localparam int MAX_SYMBOLS = 32768;
  localparam int MAX_ENTRIES = 32;
  localparam int ENTRY_WORDS = 16;
  localparam int QUEUE = 64;

  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_OFFSET = 3.1;       // keeps the two clocks' edges apart

  string test_name;
  real   clk_period;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sym_valid;
  logic [7:0]  sym_i;
  logic [7:0]  sym_q;
  logic        sym_ready;
  logic        lc_window;
  logic        lc_ack_req;
  logic        dm_valid;
  logic [15:0] dm_freq;
  logic [15:0] dm_phase;
  logic [6:0]  dm_mode;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [12:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  brx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sym_valid   (sym_valid),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .sym_ready   (sym_ready),
    .lc_window   (lc_window),
    .lc_ack_req  (lc_ack_req),
    .dm_valid    (dm_valid),
    .dm_freq     (dm_freq),
    .dm_phase    (dm_phase),
    .dm_mode     (dm_mode),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  brx_tb_port_check port_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready)
  );

  // CYCLES AND FAILURE
  longint cycle = 0;                       // rising edges of clk so far
  longint pcycle = 0;                      // rising edges of pclk so far
  real    pclk_edge_time = -1.0;

  task automatic fail(string text);
    $display("BENCH FAIL %s: %s (%0t ps, clk cycle %0d)", test_name, text, $time, cycle);
    $error("%s", text);
    $finish;
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
    pclk_edge_time = $realtime;
  end

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclocks(int count);
    repeat (count) @(negedge pclk);
  endtask

  // TEST VECTORS
  logic [15:0] symbols [MAX_SYMBOLS];
  logic [31:0] entries [MAX_ENTRIES * ENTRY_WORDS];
  int          gap_first = 0;
  int          gap_count = 1;

  localparam int KIND_BURST = 1;
  localparam int KIND_GAP = 3;
  localparam int FLAG_BOUNDS = 1;
  localparam int FLAG_EXACT = 2;
  localparam int FLAG_MODE = 4;

  function automatic int field(int entry, int word);
    return int'(entries[entry * ENTRY_WORDS + word]);
  endfunction

  function automatic int kind_of(int entry);
    return field(entry, 0);
  endfunction

  function automatic int first_of(int entry);
    return field(entry, 13);
  endfunction

  function automatic int length_of(int entry);
    return field(entry, 12);
  endfunction

  task automatic load_vectors();
    for (int k = 0; k < MAX_SYMBOLS; k++)
      symbols[k] = '0;
    for (int k = 0; k < MAX_ENTRIES * ENTRY_WORDS; k++)
      entries[k] = '0;
    $readmemh({"tests/cases/", test_name, "_symbols.hex"}, symbols);
    $readmemh({"tests/cases/", test_name, "_bursts.hex"}, entries);
    for (int e = 0; e < MAX_ENTRIES; e++)
      if (kind_of(e) == KIND_GAP) begin
        gap_first = first_of(e);
        gap_count = length_of(e);
      end
    if (kind_of(0) == 0 || gap_count < 2 || symbols[first_of(0)] == 16'h0 || symbols[gap_first + gap_count - 1] == 16'h0)
      fail({"no vectors for this run in tests/cases (", test_name, ")"});
  endtask

  // SYMBOL SOURCE
  // Commands run in order at the falling edge of clk. A symbol command
  // sends count symbols of one entry from offset on; a gap sends count
  // symbols of the gap table; a pause holds sym_valid low for count cycles.
  localparam int COMMAND_SYMBOLS = 1;
  localparam int COMMAND_GAP = 2;
  localparam int COMMAND_PAUSE = 3;

  localparam int EXPECT_RESULT = 1;
  localparam int EXPECT_NONE = 2;

  int command_kind [QUEUE];
  int command_entry [QUEUE];
  int command_offset [QUEUE];
  int command_count [QUEUE];
  int command_expect [QUEUE];
  int command_head = 0;
  int command_tail = 0;

  int     active = -1;                     // command slot being sent
  int     active_done = 0;
  int     gap_next = 0;
  logic   offered = 1'b0;                  // sym_valid and sym_ready both high at this falling edge
  int     offered_entry = -1;
  int     offered_offset = 0;

  longint taken_total = 0;
  longint first_taken_cycle = -1;
  longint last_taken_cycle = -1;
  int     last_entry = -1;                 // entry and offset of the latest taken symbol
  int     last_offset = -1;

  int     ring_next = 0;                   // ring index that the next taken symbol should get
  int     uw_ring [MAX_ENTRIES];
  int     detected_count = 0;              // bursts the core should have numbered since rst_n
  int     entry_number [MAX_ENTRIES];
  int     entry_expect [MAX_ENTRIES];

  task automatic push_command(int kind, int entry, int offset, int count, int expect_kind);
    // the command being sent keeps its slot until it ends
    if (command_tail - (active >= 0 ? active : command_head) >= QUEUE)
      fail("symbol command queue full");
    command_kind[command_tail % QUEUE] = kind;
    command_entry[command_tail % QUEUE] = entry;
    command_offset[command_tail % QUEUE] = offset;
    command_count[command_tail % QUEUE] = count;
    command_expect[command_tail % QUEUE] = expect_kind;
    command_tail++;
  endtask

  task automatic send_part(int entry, int offset, int count, int expect_kind);
    push_command(COMMAND_SYMBOLS, entry, offset, count, expect_kind);
  endtask

  task automatic send_burst(int entry, int expect_kind);
    push_command(COMMAND_SYMBOLS, entry, 0, length_of(entry), expect_kind);
  endtask

  task automatic send_gap(int count);
    if (count > 0)
      push_command(COMMAND_GAP, -1, 0, count, EXPECT_NONE);
  endtask

  task automatic pause(int count);
    if (count > 0)
      push_command(COMMAND_PAUSE, -1, 0, count, EXPECT_NONE);
  endtask

  task automatic wait_source();
    while (command_head != command_tail || active >= 0)
      @(negedge clk);
  endtask

  task automatic wait_taken(int entry, int offset);
    while (!(last_entry == entry && last_offset >= offset))
      @(negedge clk);
  endtask

  // Keep the stream going with gap symbols once the commands run out.
  logic fill_gaps = 1'b0;

  // EXPECTED RESULTS
  int     result_entry [QUEUE];
  longint result_cycle [QUEUE];
  int     result_head = 0;
  int     result_tail = 0;
  longint results_seen = 0;
  longint irq_rises = 0;
  longint services = 0;                    // interrupts answered
  longint acks_seen = 0;
  int     ack_cycles_max = -1;
  int     result_cycles_max = -1;
  logic   dm_valid_before = 1'b0;
  logic   core_reset_seen = 1'b0;
  logic [15:0] held_freq = '0;
  logic [15:0] held_phase = '0;
  logic [6:0]  held_mode = '0;
  real    result_clk_edge = 0.0;
  logic   irq_timing_pending = 1'b0;
  longint pcycle_at_result = 0;

  localparam int RECORDS = 64;
  logic [15:0] issued_freq [RECORDS];
  logic [15:0] issued_phase [RECORDS];
  logic [6:0]  issued_mode [RECORDS];
  logic        issued_ack [RECORDS];
  int          issued_entry [RECORDS];
  int          issued_number [RECORDS];

  logic [15:0] lambda_now = 16'h6000;      // what the test has programmed
  logic [15:0] qthresh_now = 16'h8000;


  task automatic forget_results();
    result_head = result_tail;
  endtask

  task automatic wait_results();
    while (result_head != result_tail)
      @(negedge clk);
  endtask

  // Phase difference in 2^-24 turns, wrapped to half a turn either way.
  function automatic int phase_difference(int value, int reference);
    int difference;
    difference = (value - reference) % (1 << 24);
    if (difference < 0)
      difference += 1 << 24;
    if (difference >= 1 << 23)
      difference -= 1 << 24;
    return difference;
  endfunction

  task automatic check_result(int entry, int delay);
    int flags;
    int freq_error;
    int phase_error;
    logic ack_expected;
    longint peak;
    longint total;

    flags = field(entry, 5);
    peak = longint'(field(entry, 11));
    total = longint'(field(entry, 15));
    $display("result %0d: entry %0d mode %02h freq %0d phase %0d ack %0d after %0d cycles",
             results_seen, entry, dm_mode, $signed(dm_freq), dm_phase, lc_ack_req, delay);
    if (delay > ACK_LIMIT)
      fail($sformatf("entry %0d: dm_valid %0d cycles after the last header symbol", entry, delay));
    if ((flags & FLAG_EXACT) == 0)
      fail($sformatf("entry %0d has no figures from the reference models", entry));

    if ((flags & FLAG_MODE) != 0 && dm_mode != 7'(field(entry, 1)))
      fail($sformatf("entry %0d: dm_mode %02h, sent %02h", entry, dm_mode, field(entry, 1)));

    if ((flags & FLAG_BOUNDS) != 0) begin
      freq_error = int'($signed(dm_freq)) * 256 - field(entry, 3);
      phase_error = phase_difference(int'(dm_phase) * 256, field(entry, 4));
      if (freq_error > FREQ_BOUND * 256 || freq_error < -FREQ_BOUND * 256)
        fail($sformatf("entry %0d: dm_freq %0d is %0.2f LSB from the true %0.2f", entry, $signed(dm_freq),
                       real'(freq_error) / 256.0, real'(field(entry, 3)) / 256.0));
      if (phase_error > PHASE_BOUND * 256 || phase_error < -PHASE_BOUND * 256)
        fail($sformatf("entry %0d: dm_phase %0d is %0.1f LSB from the true %0.1f", entry, dm_phase,
                       real'(phase_error) / 256.0, real'(field(entry, 4)) / 256.0));
    end

    if (dm_freq != 16'(field(entry, 14)) || dm_phase != 16'(field(entry, 14) >>> 16) || dm_mode != 7'(field(entry, 9)))
      fail($sformatf("entry %0d: results %04h %04h %02h differ from the reference models' %04h %04h %02h", entry,
                     dm_freq, dm_phase, dm_mode, field(entry, 14) & 16'hFFFF, (field(entry, 14) >>> 16) & 16'hFFFF,
                     field(entry, 9)));

    ack_expected = total > 0 && peak * 65536 >= longint'(qthresh_now) * total;
    if (lc_ack_req != ack_expected)
      fail($sformatf("entry %0d: lc_ack_req %0d, expected %0d (quality %0d/%0d, qthresh %04h)", entry,
                     lc_ack_req, ack_expected, peak, total, qthresh_now));
  endtask

  // SOURCE AND RESULT CHECKS
  always @(negedge clk) begin
    int slot;
    int delay;
    logic [15:0] word;

    // symbol offered at the last falling edge, taken at the rising edge since
    if (offered) begin
      taken_total++;
      if (first_taken_cycle < 0)
        first_taken_cycle = cycle;
      last_taken_cycle = cycle;
      if (active >= 0)
        active_done++;
      last_entry = offered_entry;
      last_offset = offered_offset;
      if (offered_entry >= 0 && offered_offset == 0)
        uw_ring[offered_entry] = ring_next;
      ring_next = (ring_next + 1) % 2048;
      if (offered_entry >= 0) begin
        if (offered_offset == 63 && kind_of(offered_entry) == KIND_BURST &&
            entry_expect[offered_entry] == EXPECT_RESULT) begin
          detected_count = (detected_count + 1) % 65536;
          entry_number[offered_entry] = detected_count;
        end
        if (offered_offset == HEADER_LAST && kind_of(offered_entry) == KIND_BURST &&
            entry_expect[offered_entry] == EXPECT_RESULT) begin
          ring_next = 0;
          if (result_tail - result_head >= QUEUE)
            fail("result queue full");
          result_entry[result_tail % QUEUE] = offered_entry;
          result_cycle[result_tail % QUEUE] = cycle;
          result_tail++;
        end
      end
    end

    // results port holds between issues and reads 0 after rst_n
    if (!rst_n) begin
      core_reset_seen = 1'b1;
      detected_count = 0;
      held_freq = '0;
      held_phase = '0;
      held_mode = '0;
    end
    if (core_reset_seen && !dm_valid && {dm_freq, dm_phase, dm_mode} != {held_freq, held_phase, held_mode})
      fail($sformatf("results port changed to %04h %04h %02h without dm_valid (held %04h %04h %02h)",
                     dm_freq, dm_phase, dm_mode, held_freq, held_phase, held_mode));
    if (core_reset_seen && dm_valid) begin
      held_freq = dm_freq;
      held_phase = dm_phase;
      held_mode = dm_mode;
      result_clk_edge = $realtime - clk_period / 2.0;
      irq_timing_pending = 1'b1;
      pcycle_at_result = pclk_edge_time > result_clk_edge ? pcycle - 1 : pcycle;
    end

    // issues against the bursts sent
    if (core_reset_seen && lc_ack_req && !dm_valid)
      fail("lc_ack_req high without dm_valid");
    if (core_reset_seen && dm_valid && dm_valid_before)
      fail("dm_valid high for two cycles");
    dm_valid_before = dm_valid && core_reset_seen;
    if (core_reset_seen && dm_valid) begin
      if (result_head == result_tail)
        fail($sformatf("dm_valid with no burst to answer (mode %02h)", dm_mode));
      slot = result_head % QUEUE;
      delay = int'(cycle - result_cycle[slot]);
      if (results_seen < RECORDS) begin
        issued_freq[results_seen] = dm_freq;
        issued_phase[results_seen] = dm_phase;
        issued_mode[results_seen] = dm_mode;
        issued_ack[results_seen] = lc_ack_req;
        issued_entry[results_seen] = result_entry[slot];
      end
      check_result(result_entry[slot], delay);
      result_head++;
      results_seen++;
      if (delay > result_cycles_max)
        result_cycles_max = delay;
      if (lc_ack_req) begin
        acks_seen++;
        if (delay > ack_cycles_max)
          ack_cycles_max = delay;
      end
    end
    if (result_head != result_tail && cycle - result_cycle[result_head % QUEUE] > ACK_LIMIT)
      fail($sformatf("entry %0d: no dm_valid within %0d cycles of its last header symbol",
                     result_entry[result_head % QUEUE], ACK_LIMIT));

    // next symbol
    if (active >= 0) begin
      slot = active % QUEUE;
      if (command_kind[slot] == COMMAND_PAUSE)
        active_done++;
      if (active_done >= command_count[slot])
        active = -1;
    end
    if (active < 0 && command_head != command_tail) begin
      active = command_head;
      active_done = 0;
      command_head++;
      slot = active % QUEUE;
      if (command_kind[slot] == COMMAND_SYMBOLS && command_offset[slot] == 0) begin
        entry_expect[command_entry[slot]] = command_expect[slot];

        // a burst that the test expects to be found must pass the detector
        // model's test at the programmed lambda
        if (command_expect[slot] == EXPECT_RESULT &&
            !(kind_of(command_entry[slot]) == KIND_BURST && int'(lambda_now) < field(command_entry[slot], 10)))
          fail($sformatf("entry %0d: expected to be found, but its level %04h is not above lambda %04h",
                         command_entry[slot], field(command_entry[slot], 10), lambda_now));
      end
    end

    offered_entry = -1;
    offered_offset = 0;
    if (active >= 0 && command_kind[active % QUEUE] == COMMAND_SYMBOLS) begin
      slot = active % QUEUE;
      offered_entry = command_entry[slot];
      offered_offset = command_offset[slot] + active_done;
      word = symbols[first_of(offered_entry) + offered_offset];
      sym_valid = 1'b1;
    end else if (active >= 0 && command_kind[active % QUEUE] == COMMAND_GAP) begin
      word = symbols[gap_first + (gap_next % gap_count)];
      sym_valid = 1'b1;
    end else if (active < 0 && fill_gaps) begin
      word = symbols[gap_first + (gap_next % gap_count)];
      sym_valid = 1'b1;
    end else begin
      word = '0;
      sym_valid = 1'b0;
    end
    sym_i = word[15:8];
    sym_q = word[7:0];
    offered = sym_valid && sym_ready && rst_n;
    if (offered && offered_entry < 0)
      gap_next++;
  end

  // APB MASTER
  localparam int APB_TIMEOUT = 200;        // pclk cycles

  logic        apb_error;
  logic [31:0] apb_data;
  int          apb_waits;

  // Core registers and the readback window cross to the core; everything
  // else answers in the APB domain.
  function automatic logic core_backed(logic [12:0] address);
    return address[12] || address[11:6] == 6'h01;
  endfunction

  function automatic logic mapped_core(logic [12:0] address);
    return address[12] || (address[11:6] == 6'h01 && address[5:4] == 2'b00);
  endfunction

  // An access that starts before the APB logic leaves reset may take extra
  // wait states; a test sets this for that one access.
  logic apb_waits_free = 1'b0;

  // Writes to core-backed addresses have no effect; the interface leaves
  // open whether they cross, so either count is taken.
  task automatic check_waits(logic [12:0] address, logic write, string what);
    if (apb_waits_free) begin
      apb_waits_free = 1'b0;
    end else if (!core_backed(address) || apb_error) begin
      if (apb_waits != 1)
        fail($sformatf("%s of %04h: %0d wait states, not 1", what, address, apb_waits));
    end else if (mapped_core(address) && (apb_waits < 9 || apb_waits > 12) && !(write && apb_waits == 1)) begin
      fail($sformatf("%s of %04h: %0d wait states, not 9 to 12", what, address, apb_waits));
    end
  endtask

  // The setup phase starts at the next falling edge of pclk, or at once
  // when the caller already stands on one.
  logic apb_aligned = 1'b0;

  logic apb_busy = 1'b0;                  // one process on the bus at a time

  task automatic apb_transfer(logic write, logic [12:0] address, logic [31:0] data);
    int waited;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    if (!apb_aligned)
      @(negedge pclk);
    apb_aligned = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT)
        fail($sformatf("APB %s of %04h: no pready in %0d pclk cycles", write ? "write" : "read", address, APB_TIMEOUT));
    end
    apb_error = apb_pslverr;
    apb_data = apb_prdata;
    apb_waits = waited;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [12:0] address, logic [31:0] data, logic error_expected = 1'b0);
    apb_transfer(1'b1, address, data);
    check_waits(address, 1'b1, "APB write");
    if (apb_error != error_expected)
      fail($sformatf("APB write of %04h: pslverr %0d, expected %0d", address, apb_error, error_expected));
  endtask

  task automatic apb_read(logic [12:0] address, output logic [31:0] data, input logic error_expected = 1'b0);
    apb_transfer(1'b0, address, 32'h0);
    check_waits(address, 1'b0, "APB read");
    if (apb_error != error_expected)
      fail($sformatf("APB read of %04h: pslverr %0d, expected %0d", address, apb_error, error_expected));
    if (apb_error && apb_data != 32'h0)
      fail($sformatf("APB read of %04h: error with data %08h, not zero", address, apb_data));
    data = apb_data;
  endtask

  task automatic apb_expect(logic [12:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: read %08h from %04h, expected %08h under mask %08h", what, data, address, value, mask));
  endtask

  // RESETS
  // Resets move a little after a falling edge, so that the checks at that
  // edge see the state before them.
  task automatic core_reset(int cycles);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    clocks(cycles);
    #1;
    rst_n = 1'b1;
  endtask

  // SRAM IDLE WINDOW
  // While CTRL.ENABLE is 0, no result is due and no readback is on the bus,
  // every bank must be deselected once the margins below have passed. They
  // are in clk cycles. A CTRL write can wait behind a configuration copy in
  // flight, whose handshake makes four crossings, and then needs one more:
  // at most three core-backed round trips of 12 pclk cycles (57.6 clk
  // cycles), and a few cycles for the core to stop processing.
  localparam int QUIET_AFTER_CONTROL = 80;  // after CTRL.ENABLE is cleared or a reset released
  localparam int QUIET_AFTER_RESULT = 8;    // after dm_valid
  localparam int QUIET_AFTER_READBACK = 8;  // after psel of a buffer access falls

  logic   enable_written = 1'b0;           // CTRL.ENABLE as the APB side holds it
  longint enable_cleared_cycle = 0;
  longint reset_cycle = 0;
  longint result_issue_cycle = 0;
  longint readback_cycle = 0;
  int     quiet_windows = 0;
  int     quiet_after_read [brx_sram_check_pkg::MAX_BANKS] = '{default: 0};

  always @(posedge pclk) begin
    if (presetn && apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr[12:2] == '0) begin
      if (enable_written && !apb_pwdata[0])
        enable_cleared_cycle = cycle;
      enable_written = apb_pwdata[0];
    end
  end

  // A stretch that opens after a readback, with no result issued since, is
  // counted against the one bank that the readback read.
  always @(negedge clk) begin
    logic quiet;
    if (!rst_n || !presetn)
      reset_cycle = cycle;
    if (!presetn)
      enable_written = 1'b0;
    if (apb_psel && apb_pwrite && apb_paddr[12:2] == '0 && apb_pwdata[0])
      enable_written = 1'b1;
    if (apb_psel && apb_paddr[12])
      readback_cycle = cycle;
    if (dm_valid)
      result_issue_cycle = cycle;

    quiet = brx_sram_check_pkg::checking && rst_n && presetn && !enable_written && result_head == result_tail &&
            cycle >= enable_cleared_cycle + QUIET_AFTER_CONTROL && cycle >= reset_cycle + QUIET_AFTER_CONTROL &&
            cycle >= result_issue_cycle + QUIET_AFTER_RESULT && cycle >= readback_cycle + QUIET_AFTER_READBACK;
    if (quiet && !brx_sram_check_pkg::idle) begin
      quiet_windows++;
      if (brx_sram_check_pkg::last_read_banks == 1 && readback_cycle > result_issue_cycle &&
          brx_sram_check_pkg::last_reader >= 0 && brx_sram_check_pkg::last_reader < brx_sram_check_pkg::MAX_BANKS)
        quiet_after_read[brx_sram_check_pkg::last_reader]++;
    end
    brx_sram_check_pkg::idle = quiet;
  end

  always @(negedge rst_n or negedge presetn)
    brx_sram_check_pkg::idle = 1'b0;

  task automatic report_quiet_banks();
    string counts;
    if (brx_sram_check_pkg::banks != 6)
      fail($sformatf("%0d SRAM models with port checks, not 6", brx_sram_check_pkg::banks));
    counts = "";
    for (int bank = 0; bank < 6; bank++)
      counts = {counts, bank == 0 ? "" : ", ", $sformatf("%s %0d", brx_sram_check_pkg::bank_name[bank], quiet_after_read[bank])};
    $display("%0d idle stretches; after a readback of %s", quiet_windows, counts);
  endtask

  // FIGURES AND VERDICT
  task automatic finish_run();
    wait_results();
    if (test_name == "workload" && taken_total > 1)
      $display("FIGURE symbols_per_cycle %0.6f", real'(taken_total) / real'(last_taken_cycle - first_taken_cycle + 1));
    pclocks(20);
    if (irq_rises != services)
      fail($sformatf("%0d rises of apb_irq for %0d interrupts answered", irq_rises, services));
    if (acks_seen > 0)
      $display("FIGURE ack_cycles %0d", ack_cycles_max);
    $display("%0d symbols taken, %0d results, %0d acknowledgments, longest turnaround %0d cycles",
             taken_total, results_seen, acks_seen, result_cycles_max);
    report_quiet_banks();
    $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  // The longest run takes about 800 us.
  localparam real WATCHDOG_US = 1500.0;

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", WATCHDOG_US));
  end

  `include "brx_tb_tests.svh"

  // MAIN
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    sym_valid = 1'b0;
    sym_i = '0;
    sym_q = '0;
    lc_window = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int k = 0; k < RECORDS; k++) begin
      issued_freq[k] = '0;
      issued_phase[k] = '0;
      issued_mode[k] = '0;
      issued_ack[k] = 1'b0;
      issued_entry[k] = -1;
      issued_number[k] = -1;
    end
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      uw_ring[e] = 0;
      entry_number[e] = -1;
      entry_expect[e] = EXPECT_NONE;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_vectors();

    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    clocks(20);
    #1;
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    brx_sram_check_pkg::checking = 1'b1;
    clocks(8);

    run_test();
    finish_run();
  end

endmodule
