# CELLS RELEASED
# The cells held through the flow's global placement may move again; the
# root clock gates stay where they are.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "FIRM" &&
      ![regexp {^u_gate_(capture|detector|process)\M} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 949 "$released cells released after global placement"

# Partial blockages guide global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# COLUMN EDGES
# Legalization may push a cell at the column's edge a few microns into a
# channel between SRAM rows, where only repeaters belong. A hard blockage
# 10 um wide along each edge of the column keeps it inside until the
# detailed placement is done (flow/post_detail_place.tcl removes them).
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {10 * $dbu}]
odb::dbBlockage_create $block [expr {$west_edge - $strip}] [$core yMin] $west_edge [$core yMax]
odb::dbBlockage_create $block $east_edge [$core yMin] [expr {$east_edge + $strip}] [$core yMax]
utl::info FLW 955 "column edges held at x = [expr {$west_edge / double($dbu)}] and [expr {$east_edge / double($dbu)}] um for legalization"

source $::env(FLOW_DIR)/spare_cells.tcl
