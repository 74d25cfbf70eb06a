# The spliced DEF of the ECO as the flow's database of the fill step
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set faults [check_wiring]
if {$faults > 0} {
  utl::error FLW 1107 "wiring faults in the spliced layout: $faults"
}
write_db $::env(DATABASE)
