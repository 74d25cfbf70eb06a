# The x of the centre column's west and east edges: the inner edges of the
# two SRAM columns
proc column_edges {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west [$core xMin]
  set east [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      if {[$box xMax] <= $middle} {
        set west [expr {max($west, [$box xMax])}]
      } else {
        set east [expr {min($east, [$box xMin])}]
      }
    }
  }
  return [list $west $east]
}

# The rows that reach into the centre column, from the bottom, each as its
# bottom, top, left and right edge within the column, orientation and own
# left edge
proc column_rows {block column_left column_right} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $column_left && [$box xMin] < $column_right} {
      lappend rows [list [$box yMin] [$box yMax] [expr {max([$box xMin], $column_left)}] \
        [expr {min([$box xMax], $column_right)}] [$row getOrient] [$box xMin]]
    }
  }
  return [lsort -integer -index 0 $rows]
}

# A spare flop's clock is tied to a constant: a supply net or a tie cell's
# output
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {HI LO}} {
      return 1
    }
  }
  return 0
}

# REGISTER FIELDS OF THE CONTROL UNITS
# Registers of u_apb, its handshakes included, and of u_sequencer, by field:
# the register name without the bit index and the synthesis suffix. A field
# wider than 16 bits is taken in slices of 16 from its lowest bit, since a
# field of the register map is at most 16 bits wide.
proc control_fields {block} {
  set bits [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [$inst getMaster]
    if {![regexp {^u_(apb|sequencer)\.} $name] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
      continue
    }
    regsub {\$.*$} $name "" register
    if {[regexp {^(.*)\[([0-9]+)\]$} $register -> field bit]} {
      dict lappend bits $field [list $bit $inst]
    }
  }
  set fields [dict create]
  dict for {field entries} $bits {
    if {[llength $entries] < 2} {
      continue
    }
    set entries [lsort -integer -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first 16} {
      set slice [lrange $entries $first [expr {$first + 15}]]
      set label $field
      if {[llength $entries] > 16} {
        set label "$field\[[lindex $slice end 0]:[lindex $slice 0 0]\]"
      }
      dict set fields $label [lmap entry $slice {lindex $entry 1}]
    }
  }
  return $fields
}

# Centre of a pin's shapes, or of its cell where the master draws none
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The output pin, or the port, that drives a flop's D pin
proc data_driver_place {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# A flop whose D pin a port drives, straight or through one repeater (a
# buffer or inverter that the flow put at the pin)
proc port_fed {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL" &&
        [llength [[[lindex $inputs 0] getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# REACH MATCHING
# Each bit of a field takes its own spare within reach of its point, nearest
# first, by augmenting paths. Points and spares are {x y} and {name x y} in
# database units. Returns, for each bit, the spare's name and distance, or
# an empty entry.
namespace eval reach_match {
  variable edges
  variable owner
  variable seen
  proc augment {bit} {
    variable edges
    variable owner
    variable seen
    foreach candidate [lindex $edges $bit] {
      if {[dict exists $seen $candidate]} {
        continue
      }
      dict set seen $candidate 1
      if {![dict exists $owner $candidate] || [augment [dict get $owner $candidate]]} {
        dict set owner $candidate $bit
        return 1
      }
    }
    return 0
  }
}
proc match_within {points spares reach} {
  set reach_match::edges {}
  set distances [dict create]
  foreach point $points {
    lassign $point x y
    set near {}
    foreach spare $spares {
      lassign $spare name spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= $reach} {
        lappend near [list $name $distance]
      }
    }
    set near [lsort -integer -index 1 $near]
    lappend reach_match::edges [lmap entry $near {lindex $entry 0}]
    foreach entry $near {
      dict set distances "[llength $reach_match::edges] [lindex $entry 0]" [lindex $entry 1]
    }
  }
  set reach_match::owner [dict create]
  for {set bit 0} {$bit < [llength $points]} {incr bit} {
    set reach_match::seen [dict create]
    reach_match::augment $bit
  }
  set result [lrepeat [llength $points] {}]
  dict for {name bit} $reach_match::owner {
    lset result $bit [list $name [dict get $distances "[expr {$bit + 1}] $name"]]
  }
  return $result
}

# SEQUENCER REGION
# The sequencer's registers sat in the column's congestion peak (x 1,035 to
# 1,042 um, y 470 to 550 um), where the reach groups add density, with
# 2.1 ns of setup slack or more on their paths. They are placed in this box
# beside the APB registers instead (um). Its port registers stay at the
# east edge, where the port budgets need them.
proc sequencer_region {} {
  return {1070 280 1200 470}
}

# A net reaches a port through repeaters and at most the given number of
# logic cells. Repair and port buffers come and go between the first
# placement and the final layout, so they are passed through. The scan
# outputs do not count, since the chains are stitched again after the tree.
proc reaches_port {net logic_cells depth} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  if {$depth > 12} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    set inputs 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    set left [expr {$inputs == 1 && [llength $outputs] == 1 ? $logic_cells : $logic_cells - 1}]
    if {$left < 0} {
      continue
    }
    foreach output $outputs {
      if {[reaches_port $output $left [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Registers of u_sequencer whose outputs reach no port, directly or through
# one logic cell
proc sequencer_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match u_sequencer.* [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] 1 0]} {
        set port 1
      }
    }
    if {!$port} {
      lappend registers $inst
    }
  }
  return $registers
}

# The sequencer's registers held to their box as a group, each moved into it
# first
proc hold_sequencer_registers {block} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [sequencer_region] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block sequencer]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region sequencer]
  set registers [sequencer_registers $block]
  foreach inst $registers {
    $group addInst $inst
    set box [$inst getBBox]
    $inst setLocation [expr {min(max([$box xMin], $x0), $x1 - [$box dx])}] \
      [expr {min(max([$box yMin], $y0), $y1 - [$box dy])}]
  }
  return [llength $registers]
}

proc release_sequencer_registers {block} {
  odb::dbGroup_destroy [$block findGroup sequencer]
  odb::dbRegion_destroy [$block findRegion sequencer]
}
