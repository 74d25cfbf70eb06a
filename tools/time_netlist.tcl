# Usage: laypnr -exit tools/time_netlist.tcl, with NETLIST, TOP, SDC, LEF_FILES,
# LIB_FILES and REPORT set
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Every name in the SDC matches
with_output_to_variable text { read_sdc $::env(SDC) }
puts -nonewline $text
set failures 0
foreach line [split $text \n] {
  if {[regexp -nocase {warning|error} $line]} {
    puts "FAIL: constraints: $line"
    incr failures
  }
}

# SLOW CORNER
# Clocks are ideal and nets have no wire, so only logic depth is judged here.
with_output_to_variable text {
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 5 -format end -digits 3
  report_checks -path_delay max -digits 3
}
set report [open $::env(REPORT) w]
puts $report $text
close $report

puts "slow corner, ideal clocks, no wires; worst endpoint of each group:"
report_checks -path_delay max -group_path_count 1 -format end -digits 3
if {$failures} {
  exit 1
}
