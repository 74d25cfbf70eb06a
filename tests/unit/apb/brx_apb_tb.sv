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

  // Launches a result and starts a read of NO_ACK so that the read takes its
  // data offset pclk edges after the edge at which the result arrives.
  longint delay = -1;                      // pclk edges from the grid step before a launch to its arrival

  // The read runs beside the launch in a process of its own, and starts its
  // setup phase at pclk edge read_at
  event read_start;
  longint read_at;
  longint read_setup;
  logic [31:0] read_data;
  bit read_done = 1'b0;

  initial forever begin
    @(read_start);
    while (pedges < read_at)
      @(negedge pclk);
    read_setup = pedges;
    apb_transfer(1'b0, REG_NO_ACK, 32'h0, read_data);
    read_done = 1'b1;
  end

  task automatic send_against_read(int offset, logic [15:0] earlier, logic [15:0] later, string what);
    longint start;
    longint setup;
    logic [31:0] data;
    apb_write(REG_IRQ_STATUS, 32'h1);
    arrival_edge = -1;
    @(negedge clk);
    while (cycles % GRID != GRID - 1)
      @(negedge clk);
    start = pedges;
    read_at = start + delay + offset - 2;
    read_done = 1'b0;
    -> read_start;
    launch(1'b0);
    while (!read_done)
      @(negedge pclk);
    setup = read_setup;
    data = read_data;
    while (arrival_edge < 0)
      @(negedge pclk);
    if (setup + 2 != arrival_edge + offset)
      fail($sformatf("%s: result arrived at pclk edge %0d, the read took its data at %0d", what, arrival_edge,
                     setup + 2));
    if (data != {16'h0, offset > 0 ? later : earlier})
      fail($sformatf("%s: NO_ACK %08h read %0d edges after the update, expected %04h", what, data, offset,
                     offset > 0 ? later : earlier));
    expect_no_ack(later, {what, ", read after"});
    repeat (SPACING)
      @(negedge clk);
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    longint start;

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
    apb_transfer(1'b0, REG_RESULT, 32'h0, data);
    if (data[8] != 1'b1 || data[31:16] != result_number)
      fail($sformatf("RESULT_MODE %08h after result %0d with ACK = 1", data, result_number));

    // count up to the wrap, checked on the way
    while (sent < RESULTS - 2) begin
      send(1'b0);
      if (sent % CHECK_EVERY == 0)
        expect_no_ack(16'(sent), $sformatf("after %0d results", sent));
    end
    expect_no_ack(16'hFFFF, "after 65,535 results");

    // the wrap, read at the update edge, then a read one edge later
    send_against_read(0, 16'hFFFF, 16'h0000, "65,536th result");
    send_against_read(1, 16'h0000, 16'h0001, "65,537th result");
    if (sent != RESULTS)
      fail($sformatf("%0d results sent, not %0d", sent, RESULTS));
    apb_write(REG_NO_ACK, 32'h0);
    expect_no_ack(16'h0001, "after a write");

    $display("%0d results with ACK = 0, arrival %0d pclk edges after launch", sent, delay);
    $display("BENCH PASS");
    $finish;
  end

endmodule
