# Environment: DATABASE, SPEF, SDC, LIB_FILES (the corner's cells first, then
# the SRAM), CORNER, NETS (branch nets to read) and REPORT
set check_name "ECO READINGS"
source [file join [file dirname [info script]] read_layout.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
unset_timing_derate
set report [open $::env(REPORT) w]

# CLOCK SPREAD
# The rising edge over the register clock pins of each clock, without derates
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $name -clock_pins]
  if {[llength $sinks] == 0} {
    continue
  }
  set early {}
  set late {}
  set worst_slew 0.0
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
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  puts $report [format "corner %s %s sinks %d" $::env(CORNER) $name [llength $sinks]]
  puts $report [format "%s earliest %.3f %s" $name {*}$early]
  puts $report [format "%s latest %.3f %s" $name {*}$late]
  puts $report [format "%s spread %.3f" $name [expr {[lindex $late 0] - [lindex $early 0]}]]
  puts $report [format "%s worst clock pin slew %.3f" $name $worst_slew]
}

# BRANCHES
# Each named net with the buffers below it, to the pins that they end at
proc branch {net} {
  set ends {}
  set buffers 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set outputs {}
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs $other
        } elseif {[$other isInputSignal]} {
          incr inputs
        }
      }
      set lib_cell [get_lib_cells -quiet */[$master getName]]
      if {$inputs == 1 && [llength $outputs] == 1 && $lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        incr buffers
        lappend pending [[lindex $outputs 0] getNet]
      } else {
        lappend ends $iterm
      }
    }
  }
  return [list $buffers $ends]
}

foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  lassign [branch $net] buffers ends
  set worst 0.0
  set arrival 0.0
  foreach iterm $ends {
    set pin [get_pins [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  puts $report [format "net %s pins %d buffers %d worst_slew %.3f latest %.3f" $name [llength $ends] $buffers $worst $arrival]
  dict set worst_of $name $worst
}

close $report
