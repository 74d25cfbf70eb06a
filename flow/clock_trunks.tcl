# CLOCK TRUNKS
# The trunk is the net from clk to the three root gates, each root gate's
# output, and the nets of the first buffers below each root gate.
set block [ord::get_db_block]
set root_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_(capture|detector|process)\M} [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend root_gates [$inst getName]
  }
}
if {[llength $root_gates] != 3} {
  utl::error FLW 961 "expected three root clock gates, found: $root_gates"
}

proc clock_driver_output {inst} {
  set outputs {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {$inputs == 1 && [llength $outputs] == 1 && [[$inst getMaster] getType] eq "CORE"} {
    return [lindex $outputs 0]
  }
  return ""
}

# Nets on a path from the clock port to a root gate, through buffers and inverters
proc nets_to_gates {net gates depth} {
  if {$depth > 32} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] in $gates} {
      lappend found $net
      continue
    }
    set output [clock_driver_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set below [nets_to_gates [$output getNet] $gates [expr {$depth + 1}]]
    if {[llength $below]} {
      lappend found $net {*}$below
    }
  }
  return [lsort -unique $found]
}

set trunk_nets [nets_to_gates [[$block findBTerm clk] getNet] $root_gates 0]
foreach name $root_gates {
  set gate [$block findInst $name]
  set gated [[$gate findITerm GCLK] getNet]
  lappend trunk_nets $gated
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [clock_driver_output [$iterm getInst]]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend trunk_nets [$output getNet]
    }
  }
}
set trunk_nets [lsort -unique $trunk_nets]

if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 962 "[llength $trunk_nets] clock trunk nets at double width and spacing: [lmap net $trunk_nets {$net getName}]"

# ROOM AT TRUNK PINS
# A trunk pin needs room to drop from met3 at double spacing. A buffer that
# abuts a root gate left one pin reachable only by a 1.9 um jog on met2, so
# the movable cells on trunk nets get six sites of padding and are legalized
# again before routing.
set trunk_cells {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
      lappend trunk_cells [$inst getName]
    }
  }
}
set trunk_cells [lsort -unique $trunk_cells]
set_placement_padding -instances $trunk_cells -left 6 -right 6
detailed_placement
check_placement -verbose
utl::info FLW 963 "[llength $trunk_cells] cells on trunk nets padded by six sites"

# The range of layers is set on the trunk nets alone, by the router's own
# command, so that the rest of the tree may use every signal layer.
source $::env(TRUNK_LAYERS_TCL)
