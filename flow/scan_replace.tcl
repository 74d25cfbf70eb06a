# SCAN REPLACEMENT
# Every flop becomes its scan twin (sky130_fd_sc_hd__df* to sdf*, edf* to
# sedf*) with the same name and connections. SCE goes to scan_en, and SCD
# stays open until the chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 911 "the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} $master_name -> base]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "$master_name has no scan twin"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr replaced
}
utl::info FLW 913 "$replaced flops replaced by scan flops"

# CLOCK GATES FROM SYNTHESIS
# Gates inferred for register enables have no test enable, so in shift they
# would stop the clock of their registers. Each becomes the scan-enabled
# gate of its size, opened by the test enable of the root gates.
set test_enable $scan_enable
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_} [$inst getName]] && [string match *sdlclkp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      set test_enable $net
      break
    }
  }
}
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__(dlclkp_\d+)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set name [$inst getName]
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__s$base] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$gate findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$gate findITerm SCE] connect $test_enable
  odb::dbInst_destroy $inst
  $gate rename $name
  incr replaced
}
utl::info FLW 914 "$replaced clock gates given the test enable [$test_enable getName]"

# CONSTRAINTS ON THE NEW CELLS
# Exceptions that named pins of the replaced cells went with them, so the
# constraints are read again.
read_sdc $::env(BRX_SDC_FILE)
