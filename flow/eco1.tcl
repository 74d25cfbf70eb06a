# ECO 1 ON THE ROUTED 1.1 DATABASE
# The start cells stay where they are with their masters. The changed cones
# come from the patch that scripts/eco_cones.py plans, the new registers get
# a clock leaf of their own and join the pclk scan chain, and only the nets
# that the patch touched are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "no instance $name in the routed database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 981 "no net $name in the routed database"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set count [expr {double([llength $points])}]
  return [list \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count)}]]
}

# The first of the instances nearest the point
proc nearest {insts point} {
  set best ""
  foreach inst $insts {
    set here [distance [centre $inst] $point]
    if {$best eq "" || $here < $best} {
      set best $here
      set found $inst
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets whose pins change are routed again
set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# READINGS
# The pclk tree is traced from the clock's source port by connectivity: a
# cell whose clock pin is reached is a sink, any other cell passes the clock
# on through its outputs.
proc clock_tree {clock_name} {
  set port [get_property [get_clocks $clock_name] sources]
  set net [[$::block findBTerm [get_full_name $port]] getNet]
  set level 0
  set frontier [list $net]
  set tree_cells {}
  set leaf_cells {}
  set parents {}
  set sinks {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[$iterm isClocked] || [[$inst getMaster] getType] eq "BLOCK"} {
          lappend sinks $iterm
          dict set leaf_drivers [$net getName] 1
          continue
        }
        lappend tree_cells $inst
        dict set input_net_of [$inst getName] $net
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  foreach inst $tree_cells {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $leaf_drivers [[$output getNet] getName]]} {
        lappend leaf_cells $inst
        dict set parents [[dict get $input_net_of [$inst getName]] getName] [dict get $input_net_of [$inst getName]]
      }
    }
  }
  return [dict create cells $tree_cells leaves $leaf_cells parents $parents sinks $sinks]
}

set tree [clock_tree pclk]
set readings [open $report_dir/eco1_readings.txt w]
puts $readings "pclk tree: [llength [dict get $tree cells]] cells, [llength [dict get $tree leaves]] leaf buffers, [llength [dict get $tree sinks]] sinks"

# The 16 new registers sit as one cluster where the cones' routed inputs
# and the changed registers are, in the APB logic
set anchors {}
foreach connection $eco_connections {
  lassign $connection name pin value
  if {[$block findInst [odb_name $name]] ne "NULL"} {
    lappend anchors [centre [find_inst $name]]
  }
}
foreach gate $eco_gates {
  foreach {pin value} [lindex $gate 2] {
    lassign $value kind net_name
    if {$kind eq "routed"} {
      set driver [driver_of [find_net $net_name]]
      if {$driver ne "NULL"} {
        lappend anchors [centre [$driver getInst]]
      }
    }
  }
}
set cluster [mean_point $anchors]
puts $readings "cluster centre: [expr {[lindex $cluster 0] / 1000.0}] [expr {[lindex $cluster 1] / 1000.0}] um from [llength $anchors] routed cells"

# The leaf's parent is the branch one level above the leaves whose leaf
# buffers lie nearest the cluster
set parent_net ""
set nearest_leaf [nearest [dict get $tree leaves] $cluster]
foreach iterm [$nearest_leaf getITerms] {
  if {[$iterm isInputSignal]} {
    set parent_net [$iterm getNet]
  }
}
puts $readings "nearest pclk leaf: [$nearest_leaf getName] ([[$nearest_leaf getMaster] getName]), parent net [$parent_net getName]"

set reset_like {}
foreach register $eco_registers {
  lassign $register name master outputs reset_pin alike
  foreach other $alike {
    lappend reset_like [find_inst $other]
  }
}
set reset_source [nearest $reset_like $cluster]
set reset_net [[$reset_source findITerm [lindex [lindex $eco_registers 0] 3]] getNet]

# The pclk chain link whose ends lie nearest the cluster takes the new
# registers between them
set pclk_sinks [dict create]
foreach iterm [dict get $tree sinks] {
  dict set pclk_sinks [[$iterm getInst] getName] 1
}
set best ""
foreach name [dict keys $pclk_sinks] {
  set inst [$block findInst $name]
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    continue
  }
  set link_driver [driver_of [$scan_in getNet]]
  if {$link_driver eq "NULL" || ![dict exists $pclk_sinks [[$link_driver getInst] getName]]} {
    continue
  }
  set here [expr {[distance [centre $inst] $cluster] + [distance [centre [$link_driver getInst]] $cluster]}]
  if {$best eq "" || $here < $best} {
    set best $here
    set chain_to $inst
    set chain_from [$link_driver getInst]
  }
}
set scan_enable_net [[$chain_to findITerm SCE] getNet]
set chain_net [[$chain_to findITerm SCD] getNet]
puts $readings "scan link: [$chain_from getName] -> [$chain_to getName] on [$chain_net getName]"
puts $readings "reset branch: [$reset_net getName], [llength [net_loads $reset_net]] loads before"
puts $readings "scan enable branch: [$scan_enable_net getName], [llength [net_loads $scan_enable_net]] loads before"
puts $readings "clock parent: [$parent_net getName], [llength [net_loads $parent_net]] loads before"

# ROUTING RESOURCES
# The base flow's global-route settings and the trunks' layer range, whose
# nets carry their non-default rule in the database
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met1-met4
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
source $::env(TRUNK_LAYERS_TCL)

# Every start cell is locked until the ECO's placement is done
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# Fill cells within the window of the given points are taken out, to free
# sites for the new cells; fill is put back at the end
proc free_sites {points window} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [expr {[tcl::mathfunc::min {*}$xs] - $window}]
  set x_high [expr {[tcl::mathfunc::max {*}$xs] + $window}]
  set y_low [expr {[tcl::mathfunc::min {*}$ys] - $window}]
  set y_high [expr {[tcl::mathfunc::max {*}$ys] + $window}]
  set freed 0
  foreach filler [$::block getInsts] {
    if {[[$filler getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [centre $filler] x y
    if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
      continue
    }
    foreach point $points {
      if {abs($x - [lindex $point 0]) < $window && abs($y - [lindex $point 1]) < $window} {
        incr freed
        odb::dbInst_destroy $filler
        break
      }
    }
  }
  return $freed
}

# NEW CELLS
set new_cells {}
set scan_master_of [dict create \
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2 \
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4]

proc new_net {name} {
  set net [$::block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [odb_name $name]]
    $net setSigType SIGNAL
  }
  return $net
}

proc net_of {value} {
  lassign $value kind name
  if {$kind eq "new"} {
    return [new_net $name]
  }
  return [find_net $name]
}

proc place_new {inst point} {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

set registers {}
foreach register $eco_registers {
  lassign $register name master outputs reset_pin alike
  if {![dict exists $scan_master_of $master]} {
    utl::error FLW 982 "no scan flop for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master_of $master]] [odb_name $name]]
  place_new $inst $cluster
  foreach {pin net_name} $outputs {
    [$inst findITerm $pin] connect [new_net $net_name]
  }
  [$inst findITerm $reset_pin] connect $reset_net
  [$inst findITerm SCE] connect $scan_enable_net
  lappend registers $inst
  lappend new_cells $inst
}
touch $reset_net
touch $scan_enable_net

# CLUSTER
# The registers are legalized first, alone, so that they take the free sites
# nearest the cluster before the gates do
source $::env(FLOW_DIR)/padding.tcl
puts $readings "fill cells taken out for the registers: [free_sites [list $cluster] 100000]"

detailed_placement

set points [lmap inst $registers {centre $inst}]
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
puts $readings [format "registers legalized within %.1f by %.1f um" \
  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}] \
  [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]]
foreach inst $registers {
  $inst setPlacementStatus LOCKED
}

# CLOCK LEAVES
# Two buf_4 leaves of eight clock pins each, from the branch above the
# nearest leaf. Of every split of the registers into two sets of eight, the
# one whose larger wire length to the set's median point is least is kept,
# and each leaf sits at its set's median.
proc median_point {insts} {
  set xs [lsort -integer [lmap inst $insts {lindex [centre $inst] 0}]]
  set ys [lsort -integer [lmap inst $insts {lindex [centre $inst] 1}]]
  set middle [expr {[llength $insts] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc star_length {insts} {
  set point [median_point $insts]
  set length 0
  foreach inst $insts {
    incr length [distance [centre $inst] $point]
  }
  return $length
}

proc splits {items size} {
  if {$size == 0} {
    return [list {}]
  }
  if {[llength $items] < $size} {
    return {}
  }
  set first [lindex $items 0]
  set rest [lrange $items 1 end]
  set result {}
  foreach tail [splits $rest [expr {$size - 1}]] {
    lappend result [concat [list $first] $tail]
  }
  return [concat $result [splits $rest $size]]
}

set best ""
foreach group [splits [lrange $registers 1 end] 7] {
  set group [concat [list [lindex $registers 0]] $group]
  set other [lmap inst $registers {expr {[lsearch -exact $group $inst] < 0 ? $inst : [continue]}}]
  set cost [expr {max([star_length $group], [star_length $other])}]
  if {$best eq "" || $cost < $best} {
    set best $cost
    set halves [list $group $other]
  }
}
puts $readings [format "clock leaves: longer wire to a median %.1f um" [expr {$best / 1000.0}]]
set leaves {}
foreach half {0 1} group $halves {
  set leaf [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] clkbuf_eco1_pclk_$half]
  place_new $leaf [median_point $group]
  set leaf_net [new_net clknet_eco1_pclk_$half]
  [$leaf findITerm A] connect $parent_net
  [$leaf findITerm X] connect $leaf_net
  foreach inst $group {
    [$inst findITerm CLK] connect $leaf_net
  }
  touch $leaf_net
  lappend new_cells $leaf
  lappend leaves $leaf
}
touch $parent_net

# SCAN
# The new registers join the pclk chain between the two registers of the
# link found above, nearest first from its start
set order {}
set here [centre $chain_from]
set left $registers
while {[llength $left]} {
  set next [nearest $left $here]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set here [centre $next]
}
set previous $chain_net
foreach inst $order {
  [$inst findITerm SCD] connect $previous
  set previous [[$inst findITerm Q] getNet]
  touch $previous
}
[$chain_to findITerm SCD] disconnect
[$chain_to findITerm SCD] connect $previous
touch $chain_net


foreach gate $eco_gates {
  lassign $gate name master pins source
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  place_new $inst $cluster
  foreach {pin value} $pins {
    set net [net_of $value]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
}

# CONNECTIONS
# Changed registers leave their old data net, whose cone is swept below
set old_nets {}
foreach connection $eco_connections {
  lassign $connection name pin value
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    touch [$iterm getNet]
    $iterm disconnect
  }
  set net [net_of $value]
  $iterm connect $net
  touch $net
}

# SWEEP
# Logic that fed only the old cones is removed, back to the first cell that
# still drives something else
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [lsearch -exact [dict get $tree cells] $inst] >= 0} {
    continue
  }
  set live 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isInputSignal]} {
      lappend pending [$other getName]
      touch $other
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
set channel [open $report_dir/eco1_removed.txt w]
foreach entry $removed {
  puts $channel [join $entry " "]
}
close $channel
puts $readings "removed [llength $removed] cells of the old cones"
puts $readings "reset branch: [llength [net_loads $reset_net]] loads after"
puts $readings "scan enable branch: [llength [net_loads $scan_enable_net]] loads after"
puts $readings "clock parent: [llength [net_loads $parent_net]] loads after"

# PLACEMENT
# New cells start at the mean of the pins that they connect to and are
# legalized among the locked start cells. Fill cells near the cluster are
# taken out to free sites and put back afterwards.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[lsearch -exact $registers $inst] >= 0 || [lsearch -exact $leaves $inst] >= 0} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend points [centre [$other getInst]]
        }
      }
    }
    if {[llength $points]} {
      place_new $inst [mean_point $points]
    }
  }
}

puts $readings "fill cells taken out for the gates: [free_sites [lmap inst $new_cells {centre $inst}] 30000]"

source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement -verbose

# REPAIR AND ROUTING
# Only the nets that the patch touched are repaired, by new buffers: every
# start cell and every other net is held. The first round works on the
# placement's estimate; each later one on the extracted routed wires, until
# no slew, capacitance or hold miss is left. The hold margin is the base
# flow's; the slew target is the ECO's own (flow/config.mk).
define_process_corner -ext_model_index 0 X
set router_nets [dict create]
set_max_transition $::env(ECO_SLEW_NS) [current_design]

proc repair_touched {} {
  set masters [dict create]
  foreach inst $::new_cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set held_nets {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_design
  repair_timing -hold -hold_margin 0.09
  detailed_placement
  check_placement -verbose
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setDoNotTouch 0
    } elseif {[lsearch -exact $::new_cells $inst] < 0} {
      lappend ::new_cells $inst
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # The cells that this round added or resized
  set changed {}
  foreach inst $::new_cells {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc route_cells {round cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        touch $net
        dict set nets [$net getName] $net
      }
    }
  }
  if {$round == 0} {
    set nets $::touched_nets
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
    -output_drc $::report_dir/eco1_route_drc_$round.rpt
}

# Nets over a limit after routing are repaired too. Where the router led a
# start net round the new wiring, that net is listed as rerouted by the
# router and gets buffers like the patch's own nets.
proc routed_misses {round} {
  set spef $::env(RESULTS_DIR)/6_0_eco1_$round.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set report $::report_dir/eco1_limits_$round.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name term_name]} {
      continue
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && ![dict exists $::touched_nets [$net getName]]} {
      touch $net
      dict set ::router_nets [$net getName] $round
    }
  }
  close $channel
  set misses [list \
    setup_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  utl::info FLW 983 "ECO round $round, routed: $misses"
  puts $::readings "round $round, routed: $misses"
  return $misses
}

estimate_parasitics -placement
repair_touched
route_cells 0 $new_cells
for {set round 1} {$round <= 5} {incr round} {
  set misses [routed_misses $round]
  dict with misses {
    set needed [expr {$slew > 0 || $capacitance > 0 || $hold_ns < 0.09}]
  }
  if {!$needed} {
    break
  }
  global_route -start_incremental
  route_cells $round [repair_touched]
}
if {$needed} {
  utl::warn FLW 984 "misses remain after five rounds of repair on routed wires: $misses"
}

# ANTENNAS
# The router's check first, with diodes and another detailed route where it
# fails, then sign-off's check with the base flow's reroute
if {[check_antennas -report_file $report_dir/eco1_antennas.log] > 0} {
  repair_antennas -ratio_margin 30
  detailed_placement
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
source $::env(FLOW_DIR)/antenna_reroute.tcl

# Start cells get their own status back, and the new cells are placed
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement -prefix ECO1_FILLER_ $::env(BRX_FILL_CELLS)
global_connect
check_placement -verbose
puts $readings "new cells: [llength $new_cells], nets routed again: [dict size $touched_nets]"
puts $readings "start nets over a limit after the router moved them: [dict keys $router_nets]"
close $readings
set channel [open $report_dir/eco1_new_cells.txt w]
foreach inst $new_cells {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
set channel [open $report_dir/eco1_rerouted_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $channel $name
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
