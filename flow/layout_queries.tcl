# The x of the centre column's west and east edges: the inner edges of the
# two SRAM columns
proc column_edges {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west [$core xMin]
  set east [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      if {[$box xMax] <= $middle} {
        set west [expr {max($west, [$box xMax])}]
      } else {
        set east [expr {min($east, [$box xMin])}]
      }
    }
  }
  return [list $west $east]
}

# A spare flop's clock is tied to a constant: a supply net or a tie cell's
# output
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {HI LO}} {
      return 1
    }
  }
  return 0
}
