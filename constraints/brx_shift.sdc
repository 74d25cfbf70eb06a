# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# TEST INPUTS
# Shift runs with the scan enable and test mode high
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester holds both port resets inactive while it shifts
set_case_analysis 1 [get_ports {rst_n presetn}]

source [file join [file dirname [info script]] brx_common.sdc]

# FUNCTIONAL PORTS
# In shift the functional ports take a fifth of the period at each end, as
# the scan ports do.
set outside [at_mean_arrival clk]
set core_inputs [get_ports {sym_valid sym_i[*] sym_q[*] lc_window}]
set core_outputs [get_ports {sym_ready lc_ack_req dm_valid dm_freq[*] dm_phase[*] dm_mode[*]}]
set_input_delay {*}$outside -min 0.0 $core_inputs
set_input_delay {*}$outside -max 10.0 $core_inputs
set_output_delay {*}$outside -min 0.0 $core_outputs
set_output_delay {*}$outside -max 10.0 $core_outputs

set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_output_delay {*}$outside -min 0.0 $apb_outputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
