# ANTENNAS
# A margin of 30% covers the SRAM input pins, whose gate area is only the
# run-time LEF's estimate.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 3
}
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_design_area
