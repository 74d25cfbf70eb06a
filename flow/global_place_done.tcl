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
# 10 um wide along each edge of the column keeps it inside, through every
# legalization to the end of the flow.
source $::env(FLOW_DIR)/layout_queries.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [column_edges $block] west_edge east_edge
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {10 * $dbu}]
odb::dbBlockage_create $block [expr {$west_edge - $strip}] [$core yMin] $west_edge [$core yMax]
odb::dbBlockage_create $block $east_edge [$core yMin] [expr {$east_edge + $strip}] [$core yMax]
utl::info FLW 955 "column edges held at x = [expr {$west_edge / double($dbu)}] and [expr {$east_edge / double($dbu)}] um for legalization"

source $::env(FLOW_DIR)/spare_cells.tcl
