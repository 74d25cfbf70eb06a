set bound_pct 15.0
set problems {}

proc miss {text} {
  lappend ::problems $text
  puts "MISS $text"
}

# DESIGN
# The layout is read rather than the simulated netlist, because only the
# layout holds the antenna diodes that load some of the extracted nets
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)

set_propagated_clock [all_clocks]

# DRIVERS
# The simulator records nets, and the power engine takes activity on pins, so
# every net is carried over to the pin that drives it.
set drivers {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    dict set drivers $name [list port $port [get_full_name $port] {} $loads]
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set instance [get_cells -of_objects $pin]
    set kind [expr {[get_property $instance is_macro] || [get_property $instance is_memory] ? "macro" : "cell"}]
    dict set drivers $name [list $kind $pin [get_full_name $instance] [get_property $pin lib_pin_name] $loads]
  }
}
puts "[dict size $drivers] driven nets"

# PARASITICS
# A driver without a load has no wire and so no parasitics
if {$::env(SPEF) eq "-"} {
  miss "no extracted parasitics were given, so wires count as zero load"
} else {
  read_spef $::env(SPEF)
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set loaded {}
  dict for {net driver} $drivers {
    lassign $driver kind object owner pin loads
    if {$loads > 0} {
      dict set loaded [string map {\\ {}} [get_full_name $object]] 1
    }
  }
  set bare {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {[dict exists $loaded $name]} {
      lappend bare $name
    }
  }
  puts "[lindex [split $text \n] 0] [llength $bare] of them drive a load."
  if {[llength $bare] > 0} {
    miss "[llength $bare] drivers with loads have no extracted parasitics, such as [lrange $bare 0 4]"
  }
}

proc saif_name {name} {
  return [string map {\\ {} [ \\[ ] \\]} $name]
}

# Reads the simulator's net record, writes the same counts on driver pins,
# annotates them and returns the window in ns and the share of net time spent
# unknown on nets that a standard cell drives. Unknown time is split evenly
# between low and high, because the power engine leaves a net that was never
# known without activity and then guesses one. Toggles through an unknown
# value are not counted.
proc annotate {run record window_ps} {
  global drivers
  set scope [split $::env(SCOPE) /]
  set path {}
  set nets {}
  set duration ""
  set timescale ""
  set unparsed 0

  # NET RECORD
  set file [open $record]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(([^ ()]+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
      if {$path eq $scope} {
        dict set nets [string map {\\ {}} $name] [list $t0 $t1 $tx $tc]
      }
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path [string map {\\ {}} $name]
    } elseif {$line eq ")"} {
      set path [lrange $path 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (1|10|100) ?([munpf]?s)\)$} $line -> number unit]} {
      set timescale [expr {$number * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
      set timescale_text "$number $unit"
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|NET)\M} $line]} {
    } else {
      incr unparsed
      if {$unparsed <= 5} {
        puts "$run: unparsed activity line: $line"
      }
    }
  }
  close $file
  if {$unparsed > 0} {
    miss "$run: $unparsed lines of the activity record were not understood"
  }
  if {$duration eq "" || $timescale eq "" || $duration == 0} {
    miss "$run: the activity record has no duration or time scale"
    return {0 1}
  }
  set window_ns [expr {$duration * $timescale}]
  puts "$run: [dict size $nets] nets recorded over $window_ns ns"
  if {abs($window_ns * 1000.0 - $window_ps) > 1.0} {
    miss "$run: the activity record covers $window_ns ns, and the run's window [expr {$window_ps / 1000.0}] ns"
  }

  # DRIVER PIN RECORD
  set pin_record $::env(OUT)/${run}_pins.saif
  set file [open $pin_record w]
  puts $file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
  puts $file "(TIMESCALE $timescale_text)\n(DURATION $duration)"
  foreach level $scope {
    puts $file "(INSTANCE [saif_name $level]"
  }
  set missing {}
  set unknown_time 0.0
  set cell_time 0.0
  set ports {}
  set pins {}
  dict for {net driver} $drivers {
    if {![dict exists $nets $net]} {
      lappend missing $net
      continue
    }
    lassign [dict get $nets $net] t0 t1 tx tc
    set low [expr {$t0 + $tx / 2}]
    set high [expr {$t1 + $tx - $tx / 2}]
    set counts "(T0 $low) (T1 $high) (TX 0) (TC $tc)"
    lassign $driver kind object owner pin
    if {$kind eq "port"} {
      lappend ports "([saif_name $owner] $counts)"
    } else {
      lappend pins "(INSTANCE [saif_name $owner] (NET ([saif_name $pin] $counts)))"
    }
    if {$kind eq "cell"} {
      set unknown_time [expr {$unknown_time + $tx}]
      set cell_time [expr {$cell_time + $duration}]
    }
  }
  puts $file "(NET\n[join $ports \n]\n)"
  puts $file [join $pins \n]
  puts $file [string repeat ")\n" [expr {[llength $scope] + 1}]]
  close $file
  if {[llength $missing] > 0} {
    miss "$run: [llength $missing] driven nets have no recorded activity, such as [lrange $missing 0 4]"
  }

  read_saif -scope $::env(SCOPE) $pin_record

  # COVERAGE
  # The rate that the power engine uses on each pin must be the recorded one.
  # It takes the clock's own rate on the clock tree ahead of the gates and no
  # rate behind an SRAM output, which agree with the record only while the
  # gates and the SRAM behave as simulated.
  with_output_to_variable text {
    report_activity_annotation -report_annotated
  }
  set annotated {}
  foreach line [split $text \n] {
    if {[regexp {^\s*saif\s+(\S+)$} $line -> name]} {
      dict set annotated [string map {\\ {}} $name] 1
    } elseif {[regexp {^(saif|unannotated)\s+\d+$} $line]} {
      puts "$run: $line"
    }
  }
  set unannotated {}
  set overridden {}
  dict for {net driver} $drivers {
    lassign $driver kind object owner pin
    set name [string map {\\ {}} [get_full_name $object]]
    if {![dict exists $annotated $name]} {
      lappend unannotated $name
      continue
    }
    if {$kind eq "macro"} {
      continue
    }
    lassign [get_property $object activity] density duty origin
    lassign [dict get $nets $net] t0 t1 tx tc
    set recorded [expr {$tc / ($window_ns * 1e-9)}]
    if {abs($density - $recorded) > 0.01 * max($density, $recorded)} {
      lappend overridden "$name ($origin [format %.4g $density], recorded [format %.4g $recorded])"
    }
  }
  if {[llength $unannotated] > 0} {
    miss "$run: [llength $unannotated] driver pins took no activity from the record, such as [lrange $unannotated 0 4]"
  }
  if {[llength $overridden] > 0} {
    miss "$run: the power engine uses another activity than the record on [llength $overridden] driver pins, such as [lrange $overridden 0 2]"
  }

  # CLOCKS
  # A misread duration or time scale shows as a clock off its own frequency
  foreach clock [all_clocks] {
    set name [get_full_name [get_property $clock sources]]
    if {![dict exists $nets $name]} {
      miss "$run: clock $name is not in the activity record"
      continue
    }
    lassign [dict get $nets $name] t0 t1 tx tc
    set recorded [expr {$tc / ($window_ns * 1e-9)}]
    set expected [expr {2.0e9 / [get_property $clock period]}]
    puts [format "%s: clock %s recorded at %.6g toggles per second (%.6g expected)" $run $name $recorded $expected]
    if {abs($recorded / $expected - 1.0) > 0.001} {
      miss "$run: clock $name was recorded at [format %.6g $recorded] toggles per second, not [format %.6g $expected]"
    }
  }

  return [list $window_ns [expr {$cell_time > 0 ? $unknown_time / $cell_time : 1.0}]]
}

# Runs report_power and returns the standard-cell and macro rows in mW
proc power {run} {
  with_output_to_variable text {
    report_power -digits 6
  }
  set report [open $::env(OUT)/${run}_power.txt w]
  puts $report $text
  close $report
  set number {([-+0-9.eE]+)}
  foreach group {Total Macro Pad} {
    if {![regexp -line "^$group +$number +$number +$number +$number +" $text -> internal switching leakage total]} {
      miss "$run: no $group row in the power report"
      return {}
    }
    dict set rows $group [list $internal $switching $leakage $total]
  }
  set cells {}
  foreach total [dict get $rows Total] macro [dict get $rows Macro] pad [dict get $rows Pad] {
    lappend cells [expr {($total - $macro - $pad) * 1000.0}]
  }
  return [list $cells [expr {[lindex [dict get $rows Macro] 3] * 1000.0}]]
}

# RUNS
set results {}
foreach run {workload idle} record {WORKLOAD_ACTIVITY IDLE_ACTIVITY} window {WORKLOAD_WINDOW_PS IDLE_WINDOW_PS} {
  lassign [annotate $run $::env($record) $::env($window)] window_ns unknown_share
  # The SRAM model leaves its read data unknown between reads, which comes to
  # under 1% of the net time. More than 5% means logic that never settled.
  if {$unknown_share > 0.05} {
    miss "$run: nets driven by standard cells are unknown for [format %.1f [expr {100.0 * $unknown_share}]]% of their time"
  }
  set figures [power $run]
  if {$figures eq ""} {
    continue
  }
  dict set results $run [list $window_ns $unknown_share {*}$figures]
}

# REPORT
puts ""
puts "Power in mW, of the standard cells and of the SRAMs, and the share of net time unknown"
puts [format "%-9s %12s %9s %9s %9s %9s %9s %8s" run "window ns" internal switching leakage cells SRAMs unknown]
dict for {run values} $results {
  lassign $values window_ns unknown_share cells macro
  puts [format "%-9s %12.1f %9.4f %9.4f %9.4f %9.4f %9.4f %7.3f%%" $run $window_ns {*}$cells $macro \
    [expr {100.0 * $unknown_share}]]
}
if {[dict exists $results idle] && [dict exists $results workload]} {
  set idle_mw [lindex [dict get $results idle] 2 3]
  set workload_mw [lindex [dict get $results workload] 2 3]
  if {$workload_mw > 0.0} {
    set ratio [expr {100.0 * $idle_mw / $workload_mw}]
    puts [format "standard-cell power, idle over workload: %.2f%% (at most %.0f%%)" $ratio $bound_pct]
    if {$ratio > $bound_pct} {
      miss [format "idle standard-cell power is %.2f%% of the workload's, above %.0f%%" $ratio $bound_pct]
    }
  } else {
    miss "the workload shows no standard-cell power"
  }
} else {
  miss "a run gave no power figures"
}

if {[llength $problems] == 0} {
  puts "IDLE POWER PASS"
} else {
  puts "IDLE POWER FAIL: [lindex $problems 0]"
}
