# Usage: gatesyn tools/eco_synth.tcl OUT_DIR SDC SRAM_LIB TOP UNGATED SOURCES..
# The base synthesis script with one change: the registers named in UNGATED
# (a list, which may be empty) get no clock gate, so their enable stays a
# multiplexer on D. An ECO on the routed database can then clock them from a
# plain leaf of the frozen tree. With an empty list the script is the base's.
lassign $argv out sdc sram_lib top ungated
set sources [lrange $argv 5 end]

if {[llength $ungated] > 0} {
  rename set_clock_gating base_set_clock_gating
  proc set_clock_gating {args} {
    base_set_clock_gating -except $::ungated {*}$args
  }
}

set argv [list $out flat $sdc $sram_lib $top {*}$sources]
source [file join [file dirname [info script]] synth.tcl]
