# Environment: DATABASE, SDC, LIB_FILES (the corner's cells first, then the
# SRAM), CORNER, LIMIT_NS (leaves listed from there), REPORT and LEAVES (a
# table of every leaf); optional: SPEF, without which the wires are the
# placement estimate of RC_FILE
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted ([file tail $::env(SPEF)])"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set wires "placement estimate"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set corner [sta::cmd_corner]

# TREE
# From the clock ports through every cell that is not a sink. Buffers and
# inverters count as the tree, other cells on the way (clock gates) apart.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin is_clock]} {
    dict set sinks [sta::sta_to_db_pin $pin] 1
  }
}
set tree_cells [dict create]
set gate_cells [dict create]
set leaf_nets [dict create]
set clock_nets [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [$block findNet [get_full_name [get_nets -of_objects $source]]]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $sinks $iterm]} {
      dict lappend leaf_nets [$net getName] $iterm
      continue
    }
    set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      dict set tree_cells [$inst getName] [[$inst getMaster] getName]
    } else {
      dict set gate_cells [$inst getName] [[$inst getMaster] getName]
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend pending [$other getNet]
      }
    }
  }
}

# PINS
proc slew_rise {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] slew_max_rise]
}

set worst_pin {0.0 none}
set over_135 0
set over_140 0
set over_150 0
foreach iterm [dict keys $sinks] {
  set slew [slew_rise $iterm]
  if {$slew > [lindex $worst_pin 0]} {
    set worst_pin [list $slew [$iterm getName]]
  }
  incr over_135 [expr {$slew > 0.135}]
  incr over_140 [expr {$slew > 0.140}]
  incr over_150 [expr {$slew > 0.150}]
}

# LEAVES
# Each net that reaches a sink, with its driver and the net above it
proc clock_input {inst clock_nets} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

set rows {}
dict for {name pins} $leaf_nets {
  set net [$block findNet $name]
  set sta_net [get_nets $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_name [get_full_name [get_ports -of_objects $sta_net]]
    set master port
    set input_slew 0.0
    set parent_name -
    set parent_master -
  } else {
    set inst [$driver getInst]
    set driver_name [$inst getName]
    set master [[$inst getMaster] getName]
    set input [clock_input $inst $clock_nets]
    set input_slew [slew_rise $input]
    set parent [$input getNet]
    set parent_name [$parent getName]
    set parent_driver [$parent getFirstOutput]
    set parent_master [expr {$parent_driver eq "NULL" ? "port" : [[[$parent_driver getInst] getMaster] getName]}]
  }
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1.0 : [$wire getLength] / $micron}]
  set worst 0.0
  set worst_sink ""
  foreach iterm $pins {
    set slew [slew_rise $iterm]
    if {$slew > $worst} {
      set worst $slew
      set worst_sink [$iterm getName]
    }
  }
  set output_slew [expr {$driver eq "NULL" ? 0.0 : [slew_rise $driver]}]
  lappend rows [list $name $driver_name $master [llength $pins] $loads $length $span \
    [expr {[$sta_net pin_capacitance $corner max] * 1e15}] [expr {[$sta_net wire_capacitance $corner max] * 1e15}] \
    $input_slew $output_slew $worst $worst_sink $parent_name $parent_master]
}
set rows [lsort -real -decreasing -index 11 $rows]

# POWER
# Clock network power with every clock gate open, to compare trees. The
# workload's own activity is sign-off's to apply.
dict for {name master} $gate_cells {
  set inst [$block findInst $name]
  set input [clock_input $inst $clock_nets]
  set period [get_property [lindex [get_property [sta::db_to_sta_pin $input] clocks] 0] period]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set_power_activity -pins [sta::db_to_sta_pin $iterm] -density [expr {2.0 / $period}] -duty 0.5
    }
  }
}
sta::redirect_string_begin
report_power -digits 4
set power_text [sta::redirect_string_end]
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> clock_power]} {
  error "no clock line in report_power"
}

# REPORT
set census [dict create]
dict for {name master} $tree_cells {
  dict incr census $master
}
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER), wires $wires, database [file tail $::env(DATABASE)]"
puts $report [format "clock pins %d, worst %.2f ps at %s" [dict size $sinks] [expr {[lindex $worst_pin 0] * 1e3}] [lindex $worst_pin 1]]
puts $report [format "clock network power %.3f mW (every clock gate open)" [expr {$clock_power * 1e3}]]
puts $report "pins over 135 ps: $over_135, over 140 ps: $over_140, over 150 ps: $over_150"
puts $report "tree buffers and inverters: [dict size $tree_cells], other cells on the tree: [dict size $gate_cells], leaf nets: [llength $rows]"
dict for {master count} $census {
  puts $report "  $master $count"
}
puts $report ""
puts $report [format "leaves whose worst clock pin reads over %.0f ps:" [expr {$::env(LIMIT_NS) * 1e3}]]
set format "%-26s %-28s %-26s %5s %6s %6s %6s %6s %6s %6s %6s %-26s %s"
puts $report [format $format net driver master sinks wire_um span_um pin_fF wire_fF in_ps out_ps worst_ps parent parent_master]
foreach row $rows {
  lassign $row name driver_name master sinks loads length span pin_cap wire_cap input_slew output_slew worst worst_sink parent_name parent_master
  if {$worst <= $::env(LIMIT_NS)} {
    break
  }
  puts $report [format $format $name $driver_name [string map {sky130_fd_sc_hd__ {}} $master] $sinks \
    [format %.0f $length] [format %.0f $span] [format %.1f $pin_cap] [format %.1f $wire_cap] \
    [format %.1f [expr {$input_slew * 1e3}]] [format %.1f [expr {$output_slew * 1e3}]] [format %.1f [expr {$worst * 1e3}]] \
    $parent_name [string map {sky130_fd_sc_hd__ {}} $parent_master]]
}
close $report

set table [open $::env(LEAVES) w]
puts $table [join {net driver master sinks loads wire_um span_um pin_fF wire_fF in_ps out_ps worst_ps worst_sink parent parent_master} \t]
foreach row $rows {
  lassign $row name driver_name master sinks loads length span pin_cap wire_cap input_slew output_slew worst worst_sink parent_name parent_master
  puts $table [join [list $name $driver_name $master $sinks $loads [format %.1f $length] [format %.1f $span] \
    [format %.2f $pin_cap] [format %.2f $wire_cap] [format %.1f [expr {$input_slew * 1e3}]] \
    [format %.1f [expr {$output_slew * 1e3}]] [format %.1f [expr {$worst * 1e3}]] $worst_sink $parent_name $parent_master] \t]
}
close $table
