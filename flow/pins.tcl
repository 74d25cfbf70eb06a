# PIN EDGES
# Pins go on met3 at the west and east edges and on met2 at the south and
# north edges, next to the logic that they serve. The floorplan places them
# with these constraints, and pin placement after the first global
# placement moves them along their edges.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Band and gaps from the placed SRAMs
set row_bottoms {}
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend row_bottoms [$box yMin]
    lappend column_edges [list [$box xMin] [$box xMax]]
    set macro_height [[$inst getMaster] getHeight]
  }
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set column_edges [lsort -integer -index 0 -unique $column_edges]
set band_bottom [expr {([lindex $row_bottoms 0] + $macro_height) / double($dbu)}]
set band_top [expr {[lindex $row_bottoms end] / double($dbu)}]

# Channels beside the columns: the west margin, the two gaps and the east
# margin. Pins spread over at least 1.2 um each, centred on their channel.
set die [$block getDieArea]
set channels [list [list [$die xMin] [lindex $column_edges 0 0]]]
for {set column 0} {$column < [llength $column_edges] - 1} {incr column} {
  lappend channels [list [lindex $column_edges $column 1] [lindex $column_edges [expr {$column + 1}] 0]]
}
lappend channels [list [lindex $column_edges end 1] [$die xMax]]
proc channel_span {channels index pins dbu} {
  lassign [lindex $channels $index] x0 x1
  set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
  set half [expr {max(($x1 - $x0) / 2.0 / $dbu, [llength $pins] * 0.6)}]
  return [format "%.2f-%.2f" [expr {$centre - $half}] [expr {$centre + $half}]]
}

# Symbol port beside the UW detector and capture, west
set_io_pin_constraint -pin_names [ports_matching $block {clk rst_n sym_*}] \
  -region left:[expr {$band_bottom + 10}]-[expr {$band_top - 10}]

# Results beside their registers, east
set_io_pin_constraint -pin_names [ports_matching $block {lc_* dm_*}] \
  -region right:[expr {$band_bottom + 10}]-[expr {$band_top - 10}]

# APB, south, spread over the four channels by the nets that each can take
# beside its side pins and port 0 buses
set apb_groups [list \
  0 {pclk presetn apb_psel apb_penable apb_pwrite apb_pwdata\[2[4-9]\] apb_pwdata\[3[01]\]} \
  1 {apb_paddr* apb_pwdata\[[0-9]\] apb_pwdata\[1[0-9]\] apb_pwdata\[2[0-3]\]} \
  2 {apb_prdata\[[12][0-9]\] apb_prdata\[3[01]\] apb_prdata\[[89]\]} \
  3 {apb_prdata\[[0-7]\] apb_pready apb_pslverr apb_irq}]
foreach {index patterns} $apb_groups {
  set pins [ports_matching $block $patterns]
  set_io_pin_constraint -pin_names $pins -region bottom:[channel_span $channels $index $pins $dbu]
}

# Test ports over the west gap, north
set test_ports [ports_matching $block {scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $test_ports -region top:[channel_span $channels 1 $test_ports $dbu]
