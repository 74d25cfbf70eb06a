# Clock leaves that the ECO strengthens (flow/eco.tcl) are placed and their
# nets routed by the router's step for small edits, ahead of the repair.
follow_edits
if {[strengthen_leaves] > 0} {
  follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
}
global_route -end_incremental

# Repair on extracted wires, with rerouting, by the router's own command. It
# also shortens nets that the detailed router led round the crowded channels,
# and keeps a round only where it gains. Every net is extracted exactly: with
# the default sample, four SRAM input pins were left over the ECO's slew
# target on a trial layout.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] -hold_margin $hold_target -setup_margin $setup_target -all_gains
