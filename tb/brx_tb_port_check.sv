module brx_tb_port_check (
  input  logic clk,
  input  logic rst_n,
  input  logic sym_valid,
  input  logic sym_ready
);

  localparam int RELEASE_EDGES = 3;       // edges after the release, an edge that meets it not counted

  logic checking = 1'b0;                  // set once the first reset has acted
  logic taken_before = 1'b0;
  logic released = 1'b0;
  int   edges = 0;                        // rising edges of clk since rst_n rose
  real  release_time = -1.0;

  task automatic complain(string text);
    $display("BENCH FAIL symbol port: %s at %0t ps", text, $time);
    $error("symbol port: %s", text);
    $finish;
  endtask

  always @(posedge rst_n)
    release_time = $realtime;

  always @(posedge clk) begin
    if (rst_n && $realtime != release_time)
      edges = edges + 1;
  end

  // Inputs are driven at the falling edge and resets move 1 ns after it, so
  // 2 ns after it both are what the next rising edge samples.
  always @(negedge clk) begin
    #2;
    if (!rst_n) begin
      if (checking && sym_ready)
        complain("sym_ready high while rst_n is asserted");
      checking = 1'b1;
      released = 1'b0;
      edges = 0;
      taken_before = 1'b0;
    end else if (checking) begin
      if (!released) begin
        if (edges < RELEASE_EDGES && sym_ready)
          complain($sformatf("sym_ready high %0d edges after rst_n rose", edges));
        if (edges >= RELEASE_EDGES && !sym_ready)
          complain($sformatf("sym_ready still low %0d edges after rst_n rose", edges));
        released = sym_ready;
      end else if (taken_before && sym_ready) begin
        complain("sym_ready high in the cycle after a taken symbol");
      end else if (!taken_before && !sym_ready) begin
        complain("sym_ready low with no symbol taken in the cycle before");
      end
      taken_before = sym_valid && sym_ready;
    end
  end

endmodule
