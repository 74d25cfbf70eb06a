# Environment: LIB_FILES (the corner's cells, then the SRAM), DATABASE, SDC,
# SPEF, CORNER, LIBERTY and CLOCKS. One corner is loaded in a session, so
# that no delay of another corner reaches the model.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# TIMING MODEL
write_timing_model -library_name brx_$::env(CORNER) -cell_name brx $::env(LIBERTY)

# INSERTION DELAY
# Latency from each clock port to the register and SRAM clock pins that it
# reaches, without the OCV derates of the SDC.
unset_timing_derate
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set report [open $::env(CLOCKS) w]
puts $report "# clock sinks sram_pins mean_ns earliest_ns latest_ns spread_ns"
foreach clock {clk pclk} {
  set arrivals {}
  set sram_pins 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
      utl::error FLW 951 "no $clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $early $late
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      incr sram_pins
    }
  }
  set sinks [expr {[llength $arrivals] / 2}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $report [format "%s %d %d %.3f %.3f %.3f %.3f" $clock $sinks $sram_pins $mean $earliest $latest \
    [expr {$latest - $earliest}]]
}
close $report
