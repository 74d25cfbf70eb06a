# Usage: laypnr -exit tools/check_layout.tcl, with RESULTS_DIR, DATABASE, SDC and
# LIB_FILES set, WRITE_DEF and WRITE_VERILOG for views, CHECK_GRID and UNSTITCHED.
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# VIEWS
# The equivalence job and the early sign-off read these, since only this tool
# reads its own database.
if {[info exists ::env(WRITE_DEF)]} {
  write_def $::env(WRITE_DEF)
}
if {[info exists ::env(WRITE_VERILOG)]} {
  write_verilog $::env(WRITE_VERILOG)
}

# SPARE FLOPS
# A spare flop's clock pin is tied, to a supply net or to a net that a tie
# cell drives, so the timer finds it unclocked. Its pins are excused from the
# timing setup below and counted. Names are kept as the timer prints them.
proc tie_cell {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}
set spare_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
  }
  if {$clock eq "NULL" || ([$master findMTerm Q] eq "NULL" && [$master findMTerm SCD] eq "NULL")} {
    continue
  }
  set net [$clock getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set tied [expr {[$net getSigType] in {POWER GROUND}}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [tie_cell [[$iterm getInst] getMaster]]} {
      set tied 1
    }
  }
  if {$tied} {
    dict set spare_flops [string map {\\ ""} [$inst getName]] 1
  }
}

# CONSTRAINTS
# Every name in the SDC matches, and every endpoint has a clock and a bound.
with_output_to_variable text { read_sdc $::env(SDC) }
puts -nonewline $text
foreach line [split $text \n] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "constraints: $line"
  }
}
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts -nonewline $text

# Before the chains are stitched the scan data pins are open, so they are
# the only unconstrained endpoints allowed then.
set excused 0
set spare_pins 0
set warning ""
foreach line [split $text \n] {
  if {[regexp {^Warning} $line]} {
    set warning $line
    set listed 0
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[info exists ::env(UNSTITCHED)] && [string match "*unconstrained endpoint*" $warning] && [string match */SCD $pin]} {
      incr excused
    } elseif {[regexp {unconstrained endpoint|unclocked register} $warning] && [regexp {^(.*)/[^/]+$} $pin -> inst_name] &&
        [dict exists $spare_flops $inst_name]} {
      incr spare_pins
    } else {
      incr listed
      if {$listed <= 10} {
        fail "timing setup: $pin ([string trim $warning])"
      }
    }
  }
}
if {$excused} {
  puts "$excused open scan data pins are not yet stitched"
}
puts "[dict size $spare_flops] spare flops with a tied clock, $spare_pins of their pins excused"

# MACROS
# Each is fixed, inside the core, on the manufacturing grid, in an upright
# or mirrored orientation, and clear of every other macro.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "macros: none in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  foreach other [lrange $macros [expr {$first + 1}] end] {
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "macros [[lindex $macros $first] getName] and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin is on a supply net of its own kind, and each supply net
# has its grid and pins.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_pins < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
foreach kind {POWER GROUND} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq $kind} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    fail "no $kind net"
  }
  foreach net $nets {
    if {![llength [$net getSWires]]} {
      fail "supply net [$net getName] has no grid"
    }
    if {![llength [$net getBTerms]]} {
      fail "supply net [$net getName] has no pin"
    }
  }
}

# Before placement only macros and taps are placed, so the grid can be
# checked for every instance on it.
if {[info exists ::env(CHECK_GRID)]} {
  foreach name {VDD VSS} {
    with_output_to_variable text { catch {check_power_grid -net $name} result }
    puts -nonewline $text
    if {[regexp -nocase {unconnected|error} "$text $result"]} {
      fail "grid of $name: see the lines above"
    }
  }
}

if {$failures} {
  puts "$failures checks failed on $::env(DATABASE)"
  exit 1
}
puts "layout checks passed on $::env(DATABASE)"
