# Environment, all optional: PLACED_DEF (the legalized placement), FINAL_DEF
# (the routed layout, whose cells are held to the column too), LEF_FILES
# (technology LEF first), FLOORPLAN_DEF, RESERVED_TRACKS and FLOW_CONFIG.
set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set work_dir $project_dir/build/flow
set placed_def [setting PLACED_DEF $work_dir/results/sky130hd/brx/base/3_place.def]
set results_dir [file dirname $placed_def]
set floorplan_def [setting FLOORPLAN_DEF $results_dir/2_floorplan.def]
set final_def [setting FINAL_DEF ""]
set reserved_file [setting RESERVED_TRACKS $results_dir/reserved_met4_tracks.txt]
set flow_config [setting FLOW_CONFIG $project_dir/flow/config.mk]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set lef_files [setting LEF_FILES [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
  $work_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef]]

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set target_utilization 46.0
set utilization_tolerance 2.0
set keepout_depth 10.0
set chain_count 8
set clock_chain_count 7
set pin_edges {
  west {clk rst_n sym_*}
  east {lc_* dm_*}
  south {pclk presetn apb_*}
  north {scan_en test_mode scan_in* scan_out*}
}

source $project_dir/flow/layout_queries.tcl

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}
proc run_check {name body} {
  puts "\n== $name"
  if {[catch {uplevel 1 $body} message]} {
    miss "$name could not run: $message"
  }
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# SRAMS
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_bank(\d+)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
set macro_boxes {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CENTRE COLUMN AND ROWS
# The centre column runs the full core height between the two SRAM columns.
# Rows are the SRAMs grouped by overlapping heights, from south to north.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set column_west [$core xMin]
set column_east [$core xMax]
set row_spans {}
foreach box [lsort -integer -index 1 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $middle} {
    set column_west [expr {max($column_west, $x1)}]
  } elseif {$x0 >= $middle} {
    set column_east [expr {min($column_east, $x0)}]
  }
  if {[llength $row_spans] && $y0 < [lindex $row_spans end 1]} {
    lset row_spans end 1 [expr {max([lindex $row_spans end 1], $y1)}]
  } else {
    lappend row_spans [list $y0 $y1]
  }
}
proc in_column {x} {
  return [expr {$x >= $::column_west && $x <= $::column_east}]
}

# Buffer b is row b, bank 2b west and bank 2b+1 east
set row_orients {{R0 MY} {MX R180} {MX R180}}

run_check "macro rows and columns" {
  if {[dict size $banks] != 6} {
    miss "expected 6 SRAMs u_bank0..5, found [dict size $banks]"
  }
  set column_x [dict create]
  set row_y [dict create]
  set row_top [dict create]
  dict for {bank inst} $banks {
    set name [$inst getName]
    set box [$inst getBBox]
    set row [expr {$bank / 2}]
    set column [expr {$bank % 2 ? "east" : "west"}]
    if {$row >= [llength $row_orients]} {
      miss "$name has no place in the three rows"
      continue
    }
    set want [lindex $row_orients $row [expr {$bank % 2}]]
    if {[$inst getOrient] ne $want} {
      miss "$name is [$inst getOrient], expected $want"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss "$name is not fixed"
    }
    set side ""
    if {[$box xMax] <= $middle} {
      set side west
    } elseif {[$box xMin] >= $middle} {
      set side east
    }
    if {$side ne $column} {
      miss "$name is not in the $column column"
    }
    dict lappend column_x $column [list [$box xMin] [$box xMax]]
    dict lappend row_y $row [$box yMin]
    if {![dict exists $row_top $row] || [$box yMax] > [dict get $row_top $row]} {
      dict set row_top $row [$box yMax]
    }
    puts [format "%s %-4s at %8.2f %8.2f um, row %d, %s column" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $row $column]

    # Side pins of port 1 face the centre column, those of port 0 the margin
    if {$side eq ""} {
      continue
    }
    set inward [expr {$side eq "west" ? "east" : "west"}]
    set astray {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || ![regexp {^[a-z]+(\d)} [$mterm getName] -> port]} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yMin] <= [$box yMin] || [$pin yMax] >= [$box yMax]} {
        continue
      }
      if {[$pin xMin] <= [$box xMin]} {
        set pin_side west
      } elseif {[$pin xMax] >= [$box xMax]} {
        set pin_side east
      } else {
        continue
      }
      if {($port == 1) != ($pin_side eq $inward)} {
        lappend astray [$mterm getName]
      }
    }
    if {[llength $astray]} {
      miss "$name: [llength $astray] side pins on the wrong side, port 1 must face the centre column, such as [lrange $astray 0 4]"
    }
  }

  # The macro placement moves each column by up to half a met4 track group
  # from its margin, to a place where every group keeps a free track.
  set macro_script [file join [file dirname $flow_config] macro_place.tcl]
  set channel [open $macro_script]
  set settings [read $channel]
  close $channel
  set track_xs [[$block findTrackGrid [$tech findLayer met4]] getGridX]
  set half_group [expr {2 * ([lindex $track_xs 1] - [lindex $track_xs 0])}]
  foreach column {west east} {
    if {![dict exists $column_x $column]} {
      continue
    }
    if {![regexp -line "^set ${column}_margin\\s+(\[0-9.\]+)" $settings -> nominal]} {
      error "$macro_script sets no ${column}_margin"
    }
    set spans [lsort -unique [dict get $column_x $column]]
    if {[llength $spans] != 1} {
      miss "the $column column: its banks are not at one x"
    }
    foreach span $spans {
      lassign $span x0 x1
      set margin [expr {$column eq "west" ? $x0 - [$core xMin] : [$core xMax] - $x1}]
      puts [format "%s column margin %.2f um (%.2f within %.2f)" $column [um $margin] $nominal [um $half_group]]
      if {abs($margin - $nominal * $dbu) > $half_group} {
        miss [format "the %s column stands %.2f um from the core edge, not %.2f within %.2f um" $column [um $margin] $nominal [um $half_group]]
      }
    }
  }
  puts [format "centre column from %.2f to %.2f um, %.2f um wide" [um $column_west] [um $column_east] [um [expr {$column_east - $column_west}]]]

  # Rows in order, clear of each other and of the core edges
  set top [$core yMin]
  set channels {}
  for {set row 0} {$row < [llength $row_orients]} {incr row} {
    if {![dict exists $row_y $row]} {
      miss "row $row has no banks"
      continue
    }
    set ys [lsort -unique -integer [dict get $row_y $row]]
    if {[llength $ys] != 1} {
      miss "row $row: banks [expr {2 * $row}] and [expr {2 * $row + 1}] are not at one y"
    }
    set bottom [lindex $ys 0]
    if {$bottom < $top} {
      miss [format "row %d starts at %.2f um, below %s at %.2f um" $row [um $bottom] [expr {$row ? "the top of row [expr {$row - 1}]" : "the core"}] [um $top]]
    }
    lappend channels [format %.2f [um [expr {$bottom - $top}]]]
    set top [dict get $row_top $row]
  }
  if {$top > [$core yMax]} {
    miss [format "the top row ends at %.2f um, above the core" [um $top]]
  }
  lappend channels [format %.2f [um [expr {[$core yMax] - $top}]]]
  puts "channels from south to north: [join $channels { }] um"
}

# CELL AREA
proc cell_area {block predicate} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" || [string match *SPACER* $type]} {
      continue
    }
    if {[{*}$predicate $inst]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}
proc any_cell {inst} {
  return 1
}

# CELL KINDS
# A repeater has one signal input and one output, a tie cell outputs only.
# Taps and fill are physical cells, not logic.
proc signal_pin_counts {master} {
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
  return [list $inputs $outputs]
}

set cell_kinds [dict create]
proc cell_kind {master} {
  set name [$master getName]
  if {[dict exists $::cell_kinds $name]} {
    return [dict get $::cell_kinds $name]
  }
  lassign [signal_pin_counts $master] inputs outputs
  if {[$master getType] eq "BLOCK"} {
    set kind sram
  } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set kind physical
  } elseif {[$master findMTerm Q] ne "NULL" && ([$master findMTerm CLK] ne "NULL" || [$master findMTerm CLK_N] ne "NULL")} {
    set kind register
  } elseif {$inputs == 0} {
    set kind tie
  } elseif {$inputs == 1 && $outputs == 1} {
    set kind repeater
  } else {
    set kind logic
  }
  dict set ::cell_kinds $name $kind
  return $kind
}
proc unit_of {inst} {
  if {[regexp {^(u_[a-z]+)} [$inst getName] -> unit]} {
    return $unit
  }
  return top
}

# SPARE CELLS
# A spare flop is a flop whose clock pin is tied, to a supply net or to a
# net that a tie cell drives. Other spare cells have every input tied and
# every output open, and tie cells that drive only spares belong to them.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
proc clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[cell_kind $master] eq "register" || [$master findMTerm SCD] ne "NULL"}]
}
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  set driver [net_driver $net]
  return [expr {$driver ne "" && [llength [$net getBTerms]] == 0 && [cell_kind [[$driver getInst] getMaster]] eq "tie"}]
}

proc find_spares {block} {
  set spares [dict create]
  set ties {}
  foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {sram physical}} {
      continue
    } elseif {$kind eq "tie"} {
      lappend ties $inst
    } elseif {[is_flop $inst]} {
      set clock [clock_pin $inst]
      if {$clock ne "" && [tied $clock]} {
        dict set spares [$inst getName] flop
      }
    } else {
      set spare 1
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
          set spare [tied $iterm]
        } else {
          set spare [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}]
        }
        if {!$spare} {
          break
        }
      }
      if {$spare} {
        dict set spares [$inst getName] $kind
      }
    }
  }
  foreach inst $ties {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set loads -1
        break
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          if {![dict exists $spares [[$load getInst] getName]]} {
            set loads -1
            break
          }
          incr loads
        }
      }
      if {$loads < 0} {
        break
      }
    }
    if {$loads > 0} {
      dict set spares [$inst getName] tie
    }
  }
  return $spares
}
set spares [find_spares $block]
proc spare_cell {inst} {
  return [dict exists $::spares [$inst getName]]
}

# UTILIZATION
# The target counts standard cells, taps and scan flops over the core less
# the SRAMs, on the floorplan after scan replacement. Sign-off's figure
# counts the macros too. The floorplan's cells are read from its DEF text,
# so that one database serves the check.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not in the LEF files"
  }
  if {[$master getType] eq "BLOCK" || [string match *SPACER* [$master getType]]} {
    return 0.0
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
proc utilization {cells} {
  set core [$::block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  return [list [expr {100.0 * $cells / ($core_area - $macro_area)}] [expr {100.0 * ($cells + $macro_area) / $core_area}]]
}

run_check "utilization" {
  set channel [open $floorplan_def]
  set in_components 0
  set cells 0.0
  set unscanned 0
  set areas [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      if {![dict exists $areas $master_name]} {
        dict set areas $master_name [master_area $master_name]
      }
      set cells [expr {$cells + [dict get $areas $master_name]}]
      if {[regexp {^sky130_fd_sc_hd__e?df} $master_name]} {
        incr unscanned
      }
    }
  }
  close $channel
  if {$cells == 0} {
    miss "no cells read from $floorplan_def"
  }
  if {$unscanned} {
    miss "$unscanned flops in the floorplan are not scan flops"
  }
  lassign [utilization $cells] plan signoff
  puts [format "floorplan: %.1f%% of the core less the SRAMs (target %.0f%%), %.1f%% with the SRAMs (sign-off's), cells %.0f um2" $plan $target_utilization $signoff $cells]
  if {abs($plan - $target_utilization) > $utilization_tolerance} {
    miss [format "floorplan utilization %.1f%% is not within %.0f points of %.0f%%" $plan $utilization_tolerance $target_utilization]
  }
  set placed_cells [cell_area $block any_cell]
  lassign [utilization $placed_cells] plan signoff
  puts [format "placed: %.1f%% of the core less the SRAMs, %.1f%% with the SRAMs, cells %.0f um2" $plan $signoff $placed_cells]
  set spare_area [cell_area $block spare_cell]
  set spare_kinds [dict create flop 0 tie 0 repeater 0 logic 0]
  foreach kind [dict values $spares] {
    dict incr spare_kinds $kind
  }
  lassign [utilization [expr {$placed_cells - $spare_area}]] plan signoff
  puts [format "spare cells: %d (flops %d, tie cells %d, repeaters %d, other %d), %.0f um2, placed %.1f%% without them" \
    [dict size $spares] {*}[dict values $spare_kinds] $spare_area $plan]
  set ratio [expr {double([$core dx]) / [$core dy]}]
  puts [format "core %.2f x %.2f um, aspect %.2f" [um [$core dx]] [um [$core dy]] $ratio]
  if {$ratio < 1.4 || $ratio > 1.6} {
    miss [format "core aspect %.2f is not about 1.5" $ratio]
  }
}

# CELLS AND NETS OUTSIDE THE CENTRE COLUMN
# Outside the column a terminal lies on the west or east side, at a level
# counted from the south: channel k below row k (even levels 2k) or beside
# row r in the margin (odd levels 2r+1). An SRAM pin counts at the channel or
# margin it faces, so side pins facing the column count as inside it.
proc place_of {x y} {
  if {[in_column $x]} {
    return column
  }
  set side [expr {$x < $::column_west ? "west" : "east"}]
  set level 0
  foreach span $::row_spans {
    lassign $span y0 y1
    if {$y < $y0} {
      return [list $side $level]
    }
    if {$y <= $y1} {
      return [list $side [expr {$level + 1}]]
    }
    incr level 2
  }
  return [list $side $level]
}
proc level_name {level} {
  if {$level % 2} {
    return "beside row [expr {$level / 2}]"
  }
  return "channel [expr {$level / 2}]"
}
proc terminal_place {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[cell_kind [$inst getMaster]] ne "sram"} {
    return [place_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin yMin] <= [$box yMin]} {
    return [place_of $x [expr {[$box yMin] - 1}]]
  } elseif {[$pin yMax] >= [$box yMax]} {
    return [place_of $x [expr {[$box yMax] + 1}]]
  } elseif {[$pin xMin] <= [$box xMin]} {
    return [place_of [expr {[$box xMin] - 1}] $y]
  }
  return [place_of [expr {[$box xMax] + 1}] $y]
}

# FINAL LAYOUT
# Legalization after placement can still move a cell out of the column, so
# the column checks read the final layout's cells as well.
set layouts [list "" $block]
if {$final_def ne ""} {
  run_check "final layout" {
    if {![file readable $final_def]} {
      error "$final_def does not exist"
    }
    set final_db [odb::dbDatabase_create]
    foreach lef $lef_files {
      odb::read_lef $final_db $lef
    }
    set final_block [[odb::read_def [$final_db getTech] $final_def] getBlock]
    lappend layouts " in the final layout" $final_block
    puts "[llength [$final_block getInsts]] cells in $final_def"
  }
}

# Logic and spare cells outside the column are misses, and so is a
# connection between units that crosses an SRAM row outside the column.
# Repairs put repeaters in the channels on the SRAM and port nets, so
# repeaters outside the column join their nets into one connection, which is
# judged by its ends.
foreach {layout layout_block} $layouts {
  set layout_spares [find_spares $layout_block]
  run_check "centre column density$layout" {
    if {$column_east <= $column_west} {
      error "no centre column between the SRAM columns"
    }
    set column_area [expr {[um [expr {$column_east - $column_west}]] * [um [$core dy]]}]
    set inside_area 0.0
    set logic_area 0.0
    set outside [dict create repeater 0.0 tie 0.0 register 0.0 logic 0.0]
    set registers [dict create]
    set units {}
    set strays [dict create]
    set spare_area 0.0
    set stray_spares {}
    foreach inst [$layout_block getInsts] {
      set master [$inst getMaster]
      set kind [cell_kind $master]
      if {$kind eq "sram" || [string match *SPACER* [$master getType]] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      set inside [in_column [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$inside} {
        set inside_area [expr {$inside_area + $area}]
      }
      set spare [dict exists $layout_spares [$inst getName]]
      if {$kind ne "physical"} {
        set logic_area [expr {$logic_area + $area}]
        if {$spare} {
          set spare_area [expr {$spare_area + $area}]
          if {!$inside} {
            lappend stray_spares [$inst getName]
          }
        } elseif {!$inside} {
          dict set outside $kind [expr {[dict get $outside $kind] + $area}]
        }
      }
      if {$kind eq "register"} {
        set unit [expr {$spare ? "spares" : [unit_of $inst]}]
        lappend units $unit
        dict incr registers "$unit $inside"
        if {!$inside && !$spare} {
          dict lappend strays $unit [$inst getName]
        }
      }
    }
    set outside_area [tcl::mathop::+ {*}[dict values $outside]]
    puts [format "centre column %.2f x %.2f um: cells %.0f um2, density %.1f%%" [um [expr {$column_east - $column_west}]] [um [$core dy]] \
      $inside_area [expr {100.0 * $inside_area / $column_area}]]
    puts [format "logic outside the column: %.0f um2, %.2f%% of the logic (repeaters %.0f, tie cells %.0f, registers %.0f, other %.0f um2)" \
      $outside_area [expr {100.0 * $outside_area / max($logic_area, 1)}] \
      [dict get $outside repeater] [dict get $outside tie] [dict get $outside register] [dict get $outside logic]]
    puts [format "spare cells: %d, %.0f um2, %d of them outside the column" [dict size $layout_spares] $spare_area [llength $stray_spares]]
    if {[llength $stray_spares]} {
      miss "[llength $stray_spares] spare cells lie outside the centre column, such as [lrange $stray_spares 0 2]"
    }

    puts "registers of each unit"
    puts [format "%-14s %8s %8s" unit inside outside]
    foreach unit [lsort -unique $units] {
      set counts {}
      foreach inside {1 0} {
        lappend counts [expr {[dict exists $registers "$unit $inside"] ? [dict get $registers "$unit $inside"] : 0}]
      }
      puts [format "%-14s %8d %8d" $unit {*}$counts]
    }
    if {[llength $units] == 0} {
      miss "no registers found"
    }
    dict for {unit names} $strays {
      miss "[llength $names] registers of $unit lie outside the centre column, such as [lrange $names 0 2]"
    }
  }

  # The sequencer's registers stay in their box beside the APB registers,
  # allowing the moves of legalization
  run_check "sequencer region$layout" {
    set tolerance 10.0
    lassign [sequencer_region] region_x0 region_y0 region_x1 region_y1
    set registers [sequencer_registers $layout_block]
    set outside {}
    foreach inst $registers {
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$x < $region_x0 - $tolerance || $x > $region_x1 + $tolerance ||
          $y < $region_y0 - $tolerance || $y > $region_y1 + $tolerance} {
        lappend outside [format "%s (%.1f, %.1f)" [$inst getName] $x $y]
      }
    }
    puts [format "sequencer registers: %d in x %s to %s um, y %s to %s um (%.0f um allowed), %d outside" \
      [llength $registers] $region_x0 $region_x1 $region_y0 $region_y1 $tolerance [llength $outside]]
    if {[llength $registers] < 100} {
      miss "only [llength $registers] sequencer registers found"
    }
    if {[llength $outside] > 0} {
      miss "[llength $outside] sequencer registers lie outside their region, such as [lrange $outside 0 2]"
    }
  }

  run_check "nets leaving the centre column$layout" {
    set terminals [dict create]
    foreach net [$layout_block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set entries {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set inst [$iterm getInst]
        lappend entries [list [cell_kind [$inst getMaster]] [terminal_place $iterm] [$inst getName]]
      }
      foreach bterm [$net getBTerms] {
        if {[llength [$bterm getBPins]] == 0} {
          continue
        }
        set box [$bterm getBBox]
        lappend entries [list port [place_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] [$bterm getName]]
      }
      dict set terminals [$net getName] $entries
    }

    # Join the nets through repeaters outside the column
    set links [dict create]
    foreach inst [$layout_block getInsts] {
      if {[cell_kind [$inst getMaster]] ne "repeater"} {
        continue
      }
      set box [$inst getBBox]
      if {[in_column [expr {([$box xMin] + [$box xMax]) / 2}]]} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      if {[llength $nets] == 2} {
        lassign $nets a b
        dict lappend links $a $b
        dict lappend links $b $a
      }
    }
    set end_groups {sram sram port port tie logic register logic logic logic}
    set counts [dict create]
    set visited [dict create]
    set stray_logic [dict create]
    set between_units 0
    set crossings 0
    dict for {start entries} $terminals {
      if {[dict exists $visited $start]} {
        continue
      }
      set queue [list $start]
      set members {}
      dict set visited $start 1
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend members $net
        if {[dict exists $links $net]} {
          foreach next [dict get $links $net] {
            if {![dict exists $visited $next]} {
              dict set visited $next 1
              lappend queue $next
            }
          }
        }
      }

      set ends {}
      set from_column 0
      set reached [dict create]
      set levels [dict create west {} east {}]
      foreach net $members {
        foreach entry [dict get $terminals $net] {
          lassign $entry kind place name
          if {$place ne "column"} {
            dict lappend levels [lindex $place 0] [lindex $place 1]
            dict set reached "$place all" 1
            if {$kind in {register logic} && ![dict exists $layout_spares $name]} {
              dict set stray_logic $name $place
            }
            if {[dict exists $end_groups $kind]} {
              dict set reached "$place [dict get $end_groups $kind]" 1
            }
          }
          if {$place eq "column"} {
            set from_column 1
          } elseif {$kind ne "repeater"} {
            lappend ends $kind
          }
        }
      }
      if {[dict size $reached] == 0} {
        continue
      }
      if {$from_column} {
        foreach key [dict keys $reached] {
          dict incr counts $key
        }
        foreach key [dict keys $reached "* all"] {
          set place [lrange $key 0 1]
          if {![dict exists $reached "$place sram"] && ![dict exists $reached "$place port"] && ![dict exists $reached "$place logic"]} {
            dict incr counts "$place repeaters"
          }
        }
      }
      if {"sram" in $ends || "port" in $ends} {
        continue
      }
      incr between_units
      dict for {side list} $levels {
        if {[llength $list] < 2} {
          continue
        }
        set low [tcl::mathfunc::min {*}$list]
        set high [tcl::mathfunc::max {*}$list]
        for {set level [expr {$low + 1}]} {$level < $high} {incr level} {
          if {$level % 2} {
            incr crossings
            miss "net $start between units crosses row [expr {$level / 2}] on the $side side, from [level_name $low] to [level_name $high]"
            break
          }
        }
      }
    }
    puts "nets leaving the centre column, joined through repeaters outside it, by what they reach"
    puts [format "%-5s %-14s %5s %5s %5s %5s %14s" side place nets SRAMs ports logic "repeaters only"]
    foreach side {west east} {
      for {set level 0} {$level <= 2 * [llength $row_spans]} {incr level} {
        set numbers {}
        foreach group {all sram port logic repeaters} {
          set key "$side $level $group"
          lappend numbers [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        }
        puts [format "%-5s %-14s %5d %5d %5d %5d %14d" $side [level_name $level] {*}$numbers]
      }
    }
    if {[dict size $stray_logic]} {
      set examples {}
      dict for {name place} $stray_logic {
        lappend examples "$name ([lindex $place 0] [level_name [lindex $place 1]])"
        if {[llength $examples] == 3} {
          break
        }
      }
      miss "[dict size $stray_logic] logic cells outside the centre column, such as [join $examples {, }]"
    }
    puts "$between_units nets between units leave the column, $crossings of them cross an SRAM row"
  }
}

# KEEP-OUTS
# Every SRAM pin edge has a soft placement blockage at least 10 um deep,
# sampled every 5 um along the pins.
run_check "keep-outs at SRAM pin edges" {
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc covered {soft x y} {
    foreach box $soft {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
    return 0
  }
  set depth [expr {round($keepout_depth * $dbu)}]
  set step [expr {5 * $dbu}]
  dict for {bank inst} $banks {
    set bad {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set macro [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] <= [$macro yMin]} {
        set points [list [list $x [expr {[$macro yMin] - 1}]] [list $x [expr {[$macro yMin] - $depth}]]]
      } elseif {[$box yMax] >= [$macro yMax]} {
        set points [list [list $x [expr {[$macro yMax] + 1}]] [list $x [expr {[$macro yMax] + $depth}]]]
      } elseif {[$box xMin] <= [$macro xMin]} {
        set points [list [list [expr {[$macro xMin] - 1}] $y] [list [expr {[$macro xMin] - $depth}] $y]]
      } else {
        set points [list [list [expr {[$macro xMax] + 1}] $y] [list [expr {[$macro xMax] + $depth}] $y]]
      }
      foreach point $points {
        if {![covered $soft {*}$point]} {
          lappend bad [[$iterm getMTerm] getName]
          break
        }
      }
    }
    if {[llength $bad]} {
      miss "[$inst getName]: [llength $bad] pins without a keep-out, such as [lrange $bad 0 4]"
    }
  }
  puts "[llength $soft] soft blockages"
}

# PIN SIDES AND LAYERS
run_check "pin sides" {
  set placed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set want ""
    dict for {edge patterns} $pin_edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set want $edge
        }
      }
    }
    if {$want eq ""} {
      miss "port $name has no edge"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      miss "port $name is not placed"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {met2 met3}} {
          miss "port $name is on $layer"
        }
        set distances [dict create \
          west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        if {$edge ne $want} {
          miss "port $name is on the $edge edge, expected $want"
        }
      }
    }
    incr placed
  }
  puts "$placed ports on their edges"
}

run_check "routing layers" {
  set channel [open $flow_config]
  set config [read $channel]
  close $channel
  if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer] || $top_layer ne "met4"} {
    miss "the flow does not set MAX_ROUTING_LAYER = met4"
  }
  set channel [open $placed_def]
  set in_nets 0
  set high 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {\mmet5\M} $line]} {
      incr high
    }
  }
  close $channel
  if {$high} {
    miss "$high signal wire segments on met5"
  }
  puts "signal routing up to met4"
}

# RESERVED MET4 TRACKS
run_check "reserved met4 tracks" {
  set met4 [$tech findLayer met4]
  set reach [expr {[$met4 getSpacing] + [$met4 getWidth] / 2}]
  set tracks {}
  foreach x [[$block findTrackGrid $met4] getGridX] {
    if {$x >= [$core xMin] && $x <= [$core xMax]} {
      lappend tracks $x
    }
  }
  set channel [open $reserved_file]
  set reserved [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\d+)\s+(\d)\s+([\d.]+)} $line -> group index x]} {
      dict set reserved $group [list $index [expr {round($x * $dbu)}]]
    }
  }
  close $channel
  set groups [expr {[llength $tracks] / 4}]
  if {[dict size $reserved] != $groups} {
    miss "[dict size $reserved] reserved tracks listed for $groups groups"
  }
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set macro_pins {}
  dict for {bank inst} $banks {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $met4} {
            set box [$inst getBBox]
            if {[$inst getOrient] in {R0 MX}} {
              set rect [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
            } else {
              set rect [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]]
            }
            lappend macro_pins [list {*}$rect [[$iterm getMTerm] getName] [$inst getName]]
          }
        }
      }
    }
  }
  set moved 0
  set open_tracks 0
  set pin_conflicts 0
  dict for {group entry} $reserved {
    lassign $entry index x
    if {$x != [lindex $tracks [expr {4 * $group + $index}]]} {
      miss "group $group: listed x is not track $index of the group"
      continue
    }
    if {$index != 3} {
      incr moved
    }
    set spans {}
    foreach box $obstructions {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $x - [$met4 getWidth] / 2 && $x1 >= $x + [$met4 getWidth] / 2} {
        lappend spans [list $y0 $y1]
      }
    }
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 < $x && $x1 > $x} {
        lappend spans [list $y0 $y1]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        break
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < [$die yMax]} {
      incr open_tracks
    }
    foreach pin $macro_pins {
      lassign $pin x0 x1 pin_name inst_name
      if {$x0 < $x + $reach && $x1 > $x - $reach} {
        incr pin_conflicts
        miss "$inst_name/$pin_name lies within spacing of the reserved track at [um $x] um"
      }
    }
  }
  if {$open_tracks} {
    miss "$open_tracks reserved tracks are not obstructed over the die height"
  }
  puts "$groups groups, $moved off index 3, [llength $obstructions] met4 obstructions, $pin_conflicts pin conflicts"
}

# SCAN CHAINS
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
proc flop_domain {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [clock_port [$iterm getNet]]
    }
  }
  return ""
}

# The next element of a chain: the SCD pin or scan_out port reached from a
# net through buffers and inverters, which placement and repair put in.
proc single_stage {inst} {
  lassign [signal_pin_counts [$inst getMaster]] inputs outputs
  return [expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] getType] eq "CORE"}]
}

proc scan_successor {net scan_out} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
      return [list out ""]
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [single_stage $inst]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list none ""]
}

# A spare flop has its clock tied and stays out of the chains, so that a
# metal-only change can clock it and stitch it in.
run_check "scan chains" {
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]] && [dict get $spares [$inst getName]] eq "flop"} {
      incr spare_flops
    } elseif {[is_flop $inst]} {
      incr scan_flops
    }
  }
  set lengths {}
  set stitched 0
  set tied_chained {}
  set chained_flops [dict create]
  for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      miss "chain $index: scan_in or scan_out is missing or open"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    while {$length <= $scan_flops + $spare_flops} {
      lassign [scan_successor $net $scan_out] kind next
      if {$kind eq "out"} {
        set ended 1
        break
      } elseif {$kind ne "flop"} {
        break
      }
      incr length
      dict set chained_flops [$next getName] 1
      if {[dict exists $spares [$next getName]]} {
        lappend tied_chained [$next getName]
      }
      lappend domains [flop_domain $next]
      set last $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {!$ended} {
      miss "chain $index does not reach scan_out\[$index\]"
    }
    set domains [lsort -unique $domains]
    set want [expr {$index < $clock_chain_count ? "clk" : "pclk"}]
    if {$domains ne $want} {
      miss "chain $index is clocked by {$domains}, expected $want"
    }
    if {$last ne ""} {
      set data [[$last findITerm D] getNet]
      set driver [expr {$data eq "NULL" ? "" : [net_driver $data]}]
      if {$data eq "NULL" || $driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]] ||
          ([[[$driver getInst] getMaster] findMTerm SCD] ne "NULL" && [flop_domain [$driver getInst]] ne [flop_domain $last])} {
        miss "chain $index ends on a synchronizer first stage, [$last getName]"
      }
    }
    lappend lengths $length
    incr stitched $length
    puts "chain $index on $domains: $length flops"
  }
  set chained [expr {$stitched - [llength $tied_chained]}]
  puts "spare flops: [expr {$spare_flops - [llength $tied_chained]}] (clock tied), outside the chains"
  if {[llength $tied_chained]} {
    miss "[llength $tied_chained] flops with a tied clock are in the chains, such as [lrange $tied_chained 0 2]"
  }
  if {$chained != $scan_flops} {
    set outside {}
    foreach inst [$block getInsts] {
      if {[is_flop $inst] && ![dict exists $spares [$inst getName]] && ![dict exists $chained_flops [$inst getName]]} {
        lappend outside [$inst getName]
      }
    }
    miss "$chained of $scan_flops flops are in the chains, and [llength $outside] with untied clocks are in none, such as [lrange $outside 0 2]"
  }
  set clock_lengths [lrange $lengths 0 [expr {$clock_chain_count - 1}]]
  if {[llength $clock_lengths] == $clock_chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths]}]
    if {$spread > 2} {
      miss "clk chains differ by $spread flops"
    }
  }
}

# PADDING
# The flow's list must hold every master with five or more signal pins, and
# each such cell in the placement has a free site on both sides.
run_check "padding" {
  set qualifying {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set count 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr count
        }
      }
      if {$count >= 5} {
        lappend qualifying [$master getName]
      }
    }
  }
  set padded_masters {}
  source $script_dir/../flow/padding.tcl
  set missing {}
  foreach name $qualifying {
    if {$name ni $padded_masters} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    miss "[llength $missing] masters with five or more signal pins lack padding, such as [lrange $missing 0 4]"
  }
  set padded [dict create]
  foreach name [concat $qualifying sky130_fd_sc_hd__conb_1] {
    dict set padded $name 1
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set checked 0
  set spares_checked 0
  set crowded {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] x0 x1 is_padded name
      if {!$is_padded} {
        continue
      }
      incr checked
      if {[dict exists $spares $name]} {
        incr spares_checked
      }
      if {$index > 0 && $x0 - [lindex $cells [expr {$index - 1}] 1] < $site_width} {
        lappend crowded $name
      } elseif {$index < [llength $cells] - 1 && [lindex $cells [expr {$index + 1}] 0] - $x1 < $site_width} {
        lappend crowded $name
      }
    }
  }
  if {[llength $crowded]} {
    miss "[llength $crowded] of $checked padded cells have a neighbour within one site, such as [lrange $crowded 0 2]"
  }
  puts "[llength $qualifying] masters padded, $checked cells checked, $spares_checked of them spares"
}

puts ""
if {[llength $misses]} {
  puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
