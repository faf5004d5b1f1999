# Antenna data of the abstract's signal pins

read_db $::env(HANDOFF_INPUT)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set square [expr {double($micron) * $micron}]

# Largest area of a pin's antenna entries, which the cells give on Metal1
proc largest {entries} {
  set area 0.0
  foreach entry $entries {
    set area [expr {max($area, [lindex $entry 0])}]
  }
  return $area
}

# Sum the gate area and the diffusion area behind each signal pin, and find
# the highest layer of its net inside the block
puts "Measuring the nets of the signal pins"
set antenna {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set net [$bterm getNet]
  set gate 0.0
  set diffusion 0.0
  set gates 0
  set drivers 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm hasDefaultAntennaModel]} {
      set area [largest [[$mterm getDefaultAntennaModel] getGateArea]]
      if {$area > 0} {
        set gate [expr {$gate + $area}]
        incr gates
      }
    }
    set area [largest [$mterm getDiffArea]]
    if {$area > 0} {
      set diffusion [expr {$diffusion + $area}]
      incr drivers
    }
  }

  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set top [[$box getTechLayer] getName]
  set top_level [[$box getTechLayer] getRoutingLevel]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top [$layer getName]
      }
    }
  }
  dict set antenna [$bterm getName] [dict create io [$bterm getIoType] gate $gate gates $gates \
    diffusion $diffusion drivers $drivers layer $top]
}
puts "Measured [dict size $antenna] signal pins"

# Give both areas on the highest layer of the pin's net inside the block,
# the layer from which on a chip wire at the pin reaches them
proc gate_lines {data} {
  if {[dict get $data gate] <= 0} {
    return {}
  }
  list "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $data gate] [dict get $data layer]]
}
proc diffusion_lines {data} {
  if {[dict get $data diffusion] <= 0} {
    return {}
  }
  list [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $data diffusion] [dict get $data layer]]
}

# Write the abstract with these areas. The writer's own statements of the
# pin's metal, cuts and ratios inside the block stay; its model, gate area
# and diffusion area give way to ours, in their place.
set stream [open $::env(HANDOFF_WRITTEN_LEF)]
set lines [split [read $stream] "\n"]
close $stream

set out {}
set pin ""
set written {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && [dict exists $antenna $name]} {
    set pin $name
    set data [dict get $antenna $pin]
    set given_gate 0
    set given_diffusion 0
  } elseif {$pin ne "" && [regexp {^\s*(ANTENNAMODEL|ANTENNAGATEAREA|ANTENNADIFFAREA|ANTENNAMAXAREACAR)\s+(\S+)} $line -> keyword value]} {
    dict set written $pin $keyword $value
    if {$keyword eq "ANTENNAMODEL"} {
      lappend out {*}[gate_lines $data]
      set given_gate 1
      continue
    } elseif {$keyword eq "ANTENNAGATEAREA"} {
      continue
    } elseif {$keyword eq "ANTENNADIFFAREA"} {
      lappend out {*}[diffusion_lines $data]
      set given_diffusion 1
      continue
    }
  } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
    if {!$given_diffusion} {
      lappend out {*}[diffusion_lines $data]
    }
    if {!$given_gate} {
      lappend out {*}[gate_lines $data]
    }
    dict set antenna $pin done 1
    set pin ""
  }
  lappend out $line
}

set missing [lmap name [dict keys $antenna] {
  if {[dict exists $antenna $name done]} continue
  set name
}]
if {[llength $missing]} {
  error "no PORT in the abstract for [llength $missing] signal pins: [lrange $missing 0 9]"
}

set stream [open $::env(HANDOFF_LEF) w]
puts -nonewline $stream [join $out "\n"]
close $stream
puts "Wrote the antenna data of [dict size $antenna] pins to $::env(HANDOFF_LEF)"

# Compare with the areas that the writer gave, where it gave any
set largest 0.0
set compared 0
dict for {name values} $written {
  foreach {keyword field} {ANTENNAGATEAREA gate ANTENNADIFFAREA diffusion} {
    if {![dict exists $values $keyword]} continue
    set largest [expr {max($largest, abs([dict get $antenna $name $field] - [dict get $values $keyword]))}]
    incr compared
  }
}
puts [format "Compared %d gate and diffusion areas with the writer's, largest difference %.4f um2" $compared $largest]

# Report the inputs with the least room: the metal area that a chip wire
# may add before the kit's ratio without a diode is reached, after the
# cumulative ratio that the writer gives for the block's own wires. An input
# whose net holds a diode is listed apart.
set ratio $::env(HANDOFF_ANTENNA_RATIO)
set report {}
foreach io {INPUT OUTPUT} field {gate diffusion} {
  set rows {}
  dict for {name data} $antenna {
    if {[dict get $data io] ne $io} continue
    set inside [expr {[dict exists $written $name ANTENNAMAXAREACAR] ? [dict get $written $name ANTENNAMAXAREACAR] : 0.0}]
    lappend rows [list $name [dict get $data $field] [dict get $data [expr {$io eq "INPUT" ? "gates" : "drivers"}]] \
      $inside [expr {($ratio - $inside) * [dict get $data $field]}]]
  }
  set areas [lsort -real [lmap row $rows {lindex $row 1}]]
  set counts [lsort -unique -integer [lmap row $rows {lindex $row 2}]]
  set ratios [lsort -real [lmap row $rows {lindex $row 3}]]
  lappend report [format "%-6s pins: %d, %s area %.4f to %.4f um2 in %s cells a pin, ratio inside %.1f to %.1f" \
    [string tolower $io] [llength $rows] $field [lindex $areas 0] [lindex $areas end] [join $counts " or "] \
    [lindex $ratios 0] [lindex $ratios end]]
  if {$io eq "INPUT"} {
    set inputs $rows
  }
}
set bare_inputs {}
foreach row $inputs {
  set name [lindex $row 0]
  if {[dict get $antenna $name diffusion] > 0} {
    lappend report [format "input  %-22s diode of %.4f um2, ratio inside %.1f" $name \
      [dict get $antenna $name diffusion] [lindex $row 3]]
  } else {
    lappend bare_inputs $row
  }
}
foreach row [lrange [lsort -real -index 4 $bare_inputs] 0 4] {
  lassign $row name gate gates inside room
  lappend report [format "input  %-22s gate %.4f um2, ratio inside %.1f, room for %.1f um2 more at a ratio of %s" \
    $name $gate $inside $room $ratio]
}
set stream [open $::env(HANDOFF_ANTENNA_REPORT) w]
puts $stream [join $report "\n"]
close $stream
puts [join $report "\n"]
