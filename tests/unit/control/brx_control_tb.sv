// Control testbench for the APB registers, readback of a stored burst, the lock and each reset alone.
module brx_control_tb;

  import brx_pkg::*;

  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam int FILL = 101;                   // odd, so the burst ends on the first half of a word
  localparam int APB_TIMEOUT = 400;

  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] STATUS = 13'h004;
  localparam logic [12:0] LAMBDA = 13'h008;
  localparam logic [12:0] QTHRESH = 13'h00C;
  localparam logic [12:0] IRQ_STATUS = 13'h010;
  localparam logic [12:0] IRQ_ENABLE = 13'h014;
  localparam logic [12:0] RESULT_FREQ = 13'h018;
  localparam logic [12:0] RESULT_PHASE = 13'h01C;
  localparam logic [12:0] RESULT_MODE = 13'h020;
  localparam logic [12:0] CORE_STATUS = 13'h040;
  localparam logic [12:0] DETECTED = 13'h044;
  localparam logic [12:0] DROPPED = 13'h048;
  localparam logic [12:0] NOT_KEPT = 13'h04C;
  localparam logic [12:0] BUFFER = 13'h1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        presetn = 1'b0;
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
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // CHECKS
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s: read %h, expected %h", what, seen, wanted));
    end
  endtask

  // APB MASTER
  int last_waits;                              // wait states of the last access

  task automatic apb_access(input logic write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input logic now = 1'b0);
    int waited;
    if (!now) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < APB_TIMEOUT);
    if (!apb_pready) begin
      fail($sformatf("APB access to %h never completed", address));
    end
    last_waits = waited - 1;
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error) begin
      fail($sformatf("write to %h ended with an error", address));
    end
  endtask

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of %h ended with an error", address));
    end
  endtask

  task automatic apb_check(input string what, input logic [12:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    apb_read(address, data);
    expect_equal(what, data, wanted);
  endtask

  task automatic apb_poll(input string what, input logic [12:0] address, input logic [31:0] mask,
                          input logic [31:0] wanted);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(address, data);
      tries++;
    end while ((data & mask) != wanted && tries < 200);
    if ((data & mask) != wanted) begin
      fail($sformatf("%s: %h never reached %h under mask %h", what, data, wanted, mask));
    end
  endtask

  // SYMBOLS
  // Every symbol taken since arming is kept in the order of its ring index
  logic [15:0] sent [$];
  logic [14:0] lfsr;
  logic        pilot_bits [2];

  task automatic send_symbol(input logic [7:0] i, input logic [7:0] q);
    int waited;
    #1;
    sym_valid = 1'b1;
    sym_i = i;
    sym_q = q;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!sym_ready && waited < 10);
    if (waited >= 10) begin
      fail("symbol port never took a symbol");
    end
    sent.push_back({i, q});
    #1;
    sym_valid = 1'b0;
  endtask

  function automatic logic [7:0] level(input logic negative, input int amplitude);
    return negative ? 8'(-amplitude) : 8'(amplitude);
  endfunction

  function automatic logic [7:0] filler(input int index);
    return 8'((index * 37 + 11) % 29) - 8'd14;
  endfunction

  task automatic send_filler(input int count, input int seed);
    for (int k = 0; k < count; k++) begin
      send_symbol(filler(k + seed), filler(k * 5 + seed + 3));
    end
  endtask

  task automatic send_burst(input logic [6:0] mode, input int amplitude);
    logic bit_value;
    for (int k = 0; k < UW_SYMBOLS; k++) begin
      send_symbol(level(UW_I_SIGNS[k], amplitude), level(UW_Q_SIGNS[k], amplitude));
    end
    lfsr = PILOT_SEED;
    for (int k = 0; k < PILOT_SYMBOLS; k++) begin
      for (int b = 0; b < 2; b++) begin
        pilot_bits[b] = lfsr[14] ^ lfsr[13];
        lfsr = {lfsr[13:0], pilot_bits[b]};
      end
      send_symbol(level(pilot_bits[0], amplitude), level(pilot_bits[1], amplitude));
    end
    for (int k = 0; k < HEADER_SYMBOLS; k++) begin
      bit_value = mode[6] ^ (^(mode[5:0] & 6'(k % 64)));
      send_symbol(level(bit_value, amplitude), level(bit_value, amplitude));
    end
  endtask

  // RESULT PORT MONITOR
  int          results = 0;
  logic [15:0] seen_freq;
  logic [15:0] seen_phase;
  logic [6:0]  seen_mode;
  logic        seen_ack;

  always @(posedge clk) begin
    if (dm_valid) begin
      results++;
      seen_freq = dm_freq;
      seen_phase = dm_phase;
      seen_mode = dm_mode;
      seen_ack = lc_ack_req;
    end
    if (lc_ack_req && !dm_valid) begin
      fail("lc_ack_req without dm_valid");
    end
  end

  task automatic wait_result(input int count);
    int waited;
    waited = 0;
    while (results < count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (results < count) begin
      fail("no result after the burst");
    end
  endtask

  task automatic check_result_registers(input int number, input logic kept);
    logic [31:0] data;
    apb_check("RESULT_FREQ", RESULT_FREQ, {16'd0, seen_freq});
    apb_check("RESULT_PHASE", RESULT_PHASE, {16'd0, seen_phase});
    apb_read(RESULT_MODE, data);
    expect_equal("RESULT_MODE", data, {16'(number), 6'd0, kept, seen_ack, 1'b0, seen_mode});
  endtask

  // READBACK
  task automatic check_buffer(input int first_word, input int last_word);
    logic [31:0] data;
    logic [31:0] wanted;
    for (int w = first_word; w <= last_word; w++) begin
      apb_read(BUFFER + 13'(4 * w), data);
      wanted = {sent[2 * w + 1], sent[2 * w]};
      if (data !== wanted) begin
        fail($sformatf("buffer word %0d: read %h, expected %h", w, data, wanted));
      end
    end
  endtask

  // SEQUENCE
  logic [31:0] data;
  logic        error;
  int          readback_words;

  initial begin
    #3ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    // Both resets, then the register map
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (5) @(posedge clk);
    if (!sym_ready) begin
      fail("sym_ready low after reset");
    end
    apb_check("CTRL reset", CTRL, 32'h0);
    if (last_waits != 1) begin
      fail($sformatf("register read took %0d wait states", last_waits));
    end
    apb_check("LAMBDA reset", LAMBDA, 32'h6000);
    apb_check("QTHRESH reset", QTHRESH, 32'h8000);
    apb_check("IRQ_STATUS reset", IRQ_STATUS, 32'h0);
    apb_check("IRQ_ENABLE reset", IRQ_ENABLE, 32'h1);
    apb_poll("STATUS after reset", STATUS, 32'h3, 32'h0);
    apb_check("CORE_STATUS reset", CORE_STATUS, 32'h0);
    apb_check("DETECTED reset", DETECTED, 32'h0);
    apb_write(LAMBDA, 32'h1234_5A5A);
    apb_check("LAMBDA write", LAMBDA, 32'h5A5A);
    apb_write(QTHRESH, 32'h0000_8001);
    apb_check("QTHRESH write", QTHRESH, 32'h8001);
    apb_write(LAMBDA, 32'h6000);
    apb_write(QTHRESH, 32'h8000);
    apb_write(RESULT_FREQ, 32'hFFFF);
    apb_check("RESULT_FREQ read only", RESULT_FREQ, 32'h0);
    apb_check("unmapped", 13'h0800, 32'h0);

    // Arm and capture one burst
    lc_window = 1'b1;
    apb_write(CTRL, 32'h1);
    apb_poll("armed", CORE_STATUS, 32'h1, 32'h1);
    send_filler(FILL, 0);
    send_burst(7'h35, 60);
    send_filler(6, 500);
    wait_result(1);
    apb_poll("interrupt status", IRQ_STATUS, 32'h1, 32'h1);
    if (!apb_irq) begin
      fail("apb_irq low after a result");
    end
    check_result_registers(1, 1'b1);
    apb_write(IRQ_STATUS, 32'h1);
    apb_check("IRQ_STATUS cleared", IRQ_STATUS, 32'h0);
    repeat (3) @(posedge pclk);
    if (apb_irq) begin
      fail("apb_irq high after clearing");
    end
    apb_check("CORE_STATUS held", CORE_STATUS, 32'h0001_0005);
    apb_check("DETECTED", DETECTED, 32'h1);
    apb_check("DROPPED", DROPPED, 32'h0);

    // The held buffer holds the fill and the burst from ring index 0; the last
    // burst symbol is the even half of the last word
    readback_words = (FILL + BURST_SYMBOLS) / 2;
    check_buffer(0, readback_words - 1);
    apb_read(BUFFER + 13'(4 * readback_words), data);
    expect_equal("last half word", {16'd0, data[15:0]}, {16'd0, sent[2 * readback_words]});

    // Lock, then a second burst is not kept and the held buffer stays
    apb_write(CTRL, 32'h3);
    apb_poll("lock granted", CORE_STATUS, 32'h2, 32'h2);
    send_filler(40, 900);
    send_burst(7'h12, 40);
    send_filler(6, 700);
    wait_result(2);
    apb_poll("interrupt status", IRQ_STATUS, 32'h1, 32'h1);
    apb_write(IRQ_STATUS, 32'h1);
    check_result_registers(2, 1'b0);
    apb_check("CORE_STATUS locked", CORE_STATUS, 32'h0001_0007);
    apb_check("NOT_KEPT", NOT_KEPT, 32'h1);
    check_buffer(FILL, FILL + 40);
    apb_write(CTRL, 32'h1);
    apb_poll("lock released", CORE_STATUS, 32'h2, 32'h0);

    // Core reset alone, in the middle of a readback
    fork
      begin
        apb_access(1'b0, BUFFER + 13'h40, 32'd0, data, error);
        if (!error || data != 0) begin
          fail($sformatf("readback across a core reset: error %b data %h", error, data));
        end
      end
      begin
        repeat (3) @(posedge pclk);
        rst_n = 1'b0;
      end
    join
    repeat (2) @(posedge clk);
    if (sym_ready) begin
      fail("sym_ready high during the core reset");
    end
    apb_check("LAMBDA kept across the core reset", LAMBDA, 32'h6000);
    apb_check("CTRL kept across the core reset", CTRL, 32'h1);
    apb_check("STATUS core in reset", STATUS, 32'h3);
    apb_access(1'b0, CORE_STATUS, 32'd0, data, error);
    if (!error || data != 0 || last_waits != 1) begin
      fail($sformatf("core register read during the core reset: error %b data %h after %0d wait states",
                     error, data, last_waits));
    end
    apb_write(QTHRESH, 32'h9000);

    // An access in the first cycle after the core reset ends, then the core is
    // idle with every buffer free and arms again once the configuration is back
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    apb_access(1'b0, BUFFER, 32'd0, data, error, 1'b1);
    if (!error || data != 0) begin
      fail($sformatf("readback right after the core reset: error %b data %h", error, data));
    end
    apb_poll("core out of reset", STATUS, 32'h3, 32'h0);
    apb_read(CORE_STATUS, data);
    expect_equal("CORE_STATUS after the core reset", data & 32'hFFFF_FFFE, 32'h0);
    apb_check("DETECTED after the core reset", DETECTED, 32'h0);
    apb_poll("armed after the core reset", CORE_STATUS, 32'h1, 32'h1);
    apb_check("QTHRESH written during the core reset", QTHRESH, 32'h9000);

    // One burst, so that the core has state that the APB reset must not touch
    sent.delete();
    send_filler(30, 300);
    send_burst(7'h01, 80);
    send_filler(6, 400);
    wait_result(3);
    apb_check("DETECTED", DETECTED, 32'h1);

    // APB reset alone, in the middle of a readback
    fork
      begin
        apb_access(1'b0, BUFFER + 13'h10, 32'd0, data, error);
      end
      begin
        repeat (2) @(posedge pclk);
        presetn = 1'b0;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);
    if (apb_pready || apb_irq) begin
      fail("APB outputs active during presetn");
    end

    // An access in the first cycle after the APB reset ends
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_access(1'b0, QTHRESH, 32'd0, data, error, 1'b1);
    if (error) begin
      fail("register read right after the APB reset failed");
    end
    expect_equal("QTHRESH back to its reset value", data, 32'h8000);
    apb_access(1'b0, CORE_STATUS, 32'd0, data, error);
    if (error) begin
      fail("core register read right after the APB reset failed");
    end
    expect_equal("CORE_STATUS after the APB reset", data & 32'hFFFF_0006, 32'h0001_0004);
    apb_poll("disarmed by the APB reset", CORE_STATUS, 32'h1, 32'h0);
    apb_check("DETECTED kept across the APB reset", DETECTED, 32'h1);
    apb_check("RESULT_MODE after the APB reset", RESULT_MODE, 32'h0);
    check_buffer(0, 40);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
