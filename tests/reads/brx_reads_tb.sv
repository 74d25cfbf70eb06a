module brx_reads_tb;

  // RUN SETTINGS
  localparam int  READS_EMPTY = 512;       // with no buffer held
  localparam int  READS_HELD = 2048;       // with a burst held and the counters set
  localparam int  READ_TIMEOUT = 64;       // pclk cycles
  localparam int  POLLS = 60;
  localparam real WATCHDOG_US = 2000.0;

  localparam logic [12:0] REG_CONTROL = 13'h000;
  localparam logic [12:0] REG_STATUS = 13'h004;
  localparam logic [12:0] REG_CORE_STATUS = 13'h040;
  localparam logic [12:0] BUFFER_WINDOW = 13'h1000;

  // Documented wait states of a core-backed read at 80 and 50 MHz, taken to
  // hold for a pclk within 20 ps of 20 ns. Only a readback word read directly
  // after another core-backed read may take the longer wait.
  localparam int  RATED_WAITS_MIN = 9;
  localparam int  RATED_WAITS_MAX = 12;
  localparam int  RATED_WAITS_READBACK_MAX = 13;
  localparam real RATED_PCLK_NS = 20.0;
  localparam real RATED_PCLK_TOLERANCE_NS = 0.02;

  // TEST VECTORS
  // The held burst fills the whole ring: gap symbols up to the burst, so that
  // its last symbol lands on ring index 2047 and every buffer word is known.
  localparam string CASE_NAME = "readback";
  localparam int    MAX_SYMBOLS = 32768;
  localparam int    MAX_ENTRIES = 32;
  localparam int    ENTRY_WORDS = 16;
  localparam int    KIND_BURST = 1;
  localparam int    KIND_GAP = 3;
  localparam int    RING = 2048;
  localparam int    BURST = 1216;
  localparam int    LEAD = RING - BURST;   // gap symbols ahead of the held burst
  localparam int    KEPT_ENTRY = 0;
  localparam int    DROPPED_ENTRY = 1;
  localparam int    DROPPED_SYMBOLS = 600;

  real clk_period;
  real pclk_period;
  real pclk_offset;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sym_valid = 1'b0;
  logic [7:0]  sym_i = '0;
  logic [7:0]  sym_q = '0;
  logic        sym_ready;
  logic        lc_window = 1'b0;
  logic        lc_ack_req;
  logic        dm_valid;
  logic [15:0] dm_freq;
  logic [15:0] dm_phase;
  logic [6:0]  dm_mode;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // WAIT STATES AND FAILURE
  localparam int KIND_REGISTER = 0;
  localparam int KIND_EMPTY = 1;
  localparam int KIND_HELD = 2;
  localparam string KIND_NAMES [3] = '{"core register", "buffer with none held", "held buffer"};

  int read_number = 0;                    // the read on the bus
  int completed = 0;
  int waits_min [3] = '{default: 1 << 30};
  int waits_max [3] = '{default: -1};
  int waits_count [3][3][READ_TIMEOUT + 1];  // by kind, the kind read before and wait states
  int previous_kind = -1;
  bit idle_cycle;                         // an idle cycle before each read

  function automatic string range_of(int lowest, int highest);
    if (highest < 0)
      return "none";
    return $sformatf("%0d to %0d", lowest, highest);
  endfunction

  task automatic report_waits();
    int lowest;
    int highest;
    lowest = waits_min[0];
    highest = waits_max[0];
    for (int kind = 1; kind < 3; kind++) begin
      lowest = waits_min[kind] < lowest ? waits_min[kind] : lowest;
      highest = waits_max[kind] > highest ? waits_max[kind] : highest;
    end
    $display("%0d reads completed %s, clk %0.3f ns, pclk %0.3f ns: wait states %s", completed,
             idle_cycle ? "with an idle cycle before each" : "back to back", clk_period, pclk_period,
             range_of(lowest, highest));
    $display("wait states: core registers %s, buffer with none held %s, held buffer %s",
             range_of(waits_min[KIND_REGISTER], waits_max[KIND_REGISTER]),
             range_of(waits_min[KIND_EMPTY], waits_max[KIND_EMPTY]), range_of(waits_min[KIND_HELD], waits_max[KIND_HELD]));
    for (int kind = 0; kind < 3; kind++)
      for (int earlier = 0; earlier < 3; earlier++) begin
        string counts;
        counts = "";
        for (int waits = 0; waits <= READ_TIMEOUT; waits++)
          if (waits_count[kind][earlier][waits] > 0)
            counts = {counts, $sformatf(" %0d x%0d", waits, waits_count[kind][earlier][waits])};
        if (counts != "")
          $display("wait states of a %s read after a %s read:%s", KIND_NAMES[kind], KIND_NAMES[earlier], counts);
      end
  endtask

  task automatic fail(string text);
    report_waits();
    $display("BENCH FAIL reads: %s (read %0d, %0.3f ns)", text, read_number, $realtime);
    $error("%s", text);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", WATCHDOG_US));
  end

  // CLOCKS
  // Edges are placed on the picosecond grid from their ideal times, so that
  // the pclk phase sweeps without drift. A pclk edge that would meet a clk
  // edge is moved 1 ps later, because periods such as 7.011 ns meet the
  // clk grid now and then and the two clocks are meant never to share an edge.
  function automatic longint clk_half_ps();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 12.5;
    return longint'(period * 500.0);
  endfunction

  initial begin
    longint half;
    longint edge_ps;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;
    half = clk_half_ps();
    edge_ps = 0;
    forever begin
      edge_ps += half;
      #(real'(edge_ps) / 1000.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    longint half;
    longint count;
    longint edge_ps;
    if (!$value$plusargs("pclk_ns=%f", pclk_period))
      pclk_period = 20.0;
    if (!$value$plusargs("pclk_offset_ns=%f", pclk_offset))
      pclk_offset = 3.1;
    half = clk_half_ps();
    count = 0;
    forever begin
      edge_ps = longint'((pclk_offset + real'(count) * pclk_period / 2.0) * 1000.0);
      if (edge_ps % half == 0)
        edge_ps += 1;
      #(real'(edge_ps) / 1000.0 - $realtime);
      pclk = ~pclk;
      count++;
    end
  end

  // VECTORS
  logic [15:0] symbols [MAX_SYMBOLS];
  logic [31:0] entries [MAX_ENTRIES * ENTRY_WORDS];
  int          gap_first = -1;
  int          gap_count = 0;

  function automatic int field(int entry, int word);
    return int'(entries[entry * ENTRY_WORDS + word]);
  endfunction

  task automatic load_vectors();
    for (int k = 0; k < MAX_SYMBOLS; k++)
      symbols[k] = '0;
    for (int k = 0; k < MAX_ENTRIES * ENTRY_WORDS; k++)
      entries[k] = '0;
    $readmemh({"tests/cases/", CASE_NAME, "_symbols.hex"}, symbols);
    $readmemh({"tests/cases/", CASE_NAME, "_bursts.hex"}, entries);
    for (int e = 0; e < MAX_ENTRIES; e++)
      if (field(e, 0) == KIND_GAP) begin
        gap_first = field(e, 13);
        gap_count = field(e, 12);
      end
    if (gap_first < 0 || gap_count < LEAD || field(KEPT_ENTRY, 0) != KIND_BURST || field(KEPT_ENTRY, 12) != BURST ||
        field(DROPPED_ENTRY, 0) != KIND_BURST || symbols[field(KEPT_ENTRY, 13)] == 16'h0)
      fail({"no usable vectors in tests/cases/", CASE_NAME, "_*.hex"});
  endtask

  // Ring symbol r of the held buffer
  function automatic logic [15:0] held_symbol(int index);
    if (index < LEAD)
      return symbols[gap_first + index];
    return symbols[field(KEPT_ENTRY, 13) + index - LEAD];
  endfunction

  // SYMBOL SOURCE
  // A symbol is driven at the falling edge of clk and is taken at the next
  // rising edge when sym_ready is high at the falling edge.
  task automatic send_symbols(int first, int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk);
      sym_valid = 1'b1;
      {sym_i, sym_q} = symbols[first + sent];
      if (sym_ready)
        sent++;
    end
    @(negedge clk);
    sym_valid = 1'b0;
  endtask

  // APB MASTER
  // A transfer starts its setup phase at the falling edge of pclk on which it
  // is called and returns at the falling edge after the completing rising
  // edge, where the next setup phase can start at once.
  task automatic apb_transfer(logic write, logic [12:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output int waited);
    string operation;
    operation = write ? "write" : "read";
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
      if (waited > READ_TIMEOUT)
        fail($sformatf("%s of %04h: no pready in %0d pclk cycles", operation, address, READ_TIMEOUT));
    end while (!apb_pready);
    if (apb_pslverr)
      fail($sformatf("%s of %04h: pslverr", operation, address));
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Set-up accesses leave one idle cycle before their setup phase
  task automatic apb_write(logic [12:0] address, logic [31:0] data);
    logic [31:0] ignored;
    int waited;
    @(negedge pclk);
    apb_transfer(1'b1, address, data, ignored, waited);
  endtask

  task automatic apb_read(logic [12:0] address, output logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_transfer(1'b0, address, 32'h0, data, waited);
  endtask

  task automatic poll(logic [12:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(address, data);
      tries++;
      if (tries > POLLS)
        fail($sformatf("%s: %04h reads %08h after %0d reads, expected %08h under mask %08h", what, address, data,
                       tries, value, mask));
    end while ((data & mask) != (value & mask));
  endtask

  // EXPECTED STATE
  logic        buffer_held = 1'b0;
  logic [31:0] core_registers [4] = '{default: 32'h0};

  function automatic logic [31:0] expected_word(logic [12:0] address);
    int word;
    if (!address[12])
      return core_registers[address[3:2]];
    if (!buffer_held)
      return 32'h0;
    word = int'(address[11:2]);
    return {held_symbol(2 * word + 1), held_symbol(2 * word)};
  endfunction

  // BACK-TO-BACK READS
  // Each read's setup phase follows the previous read's completing edge.
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [12:0] random_address();
    logic [31:0] draw;
    draw = next_random();
    if (draw[31:30] == 2'b00)
      return REG_CORE_STATUS + 13'(4 * draw[1:0]);
    return BUFFER_WINDOW + 13'(4 * draw[11:2]);
  endfunction

  task automatic read_and_check(logic [12:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    int waited;
    int kind;
    int highest;
    read_number++;
    if (idle_cycle)
      @(negedge pclk);
    apb_transfer(1'b0, address, 32'h0, data, waited);
    expected = expected_word(address);
    if (data !== expected)
      fail($sformatf("read of %04h: %08h, expected %08h", address, data, expected));
    completed++;
    kind = !address[12] ? KIND_REGISTER : buffer_held ? KIND_HELD : KIND_EMPTY;
    if (waited < waits_min[kind])
      waits_min[kind] = waited;
    if (waited > waits_max[kind])
      waits_max[kind] = waited;
    highest = address[12] && !idle_cycle && previous_kind >= 0 ? RATED_WAITS_READBACK_MAX : RATED_WAITS_MAX;
    if (previous_kind >= 0)
      waits_count[kind][previous_kind][waited]++;
    previous_kind = kind;
    if (clk_period == 12.5 && pclk_period >= RATED_PCLK_NS - RATED_PCLK_TOLERANCE_NS
        && pclk_period <= RATED_PCLK_NS + RATED_PCLK_TOLERANCE_NS && (waited < RATED_WAITS_MIN || waited > highest))
      fail($sformatf("read of %04h: %0d wait states at 80 and 50 MHz, not %0d to %0d", address, waited,
                     RATED_WAITS_MIN, highest));
  endtask

  // The run opens with a buffer word while nothing is held and then the core
  // status over and over. Both are answered in the cycle in which the request
  // reaches the core, so each reply meets the crossing as soon after the one
  // before as the APB side allows.
  task automatic reads_empty();
    @(negedge pclk);
    read_and_check(13'h18A0);
    for (int n = 1; n < 16; n++)
      read_and_check(REG_CORE_STATUS);
    while (read_number < READS_EMPTY)
      read_and_check(random_address());
  endtask

  task automatic reads_held();
    previous_kind = -1;
    @(negedge pclk);
    while (read_number < READS_EMPTY + READS_HELD)
      read_and_check(random_address());
  endtask

  // HELD BURST, DROPPED BURST AND LOCK
  // Armed with no symbol moving, so that the first symbol sent is ring index 0
  task automatic hold_burst();
    apb_write(REG_CONTROL, 32'h1);
    poll(REG_STATUS, 32'h3, 32'h0, "configuration");
    @(negedge clk);
    lc_window = 1'b1;
    poll(REG_CORE_STATUS, 32'h1, 32'h1, "arming");
    send_symbols(gap_first, LEAD);
    send_symbols(field(KEPT_ENTRY, 13), BURST);
    poll(REG_CORE_STATUS, 32'hFFFF_0004, 32'h0001_0004, "held burst 1");
  endtask

  // The next burst is detected into a fresh capture buffer and dropped by
  // clearing the enable while it is captured. Its symbols come from a process
  // of its own while the main process watches the core status.
  event drop_start;
  logic drop_sent = 1'b0;

  initial begin
    @(drop_start);
    send_symbols(gap_first, 64);
    send_symbols(field(DROPPED_ENTRY, 13), DROPPED_SYMBOLS);
    drop_sent = 1'b1;
  end

  task automatic drop_burst();
    -> drop_start;
    poll(REG_CORE_STATUS, 32'h8, 32'h8, "second burst");
    apb_write(REG_CONTROL, 32'h0);
    while (!drop_sent)
      @(negedge clk);
    lc_window = 1'b0;
    poll(REG_CORE_STATUS, 32'hFFFF_000F, 32'h0001_0004, "burst dropped");
  endtask

  task automatic lock_buffer();
    apb_write(REG_CONTROL, 32'h2);
    poll(REG_CORE_STATUS, 32'h2, 32'h2, "lock grant");
  endtask

  // MAIN
  initial begin
    idle_cycle = $test$plusargs("idle_cycle");
    load_vectors();

    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20)
      @(negedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    brx_sram_check_pkg::checking = 1'b1;
    poll(REG_STATUS, 32'h3, 32'h0, "link after reset");

    reads_empty();

    hold_burst();
    drop_burst();
    lock_buffer();
    core_registers[0] = {16'd1, 12'd0, 4'b0110};  // burst 1 held, lock granted
    core_registers[1] = 32'd2;                      // detected
    core_registers[2] = 32'd1;                      // dropped
    core_registers[3] = 32'd0;                      // not kept
    buffer_held = 1'b1;
    reads_held();

    report_waits();
    $display("BENCH PASS");
    $finish;
  end

endmodule
