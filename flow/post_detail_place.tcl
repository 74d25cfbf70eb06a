# The blockages along the column's edges end with the placement
set strip [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set core [[ord::get_db_block] getCoreArea]
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] == $strip && [$box yMin] == [$core yMin] && [$box yMax] == [$core yMax] && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

write_def $::env(RESULTS_DIR)/3_place.def
