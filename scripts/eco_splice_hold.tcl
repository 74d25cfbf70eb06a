# Environment: DATABASE, SPEF, SDC, LIB_FILES (the corner's cells first, then
# the SRAM) and BIND, the binder's report, whose new flops and chain splice
# name the scan inputs to read. Hold slack at each.
set check_name "SPLICE HOLD"
source [file join [file dirname [info script]] read_layout.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set names {}
set channel [open $::env(BIND)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\S+: (spare_\S+), clock } $line -> spare]} {
    lappend names $spare/SCD
  } elseif {[regexp {^chain splice: \S+ -> new flops -> (\S+) } $line -> sink]} {
    lappend names $sink/SCD
  }
}
close $channel
if {[llength $names] < 2} {
  error "no new flop or chain splice in $::env(BIND)"
}
foreach name $names {
  set path [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1]
  puts [format "hold %s %.3f ns from %s" $name [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
