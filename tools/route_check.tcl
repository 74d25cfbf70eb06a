# Violations left on the routed layout, and faults of its wiring (opens,
# dead ends, rings), by the router's own check
proc routing_violations {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

proc wiring_faults {} {
  return [check_wiring]
}
