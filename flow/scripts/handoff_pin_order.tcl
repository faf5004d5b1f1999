# Pins of a timing view in the order of the port table

source [file join [file dirname [info script]] handoff_ports.tcl]
lassign $argv written table view

set stream [open $written]
set text [read $stream]
close $stream

set order [port_table $table]
set groups [liberty_pin_groups $text scr_top]
set names [lmap group $groups {lindex $group 0}]
if {[lsort $names] ne [lsort $order]} {
  error "the pins of $written are not the ports of the table: [llength $names] against [llength $order]"
}

# Move each group, from its first line to its closing brace, to the place
# of the port in the table
foreach group $groups {
  lassign $group name first last
  dict set bodies $name [string range $text $first $last]
}
set first [lindex $groups 0 1]
set last [lindex $groups end 2]
set between [string range $text $first $last]
foreach group $groups {
  set between [string map [list [dict get $bodies [lindex $group 0]] ""] $between]
}
if {[string trim $between] ne ""} {
  error "$written has more than pins between its first and last pin"
}
set sorted [join [lmap name $order {dict get $bodies $name}] "\n"]

set stream [open $view w]
puts $stream "/* Pins in the order of the port table of the interface description, by [file tail [info script]] */"
puts -nonewline $stream "[string range $text 0 $first-1]$sorted[string range $text $last+1 end]"
close $stream
puts "Wrote [llength $order] pins and buses of $written in the table's order to $view"
