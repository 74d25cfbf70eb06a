# Environment: LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (technology LEF first),
# LAYOUT_WIDTH, MARK_PATTERN (a regular expression on instance names whose
# first group names the group of a cell) and BOXES, where each group's
# outline is written in pixels of the picture
source [file join [file dirname [file normalize [info script]]] layout_image.tcl]
draw_layout

# GROUP OUTLINES
set groups [group_boxes $block $::env(MARK_PATTERN)]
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
