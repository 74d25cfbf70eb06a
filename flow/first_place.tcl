set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_chains 7
set stripe_height 20.0

# FIRST PLACEMENT
# The pins are placed with the floorplan, so the flow skips its placement
# without pins, and the first placement, within the centre column, is made
# here.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    incr placed
  }
}
if {$placed == 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# CLOCK DOMAINS
# A clock pin's domain is the port that it reaches back through buffers,
# inverters and clock gates. The gates passed on the way are kept too.
proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gates]
}

set sources [dict create]
proc net_source {net} {
  upvar sources sources
  set name [$net getName]
  if {![dict exists $sources $name]} {
    dict set sources $name [clock_source $net]
  }
  return [dict get $sources $name]
}

# Spares come after global placement, so none should be here, and one that
# is (a flop with a tied clock) stays out of the chains
source $::env(FLOW_DIR)/layout_queries.tcl

set flops {}
set flop_domain [dict create]
set sinks [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pins {}
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [tied_clock $inst]} {
    incr spare_flops
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    foreach pin {CLK CLK_N} {
      if {[$master findMTerm $pin] ne "NULL"} {
        lappend clock_pins [$inst findITerm $pin]
      }
    }
    lappend flops $inst
  } elseif {[$master getType] eq "BLOCK"} {
    foreach iterm [signal_iterms $inst INPUT] {
      if {[string match clk* [[$iterm getMTerm] getName]]} {
        lappend clock_pins $iterm
      }
    }
  }
  foreach iterm $clock_pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 941 "clock pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
    lassign [net_source $net] port gates
    if {$port eq ""} {
      utl::error FLW 942 "clock pin [$inst getName]/[[$iterm getMTerm] getName] reaches no clock port"
    }
    if {[$master getType] ne "BLOCK"} {
      dict set flop_domain [$inst getName] $port
    }
    set box [$iterm getBBox]
    foreach gate $gates {
      dict lappend sinks $gate [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {$spare_flops > 0} {
  utl::warn FLW 1020 "$spare_flops spare flops with tied clocks are left out of the chains"
}

# SYNCHRONIZER STAGES
# A first stage takes its D from another domain or from a constant. It is
# kept just ahead of the stage that it feeds, so that no chain ends on it
# and its output goes to no other flop.
set next_stage [dict create]
set first_stages [dict create]
foreach flop $flops {
  set domain [dict get $flop_domain [$flop getName]]
  set net [[$flop findITerm D] getNet]
  set first 0
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    set first 1
  } else {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set first [expr {[llength [$net getBTerms]] == 0}]
    } else {
      set driver_inst [$driver getInst]
      set driver_name [$driver_inst getName]
      if {[string match *conb* [[$driver_inst getMaster] getName]]} {
        set first 1
      } elseif {[dict exists $flop_domain $driver_name] && [dict get $flop_domain $driver_name] ne $domain} {
        set first 1
      }
    }
  }
  if {!$first} {
    continue
  }
  dict set first_stages [$flop getName] 1
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  set followers {}
  foreach iterm [$q_net getITerms] {
    set follower [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flop_domain [$follower getName]]} {
      lappend followers $follower
    }
  }
  if {[llength $followers] == 1} {
    dict set next_stage [$flop getName] [lindex $followers 0]
  }
}

# CHAIN ORDER
# Units (a flop, or a first stage with its next stage) are ordered along
# horizontal stripes, alternately left to right and right to left.
set core [$block getCoreArea]
set stripe [expr {round($stripe_height * $dbu)}]
set followers [dict create]
dict for {first next} $next_stage {
  dict set followers [$next getName] 1
}
set units [dict create clk {} pclk {}]
foreach flop $flops {
  set name [$flop getName]
  if {[dict exists $followers $name]} {
    continue
  }
  set unit [list $flop]
  if {[dict exists $next_stage $name]} {
    lappend unit [dict get $next_stage $name]
  }
  set domain [dict get $flop_domain $name]
  if {$domain ni {clk pclk}} {
    utl::error FLW 943 "flop $name is clocked from $domain"
  }
  lassign [$flop getLocation] x y
  set row [expr {($y - [$core yMin]) / $stripe}]
  dict lappend units $domain [list $row [expr {$row % 2 ? -$x : $x}] $unit]
}

proc ordered_units {units} {
  set ordered {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    lappend ordered [lindex $unit 2]
  }
  return $ordered
}

# Cuts fall between units, each after the flop count passes its share.
proc split_chains {ordered count} {
  set total 0
  foreach unit $ordered {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set filled 0
  foreach unit $ordered {
    lappend chain {*}$unit
    incr filled [llength $unit]
    if {[llength $chains] < $count - 1 && $filled >= round(double($total) * ([llength $chains] + 1) / $count)} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

set chains [split_chains [ordered_units [dict get $units clk]] $clock_chains]
lappend chains [lindex [split_chains [ordered_units [dict get $units pclk]] 1] 0]

# A lone first stage (one with no single next stage) is moved off the end.
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  if {[llength $chain] > 1 && [dict exists $first_stages [[lindex $chain end] getName]]} {
    lset chains $index [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
}

# STITCHING
# scan_in[i] feeds the first SCD of chain i, each Q the next SCD, and the
# last Q drives scan_out[i] through a buffer. The tie cell that held the
# output low, and the buffer behind it, go when nothing else uses them.
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 944 "scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $block $flop Q]
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $old_net
      # Drivers left without a load go, back through the port buffer that
      # synthesis put there to the tie cell
      while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        set used 0
        foreach iterm [signal_iterms $driver OUTPUT] {
          if {[$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {$used} {
          continue
        }
        set input_nets {}
        foreach iterm [signal_iterms $driver INPUT] {
          if {[$iterm getNet] ne "NULL"} {
            lappend input_nets [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input_net $input_nets {
          set net_loads 0
          set net_drivers {}
          foreach iterm [$input_net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
              lappend net_drivers [$iterm getInst]
            } else {
              incr net_loads
            }
          }
          if {$net_loads == 0 && [llength [$input_net getBTerms]] == 0} {
            odb::dbNet_destroy $input_net
            lappend drivers {*}$net_drivers
          }
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm X] connect $out_net
  $scan_out connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set domain [dict get $flop_domain [[lindex $chain 0] getName]]
  utl::info FLW 945 "scan chain $index on $domain: [llength $chain] flops"
}

# The output buffers are new instances, so their supply pins join the grid's nets here
global_connect

# ROOT CLOCK GATES
# Each root gate is fixed at the mean position of the clock pins that it
# feeds, on the nearest free sites of a row.
set rows [$block getRows]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4" ||
      ![regexp {^u_gate_(capture|detector|process)\M} [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $sinks $name]} {
    utl::warn FLW 946 "root gate $name feeds no clock pin"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set points [dict get $sinks $name]
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set width [[$inst getMaster] getWidth]

  set best {}
  foreach row $rows {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set place_x [expr {[$box xMin] + round(($x - [$box xMin]) / double($site_width)) * $site_width}]
  set place_y [$box yMin]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] < $place_y + [[$row getSite] getHeight] && [$other_box yMax] > $place_y &&
          [$other_box xMin] < $place_x + $width && [$other_box xMax] > $place_x} {
        set sites [expr {int(ceil(([$other_box xMax] - [$box xMin]) / double($site_width)))}]
        set place_x [expr {[$box xMin] + $sites * $site_width}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus FIRM
  utl::info FLW 947 "root gate $name at [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}], centre of [llength $points] clock pins"
}

# REGION RELEASED
# Cells made from here on join no group, so the region goes before the
# timing-driven placement, which goes on from the places in the column.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SEQUENCER REGION
# The sequencer's registers start inside their box beside the APB registers
# and are held to it through the timing-driven placement
set held [hold_sequencer_registers $block]
utl::info FLW 957 "$held sequencer registers held to x [lindex [sequencer_region] 0] to\
  [lindex [sequencer_region] 2] um, y [lindex [sequencer_region] 1] to [lindex [sequencer_region] 3] um"

# TIMING-DRIVEN PLACEMENT
# The placement keeps none of the repairs that it tries on its rough
# places: kept, they were 5,678 buffers and inverters (27,900 um^2), where
# the placed design needs a few dozen cells on failing paths after the
# tree. Registers are drawn to their clock's other sinks.
source $::env(PLACE_OPTIONS_TCL)
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)
release_sequencer_registers $block

# LOGIC BACK IN THE COLUMN
# Free of the region, the timing-driven placement drew a gate between two
# port nets (sym_valid and sym_ready) 260 um out into a channel, where
# legalization leaves it and the column check stops the flow. A logic cell
# outside the column goes back to the nearer edge in its row.
source $::env(FLOW_DIR)/containment.tcl
lassign [column_edges $block] west_edge east_edge
set returned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" || [repeater $master] || [tie $master]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [$inst getLocation] x y
  if {$centre < $west_edge} {
    $inst setLocation $west_edge $y
  } elseif {$centre > $east_edge} {
    $inst setLocation [expr {$east_edge - [$master getWidth]}] $y
  } else {
    continue
  }
  lappend returned [$inst getName]
}
utl::info FLW 956 "[llength $returned] logic cells brought back into the centre column: [lrange $returned 0 9]"

# The flow's next global placement starts again from the centre, so every
# cell is held where it is until that step is over.
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 948 "$held cells held for the next placement"
