# Environment: LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (technology LEF first),
# LAYOUT_WIDTH, MARK_PATTERN (a regular expression on instance names whose
# first group names the group of a cell) and BOXES, where each group's
# outline is written in pixels of the picture
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width $::env(LAYOUT_WIDTH)
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]

# The whole die, without supplies and tracks, which hide the cells at this scale
save_image -width $width -area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(LAYOUT_PNG)

# GROUP OUTLINES
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp $::env(MARK_PATTERN) [$inst getName] -> group]} {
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
if {[dict size $groups] == 0} {
  error "no instance in $::env(LAYOUT_DEF) matches $::env(MARK_PATTERN)"
}
set output [open $::env(BOXES) w]
dict for {group corners} $groups {
  lassign $corners x0 y0 x1 y1
  puts $output [format "%d %d %d %d" \
    [expr {round(($x0 - [$die xMin]) * $scale)}] [expr {$height - round(($y1 - [$die yMin]) * $scale)}] \
    [expr {round(($x1 - [$die xMin]) * $scale)}] [expr {$height - round(($y0 - [$die yMin]) * $scale)}]]
}
close $output
