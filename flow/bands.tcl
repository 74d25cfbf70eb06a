# BAND BETWEEN THE ROWS
# Every unit belongs in the band between the SRAM rows. Left to itself the
# placer also fills the outer channels and the gaps, and the nets from there
# cross a row, so for the first global placement every cell is held to the
# band. The region goes again once that placement is done, so later cells
# and repairs are free.
set block [ord::get_db_block]
set core [$block getCoreArea]

set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend row_bottoms [[$inst getBBox] yMin]
    set macro_height [[$inst getMaster] getHeight]
  }
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set band_bottom [expr {[lindex $row_bottoms 0] + $macro_height}]
set band_top [lindex $row_bottoms end]

set region [odb::dbRegion_create $block band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $band_bottom [$core xMax] $band_top
set group [odb::dbGroup_create $region band]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  $group addInst $inst
  incr count
}
utl::info FLW 951 "$count cells held to the band for the first placement"
