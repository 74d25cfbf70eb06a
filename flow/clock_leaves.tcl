# CLOCK LEAVES
# A leaf whose pins read over their limit on this step's placement estimate
# (clock_cells.tcl) takes the next stronger buffer of its family, up to
# three times.
source $::env(FLOW_DIR)/clock_cells.tcl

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

# Excess of each leaf buffer over its limit, and the worst clock pin. Leaves
# that a clock gate drives keep their gate.
proc leaf_excess {} {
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
    dict set excess $name [expr {$slew - [clock_net_slew_limit [dict get $net_of $name]]}]
  }
  return [list $excess $worst]
}

estimate_parasitics -placement
lassign [leaf_excess] excess worst_before
set worst $worst_before
set resized [dict create]
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {name over} $excess {
    set master [get_property [get_cells $name] ref_name]
    set stronger [stronger_master $master]
    if {$over <= 0 || $stronger eq ""} {
      continue
    }
    replace_cell [get_cells $name] $stronger
    dict set resized $name $stronger
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
  lassign [leaf_excess] excess worst
}

set census [dict create]
dict for {name master} $resized {
  dict incr census $master
}
utl::info FLW 1040 [format "clock leaves: %d of %d took a stronger buffer (%s); worst clock pin slew %.3f ns before, %.3f ns after" \
  [dict size $resized] [dict size $excess] $census $worst_before $worst]
dict for {name over} $excess {
  if {$over > 0} {
    utl::warn FLW 1041 [format "clock leaf %s is still %.3f ns over its limit" $name $over]
  }
}
