# CLOCK CELL LIMITS AND FAMILIES
# Shared by the tree sizing (clock_sizing.tcl) and the leaf step
# (clock_leaves.tcl). Sign-off read the clock pins at typical at up to 0.70
# times their slew at ss on the tree step's placement estimate, so the pins
# that a tree cell drives are held to 0.200 ns there. A net whose wire
# outweighs its pins can be routed far longer than estimated (169 um for
# 116 um across, and 134 um to an SRAM clock pin 86 um away), so it is held
# to 0.150 ns, which keeps it under 0.200 ns with a wire 1.8 times as long.
set ::clock_slew_limit 0.200
set ::clock_wire_slew_limit 0.150

# The slew limit of a net's load pins
proc clock_net_slew_limit {net} {
  set corner [sta::cmd_corner]
  return [expr {[$net wire_capacitance $corner max] >= [$net pin_capacitance $corner max] ?
    $::clock_wire_slew_limit : $::clock_slew_limit}]
}

# Cells of a master's family with their drive, weakest first, without the
# barred ones
proc clock_cell_family {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${family}_*] {
    if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> size] && ![get_property $cell dont_use]} {
      lappend sizes [list $size [get_name $cell]]
    }
  }
  return [lsort -integer -index 0 -unique $sizes]
}

# The next stronger cell of a master's family, or none
proc stronger_master {master} {
  if {![regexp {_([0-9]+)$} $master -> drive]} {
    return ""
  }
  foreach entry [clock_cell_family $master] {
    if {[lindex $entry 0] > $drive} {
      return [lindex $entry 1]
    }
  }
  return ""
}

# Excess of each leaf buffer over the limit that a command gives for its
# net, and the worst clock pin. Leaves that a clock gate drives keep their
# gate.
proc leaf_excess {limit_command} {
  set worst_of [dict create]
  set net_of [dict create]
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property [lindex [get_lib_cells */[get_property $cell ref_name]] 0] is_buffer]} {
      continue
    }
    set name [get_full_name $cell]
    if {![dict exists $worst_of $name] || $slew > [dict get $worst_of $name]} {
      dict set worst_of $name $slew
    }
    dict set net_of $name $net
  }

  set excess [dict create]
  dict for {name slew} $worst_of {
    dict set excess $name [expr {$slew - [{*}$limit_command [dict get $net_of $name]]}]
  }
  return [list $excess $worst]
}
