# BANDS
# Left to itself the placer spreads the detector and the processing units
# over both bands, and their nets then crowd the channels between the SRAMs.
# For the first global placement every cell is held to the band of its
# unit: registers by their names or the SRAM pins that they drive, the
# unnamed gates by the nearest register through their nets. The regions go
# again once that placement is done, so later cells and repairs are free.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set max_fanout 32
set unit_bands {u_uwd south u_apb south u_capture south u_process middle u_readmux middle u_sequencer middle}

set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend row_bottoms [[$inst getBBox] yMin]
    set macro_height [[$inst getMaster] getHeight]
  }
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set bottom_row [lindex $row_bottoms 0]
set top_row [lindex $row_bottoms end]
set boxes [dict create \
  south [list [$core xMin] [$core yMin] [$core xMax] $bottom_row] \
  middle [list [$core xMin] [expr {$bottom_row + $macro_height}] [$core xMax] $top_row] \
  north [list [$core xMin] [expr {$top_row + $macro_height}] [$core xMax] [$core yMax]]]

proc band_at {y} {
  upvar bottom_row bottom_row top_row top_row macro_height macro_height
  if {$y < $bottom_row + $macro_height / 2} {
    return south
  } elseif {$y < $top_row + $macro_height / 2} {
    return middle
  }
  return north
}

# Seeds
set band [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set seed ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getType] eq "BLOCK"} {
        set box [$other getBBox]
        set seed [band_at [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {$seed eq "" && [regexp {^(u_[a-z]+)} $name -> unit] && [dict exists $unit_bands $unit]} {
    set seed [dict get $unit_bands $unit]
  }
  if {$seed ne ""} {
    dict set band $name $seed
    lappend queue $inst
  }
}

# Spread over the nets, nearest seed first; wide nets such as resets and
# enables carry no band.
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set label [dict get $band [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $max_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {![dict exists $band $name] && [[$neighbour getMaster] getType] eq "CORE"} {
          dict set band $name $label
          lappend next $neighbour
        }
      }
    }
  }
  set queue $next
}

# Regions
dict for {name box} $boxes {
  set region [odb::dbRegion_create $block ${name}_band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set groups $name [odb::dbGroup_create $region ${name}_band]
}
set counts [dict create south 0 middle 0 north 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set label south
  if {[dict exists $band [$inst getName]]} {
    set label [dict get $band [$inst getName]]
  }
  [dict get $groups $label] addInst $inst
  dict incr counts $label
}
utl::info FLW 951 "cells by band for the first placement: $counts"
