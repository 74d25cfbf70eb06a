# ANTENNAS AS SIGN-OFF READS THEM
# Sign-off's antenna check (OpenROAD's) reads a net as cut where the router
# dropped a via to met2 inside an SRAM's outline at a side pin, and then
# fails the pin on met3 although the router's own check passes it. The
# routed layout is checked here with OpenROAD, and each net that fails is
# routed again with met2 closed over the SRAMs, so that its vias stand
# outside them.
set check_dir $::env(RESULTS_DIR)/antenna_check
file mkdir $check_dir

proc signoff_antenna_nets {check_dir round} {
  write_def $check_dir/routed_$round.def
  set script [open $check_dir/check_$round.tcl w]
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    puts $script "read_lef $lef"
  }
  puts $script "read_def $check_dir/routed_$round.def"
  puts $script "check_antennas -report_file $check_dir/antenna_$round.rpt"
  close $script
  exec openroad -no_splash -no_init -threads 4 -exit $check_dir/check_$round.tcl > $check_dir/check_$round.log 2>@1
  if {![file exists $check_dir/antenna_$round.rpt]} {
    utl::error FLW 975 "OpenROAD's antenna check wrote no report (see $check_dir/check_$round.log)"
  }
  set nets {}
  set channel [open $check_dir/antenna_$round.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      lappend nets $net
    }
  }
  close $channel
  return [lsort -unique $nets]
}

set antenna_nets [signoff_antenna_nets $check_dir 0]
utl::info FLW 974 "[llength $antenna_nets] nets fail sign-off's antenna check: $antenna_nets"
if {[llength $antenna_nets]} {
  set met2 [[ord::get_db_tech] findLayer met2]
  set closures {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend closures [odb::dbObstruction_create $block $met2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  global_route -start_incremental
  foreach name $antenna_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -verbose 0
  foreach closure $closures {
    odb::dbObstruction_destroy $closure
  }
  set antenna_nets [signoff_antenna_nets $check_dir 1]
  if {[llength $antenna_nets]} {
    utl::error FLW 976 "[llength $antenna_nets] nets still fail sign-off's antenna check: $antenna_nets"
  }
  utl::info FLW 977 "nets routed again; sign-off's antenna check passes"
}
