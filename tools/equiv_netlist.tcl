# Usage: tclsh tools/equiv_netlist.tcl NETLIST COPY PORT..
lassign $argv source copy
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# The reference lacks the named outputs, so they leave the port list
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
  puts stderr "no module header in $source"
  exit 1
}
lassign $list first last
set kept {}
foreach name [split [string range $text $first $last] ,] {
  if {[string trim $name] ni $ports} {
    lappend kept [string trim $name]
  }
}
set text [string replace $text $first $last [join $kept ", "]]

# Port declarations become wires, so that their drivers stay connected
foreach port $ports {
  set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
  if {$count != 1} {
    puts stderr "$port is not declared once as an output in $source"
    exit 1
  }
}

# Tap cells have no pins and no timing view
regsub -all -line {^\s*sky130_fd_sc_hd__tapvpwrvgnd_1\s+\S+\s*\(\s*\)\s*;\n} $text "" text

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
