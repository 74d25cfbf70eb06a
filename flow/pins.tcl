# PIN EDGES
# Pins go on met3 at the west and east edges and on met2 at the south and
# north edges, next to the logic that they serve. The floorplan places them
# with these constraints, and pin placement after the first global
# placement moves them along their edges.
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

# Bands from the placed SRAM rows
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend row_bottoms [[$inst getBBox] yMin]
    set macro_height [[$inst getMaster] getHeight]
  }
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set core [$block getCoreArea]
set die [$block getDieArea]
set south_top [expr {[lindex $row_bottoms 0] / double($dbu)}]
set middle_bottom [expr {([lindex $row_bottoms 0] + $macro_height) / double($dbu)}]
set middle_top [expr {[lindex $row_bottoms end] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Symbol port beside the UW detector in the south band
set_io_pin_constraint -pin_names [ports_matching $block {clk rst_n sym_*}] \
  -region left:[expr {$core_bottom + 10}]-[expr {$south_top - 10}]

# Results beside their registers at the east end of the middle band
set_io_pin_constraint -pin_names [ports_matching $block {lc_* dm_*}] \
  -region right:[expr {$middle_bottom + 10}]-[expr {$middle_top - 10}]

# APB at the centre of the south edge
set_io_pin_constraint -pin_names [ports_matching $block {pclk presetn apb_*}] \
  -region bottom:[expr {0.3 * $die_width}]-[expr {0.7 * $die_width}]

# Test ports along the north edge
set_io_pin_constraint -pin_names [ports_matching $block {scan_en test_mode scan_in* scan_out*}] \
  -region top:*
