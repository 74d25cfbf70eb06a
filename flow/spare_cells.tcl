# SPARE CELLS
# Three kinds of spare group for metal-only changes, each under a name prefix
# of its own: spare_grid_<row>_<column>_ on a 4 by 12 grid over the centre
# column, spare_near_<unit>_<n>_ round the APB and sequencer registers, and
# spare_reach_<n>_ on a lattice over the control registers, whose taps and
# 2-input gates lie within reach of every bit of every register field. Every
# input is tied and every output left open. The groups go in after global
# placement, so that the first placement's clock and scan tracing never sees
# them, and are LOCKED on legal sites once the checks below pass. The gates
# are dont_touch. The flops are not, since a dont_touch flop stops the tree
# builder; their tied clocks keep them out of the tree and the scan chains.
# The script runs in a namespace of its own, since the flow sources hooks
# inside a procedure.
source $::env(FLOW_DIR)/layout_queries.tcl
namespace eval spare_cells {
  foreach name {block db dbu site_width core column_left column_right rows row_height occupied kind_of counters
      spares groups tie_master tied_high loads_per_tie grid_columns grid_rows grid_group near_group near_units
      ring_radius_um column_pitch row_pitch lattice_rows tap_reach_um gate_reach_um move_um lattice_pitch fields
      bit_points reach_groups capacity apb_reach_um cost_limit_pct lattice_columns used register_points taps clears sets
      failed found short_kinds spare_area kinds standard_area placed_area macro_area free_area cost_pct apb_x apb_y
      kind short box x y inst master area row column key prefix odd shift low_row high_row low_column high_column
      point field flop driver data pin reach_um point_index added round missing entry bits drivers tap_result
      port_fed pad_um
      clear_result set_result counts result worst size centre_x centre_y index angle unit count status blockage
      needed copy report script channel line edges overflow peak_edges peak_overflow bins peak registers_in_peak
      congested unit_registers over pending x0 y0 x1 y1 settings bin_size peak_x0 peak_y0 peak_x1 peak_y1 total
      peak_count congested_count name in_peak ranked bin_x bin_y message margin near_edges names xs ys} {
    variable $name
  }

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # CENTRE COLUMN
  set core [$block getCoreArea]
  lassign [column_edges $block] column_left column_right

  # OCCUPIED SITES
  # Taps, held cells and every blockage are kept clear. Logic cells are not
  # legalized yet, and the detailed placement moves them off the spares.
  set rows [column_rows $block $column_left $column_right]
  set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]

  set occupied [dict create]
  proc occupy {y_min x_min x_max} {
    variable occupied
    dict lappend occupied $y_min [list $x_min $x_max]
  }
  proc occupy_box {x_min y_min x_max y_max} {
    variable rows
    foreach row $rows {
      lassign $row row_bottom row_top
      if {$row_bottom < $y_max && $row_top > $y_min} {
        occupy $row_bottom $x_min $x_max
      }
    }
  }
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getMaster] getType] ne "CORE" || $status in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # The free place nearest x in a row for a cell of this width, on the site
  # grid of the row. Two empty sites on each side cover the padding of a
  # padded spare and of a padded neighbour. A blockage past the row's end
  # (the column's edge strip) ends the row there.
  proc free_x {row x width} {
    variable occupied
    variable site_width
    lassign $row y_min y_max row_left row_right orient origin
    set pad [expr {2 * $site_width}]
    set taken [expr {[dict exists $occupied $y_min] ? [lsort -integer -index 0 [dict get $occupied $y_min]] : {}}]
    set best ""
    set gap_left $row_left
    foreach span [concat $taken [list [list $row_right $row_right]]] {
      lassign $span span_left span_right
      set span_left [expr {min($span_left, $row_right)}]
      set low [expr {$gap_left + $pad}]
      set high [expr {$span_left - $pad - $width}]
      if {$high >= $low} {
        set want [expr {min(max($x - $width / 2, $low), $high)}]
        set want [expr {$origin + (($want - $origin) / $site_width) * $site_width}]
        if {$want < $low} {
          incr want $site_width
        }
        if {$want <= $high && ($best eq "" || abs($want + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
          set best $want
        }
      }
      set gap_left [expr {max($gap_left, $span_right)}]
    }
    return $best
  }

  # Places a cell on the free site nearest the point, searching the rows
  # outwards from the point's row
  proc place_spare {inst x y} {
    variable rows
    variable row_height
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 0
    foreach row $rows {
      set row_y [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
      set dy [expr {abs($row_y - $y)}]
      if {$dy > 20 * $row_height || ($best ne "" && $dy >= $best_cost)} {
        continue
      }
      set free [free_x $row $x $width]
      if {$free eq ""} {
        continue
      }
      set cost [expr {$dy + abs($free + $width / 2 - $x)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $free $row]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::error FLW 1001 "no free site for spare cell [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    lassign $best free row
    $inst setOrient [lindex $row 4]
    $inst setLocation $free [lindex $row 0]
    $inst setPlacementStatus PLACED
    occupy [lindex $row 0] $free [expr {$free + $width}]
  }

  # GROUPS AND TIES
  # A tie cell has no timing arc, and 32 inputs with their wire load its LO
  # output with about 0.1 pF against its 1.79 pF limit at ss. The first tie
  # of a group also ties RESET_B high from its HI output.
  set kind_of {inv_2 inv nand2_2 nand nor2_2 nor a21oi_2 a21oi o21ai_2 o21ai mux2_2 mux xor2_1 xor xnor2_1 xnor
    sdfrtp_1 flop clkbuf_4 clkbuf}
  set tied_high {RESET_B}
  set loads_per_tie 32
  set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
  set counters [dict create]
  set spares {}
  set groups [dict create]

  proc next_name {prefix kind} {
    variable counters
    set key $prefix$kind
    set number [expr {[dict exists $counters $key] ? [dict get $counters $key] : 0}]
    dict set counters $key [expr {$number + 1}]
    return $prefix$kind$number
  }

  proc new_tie {prefix} {
    variable block
    variable tie_master
    variable groups
    variable spares
    set tie [odb::dbInst_create $block $tie_master [next_name $prefix tie]]
    place_spare $tie [dict get $groups $prefix x] [dict get $groups $prefix y]
    lappend spares $tie
    set low_net [odb::dbNet_create $block "[$tie getName]_lo"]
    [$tie findITerm LO] connect $low_net
    dict set groups $prefix low_net $low_net
    dict set groups $prefix low_loads 0
    return $tie
  }

  proc tie_input {prefix iterm} {
    variable block
    variable groups
    variable tied_high
    variable loads_per_tie
    if {[[$iterm getMTerm] getName] in $tied_high} {
      if {[dict get $groups $prefix high_net] eq ""} {
        set high_net [odb::dbNet_create $block "[dict get $groups $prefix first_tie]_hi"]
        [[$block findInst [dict get $groups $prefix first_tie]] findITerm HI] connect $high_net
        dict set groups $prefix high_net $high_net
      }
      $iterm connect [dict get $groups $prefix high_net]
      return
    }
    if {[dict get $groups $prefix low_loads] >= $loads_per_tie} {
      new_tie $prefix
    }
    $iterm connect [dict get $groups $prefix low_net]
    dict set groups $prefix low_loads [expr {[dict get $groups $prefix low_loads] + 1}]
  }

  proc add_spare {prefix short} {
    variable block
    variable db
    variable kind_of
    variable groups
    variable spares
    set master [$db findMaster sky130_fd_sc_hd__$short]
    set inst [odb::dbInst_create $block $master [next_name $prefix [dict get $kind_of $short]]]
    place_spare $inst [dict get $groups $prefix x] [dict get $groups $prefix y]
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        tie_input $prefix $iterm
      }
    }
    return $inst
  }

  # The tie first, then flops, the widest cells, nearest the point
  proc insert_group {prefix masters x y} {
    variable groups
    dict set groups $prefix [dict create x $x y $y low_net "" low_loads 0 high_net "" first_tie ""]
    dict set groups $prefix first_tie [[new_tie $prefix] getName]
    foreach short [lsort -command {apply {{a b} {expr {($b eq "sdfrtp_1") - ($a eq "sdfrtp_1")}}}} $masters] {
      add_spare $prefix $short
    }
  }

  # GRID GROUPS
  # At the centres of a 4 by 12 grid over the column. The contents follow
  # the use of release 1.4's change: more inverters and nor2, one XOR or XNOR.
  set grid_columns 4
  set grid_rows 12
  set grid_group {sdfrtp_1 sdfrtp_1 inv_2 inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 clkbuf_4}
  set column_pitch [expr {($column_right - $column_left) / double($grid_columns)}]
  set row_pitch [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
      set odd [expr {($row + $column) % 2}]
      insert_group spare_grid_${row}_${column}_ [concat $grid_group [expr {$odd ? "xnor2_1" : "xor2_1"}]] \
        [expr {int($column_left + ($column + 0.5) * $column_pitch)}] [expr {int([$core yMin] + ($row + 0.5) * $row_pitch)}]
    }
  }

  # NEAR GROUPS
  # On a ring round the mean place of each unit's registers, for XOR and
  # XNOR, flops, clock leaves and the wider gates. Their taps are in the
  # reach groups.
  set near_group {sdfrtp_1 sdfrtp_1 nand2_2 nor2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 xor2_1 xor2_1 xnor2_1 clkbuf_4 clkbuf_4}
  set near_units {apb 6 sequencer 2}
  set ring_radius_um 90
  proc register_centre {prefix} {
    variable block
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match $prefix.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      utl::error FLW 1002 "no register of $prefix"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  foreach {unit count} $near_units {
    lassign [register_centre u_$unit] centre_x centre_y
    for {set index 0} {$index < $count} {incr index} {
      set angle [expr {2 * acos(-1) * ($index + 0.5) / $count}]
      set x [expr {int($centre_x + $ring_radius_um * $dbu * cos($angle))}]
      set y [expr {int($centre_y + $ring_radius_um * $dbu * sin($angle))}]
      insert_group spare_near_${unit}_${index}_ $near_group [expr {min(max($x, $column_left), $column_right)}] $y
    }
  }

  # REGISTER FIELDS
  # Each bit's D-pin driver needs its own tap within the tap reach, and its
  # own nor2 (a clear) or nand2 (a set) within the gate reach of its flop.
  # The lattice and the added spares aim short of both reaches by the move
  # allowance, since detailed placement and repair move the drivers after
  # the spares are locked.
  set tap_reach_um 20
  set gate_reach_um 80
  set move_um 5
  set fields [control_fields $block]
  if {[dict size $fields] == 0} {
    utl::error FLW 1006 "no multi-bit register field in u_apb or u_sequencer"
  }
  set bit_points [dict create]
  set register_points {}
  dict for {field flops} $fields {
    foreach flop $flops {
      set driver [data_driver_place $flop]
      if {$driver eq ""} {
        utl::error FLW 1007 "[$flop getName] of field $field has no driver on its D pin"
      }
      set data [pin_place [$flop findITerm D]]
      dict lappend bit_points $field [list [string map {\\ ""} [$flop getName]] $driver $data [port_fed $flop]]
      lappend register_points $driver $data
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^u_(apb|sequencer)\.} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend register_points [pin_place [$inst findITerm CLK]]
    }
  }

  # REACH GROUPS
  # Lattice rows every five cell rows (13.6 um), points 27.2 um apart along
  # a row and every other row shifted by half that, so that every place lies
  # within 13.6 um (Manhattan) of a point. A point is used where a register
  # or a field bit's driver lies within one pitch of it in x and in y. Each
  # group starts with a tap. Groups of every other lattice row also start
  # with a 2-input gate, nor2 and nand2 in turn along the row.
  set lattice_pitch [expr {5 * $row_height}]
  set lattice_rows [expr {int(([$core yMax] - [$core yMin]) / $lattice_pitch)}]
  set lattice_columns [expr {int(($column_right - $column_left) / (2 * $lattice_pitch))}]
  set used [dict create]
  foreach point $register_points {
    lassign $point x y
    set low_row [expr {max(0, int(ceil(($y - [$core yMin]) / double($lattice_pitch) - 1.5)))}]
    set high_row [expr {min($lattice_rows - 1, int(floor(($y - [$core yMin]) / double($lattice_pitch) + 0.5)))}]
    for {set row $low_row} {$row <= $high_row} {incr row} {
      set shift [expr {$column_left + (0.5 + $row % 2) * $lattice_pitch}]
      set low_column [expr {max(0, int(ceil(($x - $shift) / (2.0 * $lattice_pitch) - 1)))}]
      set high_column [expr {min($lattice_columns - 1, int(floor(($x - $shift) / (2.0 * $lattice_pitch) + 1)))}]
      for {set column $low_column} {$column <= $high_column} {incr column} {
        dict set used "$row $column" 1
      }
    }
  }
  set reach_groups {}
  foreach key [lsort -command {apply {{a b} {
      expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}}}} \
      [dict keys $used]] {
    lassign $key row column
    set x [expr {int($column_left + (0.5 + $row % 2 + 2 * $column) * $lattice_pitch)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $lattice_pitch)}]
    set prefix spare_reach_[llength $reach_groups]_
    set masters inv_2
    if {$row % 2 == 0} {
      lappend masters [expr {$column % 2 ? "nand2_2" : "nor2_2"}]
    }
    insert_group $prefix $masters $x $y
    lappend reach_groups $prefix
  }
  utl::info FLW 1008 "[llength $reach_groups] reach groups on a lattice of [expr {$lattice_pitch / double($dbu)}] by\
    [expr {2 * $lattice_pitch / double($dbu)}] um over [llength $register_points] register and driver pins"

  # Spares of a kind with the pin that the reach counts from: a tap's input,
  # a gate's output
  proc spare_pins {short pin} {
    variable spares
    set result {}
    foreach inst $spares {
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__$short"} {
        lassign [pin_place [$inst findITerm $pin]] x y
        lappend result [list [$inst getName] $x $y]
      }
    }
    return $result
  }

  # Matches every field against the spares of a kind. Returns the bits left
  # without a spare, as {field bit point}.
  proc unmatched_bits {short pin reach_um point_index {port_fed_only 0}} {
    variable bit_points
    variable dbu
    set reach [expr {$reach_um * $dbu}]
    set candidates [spare_pins $short $pin]
    set missing {}
    dict for {field bits} $bit_points {
      if {$port_fed_only} {
        set fed {}
        foreach bit $bits {
          if {[lindex $bit 3]} {
            lappend fed $bit
          }
        }
        set bits $fed
        if {[llength $bits] == 0} {
          continue
        }
      }
      set points [lmap bit $bits {lindex $bit $point_index}]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set x_low [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
      set x_high [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
      set y_low [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
      set y_high [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
      set near {}
      foreach candidate $candidates {
        lassign $candidate name x y
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          lappend near $candidate
        }
      }
      foreach bit $bits result [match_within $points $near $reach] {
        if {$result eq ""} {
          lappend missing [list $field [lindex $bit 0] [lindex $bit $point_index]]
        }
      }
    }
    return $missing
  }

  proc nearest_reach_group {point} {
    variable groups
    variable reach_groups
    lassign $point x y
    set best ""
    foreach prefix $reach_groups {
      set distance [expr {abs([dict get $groups $prefix x] - $x) + abs([dict get $groups $prefix y] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $prefix
        set best_distance $distance
      }
    }
    return $best
  }

  # REACH CONTENTS
  # Where the drivers of a field crowd (the APB address and write data are
  # driven straight from the input buffers at the pins), one tap a group is
  # not enough. Each bit left without a spare at the aimed reach gets one
  # more in the reach group nearest its point, until every field matches.
  # A bit fed from a port also gets a tap aimed at its flop's D pin: the
  # hold repair pads inputs that meet hold narrowly with a buffer beside the
  # flop, which then drives the D pin (2.8 to 16.3 um from it, about 7 um at the
  # median, on two work builds of release 1.5.1, runs/release_1_5_1.rst).
  # That tap aims 5 um closer than the others, for the buffer's offset.
  set pad_um 5
  foreach {short pin reach_um point_index port_fed_only} [list inv_2 A [expr {$tap_reach_um - $move_um}] 1 0 \
      inv_2 A [expr {$tap_reach_um - $move_um - $pad_um}] 2 1 \
      nor2_2 Y [expr {$gate_reach_um - $move_um}] 2 0 nand2_2 Y [expr {$gate_reach_um - $move_um}] 2 0] {
    set added 0
    for {set round 0} {$round < 24} {incr round} {
      set missing [unmatched_bits $short $pin $reach_um $point_index $port_fed_only]
      if {[llength $missing] == 0} {
        break
      }
      foreach entry $missing {
        add_spare [nearest_reach_group [lindex $entry 2]] $short
        incr added
      }
    }
    utl::info FLW 1009 "$added $short added to the reach groups in $round rounds, aimed at $reach_um um\
      [expr {$port_fed_only ? {from the D pins of bits fed from ports} : {}}]"
  }
  global_connect

  # REACH CHECK
  # Every bit against the full reach, one field at a time, for a clear
  # (taps and nor2) and for a set (taps and nand2)
  set taps [spare_pins inv_2 A]
  set clears [spare_pins nor2_2 Y]
  set sets [spare_pins nand2_2 Y]
  set failed {}
  puts [format "%-42s %4s %10s %10s %10s %9s" "field (reach check at insertion)" bits "taps" "nor2" "nand2" "worst tap"]
  dict for {field bits} $bit_points {
    set drivers [lmap bit $bits {lindex $bit 1}]
    set flops [lmap bit $bits {lindex $bit 2}]
    set tap_result [match_within $drivers $taps [expr {$tap_reach_um * $dbu}]]
    set clear_result [match_within $flops $clears [expr {$gate_reach_um * $dbu}]]
    set set_result [match_within $flops $sets [expr {$gate_reach_um * $dbu}]]
    set counts {}
    foreach result [list $tap_result $clear_result $set_result] {
      lappend counts [llength [lsearch -all -not -exact $result {}]]
    }
    set worst 0
    foreach entry $tap_result {
      if {$entry ne ""} {
        set worst [expr {max($worst, [lindex $entry 1])}]
      }
    }
    set size [llength $bits]
    puts [format "%-42s %4d %10s %10s %10s %6.1f um" $field $size {*}[lmap count $counts {format "%d/%d" $count $size}] \
      [expr {$worst / double($dbu)}]]
    set short [expr {3 * $size - [tcl::mathop::+ {*}$counts]}]
    if {$short > 0} {
      lappend failed [list $field $short]
    }
  }
  if {[llength $failed] > 0} {
    set worst [lindex [lsort -integer -decreasing -index 1 $failed] 0]
    utl::error FLW 1010 "reach: [llength $failed] fields have bits without their own spare, worst [lindex $worst 0]\
      ([lindex $worst 1] bits short)"
  }
  utl::info FLW 1011 "reach: every bit of [dict size $bit_points] fields has its own tap within $tap_reach_um um and\
    its own nor2 and nand2 within $gate_reach_um um"

  # CAPACITY NEAR THE APB REGISTERS
  # Cell centres within 200 um (Manhattan) of the APB registers' mean place
  set apb_reach_um 200
  set capacity {inv 39 nor 32 nand 11 clkbuf 11 o21ai 6 a21oi 3 mux 2 xor 16 flop 16}
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match u_apb.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set apb_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set apb_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set found [dict create]
  foreach kind [dict keys $capacity] {
    dict set found $kind 0
  }
  foreach inst $spares {
    set short [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
    if {![dict exists $kind_of $short]} {
      continue
    }
    set kind [string map {xnor xor} [dict get $kind_of $short]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $apb_x) + abs($y - $apb_y) <= $apb_reach_um * $dbu} {
      dict incr found $kind
    }
  }
  puts [format "capacity within %d um of the APB registers' mean place (%.1f, %.1f) um" $apb_reach_um \
    [expr {$apb_x / double($dbu)}] [expr {$apb_y / double($dbu)}]]
  set short_kinds {}
  dict for {kind needed} $capacity {
    puts [format "  %-8s %4d of %4d" $kind [dict get $found $kind] $needed]
    if {[dict get $found $kind] < $needed} {
      lappend short_kinds "$kind [dict get $found $kind] of $needed"
    }
  }
  if {[llength $short_kinds] > 0} {
    utl::error FLW 1005 "spares near the APB registers fall short: [join $short_kinds {, }]"
  }

  # COST
  # Standard cells are CORE cells with signal pins, so taps stay out; placed
  # utilization counts every cell but fill over the core less the SRAMs, as
  # the floorplan check does.
  set cost_limit_pct 2.5
  proc signal_pin_count {master} {
    return [llength [lsearch -all -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]]
  }
  set spare_area 0.0
  set kinds [dict create]
  foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    dict incr kinds [string map {sky130_fd_sc_hd__ ""} [$master getName]]
  }
  set standard_area 0.0
  set placed_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match *SPACER* [$master getType]]} {
      continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {[$master getType] eq "CORE" && [signal_pin_count $master] > 0} {
      set standard_area [expr {$standard_area + $area}]
    }
  }
  set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
  set cost_pct [expr {100.0 * $spare_area / $standard_area}]
  utl::info FLW 1003 "[llength $spares] spare cells, [format %.1f [expr {$spare_area / $dbu / $dbu}]] um^2,\
    [format %.2f $cost_pct]% of [format %.0f [expr {$standard_area / $dbu / $dbu}]] um^2 of standard cells: $kinds"
  utl::info FLW 1004 "placed utilization [format %.2f [expr {100.0 * $placed_area / $free_area}]]% with the spares,\
    [format %.2f [expr {100.0 * ($placed_area - $spare_area) / $free_area}]]% without"
  if {$cost_pct > $cost_limit_pct} {
    utl::error FLW 1012 "spares take [format %.2f $cost_pct]% of the standard-cell area, over $cost_limit_pct%"
  }

  # CONGESTION WITH THE GROUPS IN
  # The router's global route on a copy of the placement, in a second
  # session of the same program, before the groups are locked. It takes
  # the layer settings of the global route stage.
  set copy $::env(OBJECTS_DIR)/spare_congestion.odb
  set report $::env(REPORTS_DIR)/spare_congestion.rpt
  set script $::env(OBJECTS_DIR)/spare_congestion.tcl
  file delete -force $report
  write_db $copy
  set channel [open $script w]
  puts $channel "read_db $copy"
  set settings [open $::env(FLOW_DIR)/global_route.tcl]
  foreach line [split [read $settings] \n] {
    if {[regexp {^set_(global_routing_layer_adjustment|routing_layers) } $line]} {
      puts $channel $line
    }
  }
  close $settings
  puts $channel "global_route -allow_congestion -congestion_report_file $report"
  close $channel
  if {[catch {exec [info nameofexecutable] -exit -no_splash -threads $::env(NUM_CORES) $script \
      > $::env(LOG_DIR)/3_3_spare_congestion.log 2>@1} message] || ![file exists $report]} {
    utl::error FLW 1013 "global route of the copy failed (see 3_3_spare_congestion.log): $message"
  }
  file delete $copy

  # Congested gcell edges in the plan's peak (x 1,035 to 1,042 um, y 470 to
  # 550 um) and within 25 um of it, the column's worst 50 um bins, and the
  # control registers that overlap the peak or lie within 25 um of it
  set peak [lmap value {1035 470 1042 550} {expr {$value * $dbu}}]
  lassign $peak peak_x0 peak_y0 peak_x1 peak_y1
  set margin [expr {25 * $dbu}]
  set bin_size [expr {50 * $dbu}]
  set edges 0
  set overflow 0
  set peak_edges 0
  set near_edges 0
  set bins [dict create]
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {congestion:(-?[0-9]+)} $line -> pending]} {
      continue
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {($x0 + $x1) / 2 * $dbu}]
      set y [expr {($y0 + $y1) / 2 * $dbu}]
      incr edges
      incr overflow $pending
      if {$x >= $column_left && $x <= $column_right} {
        dict incr bins "[expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]"
      }
      if {$x >= $peak_x0 && $x <= $peak_x1 && $y >= $peak_y0 && $y <= $peak_y1} {
        incr peak_edges
      }
      if {$x >= $peak_x0 - $margin && $x <= $peak_x1 + $margin && $y >= $peak_y0 - $margin && $y <= $peak_y1 + $margin} {
        incr near_edges
      }
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(violation type|srcs):} $line]} {
      utl::error FLW 1014 "unread line in $report: $line"
    }
  }
  close $channel
  utl::info FLW 1015 "congestion with the spares in: $edges congested gcell edges, overflow $overflow;\
    $peak_edges in the plan's peak, $near_edges within 25 um of it"
  set ranked [lsort -integer -decreasing -index 1 [lmap {key value} $bins {list $key $value}]]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry key count
    lassign $key bin_x bin_y
    utl::info FLW 1016 "  column bin x [expr {$bin_x * 50}]-[expr {$bin_x * 50 + 50}] um,\
      y [expr {$bin_y * 50}]-[expr {$bin_y * 50 + 50}] um: $count congested edges"
  }
  set unit_registers [dict create sequencer {} handshake {} apb {}]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[$inst findITerm CLK] eq "NULL" || ![regexp {^u_(apb|sequencer)\.} $name -> unit]} {
      continue
    }
    if {[regexp {^u_apb\.u_(config|request|reply|result)\.} $name]} {
      set unit handshake
    }
    set box [$inst getBBox]
    if {[$box xMax] > $peak_x0 - $margin && [$box xMin] < $peak_x1 + $margin &&
        [$box yMax] > $peak_y0 - $margin && [$box yMin] < $peak_y1 + $margin} {
      set in_peak [expr {[$box xMax] > $peak_x0 && [$box xMin] < $peak_x1 && [$box yMax] > $peak_y0 && [$box yMin] < $peak_y1}]
      dict lappend unit_registers $unit [expr {$in_peak ? "$name (in)" : $name}]
    }
  }
  dict for {unit names} $unit_registers {
    utl::info FLW 1017 "registers of $unit in the plan's peak or within 25 um of it: [llength $names],\
      [llength [lsearch -all $names {* (in)}]] of them overlapping it: [lrange $names 0 7]"
  }

  # LOCKED
  # dont_touch once connected, since it bars new connections
  foreach inst $spares {
    $inst setPlacementStatus LOCKED
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}
