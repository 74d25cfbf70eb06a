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
