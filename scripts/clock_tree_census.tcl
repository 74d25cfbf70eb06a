# Environment: DATABASE (.odb, or .def with LEF_FILES, technology LEF first),
# and optionally SDC and LIB_FILES (cells, then the SRAM)
set check_name "CLOCK TREE CENSUS"
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# TRACE
if {[catch {clock_tree_cells sinks} traced]} {
  fail "the trace stopped: $traced"
}

# TREE BUILDER CELLS
# Cells named by the tree builder, and buffers and inverters that drive a net
# it marked as a clock net
set built [dict create]
set by_name 0
set by_net 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set named [expr {[string match clkbuf_* $name] || [string match clkload* $name]}]
  set drives_clock_net 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock_net 1
    }
  }
  if {$drives_clock_net} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set drives_clock_net 0
    }
  }
  incr by_name $named
  incr by_net $drives_clock_net
  if {$named || $drives_clock_net} {
    dict set built $name [[$inst getMaster] getName]
  }
}
if {[dict size $built] == 0} {
  fail "no cell of the tree builder in $database"
}

# SINKS
# The timer's register clock pins of each clock must be the traced sinks.
# A flop or SRAM clock pin that neither is, nor is tied to a constant, is a
# miss. The timer's names lack the database's escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}
set misses {}
set timer_sinks [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    dict set timer_sinks [get_full_name $pin] [get_name $clock]
  }
}
set plain_sinks [dict create]
dict for {pin clock} $sinks {
  dict set plain_sinks [plain $pin] $clock
}
# A tie cell is a driver without inputs
proc tie_cell {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}
set tied 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_register_clock]} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set constant 0
    if {$net ne "NULL"} {
      set constant [expr {[$net getSigType] in {POWER GROUND}}]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [tie_cell [[$other getInst] getMaster]]} {
          set constant 1
        }
      }
    }
    if {$constant} {
      incr tied
      if {[dict exists $sinks $pin]} {
        lappend misses "tied clock pin $pin is in the tree"
      }
    } elseif {![dict exists $sinks $pin]} {
      lappend misses "clock pin $pin is neither traced nor tied"
    }
  }
}
dict for {pin clock} $timer_sinks {
  if {![dict exists $plain_sinks $pin]} {
    lappend misses "the timer clocks $pin by $clock, the trace does not reach it"
  }
}
dict for {pin clock} $sinks {
  if {![dict exists $timer_sinks [plain $pin]]} {
    lappend misses "the trace reaches $pin by $clock, the timer does not clock it"
  }
}

# COMPARISON
set kinds [dict create]
set not_built [dict create]
dict for {name clock} $traced {
  set master [[[$block findInst $name] getMaster] getName]
  set cell [lindex [get_lib_cells */$master] 0]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind "buffers and inverters"
  } else {
    set kind "clock gates"
  }
  dict incr kinds "$clock $kind"
  if {![dict exists $built $name]} {
    dict lappend not_built $kind "$name ($master)"
  }
}
dict for {name master} $built {
  if {![dict exists $traced $name]} {
    lappend misses "tree builder cell $name ($master) is not traced"
  }
}

puts "database $database"
puts [format "%-40s %6d" "tree builder cells" [dict size $built]]
puts [format "%-40s %6d" "  by name (clkbuf_*, clkload*)" $by_name]
puts [format "%-40s %6d" "  by clock net driven" $by_net]
puts [format "%-40s %6d" "traced cells" [dict size $traced]]
foreach key [lsort [dict keys $kinds]] {
  puts [format "%-40s %6d" "  $key" [dict get $kinds $key]]
}
foreach clock [lsort -unique [dict values $sinks]] {
  set count 0
  set macro_pins 0
  dict for {pin sink_clock} $sinks {
    if {$sink_clock eq $clock} {
      incr count
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr macro_pins
      }
    }
  }
  puts [format "%-40s %6d" "  $clock sinks" $count]
  puts [format "%-40s %6d" "    of them SRAM clock pins" $macro_pins]
}
puts [format "%-40s %6d" "flop clock pins tied to a constant" $tied]
dict for {kind names} $not_built {
  puts "traced, not from the tree builder, $kind: [llength $names]"
  if {$kind ne "clock gates"} {
    foreach name $names {
      puts "  $name"
    }
  }
}

foreach miss $misses {
  puts "MISS: $miss"
}
if {[llength $misses]} {
  fail "[llength $misses] misses"
}
puts "CLOCK TREE CENSUS PASS"
