source $::env(FLOW_DIR)/containment.tcl

# REPAIR ON GLOBAL ROUTES
# The flow's own repair at this step is off (SKIP_INCREMENTAL_REPAIR), since
# its setup repair resized about 3,000 cells on paths that met. Design rules
# and hold are repaired here, and setup only where it misses its margin.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
hold_column "design repair"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < $::env(SETUP_SLACK_MARGIN) * 1e-9} {
  repair_timing_helper -setup {*}$::env(SETUP_REPAIR_OPTIONS)
}
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_OPTIONS)
source $::env(FLOW_DIR)/power_recovery.tcl
global_route -start_incremental
detailed_placement
hold_column "timing repair and power recovery"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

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
