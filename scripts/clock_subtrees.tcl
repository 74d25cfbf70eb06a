# CLOCK SUBTREES
# The clock network of one database, read subtree by subtree: the root of
# each clock port (the nets from the port down to the first clock gates)
# and each clock gate (the nets below it down to the sinks or the next
# gate). For each it
# gives the sinks, the buffers, the leaf buffers (a buffer or inverter that
# drives a sink), the clock wire, the power of its cells at the workload
# activity and the box of its sinks. Each leaf is also put in one area class,
# by its sinks: "SRAM clock pins" if it drives one, else "sequencer region"
# if the centre of its sinks lies in the sequencer's box beside the APB
# registers, else "reach groups" if that centre lies within 20 um of a reach
# spare group, else "rest of column".
#
# Wire: the routed length where the database has wires, and on every
# database the rectilinear spanning tree over each net's pins, which reads
# the same at every stage. Power: the tree's cells (buffers, inverters and
# clock gates) at the typical corner, on the given SPEF or, without one, on
# the placement estimate that the flow uses after the tree.
#
# Environment: DATABASE (.odb), OUT (folder), ACTIVITY (a SAIF of the
# workload run) and SCOPE (its instance path), SPEF (optional), LIB_FILES
# (typical), SDC, REACH_BOXES (optional: a file of boxes in um, one
# "x0 y0 x1 y1" a line, used in place of the database's own reach groups,
# so that a layout without them is read by the same areas).
set check_name "CLOCK SUBTREES"
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source $project_dir/flow/layout_queries.tcl
source $script_dir/layout_image.tcl

set out [setting OUT ""]
set activity [setting ACTIVITY ""]
set scope [setting SCOPE brx_power_tb/bench/dut]
set spef [setting SPEF ""]
set reach_file [setting REACH_BOXES ""]
if {$out eq ""} {
  fail "no OUT given"
}
if {$activity eq "" || ![file isfile $activity] || [file size $activity] == 0} {
  fail "no activity file at '$activity'"
}
file mkdir $out
set dbu [$block getDbUnitsPerMicron]
set reach_um 20.0

# PARASITICS AND ACTIVITY
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  if {![file isfile $spef] || [file size $spef] == 0} {
    fail "no SPEF at $spef"
  }
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  source [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd]/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_saif -scope $scope $activity
with_output_to_variable text {
  report_activity_annotation
}
if {![regexp -line {^saif\s+(\d+)$} $text -> annotated] || $annotated == 0} {
  fail "no pin took its activity from $activity"
}
set scene [sta::cmd_scene]

# TRACE
# The flow's trace from the clock ports gives each tree cell and sink its
# driver. A net's subtree is that of its driver's output: the port's root,
# the gate itself, or for a buffer or inverter the subtree it sits in.
if {[catch {clock_tree_cells sink_clocks drivers} cell_clocks]} {
  fail "the trace stopped: $cell_clocks"
}
if {[dict size $sink_clocks] == 0} {
  fail "the trace from the clock ports reached no sink"
}
proc is_gate {name} {
  return [[[$::block findInst $name] getMaster] isSequential]
}
# The subtree and the net below a driver
set below [dict create]
proc below {driver} {
  if {[dict exists $::below $driver]} {
    return [dict get $::below $driver]
  }
  if {[lindex $driver 0] eq "port" && [llength $driver] == 2} {
    set port [$::block findBTerm [lindex $driver 1]]
    set result [list "root [lindex $driver 1]" [[$port getNet] getName]]
  } else {
    set inst [$::block findInst $driver]
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
      }
    }
    set owner [expr {[is_gate $driver] ? $driver : [lindex [below [dict get $::drivers $driver]] 0]}]
    set result [list $owner $net]
  }
  dict set ::below $driver $result
  return $result
}

set nets [dict create]
set cells [dict create]
set sinks [dict create]
set subtrees [dict create]
proc add_net {owner name} {
  if {$name ne "" && ![dict exists $::nets $name]} {
    dict set ::nets $name [dict create owner $owner net [$::block findNet $name] sinks {}]
  }
}
dict for {name clock} $cell_clocks {
  lassign [below [dict get $drivers $name]] parent input
  lassign [below $name] owner output
  set gate [is_gate $name]
  if {$gate} {
    dict set subtrees $name [dict create gate $name master [[[$block findInst $name] getMaster] getName] parent $parent]
  }
  if {[lindex [dict get $drivers $name] 0] eq "port"} {
    dict set subtrees $parent [dict create gate "" master "" parent ""]
    add_net $parent $input
  }
  dict set cells $name [dict create inst [$block findInst $name] owner $owner gate $gate input $input output $output]
  add_net $owner $output
}
dict for {pin clock} $sink_clocks {
  lassign [below [dict get $drivers $pin]] owner net
  if {[lindex [dict get $drivers $pin] 0] eq "port"} {
    dict set subtrees $owner [dict create gate "" master "" parent ""]
    add_net $owner $net
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  dict set sinks $pin [dict create net $net owner $owner macro [expr {[[$inst getMaster] getType] eq "BLOCK"}] inst $inst]
  set net_sinks [dict get $nets $net sinks]
  lappend net_sinks $pin
  dict set nets $net sinks $net_sinks
}

# WIRE
proc iterm_point {iterm} {
  if {[catch {$iterm getAvgXY} xy] || [lindex $xy 0] == 0} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $xy 1 2]
}

# Prim's tree over the pins, in um
proc spanning_um {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set distance [lrepeat $count 1e18]
  set used [lrepeat $count 0]
  lset distance 0 0
  set total 0
  for {set round 0} {$round < $count} {incr round} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $used $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
        set best $i
      }
    }
    lset used $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $used $i]} {
        continue
      }
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
      }
    }
  }
  return [expr {double($total) / $::dbu}]
}

set routed_nets 0
dict for {name record} $nets {
  set net [dict get $record net]
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend points [iterm_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set pin_box [$bterm getBBox]
    lappend points [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set wire [$net getWire]
  set routed 0.0
  if {$wire ne "NULL"} {
    set routed [expr {double([$wire getLength]) / $dbu}]
    incr routed_nets
  }
  dict set nets $name spanning [spanning_um $points]
  dict set nets $name routed $routed
}
set is_routed [expr {$routed_nets > 0}]

# POWER
proc power_mw {inst_name} {
  set instance [get_cells -quiet [string map {\\ {}} $inst_name]]
  if {$instance eq ""} {
    set instance [get_cells -quiet $inst_name]
  }
  if {$instance eq ""} {
    fail "the timer has no instance $inst_name"
  }
  return [lmap value [lrange [sta::instance_power $instance $::scene] 0 3] {expr {$value * 1e3}}]
}

# REACH AREAS
set reach_boxes {}
if {$reach_file ne ""} {
  if {![file isfile $reach_file]} {
    fail "no reach box file at $reach_file"
  }
  set file [open $reach_file]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
      fail "unparsed line in $reach_file: $line"
    }
    lappend reach_boxes $line
  }
  close $file
  set reach_source $reach_file
} else {
  set groups [group_boxes $block {^(spare_reach_[0-9]+)_}]
  dict for {group corners} $groups {
    lappend reach_boxes [lmap value $corners {expr {double($value) / $dbu}}]
  }
  set reach_source "the database's [dict size $groups] reach groups"
}
set file [open $out/reach_boxes.txt w]
foreach box $reach_boxes {
  puts $file [format "%.3f %.3f %.3f %.3f" {*}$box]
}
close $file

proc near_reach {x y} {
  foreach box $::reach_boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
    if {$dx + $dy <= $::reach_um} {
      return 1
    }
  }
  return 0
}

# SUBTREES AND LEAVES
lassign [sequencer_region] seq_x0 seq_y0 seq_x1 seq_y1
proc box_of {points} {
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach point $points {
    lassign $point x y
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc add_to {table_name key field value} {
  upvar 1 $table_name table
  if {![dict exists $table $key $field]} {
    dict set table $key $field 0
  }
  dict set table $key $field [expr {[dict get $table $key $field] + $value}]
}

set sums [dict create]
set classes [dict create]
foreach class {{SRAM clock pins} {sequencer region} {reach groups} {rest of column}} {
  foreach field {leaves sinks spanning routed power} {
    dict set classes $class $field 0
  }
}
foreach tree [dict keys $subtrees] {
  foreach field {sinks macro_sinks buffers leaves direct_sinks spanning routed power} {
    dict set sums $tree $field 0
  }
  dict set sums $tree points {}
}

set network_power {0.0 0.0 0.0 0.0}
dict for {inst_name record} $cells {
  set power [power_mw $inst_name]
  set network_power [lmap sum $network_power value $power {expr {$sum + $value}}]
  add_to sums [dict get $record owner] power [lindex $power 3]
  if {![dict get $record gate]} {
    add_to sums [dict get $record owner] buffers 1
  }
  dict set cells $inst_name power [lindex $power 3]
}
dict for {name record} $nets {
  add_to sums [dict get $record owner] spanning [dict get $record spanning]
  add_to sums [dict get $record owner] routed [dict get $record routed]
}
dict for {pin record} $sinks {
  set owner [dict get $record owner]
  add_to sums $owner sinks 1
  add_to sums $owner macro_sinks [dict get $record macro]
  set iterm [[dict get $record inst] findITerm [lindex [split $pin /] end]]
  dict set sums $owner points [concat [dict get $sums $owner points] [list [iterm_point $iterm]]]
}

set leaf_file [open $out/leaves.tsv w]
puts $leaf_file "leaf\tmaster\tsubtree\tclass\tx_um\ty_um\tsinks\tsrams\tbox_x0\tbox_y0\tbox_x1\tbox_y1\tspanning_um\trouted_um\tpower_mw"
set box_file [open $out/leaf_boxes.txt w]
set other_nets [dict create above 0 direct 0]
set other_wire [dict create above {spanning 0 routed 0} direct {spanning 0 routed 0}]
dict for {name record} $nets {
  set pins [dict get $record sinks]
  set driver ""
  dict for {inst_name cell} $cells {
    if {[dict get $cell output] eq $name} {
      set driver $inst_name
      break
    }
  }
  if {[llength $pins] == 0 || $driver eq "" || [dict get $cells $driver gate]} {
    set kind [expr {[llength $pins] == 0 ? "above" : "direct"}]
    if {[llength $pins] > 0} {
      add_to sums [dict get $record owner] direct_sinks [llength $pins]
    }
    dict incr other_nets $kind
    add_to other_wire $kind spanning [dict get $record spanning]
    add_to other_wire $kind routed [dict get $record routed]
    continue
  }
  set points {}
  set srams 0
  foreach pin $pins {
    set sink [dict get $sinks $pin]
    incr srams [dict get $sink macro]
    lappend points [iterm_point [[dict get $sink inst] findITerm [lindex [split $pin /] end]]]
  }
  set points_um [lmap point $points {lmap value $point {expr {double($value) / $dbu}}}]
  lassign [box_of $points_um] x0 y0 x1 y1
  set cx 0.0; set cy 0.0
  foreach point $points_um {
    set cx [expr {$cx + [lindex $point 0] / [llength $points_um]}]
    set cy [expr {$cy + [lindex $point 1] / [llength $points_um]}]
  }
  if {$srams > 0} {
    set class {SRAM clock pins}
  } elseif {$cx >= $seq_x0 && $cx <= $seq_x1 && $cy >= $seq_y0 && $cy <= $seq_y1} {
    set class {sequencer region}
  } elseif {[near_reach $cx $cy]} {
    set class {reach groups}
  } else {
    set class {rest of column}
  }
  set inst [dict get $cells $driver inst]
  lassign [$inst getLocation] lx ly
  set power [dict get $cells $driver power]
  add_to sums [dict get $record owner] leaves 1
  foreach {field value} [list leaves 1 sinks [llength $pins] spanning [dict get $record spanning] \
      routed [dict get $record routed] power $power] {
    add_to classes $class $field $value
  }
  puts $leaf_file [join [list $driver [[$inst getMaster] getName] [dict get $record owner] $class \
    [format %.2f [expr {double($lx) / $dbu}]] [format %.2f [expr {double($ly) / $dbu}]] [llength $pins] $srams \
    {*}[lmap value [list $x0 $y0 $x1 $y1] {format %.2f $value}] [format %.1f [dict get $record spanning]] \
    [format %.1f [dict get $record routed]] [format %.5f $power]] \t]
  puts $box_file [format "%.2f %.2f %.2f %.2f %.2f %.2f %s" $x0 $y0 $x1 $y1 [expr {double($lx) / $dbu}] \
    [expr {double($ly) / $dbu}] [string map {" " _} $class]]
}
close $leaf_file
close $box_file

# TREE CELLS
# Every buffer, inverter and gate of the tree, with its fanout and its
# output net's wire
set cell_file [open $out/tree_cells.tsv w]
puts $cell_file "cell\tmaster\tsubtree\tleaf\tx_um\ty_um\tloads\tsinks\tspanning_um\trouted_um\tpower_mw"
dict for {inst_name record} $cells {
  set inst [dict get $record inst]
  set output [dict get $record output]
  set loads 0
  set net_sinks 0
  set spanning 0.0
  set routed 0.0
  if {$output ne "" && [dict exists $nets $output]} {
    set net [dict get $nets $output net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set net_sinks [llength [dict get $nets $output sinks]]
    set spanning [dict get $nets $output spanning]
    set routed [dict get $nets $output routed]
  }
  lassign [$inst getLocation] lx ly
  puts $cell_file [join [list $inst_name [[$inst getMaster] getName] [dict get $record owner] \
    [expr {$net_sinks > 0 && ![dict get $record gate]}] [format %.2f [expr {double($lx) / $dbu}]] \
    [format %.2f [expr {double($ly) / $dbu}]] $loads $net_sinks [format %.1f $spanning] [format %.1f $routed] \
    [format %.5f [dict get $record power]]] \t]
}
close $cell_file

# SINK SLEW
# The worst slew at a sink, at the corner of the libraries read
set worst_slew 0.0
set worst_sink ""
dict for {pin record} $sinks {
  set timer_pin [get_pins -quiet [string map {\\ {}} $pin]]
  if {$timer_pin eq ""} {
    fail "the timer has no pin $pin"
  }
  set slew [get_property $timer_pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_sink $pin
  }
}

# STANDARD-CELL POWER
with_output_to_variable text {
  report_power -digits 6
}
set number {([-+0-9.eE]+)}
set rows {}
foreach group {Macro Pad Total} {
  if {![regexp -line "^$group +$number +$number +$number +$number +" $text -> internal switching leakage total]} {
    fail "the power report has no $group row"
  }
  dict set rows $group $total
}
set cell_mw [expr {([dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]) * 1e3}]

# REPORT
set report [open $out/summary.txt w]
proc say {text} {
  puts $::report $text
  puts $text
}
set flops 0
set macro_pins 0
dict for {pin record} $sinks {
  if {[dict get $record macro]} {
    incr macro_pins
  } else {
    incr flops
  }
}
set buffers 0
set gates 0
set by_master [dict create]
dict for {inst_name record} $cells {
  if {[dict get $record gate]} {
    incr gates
  } else {
    incr buffers
    dict incr by_master [[[dict get $record inst] getMaster] getName]
  }
}
set leaves 0
set leaf_power 0
set leaf_spanning 0
set leaf_routed 0
dict for {class record} $classes {
  incr leaves [dict get $record leaves]
  set leaf_power [expr {$leaf_power + [dict get $record power]}]
  set leaf_spanning [expr {$leaf_spanning + [dict get $record spanning]}]
  set leaf_routed [expr {$leaf_routed + [dict get $record routed]}]
}
set total_spanning 0
set total_routed 0
dict for {name record} $nets {
  set total_spanning [expr {$total_spanning + [dict get $record spanning]}]
  set total_routed [expr {$total_routed + [dict get $record routed]}]
}
say "database $database"
say "parasitics $parasitics; activity $activity ($annotated pins annotated); reach areas from $reach_source"
say [format "%-36s %10d" "sinks (flop clock pins)" $flops]
say [format "%-36s %10d" "sinks (SRAM clock pins)" $macro_pins]
say [format "%-36s %10d" "clock gates" $gates]
say [format "%-36s %10d" "buffers and inverters" $buffers]
say [format "%-36s %10d" "leaf buffers" $leaves]
say [format "%-36s %10.1f" "clock wire, spanning tree (um)" $total_spanning]
say [format "%-36s %10.1f" "leaf nets, spanning tree (um)" $leaf_spanning]
say [format "%-36s %10.1f" "clock wire, routed (um)" $total_routed]
say [format "%-36s %10.1f" "leaf nets, routed (um)" $leaf_routed]
say [format "%-36s %10.1f" "worst sink slew (ps)" [expr {$worst_slew * 1e3}]]
say [format "%-36s %10.4f" "clock network power (mW)" [lindex $network_power 3]]
say [format "%-36s %10.4f" "clock network internal (mW)" [lindex $network_power 0]]
say [format "%-36s %10.4f" "clock network switching (mW)" [lindex $network_power 1]]
say [format "%-36s %10.4f" "clock network leakage (mW)" [lindex $network_power 2]]
say [format "%-36s %10.4f" "leaf buffers' power (mW)" $leaf_power]
say [format "%-36s %10.4f" "other tree cells' power (mW)" [expr {[lindex $network_power 3] - $leaf_power}]]
foreach master [lsort [dict keys $by_master]] {
  say [format "%-36s %10d" "buffers [string map {sky130_fd_sc_hd__ {}} $master]" [dict get $by_master $master]]
}
say [format "%-36s %10.4f" "standard-cell power (mW)" $cell_mw]
say ""
say "subtree\tmaster\tparent\tsinks\tsrams\tbuffers\tleaves\tdirect_sinks\tspanning_um\trouted_um\tpower_mw\tbox_x0\tbox_y0\tbox_x1\tbox_y1\tgate_to_centre_um"
foreach tree [lsort [dict keys $subtrees]] {
  set record [dict get $subtrees $tree]
  set sum [dict get $sums $tree]
  set points_um [lmap point [dict get $sum points] {lmap value $point {expr {double($value) / $dbu}}}]
  set box [expr {[llength $points_um] ? [lmap value [box_of $points_um] {format %.1f $value}] : {- - - -}}]
  set distance -
  if {[dict get $record gate] ne "" && [llength $points_um]} {
    set cx 0.0; set cy 0.0
    foreach point $points_um {
      set cx [expr {$cx + [lindex $point 0] / [llength $points_um]}]
      set cy [expr {$cy + [lindex $point 1] / [llength $points_um]}]
    }
    lassign [[$block findInst [dict get $record gate]] getLocation] gx gy
    set distance [format %.1f [expr {abs(double($gx) / $dbu - $cx) + abs(double($gy) / $dbu - $cy)}]]
  }
  say [join [list $tree [expr {[dict get $record master] eq "" ? "-" : [dict get $record master]}] \
    [expr {[dict get $record parent] eq "" ? "-" : [dict get $record parent]}] \
    [dict get $sum sinks] [dict get $sum macro_sinks] [dict get $sum buffers] [dict get $sum leaves] \
    [dict get $sum direct_sinks] [format %.1f [dict get $sum spanning]] [format %.1f [dict get $sum routed]] \
    [format %.4f [dict get $sum power]] {*}$box $distance] \t]
}
say ""
say "class\tleaves\tsinks\tsinks_per_leaf\tspanning_um\trouted_um\tleaf_power_mw"
dict for {class record} $classes {
  set count [dict get $record leaves]
  say [join [list $class $count [dict get $record sinks] \
    [expr {$count ? [format %.1f [expr {double([dict get $record sinks]) / $count}]] : "-"}] \
    [format %.1f [dict get $record spanning]] [format %.1f [dict get $record routed]] \
    [format %.4f [dict get $record power]]] \t]
}
foreach {kind label} {direct "sinks on a clock gate or port net" above "nets above the leaves"} {
  say [join [list $label "[dict get $other_nets $kind] nets" - - [format %.1f [dict get $other_wire $kind spanning]] \
    [format %.1f [dict get $other_wire $kind routed]] -] \t]
}
close $report
puts "CLOCK SUBTREES DONE"
