# SRAM ROWS
# Buffer b is row b: bank 2b in the west column, bank 2b+1 in the east
# column. Every bank turns its port 1 side pins to the centre column. Row 0
# turns dout1 up and rows 1 and 2 turn it down, so rows 0 and 1 read across
# one channel and row 2 reads into the next.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set west_margin 18.0
set east_margin 18.0
set row_channels {28.78 52.66 31.96}  ;# below rows 0, 1 and 2
set row_orients {{R0 MY} {MX R180} {MX R180}}
set pin_keepout 12.0

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_bank(\d+)} [$inst getName] -> bank]} {
    utl::error FLW 901 "SRAM [$inst getName] has no bank number in its name"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 6} {
  utl::error FLW 902 "expected 6 SRAMs of $sram_master, found [dict size $banks]"
}
set master [[dict get $banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ROW HEIGHTS
# Each top edge sits 0.8 um above a multiple of 6.9 um, where SRAM rows of
# this kind routed and others overflowed. The channels move by under 3.5 um.
proc snap_top_edge {y} {
  set base [expr {round(($y - 0.8) / 6.9) * 6.9 + 0.8}]
  return [expr {round($base * 1000.0) / 1000.0}]
}
set row_y {}
set top $core_ly
foreach channel $row_channels {
  set top [snap_top_edge [expr {$top + $channel + $macro_height}]]
  lappend row_y [expr {$top - $macro_height}]
}
if {$top > $core_uy} {
  utl::error FLW 906 "the top SRAM row ends at $top um, above the core"
}

# MET4 PINS OF THE MACRO
# Edges of every met4 pin, relative to the left edge of the placed macro.
# The supply stripes count too: the grid reaches the macro only through
# them, and a reserved track obstructed beside one takes its vias away. The
# west column is R0 or MX and keeps the x of the view, the east column is MY
# or R180 and mirrors it.
set met4 [$tech findLayer met4]
set wire_half [expr {[$met4 getWidth] / 2.0 / $dbu}]
set spacing [expr {[$met4 getSpacing] / double($dbu)}]
set west_pins {}
set east_pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $met4} {
        continue
      }
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      lappend west_pins [list $x0 $x1]
      lappend east_pins [list [expr {$macro_width - $x1}] [expr {$macro_width - $x0}]]
    }
  }
}
set column_pins [list $west_pins $east_pins]

# RESERVED TRACK GROUPS
# Met4 tracks are taken four at a time from the first track in the core.
# One track in each group stays free for chip routing: index 3, or the first
# of 0, 2 and 1 that no macro pin lies within spacing of.
set track_grid [$block findTrackGrid $met4]
set tracks {}
foreach x [$track_grid getGridX] {
  set x [expr {$x / double($dbu)}]
  if {$x >= $core_lx && $x <= $core_ux} {
    lappend tracks $x
  }
}
set group_pitch [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set first_track [lindex $tracks 0]
set group_count [expr {[llength $tracks] / 4}]

proc blocked_groups {origin pin_edges} {
  upvar first_track first_track group_pitch group_pitch
  upvar wire_half wire_half spacing spacing
  set reach [expr {$wire_half + $spacing}]
  set track_pitch [expr {$group_pitch / 4.0}]
  set blocked [dict create]
  foreach edge $pin_edges {
    lassign $edge x0 x1
    set x0 [expr {$origin + $x0}]
    set x1 [expr {$origin + $x1}]
    set first [expr {int(ceil(($x0 - $reach - $first_track) / $track_pitch - 1e-9))}]
    set last [expr {int(floor(($x1 + $reach - $first_track) / $track_pitch + 1e-9))}]
    for {set track $first} {$track <= $last} {incr track} {
      set x [expr {$first_track + $track * $track_pitch}]
      if {$x0 < $x + $reach - 1e-6 && $x1 > $x - $reach + 1e-6} {
        dict set blocked [expr {$track / 4}] [expr {$track % 4}] 1
      }
    }
  }
  return $blocked
}

proc group_index {blocked group} {
  foreach index {3 0 2 1} {
    if {![dict exists $blocked $group $index]} {
      return $index
    }
  }
  return -1
}

# COLUMN POSITIONS
# Each column moves by less than half a group from its nominal place, to the
# position with every group free and the fewest groups off index 3. Indexes
# 1 and 2 cost more, since they leave less room for the met4 straps.
set nominal_x [list [expr {$core_lx + $west_margin}] [expr {$core_ux - $east_margin - $macro_width}]]
set column_x {}
set reserved [dict create]
for {set column 0} {$column < 2} {incr column} {
  set nominal [expr {round([lindex $nominal_x $column] * 100.0) / 100.0}]
  set best {}
  for {set step -184} {$step <= 184} {incr step} {
    set x [expr {round(($nominal + $step * 0.01) * 1000.0) / 1000.0}]
    set blocked [blocked_groups $x [lindex $column_pins $column]]
    set cost [expr {abs($step) * 0.001}]
    set feasible 1
    dict for {group indexes} $blocked {
      set index [group_index $blocked $group]
      if {$index < 0} {
        set feasible 0
        break
      }
      if {$index == 0} {
        set cost [expr {$cost + 1}]
      } elseif {$index != 3} {
        set cost [expr {$cost + 10}]
      }
    }
    if {$feasible && ($best eq {} || $cost < [lindex $best 1])} {
      set best [list $x $cost $blocked]
    }
  }
  if {$best eq {}} {
    utl::error FLW 903 "column $column has no position with a free track in every group"
  }
  lassign $best x cost blocked
  lappend column_x $x
  dict for {group indexes} $blocked {
    dict set reserved $group [group_index $blocked $group]
  }
}

# PLACE THE BANKS
dict for {bank inst} $banks {
  set row [expr {$bank / 2}]
  set column [expr {$bank % 2}]
  set orient [lindex $row_orients $row $column]
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 904 [format "%s %s at %.3f %.3f um" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# RESERVED TRACK PATTERN
set moved 0
set pattern [open $::env(RESERVED_TRACKS_FILE) w]
puts $pattern "# group index x_um"
for {set group 0} {$group < $group_count} {incr group} {
  set index 3
  if {[dict exists $reserved $group]} {
    set index [dict get $reserved $group]
  }
  if {$index != 3} {
    incr moved
  }
  set x [lindex $tracks [expr {4 * $group + $index}]]
  puts $pattern [format "%d %d %.3f" $group $index $x]
}
close $pattern
utl::info FLW 905 "$group_count met4 track groups, $moved of them off index 3"

# KEEP-OUTS AT PIN EDGES
# Soft blockages keep global placement off a strip along the top and bottom
# edges and beside every group of side pins, so that padded cells leave room
# for pin access. Pins are taken from the placed instance, so every
# orientation is covered.
proc soft_blockage {block x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
set depth [expr {round($pin_keepout * $dbu)}]
set reach [expr {round(5.0 * $dbu)}]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  soft_blockage $block $x0 [expr {$y0 - $depth}] $x1 $y0
  soft_blockage $block $x0 $y1 $x1 [expr {$y1 + $depth}]

  set side_pins [dict create left {} right {}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == $x0} {
      dict lappend side_pins left [list [$pin yMin] [$pin yMax]]
    } elseif {[$pin xMax] == $x1} {
      dict lappend side_pins right [list [$pin yMin] [$pin yMax]]
    }
  }
  foreach {side x_from x_to} [list left [expr {$x0 - $depth}] $x0 right $x1 [expr {$x1 + $depth}]] {
    set merged {}
    foreach pin [lsort -integer -index 0 [dict get $side_pins $side]] {
      lassign $pin p0 p1
      if {[llength $merged] && $p0 - [lindex $merged end 1] < 4 * $reach} {
        lset merged end 1 [expr {max([lindex $merged end 1], $p1)}]
      } else {
        lappend merged [list $p0 $p1]
      }
    }
    foreach span $merged {
      lassign $span p0 p1
      soft_blockage $block $x_from [expr {$p0 - $reach}] $x_to [expr {$p1 + $reach}]
    }
  }
}

# CHANNELS AND MARGINS
# Logic placed in the channels between the rows, or in the margins beside
# the columns, takes the room of the SRAM and port nets that run there, so
# global placement keeps to the centre column.
set west_edge [expr {round(([lindex $column_x 0] + $macro_width) * $dbu)}]
set east_edge [expr {round([lindex $column_x 1] * $dbu)}]
soft_blockage $block [$core xMin] [$core yMin] $west_edge [$core yMax]
soft_blockage $block $east_edge [$core yMin] [$core xMax] [$core yMax]
utl::info FLW 907 [format "centre column from %.3f to %.3f um" [expr {$west_edge / double($dbu)}] [expr {$east_edge / double($dbu)}]]
