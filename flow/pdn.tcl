# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MET4 STRAP POSITIONS
# Straps stand between the reserved tracks: every strap edge keeps met4
# spacing from the wire on the nearest reserved track. The pitch is sixteen
# track groups, with VDD and VSS eight groups apart, so that the channels
# between the SRAMs keep most of their met4 tracks for signals.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
set strap_width 1.6
set clearance [expr {$strap_width / 2.0 + ([$met4 getSpacing] + [$met4 getWidth] / 2.0) / $dbu}]
set reserved_x {}
set channel [open $::env(RESERVED_TRACKS_FILE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\d+\s+\d+\s+([\d.]+)} $line -> x]} {
    lappend reserved_x $x
  }
}
close $channel

# OBSTRUCTIONS ON RESERVED TRACKS
# Each reserved track is obstructed on met4 over the whole die height, over
# the macros too, since the SRAM view obstructs met4 only under its own
# shapes and leaves strips open inside its outline. The grid is built with
# them in place, so that no via or strap lands on a reserved track.
set met4_half [expr {[$met4 getWidth] / 2}]
set die [$block getDieArea]
foreach x $reserved_x {
  set x [expr {round($x * $dbu)}]
  odb::dbObstruction_create $block $met4 [expr {$x - $met4_half}] [$die yMin] [expr {$x + $met4_half}] [$die yMax]
}
utl::info FLW 923 "[llength $reserved_x] reserved met4 tracks obstructed over the die height"

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set group_pitch [expr {[lindex $reserved_x 1] - [lindex $reserved_x 0]}]
set strap_pitch [expr {16 * 3.68}]
set strap_offset {}
for {set step 0} {$step < round($strap_pitch / 0.02)} {incr step} {
  set offset [expr {$step * 0.02}]
  set clear 1
  for {set x [expr {$core_lx + $offset + $strap_width / 2.0}]} {$x < $core_ux} {set x [expr {$x + $strap_pitch / 2.0}]} {
    foreach track $reserved_x {
      if {abs($track - $x) < $clearance} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      break
    }
  }
  if {$clear} {
    set strap_offset $offset
    break
  }
}
if {$strap_offset eq {}} {
  utl::error FLW 921 "no met4 strap offset clears every reserved track"
}
utl::info FLW 922 [format "met4 straps every %.2f um from offset %.2f um" [expr {$strap_pitch / 2.0}] $strap_offset]

# STANDARD CELL GRID
# Met5 straps run across the die and are the block's supply pins; the SoC
# feeds them at the west and east edges.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -spacing 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRIDS
# The SRAM ring is on met3 and met4; met5 straps reach its met4 sides.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
