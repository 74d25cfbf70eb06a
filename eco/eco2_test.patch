diff --git a/tb/brx_tb.sv b/tb/brx_tb.sv
index 73a01bd..2610af1 100644
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -683,7 +683,7 @@ module brx_tb;
   endtask
 
   // WATCHDOG
-  // The longest run takes about 550 us.
+  // The longest run takes about 800 us.
   localparam real WATCHDOG_US = 1500.0;
 
   initial begin
diff --git a/tb/brx_tb_tests.svh b/tb/brx_tb_tests.svh
index 9fe32f2..de64b18 100644
--- a/tb/brx_tb_tests.svh
+++ b/tb/brx_tb_tests.svh
@@ -978,16 +978,18 @@
       send_for_ack(entry, 1'b0);
     end
 
-    // IRQ_ENABLE and IRQ_STATUS, answered by hand
+    // IRQ_ENABLE and IRQ_STATUS, answered by hand. IRQ_STATUS.NO_ACK is
+    // still set from the results without ACK above, because the interrupt
+    // service clears RESULT alone.
     service_on = 1'b0;
     write_readback(REG_IRQ_ENABLE, 16'h0000, 32'h0, "IRQ_ENABLE");
     send_alone(0, EXPECT_RESULT);
     pclocks(20);
     if (apb_irq)
       fail("apb_irq high with IRQ_ENABLE 0");
-    write_readback(REG_IRQ_STATUS, 16'h0000, 32'h1, "IRQ_STATUS");
+    write_readback(REG_IRQ_STATUS, 16'h0000, 32'h3, "IRQ_STATUS");
     write_readback(REG_IRQ_STATUS, 16'hAAAA, 32'h1, "IRQ_STATUS");
-    write_readback(REG_IRQ_ENABLE, 16'hAAAA, 32'h0, "IRQ_ENABLE");
+    write_readback(REG_IRQ_ENABLE, 16'hAAAA, 32'h2, "IRQ_ENABLE");
     pclocks(3);
     if (apb_irq)
       fail("apb_irq high with IRQ_ENABLE 0xAAAA");
@@ -999,7 +1001,7 @@
     if (apb_irq)
       fail("apb_irq high after writing 0x5555 to IRQ_STATUS");
     services++;
-    write_readback(REG_IRQ_ENABLE, 16'hFFFF, 32'h1, "IRQ_ENABLE");
+    write_readback(REG_IRQ_ENABLE, 16'hFFFF, 32'h3, "IRQ_ENABLE");
     send_alone(8, EXPECT_RESULT);
     while (!apb_irq)
       @(negedge pclk);
@@ -1063,9 +1065,9 @@
   endtask
 
   // NO ACKNOWLEDGMENT COUNT
-  // Results issued without lc_ack_req since presetn, as the pclk edge count at
-  // their dm_valid. NO_ACK counts each one when it arrives, 5 to 7 pclk edges
-  // later.
+  // Results issued without lc_ack_req since presetn or the last write to
+  // NO_ACK, as the pclk edge count at their dm_valid. NO_ACK counts each one
+  // when it arrives, 5 to 7 pclk edges later.
   localparam int ARRIVAL_EDGES = 7;
 
   longint no_ack_issues [$];
@@ -1117,15 +1119,39 @@
                      no_ack_issues.size(), count));
   endtask
 
+  // A write of any data clears NO_ACK. The test writes only while no result
+  // without ACK is on its way, so every result issued before the write is
+  // dropped from the count and every one issued after it stays.
+  task automatic clear_no_ack(logic [31:0] data);
+    longint first;
+    while (apb_busy)
+      @(negedge pclk);
+    first = pcycle;
+    foreach (no_ack_issues[k])
+      if (no_ack_issues[k] < first && no_ack_issues[k] + ARRIVAL_EDGES >= first)
+        fail($sformatf("write to NO_ACK while a result issued at pclk edge %0d may arrive", no_ack_issues[k]));
+    apb_write(REG_NO_ACK, data);
+    while (no_ack_issues.size() > 0 && no_ack_issues[0] < first)
+      void'(no_ack_issues.pop_front());
+    no_ack_before = 0;
+  endtask
+
   // Reads NO_ACK from the last part of a burst until its result has been
   // answered, so that some reads meet the arrival. Each read is followed by
   // two idle pclk cycles, or the interrupt service would never get the bus.
-  task automatic send_polled(int entry);
+  // With clear_at set, NO_ACK is cleared when that symbol of the burst is
+  // taken.
+  task automatic send_polled(int entry, int clear_at = -1);
     longint target;
     int first;
     int value;
     send_burst(entry, EXPECT_RESULT);
     send_gap(64);
+    if (clear_at >= 0) begin
+      wait_taken(entry, clear_at);
+      clear_no_ack(32'h0000_5555);
+      check_no_ack(0, $sformatf("NO_ACK cleared during entry %0d", entry));
+    end
     wait_taken(entry, HEADER_LAST - 40);
     target = results_seen + 1;
     expect_no_ack($sformatf("NO_ACK before entry %0d arrives", entry), first);
@@ -1138,18 +1164,68 @@
       fail($sformatf("entry %0d: NO_ACK went from %0d to %0d over its result", entry, first, value));
   endtask
 
+  // NO_ACK INTERRUPT
+  // Answered by hand. The checks follow the line's rises, so that the
+  // count of interrupts answered matches the bench's count of rises.
+  logic irq_line = 1'b0;
+
+  task automatic check_interrupt(logic [1:0] status, logic [1:0] enables, string what);
+    logic line;
+    line = |(status & enables);
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, {30'd0, status}, what);
+    if (apb_irq !== line)
+      fail($sformatf("%s: apb_irq %0d with IRQ_STATUS %02b and IRQ_ENABLE %02b", what, apb_irq, status, enables));
+    if (line && !irq_line)
+      services++;
+    irq_line = line;
+  endtask
+
+  task automatic set_interrupt_enable(logic [1:0] enables);
+    apb_write(REG_IRQ_ENABLE, {30'd0, enables});
+    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, {30'd0, enables}, "IRQ_ENABLE");
+  endtask
+
+  // One result under one setting of the two enables, then each status bit
+  // cleared alone, NO_ACK first or RESULT first.
+  task automatic send_for_interrupt(int entry, logic [1:0] enables, int first_bit);
+    logic [1:0] status;
+    string what;
+    int position;
+    what = $sformatf("entry %0d with IRQ_ENABLE %02b", entry, enables);
+    check_interrupt(2'b00, enables, {what, ", before"});
+    set_interrupt_enable(enables);
+    send_gap(100);
+    send_burst(entry, EXPECT_RESULT);
+    send_gap(64);
+    wait_source();
+    wait_results();
+    pclocks(ARRIVAL_EDGES + 2);
+    status = {!ack_at(entry, qthresh_now), 1'b1};
+    check_interrupt(status, enables, what);
+    irq_timing_pending = 1'b0;
+    for (int n = 0; n < 2; n++) begin
+      position = n == 0 ? first_bit : 1 - first_bit;
+      apb_write(REG_IRQ_STATUS, 32'h1 << position);
+      status[position] = 1'b0;
+      check_interrupt(status, enables, $sformatf("%s, bit %0d cleared", what, position));
+    end
+  endtask
+
   task automatic test_no_ack();
     int count;
+    logic [1:0] status;
 
     for (int entry = 0; entry < 4; entry++)
       if (ack_at(entry, qthresh_now) != (entry == 0 || entry == 3))
         fail($sformatf("entry %0d: acknowledgment at QTHRESH %04h is not as the test means", entry, qthresh_now));
 
-    // reset value, and writes that are ignored
+    // reset values
     count = 0;
     check_no_ack(count, "NO_ACK at reset");
-    apb_write(REG_NO_ACK, 32'hFFFF_FFFF);
+    clear_no_ack(32'hFFFF_FFFF);
     check_no_ack(count, "NO_ACK after writing all ones");
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS at reset");
+    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE at reset");
 
     // results with and without ACK
     start_receiver();
@@ -1161,9 +1237,24 @@
     count++;
     settle();
     check_no_ack(count, "NO_ACK after three results");
-    apb_write(REG_NO_ACK, 32'h0);
-    apb_write(REG_NO_ACK, 32'h5555);
-    check_no_ack(count, "NO_ACK after writes");
+
+    // a write clears the count, between bursts and in mid-burst; a result
+    // after the write is counted from 0
+    clear_no_ack(32'h0);
+    count = 0;
+    check_no_ack(count, "NO_ACK after writing 0");
+    send_polled(1);
+    count++;
+    check_no_ack(count, "NO_ACK counted again after a write");
+    send_gap(30);
+    send_polled(2, 600);
+    count = 1;
+    send_polled(0, 900);
+    count = 0;
+    send_polled(1);
+    count++;
+    settle();
+    check_no_ack(count, "NO_ACK after the writes in mid-burst");
 
     // not kept under the lock, counted alike
     set_control(1'b1, 1'b1);
@@ -1203,8 +1294,48 @@
     settle();
     check_no_ack(count, "NO_ACK after the core reset");
 
-    // presetn alone in mid-burst clears it; the burst, already detected, is
-    // dropped and keeps its number
+    // the interrupt under each setting of the two enables, with and without
+    // ACK, from a status that the interrupt service has left with NO_ACK set
+    service_on = 1'b0;
+    irq_line = 1'b0;
+    check_interrupt(2'b10, 2'b01, "NO_ACK left set by the interrupt service");
+    apb_write(REG_IRQ_STATUS, 32'h2);
+    send_for_interrupt(0, 2'b00, 0);
+    send_for_interrupt(1, 2'b00, 1);
+    send_for_interrupt(2, 2'b01, 0);
+    send_for_interrupt(3, 2'b01, 1);
+    send_for_interrupt(0, 2'b10, 1);
+    send_for_interrupt(2, 2'b10, 0);
+    send_for_interrupt(3, 2'b11, 0);
+    send_for_interrupt(1, 2'b11, 1);
+    count += 4;
+    check_no_ack(count, "NO_ACK after the interrupt settings");
+
+    // a pending status raises the line when its enable is set, and only then
+    send_gap(100);
+    send_burst(1, EXPECT_RESULT);
+    count++;
+    set_interrupt_enable(2'b00);
+    wait_source();
+    wait_results();
+    pclocks(ARRIVAL_EDGES + 2);
+    irq_timing_pending = 1'b0;
+    status = 2'b11;
+    check_interrupt(status, 2'b00, "no enable");
+    for (int enables = 1; enables < 4; enables++) begin
+      set_interrupt_enable(2'(enables));
+      check_interrupt(status, 2'(enables), "enable set with the status pending");
+      set_interrupt_enable(2'b00);
+      check_interrupt(status, 2'b00, "enable cleared with the status pending");
+    end
+    apb_write(REG_IRQ_STATUS, 32'h1);
+    status = 2'b10;
+    set_interrupt_enable(2'b10);
+    check_interrupt(status, 2'b10, "NO_ACK pending before the APB reset");
+    serviced = results_seen;
+
+    // presetn alone in mid-burst clears the count, the status and the
+    // enables; the burst, already detected, is dropped and keeps its number
     send_gap(100);
     send_burst(3, EXPECT_NONE);
     wait_taken(3, 300);
@@ -1222,6 +1353,10 @@
     apb_waits_free = 1'b1;
     count = 0;
     check_no_ack(count, "NO_ACK in the first cycle after the APB reset");
+    irq_line = 1'b0;
+    check_interrupt(2'b00, 2'b01, "after the APB reset");
+    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE after the APB reset");
+    service_on = 1'b1;
     set_control(1'b1, 1'b0);
     wait_source();
     wait_configured();
@@ -1232,6 +1367,7 @@
     send_polled(0);
     settle();
     check_no_ack(count, "NO_ACK counted again after the APB reset");
+    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS.NO_ACK left set by the interrupt service");
   endtask
 
   task automatic run_test();
diff --git a/tests/unit/apb/brx_apb_tb.sv b/tests/unit/apb/brx_apb_tb.sv
index 717e2b8..dfd0af6 100644
--- a/tests/unit/apb/brx_apb_tb.sv
+++ b/tests/unit/apb/brx_apb_tb.sv
@@ -16,6 +16,7 @@ module brx_apb_tb;
   localparam real WATCHDOG_MS = 25.0;
 
   localparam logic [12:0] REG_IRQ_STATUS = 13'h010;
+  localparam logic [12:0] REG_IRQ_ENABLE = 13'h014;
   localparam logic [12:0] REG_RESULT = 13'h020;
   localparam logic [12:0] REG_NO_ACK = 13'h024;
 
@@ -207,62 +208,139 @@ module brx_apb_tb;
       @(negedge clk);
   endtask
 
-  // Launches a result and starts a read of NO_ACK so that the read takes its
-  // data offset pclk edges after the edge at which the result arrives.
+  // TRANSFERS AT THE ARRIVAL EDGE
   longint delay = -1;                      // pclk edges from the grid step before a launch to its arrival
 
-  // The read runs beside the launch in a process of its own, and starts its
-  // setup phase at pclk edge read_at
-  event read_start;
-  longint read_at;
-  longint read_setup;
-  logic [31:0] read_data;
-  bit read_done = 1'b0;
+  // A transfer runs beside the launch in a process of its own, and starts its
+  // setup phase at pclk edge side_at. A write with its setup at edge P takes
+  // effect at edge P + 2, the edge at which a read takes its data.
+  event        side_start;
+  longint      side_at;
+  longint      side_setup;
+  logic        side_write;
+  logic [12:0] side_address;
+  logic [31:0] side_write_data;
+  logic [31:0] side_data;
+  bit          side_done = 1'b0;
 
   initial forever begin
-    @(read_start);
-    while (pedges < read_at)
+    @(side_start);
+    while (pedges < side_at)
       @(negedge pclk);
-    read_setup = pedges;
-    apb_transfer(1'b0, REG_NO_ACK, 32'h0, read_data);
-    read_done = 1'b1;
+    side_setup = pedges;
+    apb_transfer(side_write, side_address, side_write_data, side_data);
+    side_done = 1'b1;
   end
 
-  task automatic send_against_read(int offset, logic [15:0] earlier, logic [15:0] later, string what);
+  // Launches a result with ACK = 0 on the grid and starts the side transfer
+  // so that it meets the edge offset pclk edges after the arrival.
+  task automatic launch_against(int offset, logic write, logic [12:0] address, logic [31:0] data, string what);
     longint start;
-    longint setup;
-    logic [31:0] data;
     apb_write(REG_IRQ_STATUS, 32'h1);
     arrival_edge = -1;
     @(negedge clk);
     while (cycles % GRID != GRID - 1)
       @(negedge clk);
     start = pedges;
-    read_at = start + delay + offset - 2;
-    read_done = 1'b0;
-    -> read_start;
+    side_at = start + delay + offset - 2;
+    if (side_at <= pedges)
+      fail($sformatf("%s: the transfer would start at pclk edge %0d, which has passed", what, side_at));
+    side_write = write;
+    side_address = address;
+    side_write_data = data;
+    side_done = 1'b0;
+    -> side_start;
     launch(1'b0);
-    while (!read_done)
+    while (!side_done)
       @(negedge pclk);
-    setup = read_setup;
-    data = read_data;
     while (arrival_edge < 0)
       @(negedge pclk);
-    if (setup + 2 != arrival_edge + offset)
-      fail($sformatf("%s: result arrived at pclk edge %0d, the read took its data at %0d", what, arrival_edge,
-                     setup + 2));
-    if (data != {16'h0, offset > 0 ? later : earlier})
-      fail($sformatf("%s: NO_ACK %08h read %0d edges after the update, expected %04h", what, data, offset,
+    if (side_setup + 2 != arrival_edge + offset)
+      fail($sformatf("%s: result arrived at pclk edge %0d, the transfer met edge %0d", what, arrival_edge,
+                     side_setup + 2));
+  endtask
+
+  task automatic send_against_read(int offset, logic [15:0] earlier, logic [15:0] later, string what);
+    launch_against(offset, 1'b0, REG_NO_ACK, 32'h0, what);
+    if (side_data != {16'h0, offset > 0 ? later : earlier})
+      fail($sformatf("%s: NO_ACK %08h read %0d edges after the update, expected %04h", what, side_data, offset,
                      offset > 0 ? later : earlier));
     expect_no_ack(later, {what, ", read after"});
     repeat (SPACING)
       @(negedge clk);
   endtask
 
+  task automatic expect_irq_status(logic [31:0] value, string what);
+    logic [31:0] data;
+    @(negedge pclk);
+    apb_transfer(1'b0, REG_IRQ_STATUS, 32'h0, data);
+    if (data != value)
+      fail($sformatf("%s: IRQ_STATUS %08h, expected %08h", what, data, value));
+  endtask
+
+  // RUNS
+  // The count up to the wrap, checked on the way, then a read at the update
+  // edge and one an edge later
+  task automatic count_through_wrap();
+    while (sent < RESULTS - 2) begin
+      send(1'b0);
+      if (sent % CHECK_EVERY == 0)
+        expect_no_ack(16'(sent), $sformatf("after %0d results", sent));
+    end
+    expect_no_ack(16'hFFFF, "after 65,535 results");
+    send_against_read(0, 16'hFFFF, 16'h0000, "65,536th result");
+    send_against_read(1, 16'h0000, 16'h0001, "65,537th result");
+    if (sent != RESULTS)
+      fail($sformatf("%0d results sent, not %0d", sent, RESULTS));
+    apb_write(REG_NO_ACK, 32'h0);
+    expect_no_ack(16'h0, "after a write");
+  endtask
+
+  // A write to NO_ACK one edge before, at and one edge after the arrival of
+  // a result with ACK = 0. The result is counted unless the write comes
+  // after it.
+  task automatic clear_at_arrival();
+    logic [15:0] expected;
+    for (int offset = -1; offset <= 1; offset++) begin
+      send(1'b0);
+      send(1'b0);
+      launch_against(offset, 1'b1, REG_NO_ACK, 32'hA5A5, $sformatf("NO_ACK write at arrival %0d", offset));
+      expected = offset > 0 ? 16'h0 : 16'h1;
+      expect_no_ack(expected, $sformatf("write %0d edges from the arrival", offset));
+      repeat (SPACING)
+        @(negedge clk);
+      expect_no_ack(expected, $sformatf("write %0d edges from the arrival, read again", offset));
+    end
+  endtask
+
+  // A write of 1 to IRQ_STATUS.NO_ACK at the same offsets, with the bit set
+  // before. It stays set unless the write comes after the result, and
+  // IRQ_STATUS.RESULT is not touched.
+  task automatic w1c_at_arrival();
+    for (int offset = -1; offset <= 1; offset++) begin
+      send(1'b0);
+      expect_irq_status(32'h3, $sformatf("before a write %0d edges from the arrival", offset));
+      launch_against(offset, 1'b1, REG_IRQ_STATUS, 32'h2, $sformatf("IRQ_STATUS write at arrival %0d", offset));
+      expect_irq_status(offset > 0 ? 32'h1 : 32'h3, $sformatf("write of 2 %0d edges from the arrival", offset));
+      repeat (SPACING)
+        @(negedge clk);
+    end
+  endtask
+
   // MAIN
   initial begin
     logic [31:0] data;
     longint start;
+    string run_name;
+
+    if ($test$plusargs("wrap"))
+      run_name = "wrap";
+    else if ($test$plusargs("clear_edge"))
+      run_name = "clear_edge";
+    else if ($test$plusargs("w1c_edge"))
+      run_name = "w1c_edge";
+    else
+      fail("no run named: +wrap, +clear_edge or +w1c_edge");
 
     repeat (4)
       @(negedge pclk);
@@ -277,6 +355,11 @@ module brx_apb_tb;
     expect_no_ack(16'h0, "at reset");
     apb_write(REG_NO_ACK, 32'hFFFF);
     expect_no_ack(16'h0, "after a write at reset");
+    expect_irq_status(32'h0, "at reset");
+    @(negedge pclk);
+    apb_transfer(1'b0, REG_IRQ_ENABLE, 32'h0, data);
+    if (data != 32'h1)
+      fail($sformatf("IRQ_ENABLE %08h at reset, expected 00000001", data));
 
     // arrival delay, from a result with ACK = 1, which is not counted
     @(negedge clk);
@@ -293,27 +376,18 @@ module brx_apb_tb;
     send(1'b1);
     send(1'b1);
     expect_no_ack(16'h0, "after three results with ACK = 1");
+    expect_irq_status(32'h1, "after three results with ACK = 1");
     apb_transfer(1'b0, REG_RESULT, 32'h0, data);
     if (data[8] != 1'b1 || data[31:16] != result_number)
       fail($sformatf("RESULT_MODE %08h after result %0d with ACK = 1", data, result_number));
 
-    // count up to the wrap, checked on the way
-    while (sent < RESULTS - 2) begin
-      send(1'b0);
-      if (sent % CHECK_EVERY == 0)
-        expect_no_ack(16'(sent), $sformatf("after %0d results", sent));
-    end
-    expect_no_ack(16'hFFFF, "after 65,535 results");
-
-    // the wrap, read at the update edge, then a read one edge later
-    send_against_read(0, 16'hFFFF, 16'h0000, "65,536th result");
-    send_against_read(1, 16'h0000, 16'h0001, "65,537th result");
-    if (sent != RESULTS)
-      fail($sformatf("%0d results sent, not %0d", sent, RESULTS));
-    apb_write(REG_NO_ACK, 32'h0);
-    expect_no_ack(16'h0001, "after a write");
+    case (run_name)
+      "clear_edge": clear_at_arrival();
+      "w1c_edge": w1c_at_arrival();
+      default: count_through_wrap();
+    endcase
 
-    $display("%0d results with ACK = 0, arrival %0d pclk edges after launch", sent, delay);
+    $display("%s: %0d results with ACK = 0, arrival %0d pclk edges after launch", run_name, sent, delay);
     $display("BENCH PASS");
     $finish;
   end
