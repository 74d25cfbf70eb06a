# PINS FROM THE FOOTPRINT
# Release 1.3 keeps the pins of release 1.2, which the SoC has taken. Each
# signal pin gets its shape and place from the footprint DEF and is FIRM, so
# that pin placement leaves it. The constraints in pins.tcl still hold for
# a pin that the footprint lacks, which then fails the frozen check.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set footprint [open $::env(BRX_PIN_FOOTPRINT)]
set pins_section 0
set name ""
set placed 0
while {[gets $footprint line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PINS"} {
    set pins_section 1
    continue
  }
  if {!$pins_section} {
    continue
  }
  if {[lrange $words 0 1] eq {END PINS}} {
    break
  }
  if {[lindex $words 0] eq "-"} {
    set name [lindex $words 1]
    set shape {}
    if {"SPECIAL" in $words} {
      set name ""
    }
  } elseif {$name ne "" && [lindex $words 1] eq "LAYER"} {
    set shape [list [lindex $words 2] {*}[lmap i {4 5 8 9} {lindex $words $i}]]
  } elseif {$name ne "" && [lindex $words 1] in {PLACED FIXED}} {
    lassign [lrange $words 3 4] x y
    set orientation [lindex $words 6]
    if {$orientation ne "N" || [llength $shape] != 5} {
      utl::error FLW 1010 "footprint pin $name: orientation $orientation or shape $shape is not read"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 1011 "footprint pin $name is not a port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    lassign $shape layer_name x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus "FIRM"
    incr placed
    set name ""
  }
}
close $footprint
utl::info FLW 1012 "$placed pins placed from the footprint"
