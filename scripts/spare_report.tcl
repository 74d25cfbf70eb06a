proc fail {message} {
  puts "SPARE REPORT FAILED: $message"
  exit 1
}

# INPUTS
foreach name {LEF_FILES DEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set def_file $::env(DEF)
foreach path [concat $::env(LEF_FILES) [list $def_file]] {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
}
foreach lef $::env(LEF_FILES) {
  if {[catch {read_lef $lef} message]} {
    fail "reading $lef: $message"
  }
}
if {[catch {read_def $def_file} message]} {
  fail "reading $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$def_file holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CELL CLASSES
# Fill, taps, decaps and macros hold no signal pin or are not CORE cells, so
# they stay out of the standard-cell area. A tie cell has outputs only.
set pin_counts [dict create]
proc signal_pins {master} {
  set name [$master getName]
  if {![dict exists $::pin_counts $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } else {
        incr outputs
      }
    }
    dict set ::pin_counts $name [list $inputs $outputs]
  }
  return [dict get $::pin_counts $name]
}
proc is_standard {master} {
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  lassign [signal_pins $master] inputs outputs
  return [expr {$inputs + $outputs > 0}]
}
proc is_tie {master} {
  lassign [signal_pins $master] inputs outputs
  return [expr {[is_standard $master] && $inputs == 0 && $outputs > 0}]
}

# NET STATES
# An input is tied when its net is a supply or is driven by tie cells alone,
# open when nothing drives its net, and driven otherwise.
set net_states [dict create]
proc input_state {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  if {[dict exists $::net_states $net]} {
    return [dict get $::net_states $net]
  }
  set state open
  if {[$net getSigType] in {POWER GROUND}} {
    set state tied
  } elseif {[llength [$net getBTerms]] > 0} {
    set state driven
  } else {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      if {![is_tie [[$driver getInst] getMaster]]} {
        set state driven
        break
      }
      set state tied
    }
  }
  dict set ::net_states $net $state
  return $state
}
proc output_open {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

# SPARE CELLS
# A spare has every output open, no input driven by logic and at least one
# tied input, so a spare with an open input is reported rather than lost. A
# cell with every input tied and an output connected is no spare, since
# constant drivers to ports look the same, but it is listed.
set standard_area 0.0
set misses {}
set spares [dict create]
set ties {}
set untied {}
set connected {}
set unconnected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard $master]} {
    continue
  }
  set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  lassign [signal_pins $master] inputs outputs
  if {$inputs == 0} {
    lappend ties $inst
    continue
  }
  if {$outputs == 0} {
    continue
  }
  set states [dict create tied 0 open 0 driven 0]
  set open_outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict incr states [input_state $iterm]
    } elseif {[$iterm isOutputSignal] && [output_open $iterm]} {
      incr open_outputs
    }
  }
  if {[dict get $states driven] > 0} {
    continue
  }
  if {$open_outputs < $outputs} {
    if {[dict get $states open] == 0} {
      lappend connected [$inst getName]
    }
  } elseif {[dict get $states tied] == 0} {
    incr unconnected
  } else {
    dict set spares [$inst getName] $inst
    if {[dict get $states open] > 0} {
      lappend untied [$inst getName]
    }
  }
}
if {[dict size $spares] == 0} {
  fail "no spare cell in $def_file"
}

# Tie cells whose every load is a spare
set shared_ties 0
foreach tie $ties {
  set spare_loads 0
  set other_loads 0
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr other_loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {[dict exists $spares [[$load getInst] getName]]} {
        incr spare_loads
      } else {
        incr other_loads
      }
    }
  }
  if {$spare_loads > 0 && $other_loads == 0} {
    dict set spares [$tie getName] $tie
  } elseif {$spare_loads > 0} {
    incr shared_ties
  }
}

# KINDS AND PLACES
proc kind_of {inst} {
  set name [[$inst getMaster] getName]
  if {[is_tie [$inst getMaster]]} {
    return tie
  }
  foreach {pattern kind} {*sdfrtp* flop *xor2* xor *xnor2* xor *clkbuf* clkbuf} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return gate
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set places [dict create]
set kinds [dict create]
set masters [dict create]
set statuses [dict create]
set spare_area 0.0
dict for {name inst} $spares {
  dict set places $name [centre $inst]
  dict set kinds $name [kind_of $inst]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set spare_area [expr {$spare_area + $area}]
  dict update masters [$master getName] entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
  }
  dict incr statuses [$inst getPlacementStatus]
}

# GROUPS
# The name prefix gives the group and its kind: spare_grid_<row>_<column>_,
# spare_near_<unit>_<n>_ or spare_reach_<n>_. Groups are also formed by their
# tie nets, since every cell of a group hangs on the ties of its own group.
# Ties shared with logic still join their spare loads.
set parent [dict create]
proc root {name} {
  while {[dict get $::parent $name] ne $name} {
    set name [dict get $::parent $name]
  }
  return $name
}
dict for {name inst} $spares {
  dict set parent $name $name
}
foreach tie $ties {
  set anchor ""
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [[$load getInst] getName]
      if {![dict exists $parent $other]} {
        continue
      }
      if {$anchor eq ""} {
        set anchor $other
      } else {
        dict set parent [root $other] [root $anchor]
      }
    }
  }
}
set by_prefix [dict create]
set by_ties [dict create]
set group_kinds [dict create]
set grid_groups [dict create]
set unnamed 0
dict for {name inst} $spares {
  if {[regexp {^spare_(grid|near|reach)_((?:[a-z]+_)?[0-9]+(?:_[0-9]+)?)_} $name -> group_kind number]} {
    set prefix spare_${group_kind}_$number
    dict lappend by_prefix $prefix $name
    dict lappend by_ties "$prefix [root $name]" $name
    dict set group_kinds $name $group_kind
    if {$group_kind eq "grid"} {
      dict lappend grid_groups $prefix $name
    }
  } else {
    incr unnamed
  }
}
if {[dict size $grid_groups] == 0} {
  fail "no spare carries a spare_grid_<row>_<column>_ name, so no grid group can be formed"
}
proc group_places {groups} {
  set result {}
  dict for {key names} $groups {
    set x 0.0
    set y 0.0
    foreach name $names {
      lassign [dict get $::places $name] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
    }
    lappend result [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
  }
  return $result
}

# COUNT AND AREA
puts "Spare cells in $def_file"
puts [format "  %-28s %6s %6s %6s %6s %10s" master grid near reach total "area um^2"]
set by_master [dict create]
dict for {name inst} $spares {
  set kind [expr {[dict exists $group_kinds $name] ? [dict get $group_kinds $name] : "other"}]
  dict incr by_master "[[$inst getMaster] getName] $kind"
}
set column_totals [dict create grid 0 near 0 reach 0 other 0]
foreach master [lsort [dict keys $masters]] {
  lassign [dict get $masters $master] count area
  set counts {}
  foreach kind {grid near reach} {
    set number [expr {[dict exists $by_master "$master $kind"] ? [dict get $by_master "$master $kind"] : 0}]
    lappend counts $number
    dict incr column_totals $kind $number
  }
  puts [format "  %-28s %6d %6d %6d %6d %10.1f" $master {*}$counts $count $area]
}
puts [format "  %-28s %6d %6d %6d %6d %10.1f" total {*}[lmap kind {grid near reach} {dict get $column_totals $kind}] \
  [dict size $spares] $spare_area]
set cost_pct [expr {100.0 * $spare_area / $standard_area}]
puts [format "Standard-cell area (fill, taps, decaps and SRAMs left out): %.1f um^2, of which spares %.2f%% (limit 2.5%%)" \
  $standard_area $cost_pct]
if {$cost_pct > 2.5} {
  lappend misses [format "spares take %.2f%% of the standard-cell area, over 2.5%%" $cost_pct]
}

# Placed utilization: every cell but fill over the core less the SRAMs
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *SPACER* [$master getType]]} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / $dbu / $dbu - $macro_area}]
puts [format "Placed utilization (cells but fill over the core less the SRAMs): %.2f%% with the spares, %.2f%% without" \
  [expr {100.0 * $placed_area / $free_area}] [expr {100.0 * ($placed_area - $spare_area) / $free_area}]]
if {$shared_ties > 0} {
  puts "Tie cells driving spares and logic alike, not counted: $shared_ties"
}

# GROUP COUNT
set split {}
dict for {prefix names} $by_prefix {
  set count [llength [lsort -unique [lmap name $names {root $name}]]]
  if {$count > 1} {
    lappend split "$prefix ($count)"
  }
}
puts "Groups: [dict size $by_ties] by tie nets, [dict size $by_prefix] by name prefix"
if {[llength $split] > 0} {
  puts "  Prefixes holding more than one group: [join $split {, }]"
}
puts "  By kind: [join [lmap kind {grid near reach} {format "%s %d" $kind [llength [lsearch -all -glob [dict keys $by_prefix] spare_${kind}_*]]}] {, }]"
if {$unnamed > 0} {
  puts "  Spares without a group name, left out of the groups: $unnamed"
}

# CENTRE COLUMN COVERAGE
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set left ""
set right ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set left [expr {$left eq "" ? [$box xMax] : max($left, [$box xMax])}]
  } elseif {[$box xMin] >= $middle} {
    set right [expr {$right eq "" ? [$box xMin] : min($right, [$box xMin])}]
  }
}
if {$left eq "" || $right eq ""} {
  fail "no SRAM column on one side of the core, so the centre column is not defined"
}
set left [expr {$left / $dbu}]
set right [expr {$right / $dbu}]
set bottom [expr {[$core yMin] / $dbu}]
set top [expr {[$core yMax] / $dbu}]
set step 5.0
proc samples {low high} {
  set values {}
  for {set index 0} {$low + $index * $::step < $high} {incr index} {
    lappend values [expr {$low + $index * $::step}]
  }
  lappend values $high
  return $values
}
set xs [samples $left $right]
set ys [samples $bottom $top]
puts [format "Centre column: x %.2f to %.2f um, y %.2f to %.2f um, %d points every %.0f um" \
  $left $right $bottom $top [expr {[llength $xs] * [llength $ys]}] $step]
set grid_by_ties [dict filter $by_ties key {spare_grid_*}]
foreach {label groups} [list "grid groups by tie nets" $grid_by_ties "grid groups by name prefix" $grid_groups] {
  set centres [group_places $groups]
  set worst -1.0
  foreach x $xs {
    foreach y $ys {
      set nearest ""
      foreach place $centres {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  puts [format "  Worst distance to the nearest group, %s: %.1f um at (%.2f, %.2f)" $label $worst {*}$worst_point]
}

# CAPACITY NEAR THE APB REGISTERS
# Cell centres within 200 um (Manhattan) of the APB registers' mean place,
# by kind
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend registers [centre $inst]
  }
}
if {[llength $registers] == 0} {
  fail "no u_apb register (a u_apb cell with a CLK pin) in $def_file"
}
set mean_x [expr {[tcl::mathop::+ {*}[lmap place $registers {lindex $place 0}]] / [llength $registers]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap place $registers {lindex $place 1}]] / [llength $registers]}]
set reach 200.0
set capacity {inv 39 nor2 32 nand2 11 clkbuf_4 11 o21ai 6 a21oi 3 mux2 2 "xor or xnor" 16 flop 16}
set patterns {inv *__inv_2 nor2 *__nor2_2 nand2 *__nand2_2 clkbuf_4 *__clkbuf_4 o21ai *__o21ai_2 a21oi *__a21oi_2
  mux2 *__mux2_2 "xor or xnor" *x*or2_1 flop *__sdfrtp_1}
set near_mean [dict create]
dict for {name place} $places {
  lassign $place x y
  if {abs($x - $mean_x) + abs($y - $mean_y) > $reach} {
    continue
  }
  set master [[dict get $spares $name] getMaster]
  dict for {kind pattern} $patterns {
    if {[string match $pattern [$master getName]]} {
      dict incr near_mean $kind
    }
  }
}
puts [format "Capacity within %.0f um of the APB registers' mean place (%.2f, %.2f), %d registers" $reach $mean_x $mean_y \
  [llength $registers]]
puts [format "  %-12s %6s %6s %5s" kind needed found meets]
dict for {kind needed} $capacity {
  set found [expr {[dict exists $near_mean $kind] ? [dict get $near_mean $kind] : 0}]
  puts [format "  %-12s %6d %6d %5s" $kind $needed $found [expr {$found >= $needed ? "yes" : "no"}]]
  if {$found < $needed} {
    lappend misses "capacity: $found $kind within [format %.0f $reach] um of the APB registers, fewer than $needed"
  }
}
puts "  (Manhattan distance from the cell centre)"

# REACH
# Each bit of a register field of u_apb, its handshakes and u_sequencer must
# have its own spare inv_2 within 20 um of its D-pin driver (output pin to
# input pin), and its own nor2_2 (a clear) and nand2_2 (a set) within 80 um
# of its flop (output pin to D pin), each spare used once within the field.
source [file join [file dirname [info script]] .. flow layout_queries.tcl]
set tap_reach [expr {20 * $dbu}]
set gate_reach [expr {80 * $dbu}]
proc spare_pins {short pin} {
  set result {}
  dict for {name inst} $::spares {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$short"} {
      lassign [pin_place [$inst findITerm $pin]] x y
      lappend result [list $name $x $y]
    }
  }
  return $result
}
set taps [spare_pins inv_2 A]
set clears [spare_pins nor2_2 Y]
set sets [spare_pins nand2_2 Y]
set fields [control_fields $block]
if {[dict size $fields] == 0} {
  fail "no multi-bit register field of u_apb or u_sequencer in $def_file"
}
puts "Reach: taps within 20 um of each bit's D-pin driver, nor2 and nand2 within 80 um of its flop"
puts [format "  %-42s %4s %8s %8s %8s %10s %10s" field bits taps nor2 nand2 "worst tap" "worst gate"]
set reach_misses {}
dict for {field flops} $fields {
  set drivers {}
  set data_pins {}
  foreach flop $flops {
    set driver [data_driver_place $flop]
    if {$driver eq ""} {
      fail "[$flop getName] of field $field has no driver on its D pin"
    }
    lappend drivers $driver
    lappend data_pins [pin_place [$flop findITerm D]]
  }
  set size [llength $flops]
  set counts {}
  set worst {0 0}
  set index 0
  foreach points [list $drivers $data_pins $data_pins] candidates [list $taps $clears $sets] \
      limit [list $tap_reach $gate_reach $gate_reach] {
    set result [match_within $points $candidates $limit]
    lappend counts [llength [lsearch -all -not -exact $result {}]]
    foreach entry $result {
      if {$entry ne ""} {
        lset worst [expr {min($index, 1)}] [expr {max([lindex $worst [expr {min($index, 1)}]], [lindex $entry 1])}]
      }
    }
    incr index
  }
  puts [format "  %-42s %4d %8s %8s %8s %7.1f um %7.1f um" $field $size {*}[lmap count $counts {format "%d/%d" $count $size}] \
    [expr {[lindex $worst 0] / $dbu}] [expr {[lindex $worst 1] / $dbu}]]
  set short [expr {3 * $size - [tcl::mathop::+ {*}$counts]}]
  if {$short > 0} {
    lappend reach_misses [list $field $short]
  }
}
if {[llength $reach_misses] > 0} {
  set worst_field [lindex [lsort -integer -decreasing -index 1 $reach_misses] 0]
  lappend misses "reach: [llength $reach_misses] of [dict size $fields] fields have bits without their own spare,\
 worst [lindex $worst_field 0] ([lindex $worst_field 1] bits short)"
} else {
  puts "  Every bit of [dict size $fields] fields matched, for a clear and for a set"
}

# STATES
# A DEF has no LOCKED status. LOCKED and FIRM cells are both written as
# FIXED, which reads back as FIRM, so a spare read from a DEF counts as
# locked when it is FIRM.
set status_text [join [lmap {status count} $statuses {format "%s %d" $status $count}] ", "]
set loose {}
dict for {name inst} $spares {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend loose $name
  }
}
puts "Every spare LOCKED: [expr {[llength $loose] == 0 ? "yes" : "no"}] ($status_text; a DEF holds LOCKED as FIXED, read back as FIRM)"
if {[llength $loose] > 0} {
  puts "  Not locked: [join [lrange $loose 0 9] {, }]"
}
puts "Spares with an input not tied: [llength $untied][expr {[llength $untied] > 0 ? " ([join [lrange $untied 0 9] {, }])" : ""}]"
puts "Cells with every input tied and an output connected, not counted: [llength $connected][expr {[llength $connected] > 0 ? " ([join [lrange $connected 0 9] {, }])" : ""}]"
puts "Logic cells with every signal pin open: $unconnected"
if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "SPARE REPORT FAILED: $miss"
  }
  exit 1
}
puts "SPARE REPORT PASSED"
