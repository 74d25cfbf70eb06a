# Environment: LIB_FILES (the corner's cells, then the SRAM), DATABASE, SDC,
# SPEF, ASYNC_INPUTS and REPORT. Flat timing of the final database at each
# port, and its pins, for scripts/check_views.py.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

# OUTLINE AND PINS
set die [$block getDieArea]
puts $report [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {$value / double($dbu)}}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $report [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($dbu)}}]]
    }
  }
}

# SLACK AT THE PORTS
# Worst slack of the paths through each port for a rising and a falling
# transition there, late and early. INF stands for no constrained path.
foreach port [get_ports *] {
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $port $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      set slack INF
    }
    lappend slacks $slack
  }
  puts $report "slack [get_full_name $port] [get_property $port direction] $slacks"
}

# INSERTION DELAY
# Earliest and latest clock arrival over the register and SRAM clock pins,
# with the derates of the SDC.
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  puts $report "clock [get_name $clock] [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]"
}

# ASYNCHRONOUS INPUTS
# The port resets are bounded by set_max_delay, which the timing models
# leave out: they time each reset's release as recovery against every clock
# that it reaches. The bound is taken off here and each clock is tried in
# turn with no input delay.
set async [get_ports $::env(ASYNC_INPUTS)]
unset_path_exceptions -setup -from $async
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock $async
  foreach port $async {
    set slacks {}
    foreach edge {rise fall} {
      set slack INF
      foreach path [find_timing_paths -${edge}_from $port -to [all_registers -clock $clock] -path_delay max] {
        set slack [get_property $path slack]
      }
      lappend slacks $slack
    }
    puts $report "recovery [get_full_name $port] [get_name $clock] $slacks"
  }
}
close $report
