# VIA STACKS AT TRUNK PINS
# The router takes a trunk pin from a met1 track, halfway between two met3
# tracks, and climbs to met3 by a jog on met2. Stacks written ahead of
# detailed routing did not hold: the router put its own jogs back at 21 of
# 32 pins. Each jog is replaced here, on the routed wiring, by a via stack
# and a met3 jog to the old via. The stack stands at the access point, or
# where the router climbed from met1 to met2 if the pin holds it there, so
# that its met2 pad keeps to a met2 track.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stack_vias [list [$tech findVia L1M1_PR] [$tech findVia M1M2_PR] [$tech findVia M2M3_PR]]
set lower_layers {li1 met1 met2}
set met2 [$tech findLayer met2]
source $::env(ROUTE_CHECK_TCL)
set track [list [$met2 getOffset] [$met2 getPitch]]

# A net's wiring as statements: layer, rule, points, via, and the pins and
# patches that follow a point. A path that goes on past a via goes on as a
# statement of its own.
proc read_wire {wire} {
  set statements {}
  set statement {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        if {[llength $statement]} {
          lappend statements $statement
        }
        set statement [dict create layer [$decoder getLayer] rule "" points {} via "" extras {}]
      } \
      $odb::dbWireDecoder_RULE {
        dict set statement rule [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT {
        set via [dict get $statement via]
        if {$via ne ""} {
          lappend statements $statement
          set statement [dict create layer [$via getTopLayer] rule [dict get $statement rule] \
            points [list [lindex [dict get $statement points] end]] via "" extras {}]
        }
        dict lappend statement points [$decoder getPoint]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set statement via [$decoder getTechVia]
      } \
      $odb::dbWireDecoder_ITERM {
        dict lappend statement extras [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        dict lappend statement extras [list bterm [$decoder getBTerm]]
      } \
      $odb::dbWireDecoder_RECT {
        dict lappend statement extras [list rect [$decoder getRect]]
      } \
      default {
        utl::error FLW 964 "wiring of [[$wire getNet] getName] holds a step (code $op) that the trunk stacks do not read"
      }
  }
  if {[llength $statement]} {
    lappend statements $statement
  }
  return $statements
}

proc write_wire {wire statements} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    if {[dict get $statement rule] eq ""} {
      $encoder newPath [dict get $statement layer] ROUTED
    } else {
      $encoder newPath [dict get $statement layer] ROUTED [dict get $statement rule]
    }
    foreach point [dict get $statement points] {
      $encoder addPoint {*}$point
    }
    if {[dict get $statement via] ne ""} {
      $encoder addTechVia [dict get $statement via]
    }
    foreach extra [dict get $statement extras] {
      lassign $extra kind value
      switch $kind {
        iterm { $encoder addITerm $value }
        bterm { $encoder addBTerm $value }
        rect { $encoder addRect {*}$value }
      }
    }
  }
  $encoder end
}

# The layers that a statement's shapes join at a point
proc statement_nodes {statement} {
  set layer [[dict get $statement layer] getName]
  set via [dict get $statement via]
  set point [lindex [dict get $statement points] end]
  if {$via ne ""} {
    return [list [list $layer {*}$point] [list [[$via getTopLayer] getName] {*}$point]]
  }
  return {}
}

proc on_segment {point first second} {
  lassign $point x y
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

# Statements below met3 that a node reaches: segments on li1, met1 and met2,
# and the vias up to met3, through which the trunk leaves
proc access_tree {statements start lower_layers} {
  set members [dict create]
  set exits {}
  set queue [list $start]
  set seen [dict create $start 1]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $node layer x y
    set index -1
    foreach statement $statements {
      incr index
      if {[dict exists $members $index]} {
        continue
      }
      set points [dict get $statement points]
      set via [dict get $statement via]
      set found {}
      if {$via ne ""} {
        lassign [statement_nodes $statement] bottom top
        if {$node eq $bottom || $node eq $top} {
          set found [expr {$node eq $bottom ? [list $top] : [list $bottom]}]
        }
      } elseif {[[dict get $statement layer] getName] eq $layer && [llength $points] >= 2} {
        foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
          if {[on_segment [list $x $y] $first $second]} {
            foreach point $points {
              lappend found [list $layer {*}$point]
            }
            break
          }
        }
      }
      if {![llength $found]} {
        continue
      }
      dict set members $index 1
      foreach next $found {
        if {[lindex $next 0] ni $lower_layers} {
          lappend exits [lrange $next 1 2]
        } elseif {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return [list [dict keys $members] [lsort -unique $exits]]
}

# Rectangles of each pin of a net on li1 and met1, in the die's coordinates
proc pin_boxes {net} {
  set pins [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {li1 met1}} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        switch [$inst getOrient] {
          R0 { lappend boxes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
          MX { lappend boxes [list $layer [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
          MY { lappend boxes [list $layer [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
          R180 { lappend boxes [list $layer [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
          default { utl::error FLW 963 "[$inst getName] has orientation [$inst getOrient]" }
        }
      }
    }
    dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" $boxes
  }
  return $pins
}

# Half the width of a via's shape on one layer
proc via_half {via layer} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [$box xMax]
    }
  }
  utl::error FLW 962 "via [$via getName] has no shape on $layer"
}

proc inside {boxes layer point margin} {
  lassign $point x y
  foreach box $boxes {
    lassign $box box_layer x0 y0 x1 y1
    if {$box_layer eq $layer && $x - $margin >= $x0 && $x + $margin <= $x1 && $y - $margin >= $y0 && $y + $margin <= $y1} {
      return 1
    }
  }
  return 0
}

# Places for a pin's stack, in the order tried: the router's access point,
# or its climb from met1 to met2 where the pin holds that, then the other
# met2 tracks across the pin at the access point's height, nearest first
proc stack_places {boxes start climbs cut track} {
  set first $start
  if {[llength $climbs] == 1 && [inside $boxes li1 [lindex $climbs 0] $cut]} {
    set first [lindex $climbs 0]
  }
  lassign $start start_x y
  lassign $track offset pitch
  set others {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$layer ne "li1" || $y - $cut < $y0 || $y + $cut > $y1} {
      continue
    }
    set x [expr {$offset + int(ceil(double($x0 + $cut - $offset) / $pitch)) * $pitch}]
    for {} {$x + $cut <= $x1} {incr x $pitch} {
      if {[list $x $y] ne $first} {
        lappend others [list [expr {abs($x - $start_x)}] [list $x $y]]
      }
    }
  }
  return [concat [list $first] [lmap other [lsort -integer -index 0 [lsort -unique $others]] {lindex $other 1}]]
}

# Replaces the jogs of one net, at each pin by the place that its count of
# tries picks, and returns the counts and the places used. With write 0 it
# only counts.
proc stack_net {net stack_vias lower_layers track tries write} {
  set statements [read_wire [$net getWire]]
  set pins [pin_boxes $net]
  set met3 [[lindex $stack_vias end] getTopLayer]
  set pad [via_half [lindex $stack_vias end] met3]
  set cut [via_half [lindex $stack_vias 0] li1]

  # Access points: the vias from li1 to met1, and the vias from met1 to met2
  # that stand on a pin's met1 alone, with no met1 wire or via below them
  set li1_vias {}
  set met1_vias {}
  set met1_points {}
  foreach statement $statements {
    set via [dict get $statement via]
    set layer [[dict get $statement layer] getName]
    set points [dict get $statement points]
    if {$via ne "" && $layer eq "li1"} {
      lappend li1_vias [lindex $points end]
    } elseif {$via ne "" && $layer eq "met1"} {
      lappend met1_vias [lindex $points end]
    } elseif {$via eq "" && $layer eq "met1" && [llength $points] >= 2} {
      lappend met1_points {*}$points
    }
  }
  set starts $li1_vias
  foreach point $met1_vias {
    if {$point ni $li1_vias && $point ni $met1_points} {
      lappend starts $point
    }
  }
  set starts [lsort -unique $starts]

  set removed [dict create]
  set added {}
  set stacked 0
  set jogs 0
  set kept 0
  set placed {}
  foreach start $starts {
    lassign [access_tree $statements [list met1 {*}$start] $lower_layers] members exits
    set segments 0
    set elsewhere 0
    set climbs {}
    foreach index $members {
      set statement [lindex $statements $index]
      set via [dict get $statement via]
      set point [lindex [dict get $statement points] end]
      if {$via eq ""} {
        incr segments
        continue
      }
      if {$point ne $start} {
        incr elsewhere
      }
      if {[[$via getBottomLayer] getName] eq "met1"} {
        lappend climbs $point
      }
    }
    if {$segments == 0 && $elsewhere == 0} {
      incr stacked
      continue
    }
    if {[llength $exits] == 0} {
      utl::warn FLW 965 "pin at $start of trunk net [$net getName] is joined below met3 only; its wiring stays"
      incr kept
      continue
    }

    # The pin is the one whose li1 or met1 holds the access point
    set pin "[$net getName] at $start"
    set boxes {}
    dict for {name shapes} $pins {
      if {[inside $shapes li1 $start 0] || [inside $shapes met1 $start 0]} {
        set pin "[$net getName] $name"
        set boxes $shapes
      }
    }
    if {$start in $li1_vias} {
      set places [stack_places $boxes $start [lsort -unique $climbs] $cut $track]
    } else {
      set places [list $start]
    }
    set try [expr {[dict exists $tries $pin] ? [dict get $tries $pin] : 0}]
    if {$try >= [llength $places]} {
      incr kept
      continue
    }
    set place [lindex $places $try]
    lappend placed [list [$net getName] $pin $place [expr {[llength $places] - $try - 1}]]
    incr jogs
    if {!$write} {
      continue
    }

    # The pin's li1 and the vias at the stack's place stay
    set standing {}
    foreach index $members {
      set statement [lindex $statements $index]
      set via [dict get $statement via]
      set layer [[dict get $statement layer] getName]
      if {$via eq ""} {
        if {$layer ne "li1"} {
          dict set removed $index 1
        }
      } elseif {[lindex [dict get $statement points] end] eq $place} {
        lappend standing $layer
      } else {
        dict set removed $index 1
      }
    }
    foreach via $stack_vias {
      set layer [$via getBottomLayer]
      if {[$layer getName] ni $standing && ([$layer getName] ne "li1" || $start in $li1_vias)} {
        lappend added [dict create layer $layer rule "" points [list $place] via $via extras {}]
      }
    }

    # The met3 jog runs upright first, and a patch as wide as the via's pad
    # covers it, because the narrower wire left a notch beside the pad.
    lassign $place x y
    foreach exit $exits {
      lassign $exit exit_x exit_y
      set points [list $place]
      if {$exit_y != $y} {
        lappend points [list $x $exit_y]
        set patch [list -$pad [expr {min(0, $exit_y - $y)}] $pad [expr {max(0, $exit_y - $y)}]]
        lappend added [dict create layer $met3 rule "" points [list $place] via "" extras [list [list rect $patch]]]
      }
      if {$exit_x != $x} {
        lappend points [list $exit_x $exit_y]
      }
      if {[llength $points] >= 2} {
        lappend added [dict create layer $met3 rule "" points $points via "" extras {}]
      }
    }
  }
  if {$write && [llength $added]} {
    set remaining {}
    set index -1
    foreach statement $statements {
      incr index
      if {![dict exists $removed $index]} {
        lappend remaining $statement
      }
    }
    write_wire [$net getWire] [concat $remaining $added]
  }
  return [list [llength $starts] $stacked $jogs $kept $placed]
}

set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  utl::error FLW 966 "no routed net has the clock_trunk rule"
}
set trunk_names [lmap net $trunk_nets {$net getName}]

# ROUNDS
# A replaced jog must leave the routing clean, so the router checks the whole
# layout after each round. Where a stack meets other shapes, the router mends
# the layout, which can bring jogs back on the trunk nets. The next round
# tries that pin's next place, and the wiring of the other nets that the
# stack met is routed again around it.
set faults [wiring_faults]
set report $::env(REPORTS_DIR)/trunk_stacks_drc.rpt
set units [$block getDbUnitsPerMicron]
set tries [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set replaced 0
  set placed {}
  foreach net $trunk_nets {
    lassign [stack_net $net $stack_vias $lower_layers $track $tries 1] pins stacked jogs kept net_placed
    incr replaced $jogs
    lappend placed {*}$net_placed
  }
  if {$replaced == 0} {
    break
  }
  set violations [routing_violations $report]
  utl::info FLW 968 "round $round: $replaced jogs at trunk pins replaced by stacks, $violations routing violations after"
  if {$violations == 0} {
    break
  }
  file copy -force $report $::env(REPORTS_DIR)/trunk_stacks_drc_$round.rpt
  set channel [open $report]
  set text [read $channel]
  close $channel

  set failed {}
  set others {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline -line {srcs:(.*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    set x [expr {($x0 + $x1) / 2 * $units}]
    set y [expr {($y0 + $y1) / 2 * $units}]
    set names {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
      }
    }
    # Where two stacks meet, the pin with more places left moves
    set moving ""
    set left -1
    foreach item $placed {
      lassign $item name pin place places_left
      if {$name in $names && max(abs([lindex $place 0] - $x), abs([lindex $place 1] - $y)) <= 2 * $units &&
          $places_left > $left} {
        set moving $pin
        set left $places_left
      }
    }
    if {$moving eq ""} {
      continue
    }
    lappend failed $moving
    foreach name $names {
      if {$name ni $trunk_names} {
        lappend others $name
      }
    }
  }
  foreach pin [lsort -unique $failed] {
    dict incr tries $pin
  }
  set others [lsort -unique $others]
  foreach name $others {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 970 "round $round: next places at [llength [lsort -unique $failed]] pins ([lsort -unique $failed]), [llength $others] other nets routed again ($others)"
  detailed_route -output_drc $::env(REPORTS_DIR)/trunk_stacks_mended.rpt -verbose 1
}
if {[wiring_faults] > $faults} {
  utl::error FLW 969 "the trunk stacks left wiring faults"
}

set total 0
set on_stacks 0
foreach net $trunk_nets {
  lassign [stack_net $net $stack_vias $lower_layers $track [dict create] 0] pins stacked jogs
  incr total $pins
  incr on_stacks $stacked
}
utl::info FLW 967 "$on_stacks of $total trunk pins reached by a via stack"
if {$on_stacks < $total} {
  utl::warn FLW 960 "[expr {$total - $on_stacks}] trunk pins keep the router's jog below met3"
}
