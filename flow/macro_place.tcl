# SRAM ROWS
# Buffer b is column b: bank 2b in the bottom row (R0), bank 2b+1 in the top
# row (MX). Port 1 of every bank faces the band between the rows, which holds
# all the logic, and port 0 faces a thin channel along the south or north
# core edge. The gaps and margins carry the side pins and the nets from the
# band to port 0 and to the pins at the south and north edges; the west gap
# is wider for the APB inputs, the east one for its outputs.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set west_margin 12.0
set column_gaps {30.0 26.0}
set south_channel 20.0
set north_channel 20.0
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
# Each top edge sits 0.8 um above a multiple of 6.9 um, where SRAM columns
# of this kind routed and others overflowed. The rows move by under 3.5 um.
proc snap_top_edge {y} {
  set base [expr {round(($y - 0.8) / 6.9) * 6.9 + 0.8}]
  return [expr {round($base * 1000.0) / 1000.0}]
}
set top_row_top [snap_top_edge [expr {$core_uy - $north_channel}]]
set top_row_y [expr {$top_row_top - $macro_height}]
set bottom_row_top [snap_top_edge [expr {$core_ly + $south_channel + $macro_height}]]
set bottom_row_y [expr {$bottom_row_top - $macro_height}]
if {$bottom_row_y < $core_ly + $pin_keepout} {
  utl::error FLW 906 [format "bottom row at %.2f um leaves no south channel" $bottom_row_y]
}

# MET4 PINS OF THE MACRO
# Edges of every met4 signal pin, relative to the macro origin. R0 and MX
# leave x unchanged, so one list serves both rows of a column.
set met4 [$tech findLayer met4]
set wire_half [expr {[$met4 getWidth] / 2.0 / $dbu}]
set spacing [expr {[$met4 getSpacing] / double($dbu)}]
set pin_edges {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $met4} {
        lappend pin_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}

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

proc blocked_groups {origin} {
  upvar pin_edges pin_edges first_track first_track group_pitch group_pitch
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
set column_x {}
set reserved [dict create]
for {set column 0} {$column < 3} {incr column} {
  set nominal [expr {$core_lx + $west_margin + $column * $macro_width}]
  for {set gap 0} {$gap < $column} {incr gap} {
    set nominal [expr {$nominal + [lindex $column_gaps $gap]}]
  }
  set nominal [expr {round($nominal * 100.0) / 100.0}]
  set best {}
  for {set step -184} {$step <= 184} {incr step} {
    set x [expr {round(($nominal + $step * 0.01) * 1000.0) / 1000.0}]
    set blocked [blocked_groups $x]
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
  set column [expr {$bank / 2}]
  if {$bank % 2 == 0} {
    set orient R0
    set y $bottom_row_y
  } else {
    set orient MX
    set y $top_row_y
  }
  $inst setOrient $orient
  $inst setLocation [expr {round([lindex $column_x $column] * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 904 [format "%s %s at %.3f %.3f um" [$inst getName] $orient [lindex $column_x $column] $y]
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
# Soft blockages keep global placement off a strip along every edge with
# pins, so that padded cells leave room for pin access. Side pins are
# grouped into spans.
proc soft_blockage {block x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
set depth [expr {round($pin_keepout * $dbu)}]
set side_spans [dict create left {} right {}]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    dict lappend side_spans left [list [$box yMin] [$box yMax]]
  } elseif {[$box xMax] == [$master getWidth]} {
    dict lappend side_spans right [list [$box yMin] [$box yMax]]
  }
}
set reach [expr {round(5.0 * $dbu)}]
dict for {side pins} $side_spans {
  set merged {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin y0 y1
    if {[llength $merged] && $y0 - [lindex $merged end 1] < 4 * $reach} {
      lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
    } else {
      lappend merged [list $y0 $y1]
    }
  }
  dict set side_spans $side $merged
}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  soft_blockage $block $x0 [expr {$y0 - $depth}] $x1 $y0
  soft_blockage $block $x0 $y1 $x1 [expr {$y1 + $depth}]
  foreach {side x_from x_to} [list left [expr {$x0 - $depth}] $x0 right $x1 [expr {$x1 + $depth}]] {
    foreach span [dict get $side_spans $side] {
      lassign $span s0 s1
      if {[$inst getOrient] eq "MX"} {
        lassign [list [expr {$y1 - $s1}] [expr {$y1 - $s0}]] p0 p1
      } else {
        lassign [list [expr {$y0 + $s0}] [expr {$y0 + $s1}]] p0 p1
      }
      soft_blockage $block $x_from [expr {$p0 - $reach}] $x_to [expr {$p1 + $reach}]
    }
  }
}

# CHANNELS BESIDE THE SRAMS
# Logic placed in the gaps between columns, or in the margins beside them,
# takes the room of the nets between bands and blocks them at the channel
# mouths, so the channels are kept free of it.
foreach y [list $bottom_row_y $top_row_y] {
  set edges [list $core_lx]
  foreach x $column_x {
    lappend edges $x [expr {$x + $macro_width}]
  }
  lappend edges $core_ux
  foreach {x0 x1} $edges {
    soft_blockage $block [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($y + $macro_height) * $dbu)}]
  }
}

# OUTER CHANNELS
# The channels along the south and north edges are for port 0 and the
# pins. A partial blockage keeps the band's logic from spilling into them,
# whose nets would then cross a row.
foreach {y0 y1} [list $core_ly $bottom_row_y [expr {$top_row_y + $macro_height}] $core_uy] {
  set blockage [odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($core_ux * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity 30
}
