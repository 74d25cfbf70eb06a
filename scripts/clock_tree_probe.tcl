# CLOCK TREE PROBE
# Builds the clock tree on a placed database as the flow's tree step does
# (both corners loaded, the flow's barred cells, the inverter repair, then
# the tree) with given options and cells barred, and writes the database
# for make clock-subtrees. It leaves out the steps after the tree (sizing,
# leaf step, repairs), so probes compare with each other, not with the
# flow's tree database.
# Environment: DATABASE (placed .odb), SDC, OUT (.odb), SLOW_LIBS, FAST_LIBS,
# BARRED (cells, may be empty), OPTIONS (the tree's options)
set check_name "CLOCK TREE PROBE"
proc fail {text} {
  puts "$::check_name FAIL: $text"
  exit 1
}
foreach name {DATABASE SDC OUT SLOW_LIBS FAST_LIBS OPTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/sky130hd/setRC.tcl
set barred {}
foreach cell [get_lib_cells -quiet {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}] {
  lappend barred [get_name $cell]
}
set_dont_use [lsort -unique [concat $barred $::env(BARRED)]]
repair_clock_inverters
if {[catch {clock_tree_synthesis {*}$::env(OPTIONS)} message]} {
  fail "the tree was not built: $message"
}
write_db $::env(OUT)
puts "CLOCK TREE PROBE DONE"
