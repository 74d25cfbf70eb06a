# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DESIGN RULES
# The SRAM Liberty limits its address and mask pins to 0.04 ns, which no
# cell meets. The flow reads a copy without that limit, and this limit for
# the whole design holds those pins to a slew that a buffered net reaches.
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its own delays get 10%
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# SPARE CELLS
# The spare flops' clock, data and scan pins are tied low and they are in no
# scan chain, because a metal-only change joins a spare to the nearest clock
# leaf and into a chain. Their tied clocks leave them unclocked, so they need
# no constraint here.

# RESETS
# rst_n and presetn are asynchronous. They clear the reset synchronizers and
# the link reset chains directly, so their paths get a bound instead of a
# clock, and removal is left to the synchronizers that release them.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
set core_first_stages [get_pins {
  *u_apb.u_config.u_request_sync.stage?0?*/D
  *u_apb.u_request.u_request_sync.stage?0?*/D
  *u_apb.u_reply.u_acknowledge_sync.stage?0?*/D
  *u_apb.u_result.u_acknowledge_sync.stage?0?*/D
}]
set apb_first_stages [get_pins {
  *u_apb.u_config.u_acknowledge_sync.stage?0?*/D
  *u_apb.u_request.u_acknowledge_sync.stage?0?*/D
  *u_apb.u_reply.u_request_sync.stage?0?*/D
  *u_apb.u_result.u_request_sync.stage?0?*/D
}]

# Request and acknowledge lines from pclk end on a synchronizer's first
# stage in the clk domain, so the path is bounded and hold is not checked
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks pclk] -to $core_first_stages
set_false_path -hold -from [get_clocks pclk] -to $core_first_stages

# Request and acknowledge lines from clk end on a synchronizer's first stage
# in the pclk domain, so the path is bounded and hold is not checked
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk] -to $apb_first_stages
set_false_path -hold -from [get_clocks clk] -to $apb_first_stages

set apb_words [get_pins {*u_apb.u_config.hold*/CLK *u_apb.u_request.hold*/CLK}]
set core_words [get_pins {*u_apb.u_reply.hold*/CLK *u_apb.u_result.hold*/CLK}]

# A handshake word from pclk is loaded before its request rises and holds
# until the acknowledge returns, so the clk side reads it two cycles late
set_max_delay -ignore_clock_latency 12.5 -from $apb_words -to [get_clocks clk]
set_false_path -hold -from $apb_words -to [get_clocks clk]

# A handshake word from clk is loaded before its request rises and holds
# until the acknowledge returns, so the pclk side reads it two cycles late
set_max_delay -ignore_clock_latency 12.5 -from $core_words -to [get_clocks pclk]
set_false_path -hold -from $core_words -to [get_clocks pclk]

# TEST PORTS, NORTH
# Scan data gets a fifth of the period at each end in both modes, so that the
# chain ends are timed in functional mode too. Chains 0 to 6 shift on clk and
# chain 7 on pclk.
source /opt/signoff/sdc.tcl

foreach {clock bits} {clk {0 1 2 3 4 5 6} pclk {7}} {
  set outside [at_mean_arrival $clock]
  set share [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set scan_in [get_ports [lmap bit $bits {format {scan_in[%d]} $bit}]]
  set scan_out [get_ports [lmap bit $bits {format {scan_out[%d]} $bit}]]
  set_input_delay {*}$outside -min 0.0 $scan_in
  set_input_delay {*}$outside -max $share $scan_in
  set_output_delay {*}$outside -min 0.0 $scan_out
  set_output_delay {*}$outside -max $share $scan_out
}
