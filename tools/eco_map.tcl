# Usage: gatesyn tools/eco_map.tcl PATCH.v TOP OUT.v KIND..
# The patch logic on the spare cells' kinds alone, built for area. Every
# module of the patch file but the top is kept whole, so that a tap written
# as a module stays one cell. A fanout of six at most keeps the slew of a
# spare gate's long nets within limits.
lassign $argv patch top out
set kinds [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count 1
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

set others {}
foreach cell [get_lib_cells sky130_fd_sc_hd__*] {
  set name [get_name $cell]
  if {[lsearch -exact $kinds $name] < 0 && $name ne "sky130_fd_sc_hd__conb_1"} {
    lappend others $name
  }
}
set_dont_use $others
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -shared

read_rtl -top $top $patch
set channel [open $patch]
set modules [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]]
close $channel
foreach {- module} $modules {
  if {$module ne $top} {
    set_keep_hierarchy -ports $module
  }
}
link_design $top
set_max_fanout 6 [current_design]
synthesize -goal area
report_cell_usage
write_netlist -flat -noattr $out
