# Pins of revision A against revision B

lassign $argv def_a def_b report_file
set failures 0
set report {}

proc note {text} {
  global report
  puts $text
  lappend report $text
}

proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
    note "FAIL $text"
  }
}

# Read the die and the signal pins of a DEF: name -> {layer box orient},
# with the box in database units on the die
proc read_pins {path} {
  set stream [open $path]
  set pins {}
  set die {}
  set section ""
  set name ""
  set entry ""
  set supplies {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set dbu $units
    } elseif {[regexp {^PINS \d+} $line]} {
      set section pins
    } elseif {$section eq "pins"} {
      if {[regexp {^END PINS} $line]} {
        break
      }
      append entry " " [string trim $line]
      if {![string match "*;" $line]} {
        continue
      }
      if {![regexp {^ *- (\S+) } $entry -> name]} {
        error "$path: unreadable pin: $entry"
      }
      if {[regexp {USE (POWER|GROUND)} $entry]} {
        lappend supplies $name
      } else {
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
            || ![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]
            || [regexp -all {\+ LAYER} $entry] != 1} {
          error "$path: pin $name is not one placed shape: $entry"
        }
        if {$orient ni {N S}} {
          error "$path: pin $name has orientation $orient"
        }
        if {$orient eq "S"} {
          lassign [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] x0 y0 x1 y1
        }
        dict set pins $name [list $layer [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] $orient]
      }
      set entry ""
    }
  }
  close $stream
  if {![llength $die] || ![info exists dbu] || ![dict size $pins]} {
    error "$path: no die, units or pins"
  }
  return [list $die $dbu $pins $supplies]
}

# Edge that a pin touches
proc edge_of {box die} {
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  if {$x0 == $dx0} { return west }
  if {$x1 == $dx1} { return east }
  if {$y0 == $dy0} { return south }
  if {$y1 == $dy1} { return north }
  return inside
}

# Read both layouts
note "Revision A: $def_a"
note "Revision B: $def_b"
lassign [read_pins $def_a] die_a dbu pins_a supplies
lassign [read_pins $def_b] die_b dbu_b pins_b
note "Supply pins left out, as their straps follow the die: $supplies"
result [expr {$dbu == $dbu_b}] "units: $dbu and $dbu_b per um"
set width_a [expr {([lindex $die_a 2] - [lindex $die_a 0]) / double($dbu)}]
set width_b [expr {([lindex $die_b 2] - [lindex $die_b 0]) / double($dbu)}]
note [format "Die width: A %.2f um, B %.2f um (east edge in by %.2f um)" $width_a $width_b [expr {$width_a - $width_b}]]
lassign $die_a ax0 ay0 ax1 ay1
lassign $die_b bx0 by0 bx1 by1
result [expr {$ax0 == $bx0 && $ay0 == $by0 && $ay1 == $by1}] "die origin and height differ: $die_a and $die_b"

# Compare the pin names
set names_a [lsort [dict keys $pins_a]]
set names_b [lsort [dict keys $pins_b]]
result [expr {$names_a eq $names_b}] "pin names differ: [llength $names_a] in A, [llength $names_b] in B"

# Compare north, south and west pins exactly, and east pins by layer,
# shape and y on the new edge
set counts {west 0 north 0 south 0 east 0 inside 0}
set east_a {}
set east_b {}
foreach name $names_a {
  if {![dict exists $pins_b $name]} {
    continue
  }
  lassign [dict get $pins_a $name] layer_a box_a orient_a
  lassign [dict get $pins_b $name] layer_b box_b orient_b
  set edge_a [edge_of $box_a $die_a]
  set edge_b [edge_of $box_b $die_b]
  dict incr counts $edge_a
  if {$edge_a ne $edge_b} {
    result 0 "$name: on the $edge_a edge of A and the $edge_b edge of B"
    continue
  }
  switch $edge_a {
    west - north - south {
      result [expr {$layer_a eq $layer_b && $box_a eq $box_b && $orient_a eq $orient_b}] \
        "$name ($edge_a): $layer_a $box_a $orient_a in A, $layer_b $box_b $orient_b in B"
    }
    east {
      lassign $box_a ax0 ay0 ax1 ay1
      lassign $box_b bx0 by0 bx1 by1
      set same_shape [expr {$ax1 - $ax0 == $bx1 - $bx0 && $layer_a eq $layer_b && $orient_a eq $orient_b}]
      set same_offset [expr {$ay0 == $by0 && $ay1 == $by1}]
      result [expr {$same_shape && $same_offset && $bx1 == [lindex $die_b 2]}] \
        "$name (east): $layer_a $box_a in A, $layer_b $box_b in B"
      lappend east_a [list $name $ay0]
      lappend east_b [list $name $by0]
    }
    default {
      result 0 "$name: not on an edge ($box_a)"
    }
  }
}
# Compare the order of the east pins along the edge
set order_a [lmap item [lsort -integer -index 1 [lsort -index 0 $east_a]] {lindex $item 0}]
set order_b [lmap item [lsort -integer -index 1 [lsort -index 0 $east_b]] {lindex $item 0}]
result [expr {$order_a eq $order_b}] "east pins are in another order along the edge"
note "Pins: [dict get $counts west] west, [dict get $counts north] north, [dict get $counts south] south, [dict get $counts east] east"

# Keep north and south pins west of 0.93 W - 100 um, W being revision A's
# width
set limit [expr {0.93 * $width_a - 100}]
set eastmost 0
foreach revision {A B} pins [list $pins_a $pins_b] die [list $die_a $die_b] {
  dict for {name pin} $pins {
    set box [lindex $pin 1]
    if {[edge_of $box $die] in {north south}} {
      set x [expr {[lindex $box 2] / double($dbu)}]
      set eastmost [expr {max($eastmost, $x)}]
      result [expr {$x <= $limit}] [format "%s in %s: north or south pin reaches x = %.2f um, east of %.2f um" $name $revision $x $limit]
    }
  }
}
note [format "North and south pins end at x = %.2f um at most, limit %.2f um" $eastmost $limit]

# Write the report
if {$failures} {
  note "PINS FAIL: $failures differences"
} else {
  note "PINS PASS"
}
set stream [open $report_file w]
puts $stream [join $report \n]
close $stream
exit [expr {$failures > 0}]
