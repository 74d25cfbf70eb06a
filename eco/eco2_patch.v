// Logic of ECO 2 on the release 1.3 netlist, for mapping onto the spare cells.
module eco2_patch (
  input  logic        not_local_write,      // low for a write to a local register
  input  logic [5:2]  address,
  input  logic        not_index5,           // low for index 5 (IRQ_ENABLE)
  input  logic        write_data_1,
  input  logic        no_ack_arrived,       // a result with ACK = 0, the count's enable
  input  logic        irq_status,
  input  logic        irq_enable,
  input  logic        irq_old,              // next apb_irq of release 1.3
  input  logic        prdata_1_old,         // next apb_prdata[1] of release 1.3
  input  logic        state_0,
  input  logic        write,
  input  logic        local_read,           // local register hit, with the transfer's other terms
  input  logic [15:0] count_old,            // next NO_ACK count of release 1.3
  input  logic        irq_no_ack_status,
  input  logic        irq_no_ack_enable,
  output logic [15:0] count_next,
  output logic        irq_next,
  output logic        prdata_1_next,
  output logic        irq_no_ack_status_next,
  output logic        irq_no_ack_enable_next
);

  // TAPS
  // Nets of small base gates are read through one inverter each, which can
  // sit beside the gate, so that the long wires of the patch are driven by
  // spare cells
  logic [15:0] count_old_n;
  logic        no_ack_arrived_n;
  logic        prdata_1_old_n;
  logic        not_index5_n;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_count_tap
    eco2_tap u_tap (
      .in  (count_old[bit_index]),
      .out (count_old_n[bit_index])
    );
  end

  eco2_tap u_no_ack_tap (
    .in  (no_ack_arrived),
    .out (no_ack_arrived_n)
  );

  eco2_tap u_prdata_tap (
    .in  (prdata_1_old),
    .out (prdata_1_old_n)
  );

  eco2_tap u_index5_tap (
    .in  (not_index5),
    .out (not_index5_n)
  );

  // DECODE
  logic local_write;
  logic index4;
  logic index5;
  logic index9;
  logic clear;
  logic status_clear;
  logic enable_write;

  assign local_write = !not_local_write;
  assign index4 = address == 4'd4;
  assign index5 = not_index5_n;
  assign index9 = address == 4'd9;
  assign clear = local_write && index9;
  assign status_clear = local_write && index4 && write_data_1;
  assign enable_write = local_write && index5;

  // NO_ACK COUNT
  // A clear with a result that counts leaves 1
  assign count_next[0] = clear ? !no_ack_arrived_n : !count_old_n[0];
  assign count_next[15:1] = clear ? 15'd0 : ~count_old_n[15:1];

  // INTERRUPT
  assign irq_no_ack_status_next = !no_ack_arrived_n || (irq_no_ack_status && !status_clear);
  assign irq_no_ack_enable_next = enable_write ? write_data_1 : irq_no_ack_enable;
  assign irq_next = irq_old || (irq_no_ack_status && irq_no_ack_enable);

  // READ DATA
  assign prdata_1_next = !prdata_1_old_n
    || (!state_0 && !write && local_read && ((index4 && irq_no_ack_status) || (index5 && irq_no_ack_enable)));

endmodule

// One inverter, kept whole by the mapping
module eco2_tap (
  input  logic in,
  output logic out
);

  assign out = !in;

endmodule
