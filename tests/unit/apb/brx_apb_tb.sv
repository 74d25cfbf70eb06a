module brx_apb_tb;

  // RUN SETTINGS
  // The clocks keep the 12.5 to 20 ns ratio of the design at short periods.
  // Both repeat every 40 ns (eight clk cycles), and results are launched only
  // on that grid, so every result arrives the same number of pclk edges after
  // its launch.
  localparam real CLK_PERIOD = 5.0;
  localparam real PCLK_PERIOD = 8.0;
  localparam real PCLK_OFFSET = 0.25;      // keeps every pclk edge 0.25 ns from any clk edge
  localparam int  GRID = 8;                // clk cycles
  localparam int  SPACING = 24;            // clk cycles from one launch to the next
  localparam int  RESULTS = 65537;
  localparam int  CHECK_EVERY = 4096;
  localparam int  APB_TIMEOUT = 50;        // pclk cycles
  localparam real WATCHDOG_MS = 25.0;

  localparam logic [12:0] REG_IRQ_STATUS = 13'h010;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h014;
  localparam logic [12:0] REG_RESULT = 13'h020;
  localparam logic [12:0] REG_NO_ACK = 13'h024;

  // PORTS
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_clear;
  logic        config_valid;
  logic        config_enable;
  logic        config_lock;
  logic [15:0] config_lambda;
  logic [15:0] config_qthresh;
  logic        read_valid;
  logic [10:0] read_address;
  logic        result_valid = 1'b0;
  logic [15:0] result_freq = '0;
  logic [15:0] result_phase = '0;
  logic [6:0]  result_mode = '0;
  logic        result_ack = 1'b0;
  logic        result_kept = 1'b1;
  logic [15:0] result_number = '0;

  brx_apb dut (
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
    .test_mode      (1'b0),
    .link_clear     (link_clear),
    .config_valid   (config_valid),
    .config_enable  (config_enable),
    .config_lock    (config_lock),
    .config_lambda  (config_lambda),
    .config_qthresh (config_qthresh),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .reply_valid    (1'b0),
    .reply_data     (32'h0),
    .result_valid   (result_valid),
    .result_freq    (result_freq),
    .result_phase   (result_phase),
    .result_mode    (result_mode),
    .result_ack     (result_ack),
    .result_kept    (result_kept),
    .result_number  (result_number)
  );

  // CLOCKS AND FAILURE
  longint cycles = 0;                      // rising edges of clk
  longint pedges = 0;                      // rising edges of pclk

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk)
    cycles <= cycles + 1;

  always @(posedge pclk)
    pedges <= pedges + 1;

  task automatic fail(string text);
    $display("BENCH FAIL brx_apb: %s (%0t ps, pclk edge %0d)", text, $time, pedges);
    $error("%s", text);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_MS * 1.0e6);
    fail($sformatf("watchdog: no verdict after %0.0f ms", WATCHDOG_MS));
  end

  // INTERRUPT EDGE
  // apb_irq rises one pclk edge after IRQ_STATUS.RESULT is set, so the edge
  // at which a result arrives is the one before the rise
  longint arrival_edge = -1;
  logic   irq_before = 1'b0;

  always @(negedge pclk) begin
    if (apb_irq && !irq_before)
      arrival_edge = pedges - 1;
    irq_before = apb_irq;
  end

  // APB MASTER
  // The setup phase starts at the falling edge of pclk on which the task is
  // called, so a read with its setup at edge count P takes its data at edge
  // P + 2, the end of the first access cycle.
  task automatic apb_transfer(logic write, logic [12:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT)
        fail($sformatf("no pready for %04h in %0d pclk cycles", address, APB_TIMEOUT));
    end while (!apb_pready);
    if (apb_pslverr)
      fail($sformatf("pslverr on %s of %04h", write ? "a write" : "a read", address));
    if (waited != 1)
      fail($sformatf("%0d wait states on %04h, not 1", waited, address));
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [12:0] address, logic [31:0] data);
    logic [31:0] ignored;
    @(negedge pclk);
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic expect_no_ack(logic [15:0] value, string what);
    logic [31:0] data;
    @(negedge pclk);
    apb_transfer(1'b0, REG_NO_ACK, 32'h0, data);
    if (data != {16'h0, value})
      fail($sformatf("%s: NO_ACK %08h, expected %04h", what, data, value));
  endtask

  // RESULTS
  int sent = 0;                            // results with ACK = 0

  // A result is launched on the grid and held for one clk cycle. At these
  // periods the result handshake needs more than 8 and at most 16 clk cycles
  // to return, so the spacing leaves one grid step spare.
  task automatic launch(logic ack);
    @(negedge clk);
    while (cycles % GRID != 0)
      @(negedge clk);
    result_ack = ack;
    result_number = result_number + 16'd1;
    result_mode = result_number[6:0];
    result_freq = ~result_number;
    result_valid = 1'b1;
    @(negedge clk);
    result_valid = 1'b0;
    if (!ack)
      sent++;
  endtask

  task automatic send(logic ack);
    launch(ack);
    repeat (SPACING - 1)
      @(negedge clk);
  endtask

  // TRANSFERS AT THE ARRIVAL EDGE
  longint delay = -1;                      // pclk edges from the grid step before a launch to its arrival

  // A transfer runs beside the launch in a process of its own, and starts its
  // setup phase at pclk edge side_at. A write with its setup at edge P takes
  // effect at edge P + 2, the edge at which a read takes its data.
  event        side_start;
  longint      side_at;
  longint      side_setup;
  logic        side_write;
  logic [12:0] side_address;
  logic [31:0] side_write_data;
  logic [31:0] side_data;
  bit          side_done = 1'b0;

  initial forever begin
    @(side_start);
    while (pedges < side_at)
      @(negedge pclk);
    side_setup = pedges;
    apb_transfer(side_write, side_address, side_write_data, side_data);
    side_done = 1'b1;
  end

  // Launches a result with ACK = 0 on the grid and starts the side transfer
  // so that it meets the edge offset pclk edges after the arrival.
  task automatic launch_against(int offset, logic write, logic [12:0] address, logic [31:0] data, string what);
    longint start;
    apb_write(REG_IRQ_STATUS, 32'h1);
    arrival_edge = -1;
    @(negedge clk);
    while (cycles % GRID != GRID - 1)
      @(negedge clk);
    start = pedges;
    side_at = start + delay + offset - 2;
    if (side_at <= pedges)
      fail($sformatf("%s: the transfer would start at pclk edge %0d, which has passed", what, side_at));
    side_write = write;
    side_address = address;
    side_write_data = data;
    side_done = 1'b0;
    -> side_start;
    launch(1'b0);
    while (!side_done)
      @(negedge pclk);
    while (arrival_edge < 0)
      @(negedge pclk);
    if (side_setup + 2 != arrival_edge + offset)
      fail($sformatf("%s: result arrived at pclk edge %0d, the transfer met edge %0d", what, arrival_edge,
                     side_setup + 2));
  endtask

  task automatic send_against_read(int offset, logic [15:0] earlier, logic [15:0] later, string what);
    launch_against(offset, 1'b0, REG_NO_ACK, 32'h0, what);
    if (side_data != {16'h0, offset > 0 ? later : earlier})
      fail($sformatf("%s: NO_ACK %08h read %0d edges after the update, expected %04h", what, side_data, offset,
                     offset > 0 ? later : earlier));
    expect_no_ack(later, {what, ", read after"});
    repeat (SPACING)
      @(negedge clk);
  endtask

  task automatic expect_irq_status(logic [31:0] value, string what);
    logic [31:0] data;
    @(negedge pclk);
    apb_transfer(1'b0, REG_IRQ_STATUS, 32'h0, data);
    if (data != value)
      fail($sformatf("%s: IRQ_STATUS %08h, expected %08h", what, data, value));
  endtask

  // RUNS
  // The count up to the wrap, checked on the way, then a read at the update
  // edge and one an edge later
  task automatic count_through_wrap();
    while (sent < RESULTS - 2) begin
      send(1'b0);
      if (sent % CHECK_EVERY == 0)
        expect_no_ack(16'(sent), $sformatf("after %0d results", sent));
    end
    expect_no_ack(16'hFFFF, "after 65,535 results");
    send_against_read(0, 16'hFFFF, 16'h0000, "65,536th result");
    send_against_read(1, 16'h0000, 16'h0001, "65,537th result");
    if (sent != RESULTS)
      fail($sformatf("%0d results sent, not %0d", sent, RESULTS));
    apb_write(REG_NO_ACK, 32'h0);
    expect_no_ack(16'h0, "after a write");
  endtask

  // A write to NO_ACK one edge before, at and one edge after the arrival of
  // a result with ACK = 0. The result is counted unless the write comes
  // after it.
  task automatic clear_at_arrival();
    logic [15:0] expected;
    for (int offset = -1; offset <= 1; offset++) begin
      send(1'b0);
      send(1'b0);
      launch_against(offset, 1'b1, REG_NO_ACK, 32'hA5A5, $sformatf("NO_ACK write at arrival %0d", offset));
      expected = offset > 0 ? 16'h0 : 16'h1;
      expect_no_ack(expected, $sformatf("write %0d edges from the arrival", offset));
      repeat (SPACING)
        @(negedge clk);
      expect_no_ack(expected, $sformatf("write %0d edges from the arrival, read again", offset));
    end
  endtask

  // A write of 1 to IRQ_STATUS.NO_ACK at the same offsets, with the bit set
  // before. It stays set unless the write comes after the result, and
  // IRQ_STATUS.RESULT is not touched.
  task automatic w1c_at_arrival();
    for (int offset = -1; offset <= 1; offset++) begin
      send(1'b0);
      expect_irq_status(32'h3, $sformatf("before a write %0d edges from the arrival", offset));
      launch_against(offset, 1'b1, REG_IRQ_STATUS, 32'h2, $sformatf("IRQ_STATUS write at arrival %0d", offset));
      expect_irq_status(offset > 0 ? 32'h1 : 32'h3, $sformatf("write of 2 %0d edges from the arrival", offset));
      repeat (SPACING)
        @(negedge clk);
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    longint start;
    string run_name;

    if ($test$plusargs("wrap"))
      run_name = "wrap";
    else if ($test$plusargs("clear_edge"))
      run_name = "clear_edge";
    else if ($test$plusargs("w1c_edge"))
      run_name = "w1c_edge";
    else
      fail("no run named: +wrap, +clear_edge or +w1c_edge");

    repeat (4)
      @(negedge pclk);
    rst_n = 1'b1;
    @(negedge clk);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    @(negedge pclk);
    apb_rst_n = 1'b1;
    repeat (40)
      @(negedge pclk);
    expect_no_ack(16'h0, "at reset");
    apb_write(REG_NO_ACK, 32'hFFFF);
    expect_no_ack(16'h0, "after a write at reset");
    expect_irq_status(32'h0, "at reset");
    @(negedge pclk);
    apb_transfer(1'b0, REG_IRQ_ENABLE, 32'h0, data);
    if (data != 32'h1)
      fail($sformatf("IRQ_ENABLE %08h at reset, expected 00000001", data));

    // arrival delay, from a result with ACK = 1, which is not counted
    @(negedge clk);
    while (cycles % GRID != GRID - 1)
      @(negedge clk);
    start = pedges;
    send(1'b1);
    while (arrival_edge < 0)
      @(negedge pclk);
    delay = arrival_edge - start;
    if (delay < 3 || delay > 12)
      fail($sformatf("result arrived %0d pclk edges after its launch", delay));
    apb_write(REG_IRQ_STATUS, 32'h1);
    send(1'b1);
    send(1'b1);
    expect_no_ack(16'h0, "after three results with ACK = 1");
    expect_irq_status(32'h1, "after three results with ACK = 1");
    apb_transfer(1'b0, REG_RESULT, 32'h0, data);
    if (data[8] != 1'b1 || data[31:16] != result_number)
      fail($sformatf("RESULT_MODE %08h after result %0d with ACK = 1", data, result_number));

    case (run_name)
      "clear_edge": clear_at_arrival();
      "w1c_edge": w1c_at_arrival();
      default: count_through_wrap();
    endcase

    $display("%s: %0d results with ACK = 0, arrival %0d pclk edges after launch", run_name, sent, delay);
    $display("BENCH PASS");
    $finish;
  end

endmodule
