# Environment: LIB_FILES, DATABASE, SDC (the mode's project file) and OUTPUT
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# CONSTRAINTS
# The project SDC is read without the clock tree flag, so that every port
# budget is written as a plain delay from its clock. Clocks are then
# propagated, as on the routed block.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set written $::env(OUTPUT).written
write_sdc -digits 4 $written

# PORT DRIVERS
# The integrator times the block with the drivers of the chip, so the
# driving cells are left out and the timing models keep their slew tables.
set input [open $written]
set output [open $::env(OUTPUT) w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $written
puts "[file tail $::env(OUTPUT)]: $dropped driving cells left out"
