# CLOCK LEAVES
# Sign-off read the clock pins at typical at up to 0.70 times their slew at
# ss on this step's placement estimate, so a leaf whose pins read over
# 0.200 ns here takes the next stronger buffer of its family, up to three
# times. A leaf whose wire outweighs its pins can be routed far longer than
# estimated (169 um for 116 um across, and 134 um to an SRAM clock pin 86 um
# away), so it is held to 0.150 ns, which keeps it under 0.200 ns with a
# wire 1.8 times as long.
set leaf_slew_limit 0.200
set wire_leaf_slew_limit 0.150

proc stronger_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells -quiet ${family}_*] {
    if {[regexp {_([0-9]+)$} [get_name $cell] -> size] && $size > $drive && $size < $best_drive &&
        ![get_property $cell dont_use]} {
      set best [get_name $cell]
      set best_drive $size
    }
  }
  return $best
}

# Excess of each leaf buffer over its limit, and the worst clock pin. Leaves
# that a clock gate drives keep their gate.
proc leaf_excess {limit wire_limit} {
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
  set corner [sta::cmd_corner]
  dict for {name slew} $worst_of {
    set net [dict get $net_of $name]
    set wire [$net wire_capacitance $corner max]
    set pins [$net pin_capacitance $corner max]
    dict set excess $name [expr {$slew - ($wire >= $pins ? $wire_limit : $limit)}]
  }
  return [list $excess $worst]
}

estimate_parasitics -placement
lassign [leaf_excess $leaf_slew_limit $wire_leaf_slew_limit] excess worst_before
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
  lassign [leaf_excess $leaf_slew_limit $wire_leaf_slew_limit] excess worst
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
