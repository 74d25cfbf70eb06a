# Environment: LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (technology LEF first)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply nets and tracks hide the cells at this scale, so they are left out.
set width 1200
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(LAYOUT_PNG)
