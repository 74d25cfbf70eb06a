# CENTRE COLUMN
# Every unit takes its inputs or gives its outputs at the channel mouths on
# both sides of the column, so the column is one region. For the first
# global placement every cell is held to it, and the placer orders the units
# along it from their pins. The region goes again once that placement is
# done, so later cells and repairs are free.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}

set region [odb::dbRegion_create $block centre_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west_edge [$core yMin] $east_edge [$core yMax]
set group [odb::dbGroup_create $region centre_column]
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  $group addInst $inst
  incr held
}
utl::info FLW 951 "$held cells held to the centre column for the first placement"
