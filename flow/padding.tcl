# PADDING
# One site on each side of every cell with five or more signal pins, and of
# conb_1, which breaks npc.2 beside some cells.
set padded_masters {sky130_fd_sc_hd__conb_1}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
