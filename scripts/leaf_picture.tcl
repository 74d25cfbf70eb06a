# Environment: LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (technology LEF first),
# LAYOUT_WIDTH, LEAF_BOXES (the clock read-out's leaf_boxes.txt: the box of
# each leaf's sinks and the leaf buffer's place, in um, and its area class)
# and BOXES, where each leaf is written again in pixels of the picture
source [file join [file dirname [file normalize [info script]]] layout_image.tcl]
draw_layout

set input [open $::env(LEAF_BOXES)]
set output [open $::env(BOXES) w]
set count 0
foreach line [split [read $input] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 7} {
    error "unread line in $::env(LEAF_BOXES): $line"
  }
  lassign $line x0 y0 x1 y1 bx by class
  set points {}
  foreach {x y} [list $x0 $y1 $x1 $y0 $bx $by] {
    lappend points [expr {round(($x * $units - [$die xMin]) * $scale)}] \
      [expr {$height - round(($y * $units - [$die yMin]) * $scale)}]
  }
  puts $output "[join $points { }] $class"
  incr count
}
close $input
close $output
if {$count == 0} {
  error "no leaf in $::env(LEAF_BOXES)"
}
puts "[format %d $count] leaves drawn"
