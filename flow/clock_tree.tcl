# CLOCK TREE TRACE
# Each clock's tree is traced from its source port by connectivity and the
# cells' Liberty functions. Buffers, inverters and clock gates pass the clock
# on, register and SRAM clock pins end it, and cells without outputs (antenna
# diodes) are passed by. A flop whose clock pin is tied to a constant is never
# reached, so the spare flops stay outside the tree.
namespace eval clock_tree {
  variable pin_kinds [dict create]
}

proc clock_tree::pin_kind {iterm} {
  variable pin_kinds
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {[dict exists $pin_kinds $key]} {
    return [dict get $pin_kinds $key]
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr outputs
    }
  }
  if {[$master getType] eq "BLOCK"} {
    set kind sink
  } elseif {$outputs == 0} {
    set kind none
  } else {
    set port [lindex [get_lib_pins -quiet */$key] 0]
    if {$port eq ""} {
      utl::error FLW 992 "no Liberty view of $key, so its clock tree cannot be traced"
    }
    set cell [get_property $port lib_cell]
    if {[get_property $port is_register_clock]} {
      set kind sink
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind cell
    } elseif {[get_property $port is_clock] && [$master isSequential]} {
      # An integrated clock gate: a clock pin that clocks no register
      set kind cell
    } else {
      set kind other
    }
  }
  dict set pin_kinds $key $kind
  return $kind
}

# Returns a dict of tree cell names to their clock. Given a variable name,
# it also sets that variable to a dict of sink pins (inst/pin) to their clock.
# Given a second name, it sets that to a dict of each tree cell and sink pin
# to the tree cell that drives it, or to {port NAME} for the clock port.
proc clock_tree_cells {{sinks_name ""} {drivers_name ""}} {
  if {$sinks_name ne ""} {
    upvar 1 $sinks_name sinks
  }
  if {$drivers_name ne ""} {
    upvar 1 $drivers_name drivers
  }
  set sinks [dict create]
  set drivers [dict create]
  set cells [dict create]
  set block [ord::get_db_block]
  set ports 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 991 "clock $clock_name has its source at [get_full_name $source], not at a connected port"
      }
      incr ports
      set frontier [list [list [$port getNet] [list port [$port getName]]]]
      while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
          lassign $item net driver
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set pin [[$iterm getMTerm] getName]
            switch [clock_tree::pin_kind $iterm] {
              sink {
                dict set sinks $name/$pin $clock_name
                dict set drivers $name/$pin $driver
              }
              none {
              }
              cell {
                if {[dict exists $cells $name]} {
                  continue
                }
                dict set cells $name $clock_name
                dict set drivers $name $driver
                foreach output [$inst getITerms] {
                  if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] $name]
                  }
                }
              }
              default {
                utl::error FLW 993 "clock $clock_name reaches $name/$pin ([[$inst getMaster] getName]),\
                  which is no buffer, inverter, clock gate or clock pin"
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
  if {$ports == 0} {
    utl::error FLW 994 "no clock has a source port, so no clock tree can be traced"
  }
  return $cells
}
