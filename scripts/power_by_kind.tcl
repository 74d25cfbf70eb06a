set root_gate_pattern {^u_gate_(capture|detector|process)\M}
set kind_order {logic registers {clock gates} {clock tree} {repair buffers} {repair inverters} {hold buffers}
  {port buffers} other {fill and tap}}
set group_order {clock sequential combinational}
set problems {}

proc miss {text} {
  lappend ::problems $text
  puts "MISS $text"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set scene [sta::cmd_scene]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ACTIVITY
# The driver pin record that the idle power run wrote from the simulator's
# net record, so that every pin gets the rate and duty that it annotated
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
with_output_to_variable text {
  report_activity_annotation
}
if {![regexp -line {^saif\s+(\d+)$} $text -> annotated] || $annotated == 0} {
  miss "no pin took its activity from $::env(ACTIVITY)"
}

# ENGINE GROUPS
proc power_rows {text} {
  set number {([-+0-9.eE]+)}
  set rows {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {[regexp -line "^$group +$number +$number +$number +$number +" $text -> internal switching leakage total]} {
      dict set rows $group [list $internal $switching $leakage $total]
    }
  }
  return $rows
}

with_output_to_variable text {
  report_power -digits 6
}
set file [open $::env(OUT)/power.txt w]
puts $file $text
close $file
set engine [power_rows $text]
if {[dict size $engine] != 6} {
  error "the power report lacks some of its group rows"
}

# Standard-cell power is the total less the macro and pad rows
proc cell_total {rows} {
  set cells {}
  foreach total [dict get $rows Total] macro [dict get $rows Macro] pad [dict get $rows Pad] {
    lappend cells [expr {$total - $macro - $pad}]
  }
  return $cells
}

set reference_mw ""
if {![file readable $::env(REFERENCE)]} {
  miss "no reference power report at $::env(REFERENCE)"
} else {
  set file [open $::env(REFERENCE)]
  set reference [power_rows [read $file]]
  close $file
  if {[dict size $reference] != 6} {
    miss "the reference power report $::env(REFERENCE) lacks some of its group rows"
  } else {
    set reference_mw [expr {[lindex [cell_total $reference] 3] * 1e3}]
  }
}

# CLOCK NETS
# Each clock is followed from its source port through buffers, inverters and
# clock gates. A net's domain is the root gate that it lies behind, else its
# clock.
proc output_pin {instance} {
  return [lindex [get_pins -quiet -of_objects $instance -filter "direction == output"] 0]
}

# An open pin gives the net NULL
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc net_driver {net} {
  set pin [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$pin ne ""} {
    return $pin
  }
  return [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
}

set root_gates {}
foreach instance [get_cells *] {
  if {[regexp $root_gate_pattern [get_full_name $instance] -> domain] && [get_property $instance is_clock_gate]} {
    dict set root_gates [get_full_name $instance] $domain
  }
}
if {[dict size $root_gates] != 3} {
  miss "expected three root clock gates, found [dict keys $root_gates]"
}

set clock_nets {}
set queue {}
# A port source is looked up in the database, because the timer gives no net
# of a top-level pin
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      set net [get_nets [[$port getNet] getName]]
    } else {
      set net [pin_net $source]
    }
    if {$net eq ""} {
      miss "clock [get_name $clock] has no net at its source"
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $clock_nets $name]} {
      dict set clock_nets $name [list domain [get_name $clock] previous {} gate {}]
      lappend queue $net
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set domain [dict get $clock_nets [get_full_name $net] domain]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    set gate {}
    if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
      set next [output_pin $instance]
    } elseif {[get_property $instance is_clock_gate] && [get_property $pin is_clock]} {
      set next [output_pin $instance]
      set gate $name
    } else {
      continue
    }
    if {$next eq ""} {
      continue
    }
    set below [pin_net $next]
    if {$below eq "" || [dict exists $clock_nets [get_full_name $below]]} {
      continue
    }
    set below_domain [expr {[dict exists $root_gates $gate] ? [dict get $root_gates $gate] : $domain}]
    dict set clock_nets [get_full_name $below] [list domain $below_domain previous [get_full_name $net] gate $gate]
    lappend queue $below
  }
}

# Levels: the nets from the port to the root gates, the trunk (root gate
# outputs and the nets of the first buffers below them) and the leaves
dict for {name record} $clock_nets {
  dict set clock_nets $name level leaves
}
dict for {name record} $clock_nets {
  if {![dict exists $root_gates [dict get $record gate]]} {
    continue
  }
  dict set clock_nets $name level trunk
  set previous [dict get $record previous]
  while {$previous ne ""} {
    dict set clock_nets $previous level root
    set previous [dict get $clock_nets $previous previous]
  }
}
dict for {name record} $clock_nets {
  set previous [dict get $record previous]
  if {$previous ne "" && [dict get $record gate] eq "" && [dict exists $root_gates [dict get $clock_nets $previous gate]]} {
    dict set clock_nets $name level trunk
  }
}

proc clock_row {record} {
  set domain [dict get $record domain]
  switch [dict get $record level] {
    root {
      return "clk to root gates"
    }
    trunk {
      return trunk
    }
  }
  if {$domain in [dict values $::root_gates]} {
    return "leaves $domain"
  }
  if {$domain eq "clk"} {
    return "leaves always-on"
  }
  return "$domain tree"
}

# KINDS
# The SRAMs count among the registers of the timer
set registers {}
foreach instance [all_registers -cells] {
  if {![get_property $instance is_macro] && ![get_property $instance is_memory]} {
    dict set registers [get_full_name $instance] $instance
  }
}

proc clock_input {instance} {
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    set net [pin_net $pin]
    if {$net ne "" && [dict exists $::clock_nets [get_full_name $net]]} {
      return [get_full_name $net]
    }
  }
  return ""
}

# Names are those that the flow's repair, hold repair and port buffering give
proc own_kind {instance master} {
  set name [get_full_name $instance]
  if {[regexp {__(tapvpwrvgnd|fill)_} $master]} {
    return {fill and tap}
  }
  if {[regexp {__(decap|diode|conb)_} $master]} {
    return other
  }
  if {[get_property $instance is_clock_gate]} {
    return {clock gates}
  }
  if {[dict exists $::registers $name]} {
    return registers
  }
  set buffer [get_property $instance is_buffer]
  set inverter [get_property $instance is_inverter]
  if {($buffer || $inverter) && [clock_input $instance] ne ""} {
    return {clock tree}
  }
  if {[regexp {^hold\d+$} $name]} {
    return {hold buffers}
  }
  if {[regexp {^(input|output)\d+$|^scan_out_buffer_\d+$} $name]} {
    return {port buffers}
  }
  if {[regexp {^[a-z_]+\d+$} $name]} {
    if {$buffer} {
      return {repair buffers}
    }
    if {$inverter} {
      return {repair inverters}
    }
  }
  return logic
}

set given_kinds {}
if {$::env(KINDS) ne "-"} {
  if {![file readable $::env(KINDS)]} {
    miss "no kind list at $::env(KINDS)"
  } else {
    set file [open $::env(KINDS)]
    gets $file header
    set columns [split [string map {\" {}} [string trim $header]] ,]
    set name_column [lsearch -exact $columns instance]
    set kind_column [lsearch -exact $columns kind]
    if {$name_column < 0 || $kind_column < 0} {
      miss "the kind list $::env(KINDS) has no instance or kind column"
    }
    set unparsed 0
    while {$name_column >= 0 && $kind_column >= 0 && [gets $file line] >= 0} {
      if {[string trim $line] eq ""} {
        continue
      }
      set fields [split [string map {\" {}} [string trim $line]] ,]
      set name [lindex $fields $name_column]
      set kind [lindex $fields $kind_column]
      if {[llength $fields] != [llength $columns] || $name eq "" || $kind eq ""} {
        incr unparsed
        continue
      }
      dict set given_kinds [plain $name] $kind
    }
    close $file
    if {$unparsed > 0} {
      miss "$unparsed lines of $::env(KINDS) were not understood"
    }
  }
}

# INSTANCES
proc add {table key values} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key [lrepeat [llength $values] 0.0]
  }
  dict set sums $key [lmap sum [dict get $sums $key] value $values {expr {$sum + $value}}]
}

set sums {}
set group_sums {}
set group_parts {}
set fill_count 0
set fill_area 0.0
set instances {}
set kinds_file [open $::env(OUT)/kinds.csv w]
puts $kinds_file "instance,kind"
set listing [open $::env(OUT)/instances.tsv w]
puts $listing "instance\tmaster\tkind\tgroup\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tclock_net"
set unlisted {}
foreach instance [get_cells *] {
  set name [plain [get_full_name $instance]]
  set master [get_property $instance ref_name]
  set db_master [[ord::get_db] findMaster $master]
  set area [expr {double([$db_master getWidth]) * [$db_master getHeight] / $dbu / $dbu}]
  set library_cell [get_property $instance liberty_cell]
  set own [own_kind $instance $master]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    set own macro
  }
  puts $kinds_file "$name,$own"
  set kind $own
  if {$::env(KINDS) ne "-"} {
    if {[dict exists $given_kinds $name]} {
      if {$kind ne "macro"} {
        set kind [dict get $given_kinds $name]
      }
      dict unset given_kinds $name
    } elseif {$kind ni {macro {fill and tap}}} {
      lappend unlisted $name
    }
  }

  # The engine's group: macros, then cells whose every output is a clock pin,
  # then cells with sequential parts. A cell with no output, such as a fill
  # or tap cell, falls in the clock group, and its area is shown apart.
  set power {0.0 0.0 0.0 0.0}
  set group none
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  if {$library_cell ne ""} {
    set power [lmap value [lrange [sta::instance_power $instance $scene] 0 3] {expr {$value * 1e3}}]
    if {$kind eq "macro"} {
      set group macro
    } else {
      set group clock
      foreach pin $outputs {
        if {[get_property $pin clocks] eq ""} {
          set group [expr {[dict exists $registers [get_full_name $instance]] ? "sequential" : "combinational"}]
          break
        }
      }
    }
  }
  set area_group [expr {[llength $outputs] == 0 ? "none" : $group}]
  set clock_net ""
  if {$kind ne "macro"} {
    set output [output_pin $instance]
    set net [expr {$output eq "" ? "" : [pin_net $output]}]
    if {$net ne "" && [dict exists $clock_nets [get_full_name $net]]} {
      set clock_net [get_full_name $net]
    } else {
      set clock_net [clock_input $instance]
    }
  }
  dict set instances $name [list $own $group $power $clock_net]
  add sums $kind [list 1 $area {*}$power]
  add group_parts [list $kind $group] [list 0.0 [lindex $power 3]]
  add group_parts [list $kind $area_group] [list $area 0.0]
  add group_sums $group $power
  if {[regexp {__(tapvpwrvgnd|fill)_} $master]} {
    incr fill_count
    set fill_area [expr {$fill_area + $area}]
  }
  puts $listing [join [list $name $master $kind $group [format %.4f $area] {*}[lmap value $power {format %.6g $value}] \
    [plain $clock_net]] \t]
}
close $listing
close $kinds_file
if {[llength $unlisted] > 0} {
  miss "[llength $unlisted] instances have no kind in $::env(KINDS), such as [lrange $unlisted 0 4]"
}
if {[dict size $given_kinds] > 0} {
  miss "[dict size $given_kinds] names in $::env(KINDS) are not instances of the layout, such as [lrange [dict keys $given_kinds] 0 4]"
}

# The rule above must give the engine's own groups
foreach {group row} {clock Clock sequential Sequential combinational Combinational macro Macro} {
  set engine_mw [expr {[lindex [dict get $engine $row] 3] * 1e3}]
  set summed_mw [expr {[dict exists $group_sums $group] ? [lindex [dict get $group_sums $group] 3] : 0.0}]
  if {abs($engine_mw - $summed_mw) > 1e-4 * max(abs($engine_mw), 1e-3)} {
    miss [format "the %s group sums to %.4f mW over instances, and the engine reports %.4f mW" $group $summed_mw \
      $engine_mw]
  }
}
set cells_mw [expr {[lindex [cell_total $engine] 3] * 1e3}]
if {$reference_mw ne "" && abs($cells_mw - $reference_mw) > 1e-4 * $reference_mw} {
  miss [format "standard-cell power is %.4f mW here and %.4f mW in the reference" $cells_mw $reference_mw]
}

# CLOCK NET POWER
# A net's switching power is its driver's, split between wire and pin
# capacitance. The engine charges a net driven by a port to no instance, so
# its power is worked out at the energy per transition and unit of
# capacitance that the buffers show, and kept out of the totals.
set net_listing [open $::env(OUT)/clock_nets.tsv w]
puts $net_listing "net\tlevel\tdomain\tdriver\twire_pf\tpin_pf\ttransitions_per_s\twire_mw\tpin_mw\tcharged"
set energy_ratios {}
set port_nets {}
set net_rows {}
dict for {name record} $clock_nets {
  set net [get_nets $name]
  set wire [sta::Net_wire_capacitance $net $scene max]
  set pin_load [sta::Net_pin_capacitance $net $scene max]
  set driver [net_driver $net]
  set density [lindex [get_property $driver activity] 0]
  if {[get_ports -quiet [get_full_name $driver]] ne ""} {
    lappend port_nets [list $name $record $wire $pin_load $density]
    continue
  }
  set owner [plain [get_full_name [get_cells -of_objects $driver]]]
  set switching [lindex [dict get $instances $owner] 2 1]
  if {$density > 0 && $wire + $pin_load > 0} {
    lappend energy_ratios [expr {$switching * 1e-3 / (($wire + $pin_load) * 1e-12 * $density)}]
  }
  lappend net_rows [list $name $record $owner $wire $pin_load $density $switching yes]
}
set energy_ratios [lsort -real $energy_ratios]
if {[llength $energy_ratios] == 0} {
  miss "no clock net shows switching power"
  set energy_ratio 0.0
} else {
  set energy_ratio [lindex $energy_ratios [expr {[llength $energy_ratios] / 2}]]
  set spread [expr {([lindex $energy_ratios end] - [lindex $energy_ratios 0]) / $energy_ratio}]
  if {$spread > 0.02} {
    miss [format "switching power per unit of C and rate spreads by %.1f%% over the clock nets" [expr {100 * $spread}]]
  }
}
foreach port_net $port_nets {
  lassign $port_net name record wire pin_load density
  set switching [expr {$energy_ratio * ($wire + $pin_load) * 1e-12 * $density * 1e3}]
  lappend net_rows [list $name $record [plain [get_full_name [net_driver [get_nets $name]]]] $wire $pin_load $density \
    $switching no]
}

set clock_rows {}
foreach row $net_rows {
  lassign $row name record owner wire pin_load density switching charged
  set wire_mw [expr {$wire + $pin_load > 0 ? $switching * $wire / ($wire + $pin_load) : 0.0}]
  set pin_mw [expr {$switching - $wire_mw}]
  set key [clock_row $record]
  if {$charged eq "yes"} {
    add clock_rows $key [list 1 $wire_mw $pin_mw 0.0 0.0 0.0 0.0]
  } else {
    add clock_rows $key [list 1 0.0 0.0 0.0 0.0 0.0 $switching]
  }
  puts $net_listing [join [list [plain $name] [dict get $record level] [dict get $record domain] $owner \
    [format %.5f [expr {$wire * 1e12}]] [format %.5f [expr {$pin_load * 1e12}]] [format %.6g $density] \
    [format %.6g $wire_mw] [format %.6g $pin_mw] $charged] \t]
}
close $net_listing

# Internal power of the cells that drive clock nets, by their own kinds
dict for {name values} $instances {
  lassign $values own group power clock_net
  if {$clock_net eq "" || $own ni {{clock tree} {clock gates}}} {
    continue
  }
  set column [expr {$own eq "clock tree" ? 3 : 4}]
  set values [lrepeat 7 0.0]
  lset values $column [lindex $power 0]
  add clock_rows [clock_row [dict get $clock_nets $clock_net]] $values
}

# FLOP CLOCK PINS
# With every other pin of the registers held still, their internal power is
# that of the clock pin alone. This changes the activity, so it comes last.
set still {}
foreach instance [dict values $registers] {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![get_property $pin is_clock] && [get_property $pin direction] in {input output}} {
      lappend still $pin
    }
  }
}
set_power_activity -pins $still -density 0 -duty 0.5
if {[lindex [get_property [lindex $still 0] activity] 0] != 0} {
  miss "the register pins could not be held still"
}

# Spare flops have their clock pin tied to a constant, so they have no clock
# pin power and no row.
source [file join [file dirname [info script]] .. flow layout_queries.tcl]
set tied_registers 0
foreach instance [dict values $registers] {
  set internal [expr {[lindex [sta::instance_power $instance $scene] 0] * 1e3}]
  set clock_net [clock_input $instance]
  if {$clock_net eq "" && [tied_clock [sta::sta_to_db_inst $instance]]} {
    incr tied_registers
    continue
  }
  if {$clock_net eq ""} {
    miss "register [get_full_name $instance] is on no clock net"
    continue
  }
  add clock_rows [clock_row [dict get $clock_nets $clock_net]] [list 0 0.0 0.0 0.0 0.0 $internal 0.0]
}

# REPORT
# Kinds of a given list keep its own names, and are ordered as the own kinds
# where they match one of them, singular or plural
proc kind_rank {kind} {
  foreach name [list $kind ${kind}s] {
    set index [lsearch -exact $::kind_order $name]
    if {$index >= 0} {
      return [format %02d $index]
    }
  }
  return "[llength $::kind_order] $kind"
}

set kinds {}
foreach kind [dict keys $sums] {
  if {$kind ne "macro"} {
    lappend kinds [list [kind_rank $kind] $kind]
  }
}
set kinds [lmap pair [lsort -index 0 $kinds] {lindex $pair 1}]
set cell_sums [list 0 0.0 0.0 0.0 0.0 0.0]
set cell_groups {}
foreach kind $kinds {
  if {[dict exists $sums $kind]} {
    set cell_sums [lmap sum $cell_sums value [dict get $sums $kind] {expr {$sum + $value}}]
  }
  foreach group [concat $group_order none] {
    if {[dict exists $group_parts [list $kind $group]]} {
      add cell_groups $group [dict get $group_parts [list $kind $group]]
    }
  }
}

# Returns the sums of a kind, or of every standard cell for "all"
proc kind_sums {kind} {
  if {$kind eq "all"} {
    return $::cell_sums
  }
  if {[dict exists $::sums $kind]} {
    return [dict get $::sums $kind]
  }
  return [list 0 0.0 0.0 0.0 0.0 0.0]
}

# Returns the area and the power of a kind in each group, with the area of
# cells that have no output under "none"
proc kind_groups {kind} {
  set values {}
  foreach group [concat $::group_order none] {
    if {$kind eq "all"} {
      set key $group
      set table $::cell_groups
    } else {
      set key [list $kind $group]
      set table $::group_parts
    }
    lappend values [expr {[dict exists $table $key] ? [dict get $table $key] : {0.0 0.0}}]
  }
  return $values
}

set report [open $::env(OUT)/report.txt w]
puts $report "Standard-cell power in mW by kind, on the workload's activity"
puts $report [format "%-18s %7s %10s %10s %10s %10s %7s %10s %10s %13s" kind cells internal switching leakage total \
  share clock sequential combinational]
foreach kind [concat $kinds all] {
  lassign [kind_sums $kind] count area internal switching leakage total
  set groups [lmap pair [lrange [kind_groups $kind] 0 2] {lindex $pair 1}]
  set share [expr {[lindex $cell_sums 5] > 0 ? 100.0 * $total / [lindex $cell_sums 5] : 0.0}]
  puts $report [format "%-18s %7.0f %10.4f %10.4f %10.4f %10.4f %6.2f%% %10.4f %10.4f %13.4f" \
    [expr {$kind eq "all" ? "standard cells" : $kind}] $count $internal $switching $leakage $total $share {*}$groups]
}
if {[dict exists $sums macro]} {
  lassign [dict get $sums macro] count area internal switching leakage total
  puts $report [format "%-18s %7.0f %10.4f %10.4f %10.4f %10.4f" macros $count $internal $switching $leakage $total]
}

puts $report ""
puts $report "Rows of the power report in mW"
foreach row {Clock Sequential Combinational Macro Total} {
  puts $report [format "%-18s %10.4f %10.4f %10.4f %10.4f" $row {*}[lmap value [dict get $engine $row] {
    expr {$value * 1e3}
  }]]
}
puts $report [format "%-18s %43.4f" "standard cells" $cells_mw]
if {$reference_mw ne ""} {
  puts $report [format "%-18s %43.4f" "reference" $reference_mw]
}

puts $report ""
puts $report "Cell area in um^2 by kind, from the LEF outlines"
puts $report [format "%-18s %7s %12s %7s %12s %12s %13s %12s" kind cells area share clock sequential combinational \
  "no output"]
foreach kind [concat $kinds all] {
  lassign [kind_sums $kind] count area
  set groups [lmap pair [kind_groups $kind] {lindex $pair 0}]
  set share [expr {[lindex $cell_sums 1] > 0 ? 100.0 * $area / [lindex $cell_sums 1] : 0.0}]
  puts $report [format "%-18s %7.0f %12.1f %6.2f%% %12.1f %12.1f %13.1f %12.1f" \
    [expr {$kind eq "all" ? "standard cells" : $kind}] $count $area $share {*}$groups]
}
puts $report [format "%-18s %7.0f %12.1f" "less fill and tap" [expr {[lindex $cell_sums 0] - $fill_count}] \
  [expr {[lindex $cell_sums 1] - $fill_area}]]
if {[dict exists $sums macro]} {
  lassign [dict get $sums macro] count area
  puts $report [format "%-18s %7.0f %12.1f" macros $count $area]
}

puts $report ""
puts $report "Clock network power in mW by net level"
puts $report [format "%-18s %6s %9s %9s %10s %10s %10s %10s %10s" level nets wire pins buffers gates "flop CLK" total \
  "port nets"]
set levels [dict keys $clock_rows]
set levels [concat [lsearch -all -inline -exact $levels "clk to root gates"] [lsearch -all -inline -exact $levels trunk] \
  [lsort [lsearch -all -inline -glob $levels "leaves *"]] [lsort [lsearch -all -inline -glob $levels "* tree"]]]
if {[llength $levels] != [dict size $clock_rows]} {
  miss "clock rows [dict keys $clock_rows] do not all have a place in the table"
}
set clock_total [lrepeat 7 0.0]
foreach level [concat $levels all] {
  if {$level eq "all"} {
    set values $clock_total
  } else {
    set values [dict get $clock_rows $level]
    set clock_total [lmap sum $clock_total value $values {expr {$sum + $value}}]
  }
  lassign $values nets wire pins buffers gates flops uncharged
  puts $report [format "%-18s %6.0f %9.4f %9.4f %10.4f %10.4f %10.4f %10.4f %10.4f" $level $nets $wire $pins $buffers \
    $gates $flops [expr {$wire + $pins + $buffers + $gates + $flops}] $uncharged]
}
puts $report "$tied_registers registers with the clock pin tied (spare flops) are left out"

puts $report ""
if {[llength $problems] == 0} {
  puts $report "POWER BY KIND PASS"
} else {
  foreach problem $problems {
    puts $report "MISS $problem"
  }
  puts $report "POWER BY KIND FAIL: [lindex $problems 0]"
}
close $report
set file [open $::env(OUT)/report.txt]
puts [read -nonewline $file]
close $file
