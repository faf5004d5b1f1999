# Cell flip: listed cells turned by 180 degrees in their row, their nets
# routed again
#
# The router reaches a pin through its own choice of access, the same on
# every new route of the net, and where that access leaves a fault that
# only sign-off's rules see, a new route alone does not help. A cell turned
# by 180 degrees keeps its place, row and neighbours and is mirrored about
# its vertical axis, so its pins come at new places and the router reaches
# them anew. The list names each cell and why (CELL_FLIPS).

source $here/extract_corners.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set mirrored {R0 MY MY R0 MX R180 R180 MX}

set names {}
set list [open $::env(CELL_FLIPS)]
while {[gets $list line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend names $line
  }
}
close $list

set ripped [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell flip: no instance $name"
  }
  set orient [$inst getOrient]
  if {![dict exists $mirrored $orient]} {
    error "cell flip: $name stands at $orient"
  }
  lassign [$inst getLocation] x y
  $inst setOrient [dict get $mirrored $orient]
  $inst setLocation $x $y
  puts "Cell flip: $name from $orient to [dict get $mirrored $orient] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ripped [$net getName] $net
    }
  }
}
check_placement -verbose

foreach net [dict values $ripped] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Cell flip: [llength $names] cells turned, [dict size $ripped] nets to route again"
if {[dict size $ripped]} {
  detailed_route -output_drc $reports/cell_flip.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
}
check_antennas -report_file $reports/cell_flip.antenna.rpt

# The ECO stage's corner parasitics follow the new routes
extract_corners $::env(FLOW_OUTPUT)
