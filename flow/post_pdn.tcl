# STRAPS AGAINST RESERVED TRACKS
# Stop the flow if any met4 supply shape comes within spacing of a reserved
# track, since the chip's routes need those tracks whole.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set met4 [$tech findLayer met4]
set reach [expr {[$met4 getSpacing] + [$met4 getWidth] / 2}]
set reserved_x {}
set channel [open $::env(RESERVED_TRACKS_FILE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\d+\s+\d+\s+([\d.]+)} $line -> x]} {
    lappend reserved_x [expr {round($x * $dbu)}]
  }
}
close $channel
set conflicts 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met4} {
        continue
      }
      foreach x $reserved_x {
        if {[$box xMin] < $x + $reach && [$box xMax] > $x - $reach} {
          incr conflicts
        }
      }
    }
  }
}
if {$conflicts} {
  utl::error FLW 931 "$conflicts met4 supply shapes lie within spacing of a reserved track"
}

# POWER SOURCES
# Feed points for the drop analysis: both ends of every met5 strap.
set die [$block getDieArea]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      foreach x [list [expr {[$box xMin] / double($dbu) + 1.0}] [expr {[$box xMax] / double($dbu) - 1.0}]] {
        lappend points [format {["met5", %.2f, %.2f]} $x $y]
      }
    }
  }
  puts $sources "sources.$name = \[[join $points {, }]\]"
  utl::info FLW 932 "$name: [llength $points] feed points at the met5 strap ends"
}
close $sources

# PINS
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers met3 -ver_layers met2

write_def $::env(RESULTS_DIR)/2_floorplan.def
