# POWER RECOVERY
# Logic and repair cells whose paths keep ample setup slack take the next
# smaller drive of their own family, a step at a time. Cells that a path
# below the floor runs through, or whose output slew passes 0.4 ns on these
# estimates, go back to their size. Routed wires read slower than the
# estimate, and the ECO works to 0.55 ns. Clock cells, registers and the
# drivers of SRAM pins and of long nets keep their size. The clock cells are
# traced from the clock ports, since the timer's clock test missed a clock
# buffer and the tree's buf_4 leaves pass the master filter.
source $::env(FLOW_DIR)/clock_tree.tcl
set clock_cells [clock_tree_cells]
utl::info FLW 985 "[dict size $clock_cells] clock tree cells keep their size"
set block [ord::get_db_block]
set floor_ns $::env(SETUP_SLACK_MARGIN)
set slew_target_ns 0.4
set longest_net [expr {150 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

proc drives_macro_or_long_net {inst longest_net} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
        return 1
      }
      set box [$load getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $longest_net} {
      return 1
    }
  }
  return 0
}

proc smaller_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  set best_drive -1
  foreach cell [get_lib_cells -quiet ${family}_*] {
    if {[regexp {_([0-9]+)$} [get_name $cell] -> size] && $size < $drive && $size > $best_drive &&
        ![get_property $cell dont_use]} {
      set best [get_name $cell]
      set best_drive $size
    }
  }
  return $best
}

proc output_pins {inst} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
    lappend pins $pin
  }
  return $pins
}

proc worst_output_slack {inst} {
  set worst {}
  foreach pin [output_pins $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set resized_total 0
foreach slack_ns {2.0 1.2 0.8} {
  estimate_parasitics -global_routing
  set changed [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential]} {
      continue
    }
    if {[regexp {(dlclkp|conb|diode|fill|tap|decap|clkbuf|clkinv|dlygate|probe)} $master]} {
      continue
    }
    set smaller [smaller_master $master]
    if {$smaller eq ""} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $clock_cells $name] || [drives_macro_or_long_net $inst $longest_net]} {
      continue
    }
    set slack [worst_output_slack $name]
    if {$slack eq "" || $slack < $slack_ns} {
      continue
    }
    dict set changed $name $master
    replace_cell $name $smaller
  }

  # Back to the old size on paths under the floor and at slews over the target
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -global_routing
    set back {}
    dict for {name master} $changed {
      foreach pin [output_pins $name] {
        set slew [get_property $pin slew_max]
        set slack [get_property $pin slack_max]
        if {($slew ne "" && $slew > $slew_target_ns) || ($slack ne "" && $slack < $floor_ns)} {
          lappend back $name
          break
        }
      }
    }
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $floor_ns] {
      foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[dict exists $changed $name]} {
          lappend back $name
        }
      }
    }
    set back [lsort -unique $back]
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      replace_cell $name [dict get $changed $name]
      dict unset changed $name
    }
  }
  incr resized_total [dict size $changed]
  utl::info FLW 981 "cells with setup slack over $slack_ns ns: [dict size $changed] took a smaller drive"
}
estimate_parasitics -global_routing
utl::info FLW 982 "$resized_total cells took a smaller drive; setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
