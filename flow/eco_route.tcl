# Routing of a metal-only ECO on the start's wiring, in a session of its own.
# START_DEF holds the start with the pins that leave their nets taken off,
# their stubs trimmed and via3 closed near the change; CHANGES names the new
# nets and connections; OUTPUT gets the routed nets alone.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met1-met4

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# CONNECTIONS
set route_nets [dict create]
set channel [open $::env(CHANGES)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2 && [lindex $line 0] eq "net"} {
    odb::dbNet_create $block [lindex $line 1]
    dict set route_nets [lindex $line 1] 1
  } elseif {[llength $line] == 4 && [lindex $line 0] eq "connect"} {
    lassign $line - net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 1101 "no net $net_name or no instance $inst_name"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      utl::error FLW 1102 "$inst_name/$pin_name is still on [[$iterm getNet] getName]"
    }
    $iterm connect $net
    dict set route_nets $net_name 1
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 1103 "cannot read '$line' in $::env(CHANGES)"
  }
}
close $channel

# Shapes of a wire: {via VIA X Y} at a via's origin, {LAYER X1 Y1 X2 Y2}
# for a rectangle
proc wire_shapes {wire} {
  set result {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      lappend result [list via $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]]
    } else {
      lappend result [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $result
}

# HELD WIRING
# Every net near the change that the change does not touch keeps its wiring
# as special wiring, which the router neither routes nor moves. The spare
# groups' tie nets (those of tie cells named spare_*) are left free, because
# their wiring runs over the spare pins that the change joins.
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name [dict keys $route_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set margin [expr {100 * [$block getDbUnitsPerMicron]}]
set held_nets {}
set held_shapes 0
foreach net [$block getNets] {
  set name [plain_name [$net getName]]
  if {[dict exists $route_nets $name] || [$net isSpecial] || [dict exists $tie_nets [$net getName]]} {
    continue
  }
  # Nets without wiring, such as the unread SRAM outputs, are left alone too
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      $net setSpecial
      lappend held_nets $net
    }
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin || [$box yMax] < $y1 - $margin || [$box yMin] > $y2 + $margin} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    } else {
      odb::dbSBox_create $swire {*}$shape NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
utl::info FLW 1104 "held wiring: [llength $held_nets] nets, $held_shapes shapes"

# LAYERS
# A net with no wiring on met4 keeps to met1 to met3, so via3, met4 and the
# layers above keep their shapes
set low {}
foreach name [dict keys $route_nets] {
  set wire [[$block findNet $name] getWire]
  set high 0
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        set layer [[[lindex $shape 1] getTopLayer] getName]
      } else {
        set layer [[lindex $shape 0] getName]
      }
      if {$layer in {met4 met5}} {
        set high 1
        break
      }
    }
  }
  if {!$high} {
    lappend low [string map {[ \\[ ] \\]} $name]
  }
}
utl::info FLW 1105 "nets kept to met1 to met3: [llength $low] of [dict size $route_nets]"
set_net_routing -layers met1-met3 [get_nets $low]

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
if {[file size $::env(REPORT_DIR)/eco_route_drc.rpt] > 0} {
  utl::error FLW 1110 "violations are left after the ECO's route, see eco_route_drc.rpt"
}
set faults [check_wiring -verbose]
if {$faults > 0} {
  utl::error FLW 1106 "wiring faults after the ECO's route: $faults"
}

# The held nets leave the output, whose other nets are spliced into the start
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(OUTPUT)
