// Unit testbench of brx_process against vectors of the bit-exact model.
`timescale 1ns/1ps

module process_tb;

  parameter int BINS = 8;

  localparam int CASES = 12;
  localparam int CASE_WORDS = 16;
  localparam int RING_WORDS = 1024;
  localparam int BURST = 1216;
  localparam int WATCHDOG = 20000;
  localparam logic [15:0] POISON = 16'hA5C3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic [10:0] uw_start = '0;
  logic [3:0]  bin = '0;
  logic [10:0] written;
  logic [15:0] qthresh = '0;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        done;
  logic [15:0] freq;
  logic [15:0] phase;
  logic [6:0]  mode;
  logic        ack;

  always #6.25 clk = ~clk;

  brx_process #(.BINS(BINS)) dut (.*);

  // VECTORS
  logic [31:0] case_table [CASES*CASE_WORDS];
  logic [31:0] ring_table [CASES*RING_WORDS];
  logic [31:0] ring [RING_WORDS];

  // WRITE POINTER
  // written grows by one symbol every two cycles up to the burst length.
  logic        load_written = 1'b0;
  logic [10:0] load_value = '0;
  logic        half = 1'b0;
  int          cycle = 0;
  int          full_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (load_written) begin
      written <= load_value;
      half <= 1'b0;
      if (load_value == 11'(BURST))
        full_cycle <= cycle + 1;
    end else begin
      half <= ~half;
      if (half && written < 11'(BURST)) begin
        written <= written + 11'd1;
        if (written == 11'(BURST - 1))
          full_cycle <= cycle + 1;
      end
    end
  end

  // READ PORT
  // Symbols that are not yet written read as poison, so a read ahead of the guard shows.
  function automatic logic [15:0] symbol_at(int index);
    logic [31:0] word;
    int          offset;
    word = ring[index / 2];
    offset = (index - int'(uw_start) + 2048) % 2048;
    if (offset < BURST && offset >= int'(written))
      return word[16*(index%2) +: 16] ^ POISON;
    return word[16*(index%2) +: 16];
  endfunction

  logic [2:0]  read_valid = '0;
  logic [63:0] read_data [3];

  always @(posedge clk) begin
    read_valid <= {read_valid[1:0], rd_en};
    for (int k = 0; k < 4; k++)
      read_data[0][16*k +: 16] <= symbol_at(4 * int'(rd_addr) + k);
    read_data[1] <= read_data[0];
    read_data[2] <= read_data[1];
  end

  assign rd_valid = read_valid[2];
  assign rd_data = read_data[2];

  // DONE MONITOR
  logic expect_done = 1'b0;
  int   errors = 0;
  int   dones = 0;
  int   stray_dones = 0;

  always @(posedge clk) begin
    if (rst_n && done) begin
      dones <= dones + 1;
      if (!expect_done) begin
        $display("ERROR: done at cycle %0d without a running burst", cycle);
        stray_dones <= stray_dones + 1;
      end
    end
  end

  // SCHEDULE
  // Cycles of the processing steps, counted from written reaching the burst length.
  int step_cycle = 0;
  int phase_cycle = 0;
  int header_cycle = 0;

  always @(posedge clk) begin
    if (dut.u_freq.step_valid)
      step_cycle <= cycle;
    if (dut.u_phase.phase_valid)
      phase_cycle <= cycle;
    if (dut.u_header.combined_last)
      header_cycle <= cycle;
  end

  // SEQUENCE
  // Inputs change and outputs are read at the falling edge.
  initial begin
    int          base;
    int          elapsed;
    int          aborted;
    logic [15:0] last_freq;
    logic [15:0] last_phase;
    logic [6:0]  last_mode;
    logic        last_ack;
    logic        reported;
    string       folder;

    if (!$value$plusargs("vectors=%s", folder))
      folder = "tests/unit/process";
    $readmemh($sformatf("%s/cases_b%0d.hex", folder, BINS), case_table);
    $readmemh($sformatf("%s/rings_b%0d.hex", folder, BINS), ring_table);
    for (int i = 0; i < RING_WORDS; i++)
      ring[i] = '0;
    load_written = 1'b1;
    load_value = '0;
    reported = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int c = 0; c < CASES; c++) begin
      base = c * CASE_WORDS;
      repeat (case_table[base+9]) @(negedge clk);

      if (reported && (freq !== last_freq || phase !== last_phase || mode !== last_mode || ack !== last_ack)) begin
        $display("ERROR: case %0d: results changed before the next start", c);
        errors++;
      end

      for (int i = 0; i < RING_WORDS; i++)
        ring[i] = ring_table[c*RING_WORDS+i];
      start = 1'b1;
      uw_start = case_table[base][10:0];
      bin = case_table[base+1][3:0];
      qthresh = case_table[base+2][15:0];
      load_written = 1'b1;
      load_value = case_table[base+7][10:0];
      expect_done = case_table[base+8] == 0;
      @(negedge clk);
      start = 1'b0;
      load_written = 1'b0;

      elapsed = 0;
      aborted = 0;
      while (!aborted) begin
        @(negedge clk);
        elapsed++;
        if (case_table[base+8] != 0 && elapsed == case_table[base+8]) begin
          $display("case %0d: abort at cycle %0d, last read at burst offset %0d, written %0d", c, elapsed,
                   (4 * int'(rd_addr) - int'(uw_start) + 2048) % 2048, written);
          abort = 1'b1;
          expect_done = 1'b0;
          @(negedge clk);
          abort = 1'b0;
          aborted = 1;
        end else if (done) begin
          break;
        end else if (elapsed > WATCHDOG) begin
          $display("ERROR: case %0d: no done after %0d cycles", c, elapsed);
          errors++;
          break;
        end
      end

      if (!aborted && done) begin
        if (freq !== case_table[base+3][15:0] || phase !== case_table[base+4][15:0]
            || mode !== case_table[base+5][6:0] || ack !== case_table[base+6][0]) begin
          $display("ERROR: case %0d: freq %h phase %h mode %h ack %b, expected %h %h %h %b", c,
                   freq, phase, mode, ack, case_table[base+3][15:0], case_table[base+4][15:0],
                   case_table[base+5][6:0], case_table[base+6][0]);
          errors++;
        end else begin
          $display("case %0d: freq %h phase %h mode %h ack %b as the model, done %0d cycles after written reached %0d",
                   c, freq, phase, mode, ack, cycle - full_cycle, BURST);
          $display("  schedule from written = %0d: step %0d, phase %0d, last combined header value %0d, done %0d",
                   BURST, step_cycle - full_cycle, phase_cycle - full_cycle, header_cycle - full_cycle,
                   cycle - full_cycle);
        end
        last_freq = freq;
        last_phase = phase;
        last_mode = mode;
        last_ack = ack;
        reported = 1'b1;
        @(negedge clk);
        expect_done = 1'b0;
      end
    end

    repeat (50) @(negedge clk);
    if (dones != CASES - 2) begin
      $display("ERROR: %0d done pulses, expected %0d", dones, CASES - 2);
      errors++;
    end
    if (errors + stray_dones == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
