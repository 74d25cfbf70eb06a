# CENTRE COLUMN CONTAINMENT
# Called after every legalization from global placement on. Only repeaters
# and tie cells that carry a net out to an SRAM pin or a port may lie
# outside the centre column. A logic cell or register there, or a repeater whose nets all stay
# among the column's cells, could not be legalized inside, and the flow
# stops rather than leave it in a channel.
source $::env(FLOW_DIR)/layout_queries.tcl

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A repeater has one input and one output, a tie cell no input
proc pin_counts {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [list $inputs $outputs]
}

proc repeater {master} {
  lassign [pin_counts $master] inputs outputs
  return [expr {$inputs == 1 && $outputs == 1 && [$master findMTerm CLK] eq "NULL"}]
}

proc tie {master} {
  lassign [pin_counts $master] inputs outputs
  return [expr {$inputs == 0 && $outputs > 0}]
}

proc hold_column {stage} {
  set block [ord::get_db_block]
  lassign [column_edges $block] west east

  # Cells whose centre lies outside the column
  set outside [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $west || $x > $east} {
      dict set outside [$inst getName] $inst
    }
  }

  # A repeater or tie outside belongs there if its nets, through other
  # repeaters outside, reach an SRAM pin or a port
  set stray {}
  dict for {name inst} $outside {
    if {![repeater [$inst getMaster]] && ![tie [$inst getMaster]]} {
      lappend stray "$name ([[$inst getMaster] getName])"
      continue
    }
    set queue [signal_nets $inst]
    set seen [dict create $name 1]
    set reaches 0
    while {[llength $queue] && !$reaches} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[llength [$net getBTerms]] > 0} {
        set reaches 1
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] getType] eq "BLOCK"} {
          set reaches 1
        } elseif {[dict exists $outside [$other getName]] && ![dict exists $seen [$other getName]] &&
            [repeater [$other getMaster]]} {
          dict set seen [$other getName] 1
          lappend queue {*}[signal_nets $other]
        }
      }
    }
    if {!$reaches} {
      lappend stray "$name ([[$inst getMaster] getName])"
    }
  }
  if {[llength $stray]} {
    utl::error FLW 1030 "$stage: [llength $stray] cells outside the centre column carry no net to an SRAM or a port:\
      [lrange $stray 0 9]"
  }
  utl::info FLW 1031 "$stage: [dict size $outside] repeaters and ties for SRAMs and ports outside the centre column, no other cell"
}
