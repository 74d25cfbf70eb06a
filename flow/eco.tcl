# ECO ON THE ROUTED DATABASE
# Timing and limits are taken from the extracted wires. Where setup, hold,
# slew, capacitance or fanout still fail, a repair with rerouting runs, and
# the stage then writes its own database over the copy of the routed one.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/6_eco.spef

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc timing_misses {} {
  return [list \
    setup_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

# SLEW MARGIN
# Sign-off extracts with the kit's own rules, and on nets of 2 mm it read
# slews a third above this extraction (0.82 ns for 0.62 ns). The ECO
# therefore works to 0.55 ns, inside the SDC's 0.75 ns.
set_max_transition 0.55 [current_design]

# HOLD AND SETUP MARGINS
# The flow's HOLD_SLACK_MARGIN, which covers the gap between this extraction
# and sign-off's min RC (runs/release_1_1.rst), and its SETUP_SLACK_MARGIN,
# the release's setup goal at ss. The final step's settings carry neither.
set hold_target 0.09
set setup_target 0.30

# CLOCK LEAVES
# The clock pins' slew at typical came to 0.66 times their slew at ss on
# this extraction, so a leaf buffer whose pins read over 0.210 ns here takes
# the next stronger cell of its family, for the 140 ps limit at typical.
source $::env(FLOW_DIR)/clock_cells.tcl

proc routed_leaf_limit {net} {
  return 0.210
}

proc strengthen_leaves {} {
  lassign [leaf_excess routed_leaf_limit] excess worst
  set resized {}
  dict for {name over} $excess {
    set stronger [stronger_master [get_property [get_cells $name] ref_name]]
    if {$over > 0 && $stronger ne ""} {
      replace_cell [get_cells $name] $stronger
      lappend resized $name $stronger
    }
  }
  utl::info FLW 1043 [format "clock leaves over 0.210 ns on routed wires (worst %.3f ns): %s" $worst \
    [expr {$resized eq "" ? "none" : $resized}]]
  return [expr {[llength $resized] / 2}]
}

extract_routed $spef
set misses [timing_misses]
lassign [leaf_excess routed_leaf_limit] leaf_over worst_leaf
dict set misses slow_leaves [dict size [dict filter $leaf_over script {name over} {expr {$over > 0}}]]
utl::info FLW 971 "routed timing: $misses"
dict with misses {
  set needed [expr {$setup_ns < $setup_target || $hold_ns < $hold_target || $slew > 0 || $capacitance > 0 || $fanout > 0
    || $slow_leaves > 0}]
}
if {!$needed} {
  utl::info FLW 972 "nothing to repair"
  return
}

# REPAIR AND REROUTE
# The routing settings and the trunk rule hold for the nets routed again.
remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
source $::env(ECO_REPAIR_TCL)
check_placement -verbose
source $::env(FLOW_DIR)/containment.tcl
hold_column "repair on routed wires"
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
source $::env(FLOW_DIR)/antenna_reroute.tcl
source $::env(FLOW_DIR)/trunk_stacks.tcl
filler_placement $::env(BRX_FILL_CELLS)
global_connect

# The database is written ahead of extraction, which drops the router's
# patches from the session.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract_routed $spef
utl::info FLW 973 "timing after the ECO: [timing_misses]"
