# Environment: MODE (list, netlist or clock), DATABASE and OUTPUT, and for
# the clock mode LIB_FILES (the corner's cells, then the SRAM), SDC and SPEF
# (a dash for none) as well
set mode $::env(MODE)
if {$mode eq "clock"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(OUTPUT) w]

# INSTANCE LIST
if {$mode eq "list"} {
  puts $output "instance\tmaster\tarea_um2\ttype\tstatus"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    puts $output [join [list [$inst getName] [$master getName] [format %.4f $area] [$master getType] \
      [$inst getPlacementStatus]] \t]
  }
  close $output
  exit
}

# CONNECTIONS
# One line for each pin of a signal net, ports included
if {$mode eq "netlist"} {
  puts $output "net\tsignal\tinstance\tpin\tdirection"
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      puts $output [join [list [$net getName] $type [[$iterm getInst] getName] [$mterm getName] [$mterm getIoType]] \t]
    }
    foreach bterm [$net getBTerms] {
      puts $output [join [list [$net getName] $type - [$bterm getName] [$bterm getIoType]] \t]
    }
  }
  close $output
  exit
}

# TIMING SESSION
# One corner a session. Slacks keep the SDC's derates, the clock arrivals
# are taken without them. Port budgets count from the mean clock arrival at
# the port registers, as in the flow once the tree is built.
if {$::env(SPEF) ne "-"} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set corner [sta::cmd_corner]

proc pin_figures {iterm properties} {
  set pin [sta::db_to_sta_pin $iterm]
  set figures {}
  foreach property $properties {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
      set value -
    }
    lappend figures $value
  }
  return $figures
}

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

# ENDPOINT SLACKS
# Data and scan inputs of the registers, and the SRAM inputs other than clocks
puts $output "endpoint\tinstance\tpin\thold_slack_ns\tsetup_slack_ns"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  if {[$master findMTerm SCD] ne "NULL"} {
    set pins [list [$inst findITerm D] [$inst findITerm SCD]]
  } elseif {[$master getType] eq "BLOCK"} {
    foreach iterm [signal_iterms $inst INPUT] {
      if {![string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  foreach iterm $pins {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    puts $output [join [list endpoint [$inst getName] [[$iterm getMTerm] getName] {*}[pin_figures $iterm {slack_min slack_max}]] \t]
  }
}
unset_timing_derate

# CLOCK PATHS
# Each sink's path is traced back to its port through buffers, inverters and
# clock gates. Paths are kept by net, since most sinks share their upper part.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

set paths [dict create]
proc path_to_net {net} {
  global paths
  set name [$net getName]
  if {[dict exists $paths $name]} {
    return [dict get $paths $name]
  }
  set result [list "" {}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] {}]
    }
  }
  set driver [expr {[lindex $result 0] eq "" ? [net_driver $net] : ""}]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs [signal_iterms $inst INPUT]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      lassign [path_to_net [[lindex $inputs 0] getNet]] port stages
      set result [list $port [concat $stages [list [list $inst [lindex $inputs 0] $driver $net]]]]
    }
  }
  dict set paths $name $result
  return $result
}

proc inverting {inst} {
  return [regexp {__(clk|buf)?inv} [[$inst getMaster] getName]]
}

proc edge_figures {iterm inversions} {
  if {$inversions % 2} {
    return [pin_figures $iterm {arrival_min_fall arrival_max_fall}]
  }
  return [pin_figures $iterm {arrival_min_rise arrival_max_rise}]
}

# SINKS
# The trunk ends at the input below the first cell under the root gate, or
# at the sink itself. Arrivals are those of the edge that rises at the sink.
set net_class [dict create]
puts $output "sink\tinstance\tpin\tmaster\tport\troot_gate\tlevels\tleaf_driver\tleaf_net\ttrunk_end\troot_min\troot_max\ttrunk_min\ttrunk_max\tsink_min\tsink_max"
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "clock pin [get_full_name $pin] is open"
  }
  lassign [path_to_net $net] port stages
  if {$port eq ""} {
    set port none
  }
  set root -
  set root_index -1
  for {set index 0} {$index < [llength $stages]} {incr index} {
    set stage_inst [lindex $stages $index 0]
    if {[regexp {^u_gate_(capture|detector|process)\M} [$stage_inst getName]]} {
      set root [$stage_inst getName]
      set root_index $index
    }
  }

  # Inversions from each stage's input down to the sink
  set inversions {}
  set count 0
  for {set index [expr {[llength $stages] - 1}]} {$index >= 0} {incr index -1} {
    if {[inverting [lindex $stages $index 0]]} {
      incr count
    }
    set inversions [linsert $inversions 0 $count]
  }

  set root_figures {- -}
  set trunk_figures {- -}
  set trunk_end -
  if {$root_index >= 0} {
    lassign [lindex $stages $root_index] - root_input
    set root_figures [edge_figures $root_input [lindex $inversions $root_index]]
    set end_index [expr {$root_index + 2}]
    if {$end_index < [llength $stages]} {
      set end_iterm [lindex $stages $end_index 1]
      set trunk_figures [edge_figures $end_iterm [lindex $inversions $end_index]]
    } else {
      set end_iterm $iterm
      set trunk_figures [edge_figures $iterm 0]
    }
    set trunk_end "[[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName]"
    for {set index 0} {$index < [llength $stages]} {incr index} {
      set stage_net [lindex $stages $index 3]
      if {$index < $root_index} {
        set class to_root
      } elseif {$index <= $root_index + 1} {
        set class trunk
      } else {
        set class leaf
      }
      dict set net_class [$stage_net getName] $class
    }
    if {[llength $stages]} {
      set first_net [[lindex $stages 0 1] getNet]
      dict set net_class [$first_net getName] to_root
    }
  } else {
    # A net that also leads to a root gate keeps that class
    set other_nets [list [$net getName]]
    foreach stage $stages {
      lappend other_nets [[lindex $stage 3] getName] [[[lindex $stage 1] getNet] getName]
    }
    foreach name $other_nets {
      if {![dict exists $net_class $name]} {
        dict set net_class $name "${port}_other"
      }
    }
  }
  if {[llength $stages]} {
    set leaf_driver [[lindex $stages end 0] getName]
  } else {
    set leaf_driver $port
  }
  puts $output [join [list sink [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
    $port $root [llength $stages] $leaf_driver [$net getName] $trunk_end \
    {*}$root_figures {*}$trunk_figures {*}[edge_figures $iterm 0]] \t]
}

# CLOCK NETS
# Wire and pin capacitance of every net on a clock path, in pF
puts $output "net\tname\tclass\tdriver\tloads\twire_pf\tpin_pf"
dict for {name class} $net_class {
  set net [$block findNet $name]
  set sta_net [sta::db_to_sta_net $net]
  set driver [net_driver $net]
  set driver_name [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
  puts $output [join [list net $name $class $driver_name [expr {[llength [$net getITerms]] - ($driver ne "")}] \
    [format %.6f [expr {[$sta_net wire_capacitance $corner max] * 1e12}]] \
    [format %.6f [expr {[$sta_net pin_capacitance $corner max] * 1e12}]]] \t]
}
close $output
