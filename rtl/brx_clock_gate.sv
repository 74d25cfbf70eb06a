// Root clock gate around the library's scan-enabled gating cell.
module brx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic scan_en,
  output logic gated_clk
);

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
