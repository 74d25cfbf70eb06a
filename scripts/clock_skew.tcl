# Environment: DATABASE, SPEF (the corner's own RC), SDC, LIB_FILES (corner's
# cells first, then the SRAM), CORNER and REPORT
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# SINKS
# Every register and SRAM clock pin that clk reaches, through the gates too
set sinks [all_registers -clock clk -clock_pins]
set sram_pins 0
foreach pin $sinks {
  if {[string match "u_bank*.u_macro/clk*" [get_full_name $pin]]} {
    incr sram_pins
  }
}

# ARRIVALS
# Skew is the spread of the rising clock edge over the sinks. The OCV derates
# of the SDC are taken off for it, and the derated spread is printed beside.
proc spread {sinks} {
  set early {}
  set late {}
  foreach pin $sinks {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $max eq "" || $min > 1e6 || $max > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$early eq {} || $min < [lindex $early 0]} {
      set early [list $min [get_full_name $pin]]
    }
    if {$late eq {} || $max > [lindex $late 0]} {
      set late [list $max [get_full_name $pin]]
    }
  }
  return [list $early $late]
}
lassign [spread $sinks] derated_early derated_late
unset_timing_derate
lassign [spread $sinks] early late

set report [open $::env(REPORT) w]
puts $report [format "corner %s sinks %d sram_pins %d" $::env(CORNER) [llength $sinks] $sram_pins]
puts $report [format "earliest %.3f %s" {*}$early]
puts $report [format "latest %.3f %s" {*}$late]
puts $report [format "skew %.3f" [expr {[lindex $late 0] - [lindex $early 0]}]]
puts $report [format "skew_derated %.3f" [expr {[lindex $derated_late 0] - [lindex $derated_early 0]}]]
close $report
