# Environment: DATABASE, TRACKS (the reserved met4 track pattern), LEF,
# NETLIST and POWER_NETLIST
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# NETLISTS
write_verilog $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)

# ABSTRACT
# The abstract gives the outline, the pins with their antenna areas and the
# met5 supply pins. Its obstructions are replaced below.
set abstract $::env(LEF).abstract
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract]
set lines [split [read $channel] \n]
close $channel
file delete $abstract
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start $obs_start $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} {
  utl::error FLW 941 "no obstruction section in the abstract"
}

# RESERVED TRACKS
set met4 [$tech findLayer met4]
set reserved_x {}
set channel [open $::env(TRACKS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\d+\s+\d+\s+([\d.]+)} $line -> x]} {
    lappend reserved_x [expr {round($x * $dbu)}]
  }
}
close $channel
if {![llength $reserved_x]} {
  utl::error FLW 942 "no reserved tracks in $::env(TRACKS)"
}

# SRAM FOOTPRINTS
set footprints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $footprints]} {
  utl::error FLW 952 "no SRAM in the database"
}

# OPENINGS
# Each layer is obstructed over the die but for its pins, grown by the
# layer's spacing, and on met4 for a strip around each reserved track. The
# strip is a minimum-width wire on the track and its spacing on each side,
# which is where the block keeps its own met4 away. A track is closed across
# every SRAM whose outline holds it, because the SRAM's own met4 lies on or
# beside many of those tracks.
proc layer_openings {layer} {
  global block die met4 reserved_x footprints
  set spacing [$layer getSpacing]
  set openings {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        lappend openings [list [expr {max([$die xMin], [$box xMin] - $spacing)}] \
          [expr {max([$die yMin], [$box yMin] - $spacing)}] \
          [expr {min([$die xMax], [$box xMax] + $spacing)}] \
          [expr {min([$die yMax], [$box yMax] + $spacing)}]]
      }
    }
  }
  if {$layer eq $met4} {
    set half [expr {[$met4 getWidth] / 2 + $spacing}]
    foreach x $reserved_x {
      set covered {}
      foreach footprint $footprints {
        lassign $footprint x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1} {
          lappend covered [list $y0 $y1]
        }
      }
      set y [$die yMin]
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span y0 y1
        if {$y0 > $y} {
          lappend openings [list [expr {$x - $half}] $y [expr {$x + $half}] $y0]
        }
        set y [expr {max($y, $y1)}]
      }
      if {$y < [$die yMax]} {
        lappend openings [list [expr {$x - $half}] $y [expr {$x + $half}] [$die yMax]]
      }
    }
  }
  return $openings
}

# The die is cut into vertical slabs at every opening edge. Each slab is
# obstructed outside the openings that span it, and neighbouring slabs with
# the same cover are joined.
proc obstructions {openings} {
  global die
  set edges [list [$die xMin] [$die xMax]]
  foreach opening $openings {
    lappend edges [lindex $opening 0] [lindex $opening 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set previous {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set gaps {}
    foreach opening $openings {
      lassign $opening ox0 oy0 ox1 oy1
      if {$ox0 <= $x0 && $ox1 >= $x1} {
        lappend gaps [list $oy0 $oy1]
      }
    }
    set spans {}
    set y [$die yMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap y0 y1
      if {$y0 > $y} {
        lappend spans [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < [$die yMax]} {
      lappend spans [list $y [$die yMax]]
    }
    if {$spans eq $previous && [llength $rects]} {
      set joined [expr {[llength $rects] - [llength $spans]}]
      for {set index $joined} {$index < [llength $rects]} {incr index} {
        lset rects $index 2 $x1
      }
    } else {
      foreach span $spans {
        lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
      }
    }
    set previous $spans
  }
  return $rects
}

# OBSTRUCTIONS
# Every routing layer up to met4 is obstructed, and met5 holds only the
# supply pins. The technology sets USEMINSPACING OBS OFF, so a wide
# obstruction would take the wide-metal spacing and close the reserved
# tracks and the pin openings. The block's wires and straps beside those
# openings are at most 1.6 um wide, so each layer's obstruction is given the
# minimum width for its rules.
set obs [list "  OBS"]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$met4 getRoutingLevel]} {
    continue
  }
  lappend obs [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" [$layer getName] [expr {[$layer getWidth] / double($dbu)}]]
  set count 0
  foreach rect [obstructions [layer_openings $layer]] {
    lappend obs [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
    incr count
  }
  utl::info FLW 943 "[$layer getName]: $count obstruction rectangles"
}
lappend obs "  END"

set channel [open $::env(LEF) w]
puts $channel [join [concat [lrange $lines 0 [expr {$obs_start - 1}]] $obs [lrange $lines [expr {$obs_end + 1}] end]] \n]
close $channel
