# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# TEST INPUTS
# The flow sets BRX_TEST_FREE so that both stay free there and hold is also
# repaired on the shift paths. Everywhere else they are held low.
if {![info exists ::env(BRX_TEST_FREE)]} {
  # Functional mode runs with the scan enable and test mode low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] brx_common.sdc]

# FRONT END, WEST
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0.0 [get_ports {sym_valid sym_i[*] sym_q[*]}]
set_input_delay {*}$outside -max 5.0 [get_ports {sym_valid sym_i[*] sym_q[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$outside -max 5.0 [get_ports sym_ready]

# LINK CONTROLLER AND DATA DEMODULATOR, EAST
set_input_delay {*}$outside -min 0.0 [get_ports lc_window]
set_input_delay {*}$outside -max 5.6 [get_ports lc_window]
set_output_delay {*}$outside -min 0.0 [get_ports {lc_ack_req dm_valid dm_freq[*] dm_phase[*] dm_mode[*]}]
set_output_delay {*}$outside -max 6.25 [get_ports {lc_ack_req dm_valid dm_freq[*] dm_phase[*] dm_mode[*]}]

# APB, SOUTH
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_input_delay {*}$outside -max 9.0 $apb_inputs
set_output_delay {*}$outside -min 0.0 $apb_outputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
