# Environment: LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (technology LEF first),
# LAYOUT_WIDTH, NEW_CELLS (instance names, one a line) and BOXES, where the
# new cells' outlines are written in pixels of the picture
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

set input [open $::env(NEW_CELLS)]
set output [open $::env(BOXES) w]
foreach line [split [read $input] \n] {
  set name [lindex [split [string trim $line] " "] 0]
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(LAYOUT_DEF)"
  }
  set box [$inst getBBox]
  puts $output [format "%d %d %d %d" \
    [expr {round(([$box xMin] - [$die xMin]) * $scale)}] [expr {$height - round(([$box yMax] - [$die yMin]) * $scale)}] \
    [expr {round(([$box xMax] - [$die xMin]) * $scale)}] [expr {$height - round(([$box yMin] - [$die yMin]) * $scale)}]]
}
close $input
close $output
