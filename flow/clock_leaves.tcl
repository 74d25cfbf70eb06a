# CLOCK LEAVES
# A leaf whose pins read over their limit on this step's placement estimate
# (clock_cells.tcl) takes the next stronger buffer of its family, up to
# three times.
source $::env(FLOW_DIR)/clock_cells.tcl

estimate_parasitics -placement
lassign [leaf_excess clock_net_slew_limit] excess worst_before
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
  lassign [leaf_excess clock_net_slew_limit] excess worst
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
