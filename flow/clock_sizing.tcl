# CLOCK TREE SIZING
# The tree builder gives every leaf the same buffer and sizes the other
# cells by load, so that a leaf of a few sinks, or a cell on a short net,
# drives more than its slew needs, and the workload pays that cell's
# internal power at every clock edge. Each cell of the tree, from the root
# down, takes the smallest cell of its family that keeps every pin it
# drives within the slew limits of the leaf step (0.200 ns on this step's
# estimate, 0.150 ns where the net's wire outweighs its pins), so that the
# tree keeps its slews and sheds drive it does not need. The clock gates
# keep their cells. The leaf step that follows still gives a leaf that
# reads slow the next stronger cell.
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/clock_cells.tcl

# Excess of the worst pin that the cell drives over its net's limit
proc sizing_excess {cell} {
  set output [lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0]
  if {$output eq ""} {
    return 0.0
  }
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} {
    return 0.0
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [expr {$worst - [clock_net_slew_limit $net]}]
}

estimate_parasitics -placement
set sizing_block [ord::get_db_block]
set sizing_cells [clock_tree_cells]
set sizing_census [dict create]
set sizing_count 0
dict for {name clock} $sizing_cells {
  set inst [$sizing_block findInst $name]
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  incr sizing_count
  set cell [get_cells [string map {\\ {}} $name]]
  set master [[$inst getMaster] getName]
  set family [lmap entry [clock_cell_family $master] {lindex $entry 1}]
  set chosen $master
  foreach candidate $family {
    if {$candidate eq $master} {
      break
    }
    replace_cell $cell $candidate
    if {[sizing_excess $cell] <= 0} {
      set chosen $candidate
      break
    }
  }
  if {$chosen ne $master} {
    dict incr sizing_census "[string map {sky130_fd_sc_hd__ {}} $master]>[string map {sky130_fd_sc_hd__ {}} $chosen]"
  } elseif {[[$inst getMaster] getName] ne $master} {
    replace_cell $cell $master
  }
}
estimate_parasitics -placement
utl::info FLW 1042 "clock tree sizing: [tcl::mathop::+ 0 {*}[dict values $sizing_census]] of $sizing_count buffers and\
  inverters took a weaker cell ($sizing_census)"
