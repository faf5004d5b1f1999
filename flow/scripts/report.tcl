# Stage report

set stage $::env(FLOW_STAGE)
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Time the wires as extracted once the repair on extracted routes has run,
# else estimate them from the routes or the placement
if {$stage eq "final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(FLOW_INPUT)]_$corner.spef
  }
} elseif {$stage eq "eco"} {
  puts "Parasitics extracted in this stage"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Area and utilization of the outline, macros included
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set summary [open $reports/$stage.summary.txt w]
puts $summary "stage $stage"
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]
puts $summary [format "free_utilization_pct %.1f" [expr {100.0 * $cell_area / ($die_area - $macro_area)}]]

# Worst and total slack of each clock at each corner
foreach corner $::env(CORNERS) {
  foreach clock {core_clk fs_clk} {
    foreach side {max min} {
      set worst 1e30
      set total 0.0
      foreach path [find_timing_paths -path_group $clock -path_delay $side -scene $corner -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      puts $summary [format "%s %s %s worst %.3f total %.3f" $corner $clock $kind $worst $total]
    }
  }
}
# Insertion delay of core_clk at its registers at the slow corner, clock
# gates and SRAMs left out, once the tree is built
if {$::clock_tree_built} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match *gcp* [$master getName]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no core_clk arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $summary [format "core_clk registers %d insertion min %.3f mean %.3f max %.3f skew %.3f" [llength $arrivals] \
    $low [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}]]
}
close $summary
set stream [open $reports/$stage.summary.txt]
puts [read $stream]
close $stream

# Worst paths
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scene $corner -group_path_count 5 -fields {fanout capacitance slew} -format full_clock_expanded > $reports/$stage.$corner.setup.txt
  report_checks -path_delay min -scene $corner -group_path_count 5 -format full_clock_expanded > $reports/$stage.$corner.hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
