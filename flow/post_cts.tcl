# CELLS BARRED FROM THE TREE
# Freed again for the leaf step and the repairs (pre_cts.tcl)
unset_dont_use $::tree_barred_cells

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that port delays count
# from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(BRX_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scan_restitch.tcl
source $::env(FLOW_DIR)/clock_sizing.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl

# Setup repair changes only the cells of failing paths
estimate_parasitics -placement
repair_timing_helper {*}$::env(SETUP_REPAIR_OPTIONS)
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/containment.tcl
hold_column "clock tree and setup repair"

# TREE AND TIMING AFTER REPAIR
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
