# PIN EDGES
# Pins go on met3 at the west and east edges and on met2 at the south and
# north edges. Ports at the west and east edges reach the centre column
# through the channel beside their pins, so they are held to the height of a
# channel. The floorplan places them with these constraints, and pin
# placement after the first global placement moves them along their edges.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Channels and centre column from the placed SRAMs
set core [$block getCoreArea]
set die [$block getDieArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set lowest_row [$core yMax]
set highest_top [$core yMin]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set lowest_row [expr {min($lowest_row, [$box yMin])}]
  set highest_top [expr {max($highest_top, [$box yMax])}]
  if {[$box xMax] <= $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set south_top [expr {$lowest_row / double($dbu)}]
set north_bottom [expr {$highest_top / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set column_left [expr {$west_edge / double($dbu)}]
set column_right [expr {$east_edge / double($dbu)}]

# Symbol port and clock in the south channel, which leads to capture
set_io_pin_constraint -pin_names [ports_matching $block {clk rst_n sym_*}] \
  -region left:1-[expr {$south_top - 2}]

# Results over two channels, because they do not all fit beside one channel
# at the pin spacing of two met3 tracks
set_io_pin_constraint -pin_names [ports_matching $block {lc_* dm_freq*}] \
  -region right:1-[expr {$south_top - 2}]
set_io_pin_constraint -pin_names [ports_matching $block {dm_valid dm_phase* dm_mode*}] \
  -region right:[expr {$north_bottom + 2}]-[expr {$die_top - 1}]

# APB along the south edge of the centre column
set_io_pin_constraint -pin_names [ports_matching $block {pclk presetn apb_*}] \
  -region bottom:[expr {$column_left + 10}]-[expr {$column_right - 10}]

# Test ports along the north edge of the centre column
set_io_pin_constraint -pin_names [ports_matching $block {scan_en test_mode scan_in* scan_out*}] \
  -region top:[expr {$column_left + 10}]-[expr {$column_right - 10}]

# Every pin keeps its place from the footprint of release 1.2
source $::env(FLOW_DIR)/footprint_pins.tcl
