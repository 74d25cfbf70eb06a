# Shared by the layout pictures (marked_picture.tcl, leaf_picture.tcl) and
# the clock read-out (clock_subtrees.tcl)

# The outline of each group of instances, in database units: the group is
# the first group of the pattern matched on the instance's name
proc group_boxes {block pattern} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set groups $group $corners
  }
  return $groups
}

# Reads LAYOUT_LEFS (technology LEF first) and LAYOUT_DEF, draws the whole
# die LAYOUT_WIDTH pixels wide into LAYOUT_PNG, and sets ::block, ::die,
# ::units, ::scale and ::height for the marks drawn over it
proc draw_layout {} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  set ::block [ord::get_db_block]
  set die [$::block getDieArea]
  set ::die $die
  set units [$::block getDbUnitsPerMicron]
  set ::units $units
  set width $::env(LAYOUT_WIDTH)
  set ::scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
  set ::height [expr {round(([$die yMax] - [$die yMin]) * $::scale)}]

  # The whole die, without supplies and tracks, which hide the cells at this scale
  save_image -width $width -area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    $::env(LAYOUT_PNG)
}
