lassign $argv sram_dir name out_dir
file mkdir $out_dir

# Files are rewritten only when they change, so make keeps the stages built on them.
proc write_if_changed {path text} {
  if {[file exists $path]} {
    set channel [open $path]
    set old [read $channel]
    close $channel
    if {$old eq $text} {
      return
    }
  }
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# LEF WITH ANTENNA GATE AREA
set source [open $sram_dir/lef/$name.lef]
set lef [read $source]
close $source
set output ""
foreach line [split $lef \n] {
  append output $line \n
  if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
    append output "      ANTENNAGATEAREA 0.06 ;\n"
  }
}
write_if_changed $out_dir/$name.lef [string trimright $output \n]\n

# LIBERTY WITHOUT THE PIN SLEW LIMIT
set lib_name ${name}_TT_1p8V_25C.lib
set source [open $sram_dir/lib/$lib_name]
set lib [read $source]
close $source
regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $lib "" lib
write_if_changed $out_dir/$lib_name $lib

puts $out_dir
