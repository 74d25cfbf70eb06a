# Slow-corner timing of a placed database with placement parasitics and
# ideal clocks. Settings: RESULTS_DIR, DATABASE, SDC, LIB_FILES, REPORT.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

with_output_to_variable text {
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 5 -format end -digits 3
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
}
set report [open $::env(REPORT) w]
puts $report $text
close $report
puts [join [lrange [split $text \n] 0 3] \n]
