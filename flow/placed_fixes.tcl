# PLACEMENT FIXES
# Two rules of the spare plan can be broken by the detailed placement, after
# the spares are locked: a sequencer register pushed out of its box, where
# the box's edge is full, and a field bit whose D-pin driver moved away from
# the taps of its reach group. Each is mended on free sites alone, so that no
# other cell moves.
namespace eval placed_fixes {
  foreach name {block db dbu site_width rows row_height occupied column_left column_right moved added round
      missing fields taps bit_points entry field point inst box x y region x0 y0 x1 y1 slack} {
    variable $name
  }

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [column_edges $block] column_left column_right

  # OCCUPIED SITES
  set rows [column_rows $block $column_left $column_right]
  set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]

  set occupied [dict create]
  proc occupy_box {x_min y_min x_max y_max} {
    variable rows
    variable occupied
    foreach row $rows {
      lassign $row row_bottom row_top
      if {$row_bottom < $y_max && $row_top > $y_min} {
        dict lappend occupied $row_bottom [list $x_min $x_max]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # The free site nearest a point, within a box, for a cell of this width.
  # Two empty sites on each side cover the padding of the cell and of its
  # neighbours.
  proc free_site {width x y x_min y_min x_max y_max} {
    variable rows
    variable occupied
    variable site_width
    set pad [expr {2 * $site_width}]
    set best ""
    foreach row $rows {
      lassign $row row_bottom row_top row_left row_right orient origin
      if {$row_bottom < $y_min || $row_top > $y_max} {
        continue
      }
      set dy [expr {abs(($row_bottom + $row_top) / 2 - $y)}]
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }
      set taken [expr {[dict exists $occupied $row_bottom] ? [lsort -integer -index 0 [dict get $occupied $row_bottom]] : {}}]
      set gap_left [expr {max($row_left, $x_min)}]
      set limit [expr {min($row_right, $x_max)}]
      foreach span [concat $taken [list [list $limit $limit]]] {
        lassign $span span_left span_right
        set low [expr {$gap_left + $pad}]
        set high [expr {min($span_left, $limit) - $pad - $width}]
        if {$high >= $low} {
          set want [expr {min(max($x - $width / 2, $low), $high)}]
          set want [expr {$origin + (($want - $origin + $site_width - 1) / $site_width) * $site_width}]
          set cost [expr {$dy + abs($want + $width / 2 - $x)}]
          if {$want <= $high && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $want $row_bottom $orient]
          }
        }
        set gap_left [expr {max($gap_left, $span_right)}]
      }
    }
    return $best
  }

  proc move_to {inst x y x_min y_min x_max y_max} {
    set master [$inst getMaster]
    set place [free_site [$master getWidth] $x $y $x_min $y_min $x_max $y_max]
    if {$place eq ""} {
      utl::error FLW 1051 "no free site for [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    lassign $place cost free row_bottom orient
    $inst setOrient $orient
    $inst setLocation $free $row_bottom
    occupy_box $free $row_bottom [expr {$free + [$master getWidth]}] [expr {$row_bottom + [$master getHeight]}]
  }

  # SEQUENCER REGISTERS
  # A register more than 5 um outside its box, half the floorplan check's
  # allowance, goes to the free site inside the box nearest its place.
  lassign [lmap value [sequencer_region] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set slack [expr {5 * $dbu}]
  set moved {}
  foreach inst [sequencer_registers $block] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 - $slack && [$box yMin] >= $y0 - $slack && [$box xMax] <= $x1 + $slack
        && [$box yMax] <= $y1 + $slack} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    move_to $inst $x $y $x0 $y0 $x1 $y1
    lappend moved [format "%s (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  utl::info FLW 1052 "sequencer registers moved back into their box: [expr {$moved eq "" ? "none" : [join $moved {, }]}]"

  # FIELD TAPS
  # A bit without its own tap within the aim of the insertion (15 um, the
  # 20 um reach less the move allowance) gets a new inv_2 in the reach group
  # nearest its driver, on the free site nearest the driver, tied and locked
  # like the group's other spares.
  set reach [expr {15 * $dbu}]
  set fields [control_fields $block]
  set bit_points [dict create]
  dict for {field flops} $fields {
    dict set bit_points $field [lmap flop $flops {data_driver_place $flop}]
  }

  proc spare_taps {} {
    variable block
    set result {}
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__inv_2"} {
        lassign [pin_place [$inst findITerm A]] x y
        lappend result [list [$inst getName] $x $y]
      }
    }
    return $result
  }

  # The reach group nearest a point, by the mean place of its cells, with its
  # first tie and the next free inverter number
  proc nearest_reach_group {point} {
    variable block
    lassign $point x y
    set places [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^(spare_reach_[0-9]+_)} [$inst getName] -> prefix]} {
        lassign [$inst getLocation] inst_x inst_y
        dict lappend places $prefix [list $inst_x $inst_y]
      }
    }
    set best ""
    dict for {prefix list} $places {
      set mean_x [expr {[tcl::mathop::+ {*}[lmap place $list {lindex $place 0}]] / [llength $list]}]
      set mean_y [expr {[tcl::mathop::+ {*}[lmap place $list {lindex $place 1}]] / [llength $list]}]
      set distance [expr {abs($mean_x - $x) + abs($mean_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $prefix $distance]
      }
    }
    return [lindex $best 0]
  }

  proc add_tap {prefix point} {
    variable block
    variable db
    variable column_left
    variable column_right
    set tie [$block findInst ${prefix}tie0]
    if {$tie eq "NULL"} {
      utl::error FLW 1053 "reach group $prefix has no tie"
    }
    set low_net [[$tie findITerm LO] getNet]
    if {[llength [$low_net getITerms]] > 32} {
      utl::error FLW 1054 "the tie of reach group $prefix has no input left"
    }
    set number 0
    while {[$block findInst ${prefix}inv$number] ne "NULL"} {
      incr number
    }
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] ${prefix}inv$number]
    lassign $point x y
    set core [$block getCoreArea]
    move_to $inst $x $y $column_left [$core yMin] $column_right [$core yMax]
    [$inst findITerm A] connect $low_net
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    return [$inst getName]
  }

  set added {}
  for {set round 0} {$round < 4} {incr round} {
    set taps [spare_taps]
    set missing {}
    dict for {field points} $bit_points {
      foreach point $points result [match_within $points $taps $reach] {
        if {$result eq ""} {
          lappend missing [list $field $point]
        }
      }
    }
    if {[llength $missing] == 0} {
      break
    }
    foreach entry $missing {
      lassign $entry field point
      lappend added "[add_tap [nearest_reach_group $point] $point] for $field"
    }
  }
  global_connect
  utl::info FLW 1055 "taps added after detailed placement: [expr {$added eq "" ? "none" : [join $added {, }]}]"
  check_placement -verbose
}
