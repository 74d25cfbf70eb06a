// Top-level testbench with an activity window for power analysis.
module brx_power_tb;

  brx_tb bench ();

  real end_ns;
  real start_ns;

  // RESET RELEASE
  initial begin
    wait (bench.rst_n === 1'b0 && bench.presetn === 1'b0);
    wait (bench.rst_n === 1'b1 && bench.presetn === 1'b1);
    $display("ACTIVITY reset_end_ps %0d", longint'($realtime * 1000.0));
  end

  // WINDOW END
  // The testbench goes on past the window and gives its own verdict there, so
  // a run stopped here gives none and counts only as the activity record.
  initial begin
    if ($value$plusargs("activity_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("ACTIVITY stopped_ps %0d", longint'($realtime * 1000.0));
      $finish;
    end
  end

  // OPEN CLOCK GATES
  // Holds test_mode high inside the window, which opens every clock gate.
  // This is a fault on purpose, for showing that the power check fails.
  initial begin
    if ($test$plusargs("open_clock_gates") && $value$plusargs("activity_start_ns=%f", start_ns)) begin
      #(start_ns);
      force bench.dut.test_mode = 1'b1;
    end
  end

  final
    $display("ACTIVITY end_ps %0d", longint'($realtime * 1000.0));

endmodule
