# Environment: DATABASE (.odb, or .def with LEF_FILES, technology LEF first),
# and optionally SDC and LIB_FILES (cells, then the SRAM). The script that
# sources it sets check_name for its failure lines.
set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc fail {text} {
  puts "$::check_name FAIL: $text"
  exit 1
}

set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd]
set views_dir $project_dir/build/flow/views
set database [setting DATABASE ""]
set sdc [setting SDC $project_dir/constraints/brx_func.sdc]
set lib_files [setting LIB_FILES [list \
  [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $views_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]]
set lef_files [setting LEF_FILES [list $platform_dir/lef/sky130_fd_sc_hd.tlef \
  $platform_dir/lef/sky130_fd_sc_hd_merged.lef $views_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef]]

# DESIGN
if {$database eq ""} {
  fail "no DATABASE given"
}
foreach file [concat [list $database $sdc] $lib_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no file at $file"
  }
}
if {[catch {
  foreach lib $lib_files {
    read_liberty $lib
  }
  switch [file extension $database] {
    .odb {
      read_db $database
    }
    .def {
      foreach lef $lef_files {
        read_lef $lef
      }
      read_def $database
    }
    default {
      error "$database is neither .odb nor .def"
    }
  }
  read_sdc $sdc
} message]} {
  fail "the design could not be read: $message"
}
source $project_dir/flow/clock_tree.tcl
set block [ord::get_db_block]
