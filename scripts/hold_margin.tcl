# Environment: DATABASE, SDC, SPEF, LIB_FILES (ff cells first, then the SRAM),
# REPORT. Writes the hold slack of every timed input pin of the registers and
# SRAMs, and of the outputs, one line each.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The port budgets count from the mean clock arrival, so the parasitics come
# before the constraints
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set pins [all_registers -data_pins]
foreach macro [get_cells -quiet u_bank*.u_macro] {
  lappend pins {*}[get_pins -of_objects $macro -filter "direction == input"]
}
set report [open $::env(REPORT) w]
set timed 0
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e6} {
    continue
  }
  puts $report [format "%s %.4f" [get_full_name $pin] $slack]
  incr timed
}
foreach port [all_outputs] {
  set slack [get_property $port slack_min]
  if {$slack ne "" && abs($slack) < 1e6} {
    puts $report [format "%s %.4f" [get_full_name $port] $slack]
    incr timed
  }
}
close $report
puts "timed $timed pins"
