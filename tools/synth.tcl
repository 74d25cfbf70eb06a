# Usage: gatesyn tools/synth.tcl OUT_DIR flat|units SDC SRAM_LIB TOP SOURCES..
lassign $argv out build sdc sram_lib top
set sources [lrange $argv 5 end]
file mkdir $out

# LIBRARIES
# The slow corner sets the time unit, so it is read first and the SRAM last.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count 4
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# Scan flops are placed by scan replacement after the floorplan, and enable
# flops have only a slow scan twin, so neither comes from synthesis.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# SOURCES
read_rtl -top $top $sources
set_reset_inputs {rst_n presetn}

# REGISTERS
# Every register of the RTL stays under its own name, the fan-out copies of
# the detector included, so that the netlist can be compared with the RTL
# register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
set_clock_gating -cells sky130_fd_sc_hd__dlclkp_1 -min_bits 4

# The count build keeps every module, so that cells can be counted by unit
if {$build eq "units"} {
  set_keep_hierarchy -all -in_place
}

link_design $top
read_sdc -read_dir /opt/signoff $sdc

# The root gates in brx_clock_gate are kept, even where a test input holds them open
set_dont_touch [get_cells -quiet *u_gate_*.u_cell]

if {$build eq "units"} {
  # The constraints name flat registers, which the kept modules rename, so
  # the count build cuts the crossings by clock groups instead.
  set_clock_groups -asynchronous -group clk -group pclk
  synthesize
  report_cell_usage > $out/cells_by_module.txt

  # COUNT BY MODULE
  # Own cells of each module, variants by parameters joined, with the number of
  # instances reached from the top.
  set channel [open $out/cells_by_module.txt]
  set module ""
  set submodules 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
      set submodules 0
      dict set own $module 0
      dict set children $module {}
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+ cells$} $line -> count] && ![string match "* *" $module]} {
      dict set own $module $count
    } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
      set submodules 1
    } elseif {$submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
      dict lappend children $module $child $count
    }
  }
  close $channel

  set instances [dict create $top 1]
  set pending [list $top]
  while {[llength $pending]} {
    set module [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach {child count} [dict get $children $module] {
      dict incr instances $child [expr {$count * [dict get $instances $module]}]
      lappend pending $child
    }
  }

  set counts [dict create]
  dict for {module number} $instances {
    regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module "" name
    dict incr counts $name,instances $number
    dict incr counts $name,cells [expr {$number * [dict get $own $module]}]
    dict set names $name 1
  }
  set channel [open $out/cells_by_unit.txt w]
  puts $channel [format "%-20s %9s %9s" module instances cells]
  set total 0
  foreach name [lsort [dict keys $names]] {
    set cells [dict get $counts $name,cells]
    incr total $cells
    puts $channel [format "%-20s %9d %9d" $name [dict get $counts $name,instances] $cells]
  }
  puts $channel [format "%-20s %9s %9d" total "" $total]
  close $channel
} else {
  # SYNTHESIS
  synthesize -stages $out/stages
  write_hints $out/stages
  write_netlist $out/$top.v
  write_register_record $out/registers.txt

  # REPORTS
  report_results > $out/results.txt
  report_cell_usage -flat > $out/cells.txt
  report_estimate -path_count 4 > $out/estimate.txt
  report_checks -path_count 10 -digits 3 > $out/timing.txt
  report_wns -digits 3 >> $out/timing.txt
  report_tns -digits 3 >> $out/timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/design_rules.txt
}
