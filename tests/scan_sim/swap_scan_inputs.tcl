# Copy of a netlist with two scan inputs swapped

lassign $argv input output first second

set stream [open $input]
set text [read $stream]
close $stream

# Each scan input drives one pin of the netlist besides its antenna diode
set one "scan_in\[$first\]"
set other "scan_in\[$second\]"
set cells [join [lsearch -all -inline -not [split $text \n] *antennanp*] \n]
foreach name [list $one $other] {
  set pin "($name)"
  set uses [expr {([string length $cells] - [string length [string map [list $pin {}] $cells]]) / [string length $pin]}]
  if {$uses != 1} {
    puts "$name is used $uses times in $input, not once"
    exit 1
  }
}
set text [string map [list "($one)" "($other)" "($other)" "($one)"] $text]

set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts "Wrote $output with $one and $other swapped"
