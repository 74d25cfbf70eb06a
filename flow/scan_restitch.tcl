# SCAN ORDER BY CLOCK LEAF
# The chains were cut and ordered by place before the tree was built, so
# neighbours in a chain often hang on different leaves, and hold repair in
# shift then pads the hop. Each chain keeps its flops, and is ordered again
# leaf by leaf, so that a leaf's flops follow one another.
set block [ord::get_db_block]
set chain_count 8

proc single_stage {inst} {
  if {[[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# The next SCD pin, or the scan-out buffer, behind a net and any buffers
proc next_scan_pin {net out_buffer} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" || [$iterm getInst] eq $out_buffer} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [single_stage $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Buffers left without a load go, and so do those that only fed them
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![single_stage $driver]} {
      return
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc clock_leaf {flop} {
  foreach pin {CLK CLK_N} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# A first stage takes its D from a constant, from no driver or from a flop
# of the other clock
proc first_stage {flop domains} {
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL" || [$data getSigType] in {POWER GROUND}} {
    return 1
  }
  set driver ""
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return [expr {[llength [$data getBTerms]] == 0}]
  }
  if {[string match *conb* [[$driver getMaster] getName]]} {
    return 1
  }
  set name [$driver getName]
  return [expr {[dict exists $domains $name] && [dict get $domains $name] ne [dict get $domains [$flop getName]]}]
}

# A flop whose output drives the D pin of another flop directly, as every
# synchronizer stage but the last does
proc feeds_flop {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# CHAINS AS STITCHED
set chains {}
set domains [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  if {$scan_in eq "NULL" || $out_buffer eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 951 "chain $index has no scan_in net or scan-out buffer"
  }
  set chain {}
  set net [$scan_in getNet]
  while 1 {
    set iterm [next_scan_pin $net $out_buffer]
    if {$iterm eq ""} {
      utl::error FLW 952 "chain $index is broken after [llength $chain] flops"
    }
    if {[$iterm getInst] eq $out_buffer} {
      break
    }
    set flop [$iterm getInst]
    lappend chain $flop
    dict set domains [$flop getName] [expr {$index < $chain_count - 1 ? "clk" : "pclk"}]
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength $chain] > 100000} {
      utl::error FLW 953 "chain $index does not reach its scan-out buffer"
    }
  }
  lappend chains $chain
}

# SPARE FLOPS
# Scan flops outside the chains must be spares, whose clock is tied to a
# constant
source $::env(FLOW_DIR)/layout_queries.tcl
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [dict exists $domains [$inst getName]]} {
    continue
  }
  if {![tied_clock $inst]} {
    utl::error FLW 1021 "scan flop [$inst getName] is in no chain and its clock is not tied"
  }
  incr spare_flops
}
utl::info FLW 1022 "$spare_flops spare flops with tied clocks outside the chains"

set restitched 0
set hops_before 0
set hops_after 0
set length_before 0
set length_after 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set out_buffer [$block findInst "scan_out_buffer_$index"]

  # UNITS
  # A first stage stays just ahead of its next stage, as the first placement
  # put it.
  set units {}
  set position 0
  while {$position < [llength $chain]} {
    set flop [lindex $chain $position]
    set unit [list $flop]
    set next [lindex $chain [expr {$position + 1}]]
    if {$next ne "" && [[$flop findITerm Q] getNet] eq [[$next findITerm D] getNet] && [first_stage $flop $domains]} {
      lappend unit $next
    }
    lappend units [list $position [clock_leaf $flop] $unit]
    incr position [llength $unit]
  }

  # ORDER
  # From where the chain stands, the nearest unit of the leaf at hand is
  # taken next. A leaf that runs out hands over to the leaf of the nearest
  # unit left, so that no hop is longer than it must be.
  set leaf_units [dict create]
  foreach unit $units {
    lassign $unit position leaf members
    lassign [[lindex $members 0] getLocation] ux uy
    dict lappend leaf_units $leaf [list $ux $uy $members]
  }
  lassign [[lindex $chain 0] getLocation] x y
  set leaf [lindex $units 0 1]
  set ordered {}
  while {[dict size $leaf_units]} {
    if {![dict exists $leaf_units $leaf]} {
      set best_distance {}
      dict for {name members} $leaf_units {
        foreach entry $members {
          lassign $entry ux uy
          set distance [expr {abs($ux - $x) + abs($uy - $y)}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set leaf $name
          }
        }
      }
    }
    set left [dict get $leaf_units $leaf]
    set best 0
    set best_distance {}
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set members [lindex $left $best 2]
    set left [lreplace $left $best $best]
    if {[llength $left]} {
      dict set leaf_units $leaf $left
    } else {
      dict unset leaf_units $leaf
    }
    lappend ordered {*}$members
    lassign [[lindex $members end] getLocation] x y
  }
  if {[llength $ordered] > 1 && [first_stage [lindex $ordered end] $domains]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }

  # The last flop also drives the scan output, which a synchronizer stage
  # ahead of another must not. The last flop that feeds no flop and is no
  # first stage's partner then ends the chain instead.
  if {[llength $ordered] > 2 && [feeds_flop [lindex $ordered end]]} {
    for {set position [expr {[llength $ordered] - 2}]} {$position > 0} {incr position -1} {
      set flop [lindex $ordered $position]
      if {![feeds_flop $flop] && ![first_stage $flop $domains]
          && ![first_stage [lindex $ordered [expr {$position - 1}]] $domains]} {
        set ordered [concat [lreplace $ordered $position $position] [list $flop]]
        break
      }
    }
  }
  foreach list [list $chain $ordered] counter {hops_before hops_after} length {length_before length_after} {
    set previous ""
    foreach flop $list {
      set leaf [clock_leaf $flop]
      lassign [$flop getLocation] x y
      if {$previous ne ""} {
        if {$leaf ne $previous} {
          incr $counter
        }
        set $length [expr {[set $length] + abs($x - $px) + abs($y - $py)}]
      }
      set previous $leaf
      set px $x
      set py $y
    }
  }

  # STITCHING
  # The port's own buffer stays at the head of the chain
  set head [$scan_in getNet]
  while 1 {
    set loads {}
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![single_stage [[lindex $loads 0] getInst]]} {
      break
    }
    set output "NULL"
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} {
      break
    }
    set head $output
  }
  set head_name [$head getName]
  set old_nets {}
  foreach flop $ordered {
    set scan_data [$flop findITerm SCD]
    lappend old_nets [[$scan_data getNet] getName]
    $scan_data disconnect
  }
  set out_input [$out_buffer findITerm A]
  lappend old_nets [[$out_input getNet] getName]
  $out_input disconnect
  foreach name [lsort -unique $old_nets] {
    if {$name ne $head_name} {
      set old [$block findNet $name]
      if {$old ne "NULL"} {
        remove_unloaded $old
      }
    }
  }
  set net [$block findNet $head_name]
  foreach flop $ordered {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }
  $out_input connect $net
  lassign [[lindex $ordered end] getLocation] x y
  $out_buffer setLocation $x $y
  incr restitched [llength $ordered]
}
utl::info FLW 954 "$restitched scan flops ordered by clock leaf: leaf changes along the chains $hops_before before, $hops_after after;\
 flop to flop distance [expr {round($length_before / $dbu)}] um before, [expr {round($length_after / $dbu)}] um after"
