# Repair on the extracted routed layout

set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# Time each corner with its own extracted parasitics, as sign-off does
source $here/extract_corners.tcl
extract_corners $::env(FLOW_OUTPUT)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco.before.electrical.txt

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew and load, then setup and hold
global_route -start_incremental

# Centre the core_clk taps on the extracted routes. A tap that the routes
# moved more than half a delay buffer away from the mean of all taps gains
# or loses delay buffers at its input.
source $here/clock_procs.tcl
set samples [tap_samples]
set means {}
foreach name [dict keys $taps] {
  dict set means $name [mean_arrival [dict get $samples $name]]
}
set aim [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
set steps {}
foreach net [$block getNets] {
  if {[string match clock_delayed_* [$net getName]]} {
    set buffer [[net_driver $net] getInst]
    lappend steps [expr {[arrival_of $net] - [arrival_of [[$buffer findITerm A] getNet]]}]
  }
}
set step [expr {[llength $steps] ? [tcl::mathop::+ {*}$steps] / [llength $steps] : 0.1}]
foreach name [dict keys $taps] {
  set count [expr {round(($aim - [dict get $means $name]) / $step)}]
  for {set index 0} {$index < $count} {incr index} {
    add_tap_delay $name
  }
  for {set index 0} {$index < -$count && [llength [tap_delays $name]]} {incr index} {
    remove_tap_delay $name
  }
  puts [format "Tap %s at %.3f ns, aim %.3f, %+d delay buffers of %.3f ns" $name [dict get $means $name] $aim $count $step]
}
global_connect

# Size and pad the tree again on the extracted routes, then set the SRAM
# chains on the registers' new arrivals
set ::clock_nets_changed {}
incr ::eco_pass
if {$::env(ECO_TREE_SIZING)} {
  set tree_size_only 1
  if {$::eco_pass <= $::env(ECO_SIZE_PASSES)} {
    source $here/tree_pad.tcl
  }
  if {$::eco_pass > $::env(ECO_PAD_PASSES)} {
    source $here/tree_ends.tcl
  }
  source $here/sram_clock.tcl
}

# Move an input's first cell, and the diode beside it, to the pin where
# placement left it far away. Timing-driven global placement can buffer an
# input at its loads before the port buffers go in, and the long port net
# that remains made the timing views of four pins of revision C differ from
# the flat block by up to 27 ps (run C52). The first pass moves them, and
# the repairs below drive the long net that the cell now has behind it.
if {$::eco_pass == 1} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {$::env(PORT_CELL_REACH) * $dbu}]
  set moved_ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    set far 0
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {![string match port_diode_* [$inst getName]] && abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    foreach inst $cells {
      set master [$inst getMaster]
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
    }
    puts "ECO: first cell of [$bterm getName] moved to its pin"
    incr moved_ports
  }
  puts "ECO: $moved_ports inputs had their first cell moved to the pin"
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup before hold. Its margin covers the rerouting of the
# changed nets that follows.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Take out logic cells that the repairs left without a load, and the cells
# that drove only them. Their input nets are routed again below.
set stripped {}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ne "CORE"} {
      continue
    }
    set inputs {}
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net ne "NULL"} {
          lappend inputs $net
        }
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $net
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          incr loaded
        }
      }
    }
    if {![llength $outputs] || $loaded} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    foreach net $inputs {
      lappend stripped [$net getName]
    }
    incr removed
  }
}
puts "ECO: [llength [lsort -unique $stripped]] nets lost a load to the removal of unloaded cells"

# Legalize the new and resized cells around the others, which stay put
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose cells are new, resized, moved or
# removed
set touched [dict create]
foreach name [lsort -unique [concat $stripped $::clock_nets_changed]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

# Route them again
global_route -end_incremental -allow_congestion
if {[dict size $touched]} {
  detailed_route -output_drc $reports/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
}
check_antennas -report_file $reports/eco.antenna.rpt

# Report the limits on the new extraction
extract_corners $::env(FLOW_OUTPUT)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco.electrical.txt
