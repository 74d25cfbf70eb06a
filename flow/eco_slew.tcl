# Slew of the ECO's layout at ss on the flow's own extraction, net by net.
# Environment: LIB_FILES, DATABASE, SDC, RCX_RULES, TARGET_NS and REPORT,
# which gets a line "net slew_ns" for every net over the target.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The SRAM pins keep the SDC's limit, which sign-off holds them to in place
# of their own
set_max_transition $::env(TARGET_NS) [current_design]
report_check_types -max_slew -violators -digits 3 > $::env(REPORT).rpt
set channel [open $::env(REPORT).rpt]
set violators [read $channel]
close $channel
set worst [dict create]
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [string match *u_macro* $pin_name]} {
    continue
  }
  set name [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
    dict set worst $name $slew
  }
}
set channel [open $::env(REPORT) w]
foreach name [lsort [dict keys $worst]] {
  puts $channel [format "%s %.3f" $name [dict get $worst $name]]
}
close $channel
utl::info FLW 1111 "nets over [format %.2f $::env(TARGET_NS)] ns of slew: [dict size $worst]"
