# Environment: DATABASE (.odb, or .def with LEF_FILES, technology LEF first),
# and optionally SDC and LIB_FILES (cells, then the SRAM)
set check_name "WIRE BY CLASS"
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# CLASSES
# A net is first classed by the pins that it reaches through buffers and
# inverters, then by the name of its driver. A driver name that matches no
# class fails the run, so that a new kind of cell is given a class first.
set class_order {
  {clock leaf nets}
  {clock tree above the leaves}
  {scan chain links}
  {scan enable and test mode}
  {resets}
  {SRAM pins}
  {ports and port buffers}
  {repair: load_slew max_cap wire}
  {repair: rebuffer split remap}
  {repair: hold}
  {repair: antenna}
  {tie cells}
  {logic with a scan data load}
  {logic}
}
set driver_names {
  {^(load_slew|max_cap|wire)[0-9]+$} {repair: load_slew max_cap wire}
  {^(rebuffer|split|remap)[0-9]+$} {repair: rebuffer split remap}
  {^hold[0-9]+$} {repair: hold}
  {^(antbuf|antload)[0-9]+$} {repair: antenna}
  {^(input|output)[0-9]+$|^scan_out_buffer_} {ports and port buffers}
  {^_[0-9]+_|[.$]} logic
}

# CLOCK NETS
if {[catch {clock_tree_cells sinks} clock_cells]} {
  fail "the clock trace stopped: $clock_cells"
}
set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName] 1
  }
}
dict for {name clock} $clock_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set clock_nets [[$iterm getNet] getName] 1
    }
  }
}
set leaf_nets [dict create]
dict for {pin clock} $sinks {
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  dict set leaf_nets [[$iterm getNet] getName] 1
}

# PINS REACHED
# The pins that a net reaches through buffers and inverters, by kind
set repeater_masters [dict create]
proc repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeater_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::repeater_masters $name [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $::repeater_masters $name]
}
proc has_pins {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}
set reached [dict create]
proc reached_kinds {net} {
  set name [$net getName]
  if {[dict exists $::reached $name]} {
    return [dict get $::reached $name]
  }
  dict set ::reached $name {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds [expr {[string match scan_out* [$bterm getName]] ? "scan" : "port"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "BLOCK"} {
      lappend kinds sram
    } elseif {![has_pins $master OUTPUT]} {
      continue
    } elseif {$pin eq "SCD"} {
      lappend kinds scan
    } elseif {$pin eq "SCE"} {
      lappend kinds test
    } elseif {$pin in {RESET_B SET_B}} {
      lappend kinds reset
    } elseif {[repeater $master] && ![dict exists $::clock_cells [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend kinds {*}[reached_kinds [$output getNet]]
        }
      }
    } else {
      lappend kinds logic
    }
  }
  set kinds [lsort -unique $kinds]
  dict set ::reached $name $kinds
  return $kinds
}

proc subset {kinds allowed} {
  if {[llength $kinds] == 0} {
    return 0
  }
  foreach kind $kinds {
    if {$kind ni $allowed} {
      return 0
    }
  }
  return 1
}

proc net_class {net} {
  set name [$net getName]
  if {[dict exists $::leaf_nets $name]} {
    return {clock leaf nets}
  }
  if {[dict exists $::clock_nets $name]} {
    return {clock tree above the leaves}
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set kinds [reached_kinds $net]
  if {[subset $kinds scan]} {
    return {scan chain links}
  }
  if {[subset $kinds test]} {
    return {scan enable and test mode}
  }
  if {[subset $kinds reset]} {
    return resets
  }
  if {"sram" in $kinds || ($driver ne "" && [[$driver getMaster] getType] eq "BLOCK")} {
    return {SRAM pins}
  }
  if {[llength [$net getBTerms]]} {
    return {ports and port buffers}
  }
  if {$driver eq ""} {
    return ""
  }
  if {![has_pins [$driver getMaster] INPUT]} {
    return {tie cells}
  }
  foreach {pattern class} $::driver_names {
    if {[regexp $pattern [$driver getName]]} {
      if {$class eq "logic" && "scan" in $kinds} {
        return {logic with a scan data load}
      }
      return $class
    }
  }
  return ""
}

# ROUTED LENGTH
# Segments of each routed path are summed by layer, and vias add nothing
proc layer_lengths {wire} {
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$step in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$step in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {$step == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  return $lengths
}

set lengths [dict create]
set net_counts [dict create]
set unparsed [dict create]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed_nets
  set class [net_class $net]
  if {$class eq ""} {
    set driver_name "no driver"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_name [[$iterm getInst] getName]
      }
    }
    regsub -all {[0-9]+} $driver_name {*} driver_name
    dict lappend unparsed $driver_name [$net getName]
    continue
  }
  dict incr net_counts $class
  dict for {layer length} [layer_lengths [$net getWire]] {
    dict incr lengths "$class,$layer" $length
    dict incr lengths "total,$layer" $length
  }
}
if {[dict size $unparsed]} {
  dict for {driver nets} $unparsed {
    puts "UNPARSED: [llength $nets] routed nets driven by $driver, for example [lindex $nets 0]"
  }
  fail "[dict size $unparsed] driver names match no class"
}
if {$routed_nets == 0} {
  fail "no routed signal net in $database"
}
foreach class [dict keys $net_counts] {
  if {$class ni $class_order} {
    fail "class $class has no row in the table"
  }
}

# TABLE
# Lengths in mm on each routing layer that carries signal wire
set dbu_per_mm [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 1000.0}]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [dict exists $lengths "total,[$layer getName]"]} {
    lappend layers [$layer getName]
  }
}
proc length_mm {class layer} {
  if {![dict exists $::lengths "$class,$layer"]} {
    return 0.0
  }
  return [expr {[dict get $::lengths "$class,$layer"] / $::dbu_per_mm}]
}
puts "database $database"
set header [format "%-30s %7s" class nets]
foreach layer $layers {
  append header [format " %9s" $layer]
}
puts "$header [format {%9s %6s} total share]"
set grand 0.0
foreach layer $layers {
  set grand [expr {$grand + [length_mm total $layer]}]
}
foreach class [concat $class_order total] {
  set count [expr {$class eq "total" ? $routed_nets : ([dict exists $net_counts $class] ? [dict get $net_counts $class] : 0)}]
  set line [format "%-30s %7d" $class $count]
  set sum 0.0
  foreach layer $layers {
    set mm [length_mm $class $layer]
    set sum [expr {$sum + $mm}]
    append line [format " %9.1f" $mm]
  }
  puts "$line [format {%9.1f %5.1f%%} $sum [expr {100.0 * $sum / $grand}]]"
}
set signal_layers 0.0
foreach layer {met1 met2 met3 met4} {
  set signal_layers [expr {$signal_layers + [length_mm total $layer]}]
}
puts [format "met1 to met4: %.1f um" [expr {$signal_layers * 1000.0}]]
puts "WIRE BY CLASS DONE"
