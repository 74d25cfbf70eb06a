# SPARE CELLS
# Groups of spare gates and flops for metal-only changes: 48 on a 4 by 12
# grid over the centre column, and extra groups beside the APB registers and
# the burst sequencer, where register and control changes land. Every input
# is tied and every output left open. The groups are inserted after global
# placement, so that the first placement's clock and scan tracing never
# sees them, and are LOCKED on legal sites, so that no later legalization
# moves them. The gates are dont_touch. The flops are not, since a
# dont_touch flop stops the tree builder; their tied clocks keep them out of
# the tree and the scan chains.
# The script runs in a namespace of its own, since the flow sources hooks
# inside a procedure.
source $::env(FLOW_DIR)/layout_queries.tcl
namespace eval spare_cells {
  foreach name {block db dbu site_width grid_columns grid_rows grid_group extra_group apb_groups sequencer_groups ring_radius_um loads_per_tie tied_high apb_reach_um reference core column_left column_right rows row_height occupied kind_of counters spares tie_master column_pitch row_pitch apb_centre area kinds reach} {
    variable $name
  }

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set grid_columns 4
  set grid_rows 12
  set grid_group {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 xor2_1 sdfrtp_1 sdfrtp_1 clkbuf_4}
  # An extra group carries twice the logic of a grid group and three XOR
  # functions, since a register change needs about one XOR per flop.
  set extra_group {inv_2 inv_2 inv_2 inv_2 nand2_2 nand2_2 nand2_2 nand2_2 nor2_2 nor2_2 nor2_2 nor2_2
    a21oi_2 a21oi_2 o21ai_2 o21ai_2 mux2_2 mux2_2 xor2_1 xor2_1 xnor2_1 sdfrtp_1 sdfrtp_1 clkbuf_4}
  set apb_groups 6
  set sequencer_groups 2
  set ring_radius_um 90
  set loads_per_tie 32

  # Inputs tied high, by master pin; every other input is tied low
  set tied_high {RESET_B}

  # The reference change, ECO 1, within this distance of the APB registers
  set apb_reach_um 200
  set reference {flop 16 xor 16 gate 100 clkbuf 2}

  # CENTRE COLUMN
  set core [$block getCoreArea]
  lassign [column_edges $block] column_left column_right

  # OCCUPIED SITES
  # Taps, held cells and every blockage are kept clear. Logic cells are not
  # legalized yet, and the detailed placement moves them off the spares.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $column_left && [$box xMin] < $column_right} {
      lappend rows [list [$box yMin] [$box yMax] [expr {max([$box xMin], $column_left)}] \
        [expr {min([$box xMax], $column_right)}] [$row getOrient] [$box xMin]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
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
  # padded spare and of a padded neighbour.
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
    $inst setPlacementStatus LOCKED
    occupy [lindex $row 0] $free [expr {$free + $width}]
  }

  # GROUPS
  set kind_of {inv_2 inv nand2_2 nand nor2_2 nor a21oi_2 a21oi o21ai_2 o21ai mux2_2 mux xor2_1 xor xnor2_1 xnor
    sdfrtp_1 flop clkbuf_4 clkbuf}
  set counters [dict create]
  set spares {}
  set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

  proc next_name {prefix kind} {
    variable counters
    set key $prefix$kind
    set number [expr {[dict exists $counters $key] ? [dict get $counters $key] : 0}]
    dict set counters $key [expr {$number + 1}]
    return $prefix$kind$number
  }

  proc grid_cell {x y} {
    variable column_left
    variable column_right
    variable core
    variable grid_columns
    variable grid_rows
    set column [expr {int(($x - $column_left) * $grid_columns / ($column_right - $column_left))}]
    set row [expr {int(($y - [$core yMin]) * $grid_rows / ([$core yMax] - [$core yMin]))}]
    return [list [expr {min(max($row, 0), $grid_rows - 1)}] [expr {min(max($column, 0), $grid_columns - 1)}]]
  }

  proc insert_group {masters x y} {
    variable block
    variable db
    variable kind_of
    variable tied_high
    variable tie_master
    variable loads_per_tie
    variable spares
    lassign [grid_cell $x $y] row column
    set prefix spare_${row}_${column}_
    set low_pins {}
    set high_pins {}
    set cells {}
    # Flops first, the widest cells, nearest the point
    foreach short [lsort -command {apply {{a b} {expr {($b eq "sdfrtp_1") - ($a eq "sdfrtp_1")}}}} $masters] {
      set master [$db findMaster sky130_fd_sc_hd__$short]
      set inst [odb::dbInst_create $block $master [next_name $prefix [dict get $kind_of $short]]]
      place_spare $inst $x $y
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getName] in $tied_high} {
            lappend high_pins $iterm
          } else {
            lappend low_pins $iterm
          }
        }
      }
    }

    # TIES
    # A tie cell has no timing arc, and 32 inputs with their wire load its LO
    # output with about 0.1 pF against its 1.79 pF limit at ss. The first
    # tie's HI output takes the inputs tied high.
    set tie_count [expr {max(1, ([llength $low_pins] + $loads_per_tie - 1) / $loads_per_tie)}]
    for {set index 0} {$index < $tie_count} {incr index} {
      set tie [odb::dbInst_create $block $tie_master [next_name $prefix tie]]
      place_spare $tie $x $y
      lappend cells $tie
      set low_net [odb::dbNet_create $block "[$tie getName]_lo"]
      [$tie findITerm LO] connect $low_net
      foreach iterm [lrange $low_pins [expr {$index * $loads_per_tie}] [expr {($index + 1) * $loads_per_tie - 1}]] {
        $iterm connect $low_net
      }
      if {$index == 0 && [llength $high_pins] > 0} {
        set high_net [odb::dbNet_create $block "[$tie getName]_hi"]
        [$tie findITerm HI] connect $high_net
        foreach iterm $high_pins {
          $iterm connect $high_net
        }
      }
    }
    # dont_touch once connected, since it bars new connections
    foreach inst $cells {
      if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    lappend spares {*}$cells
  }

  # Grid groups at the centres of the grid's cells
  set column_pitch [expr {($column_right - $column_left) / double($grid_columns)}]
  set row_pitch [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
      insert_group $grid_group [expr {int($column_left + ($column + 0.5) * $column_pitch)}] \
        [expr {int([$core yMin] + ($row + 0.5) * $row_pitch)}]
    }
  }

  # Extra groups on a ring round the mean place of each unit's registers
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
  set apb_centre [register_centre u_apb]
  foreach {unit count} [list u_apb $apb_groups u_sequencer $sequencer_groups] {
    lassign [register_centre $unit] centre_x centre_y
    for {set index 0} {$index < $count} {incr index} {
      set angle [expr {2 * acos(-1) * ($index + 0.5) / $count}]
      set x [expr {int($centre_x + $ring_radius_um * $dbu * cos($angle))}]
      set y [expr {int($centre_y + $ring_radius_um * $dbu * sin($angle))}]
      insert_group $extra_group [expr {min(max($x, $column_left), $column_right)}] $y
    }
  }
  global_connect

  # RECORD
  set area 0
  set kinds [dict create]
  set reach [dict create flop 0 xor 0 gate 0 clkbuf 0]
  lassign $apb_centre apb_x apb_y
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    set short [string map {sky130_fd_sc_hd__ ""} [$master getName]]
    dict incr kinds $short
    lassign [$inst getLocation] x y
    if {abs($x - $apb_x) + abs($y - $apb_y) <= $apb_reach_um * $dbu} {
      switch -glob $short {
        sdfrtp* { dict incr reach flop }
        xor* - xnor* { dict incr reach xor }
        clkbuf* { dict incr reach clkbuf }
        conb* { }
        default { dict incr reach gate }
      }
    }
  }
  utl::info FLW 1003 "[llength $spares] spare cells, [format %.1f [expr {$area / double($dbu * $dbu)}]] um^2: $kinds"
  utl::info FLW 1004 "spares within $apb_reach_um um of the APB registers' mean place: $reach"
  dict for {kind needed} $reference {
    if {[dict get $reach $kind] < $needed} {
      utl::error FLW 1005 "spares near the APB registers hold [dict get $reach $kind] of kind $kind, fewer than $needed"
    }
  }
}
