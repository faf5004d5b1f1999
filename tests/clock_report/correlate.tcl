# Clock trees with the flow's parasitics against sign-off's

set corner $::env(CORRELATE_CORNER)
set limit $::env(CORRELATE_LIMIT)

# Read the layout at this corner, with the tree built
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORRELATE_LIBS) {
  read_liberty $lib
}
read_def $::env(CORRELATE_DEF)
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Print and keep each line of the report
set report [open $::env(CORRELATE_REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# Register clock pins of a clock, without clock gates, SRAMs and spare
# flip-flops, as the clock report counts them
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *gcp* [$master getName]] || [string match spare_c* [$inst getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Least, mean and greatest arrival and the skew over a clock's registers,
# each arrival midway between early and late to take out the derates
proc clock_figures {pins} {
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  list $low [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}]
}

# Time the layout with one parasitics file; a loaded driver without
# parasitics means a file of another layout
proc measure {spef} {
  read_spef $spef
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable annotation report for $spef"
  }
  if {$partial > 0 || $unannotated > $::env(CORRELATE_UNLOADED)} {
    error "$spef leaves $unannotated drivers without parasitics and $partial in part"
  }
  set figures {}
  foreach clock $::env(CORRELATE_CLOCKS) {
    dict set figures $clock [clock_figures [dict get $::pins $clock]]
  }
  dict set figures setup [worst_slack -max]
  dict set figures hold [worst_slack -min]
  return $figures
}

set pins {}
foreach clock $::env(CORRELATE_CLOCKS) {
  dict set pins $clock [register_pins $clock]
}

# Measure both files in this session; each read replaces the parasitics
# of every net that it holds
note "Corner $corner, the flow's parasitics: $::env(CORRELATE_SPEF)"
set flow [measure $::env(CORRELATE_SPEF)]
note "Corner $corner, sign-off's parasitics: $::env(CORRELATE_SIGNOFF_SPEF)"
set signoff [measure $::env(CORRELATE_SIGNOFF_SPEF)]

# Compare the skew and the mean insertion delay of each clock
set failures 0
note [format "%-6s %-9s %8s %8s %8s %8s   %s" Corner Clock Min Mean Max Skew Parasitics]
foreach clock $::env(CORRELATE_CLOCKS) {
  foreach label {flow sign-off} figures [list $flow $signoff] {
    note [format "%-6s %-9s %8.4f %8.4f %8.4f %8.4f   %s" $corner $clock {*}[dict get $figures $clock] $label]
  }
  lassign [dict get $flow $clock] - flow_mean - flow_skew
  lassign [dict get $signoff $clock] - signoff_mean - signoff_skew
  foreach quantity {mean skew} {
    set difference [expr {[set flow_$quantity] - [set signoff_$quantity]}]
    if {abs($difference) <= $limit} {
      note [format "PASS %s %s %s: flow %+.4f ns from sign-off, limit %.3f ns" $corner $clock $quantity $difference $limit]
    } else {
      note [format "FAIL %s %s %s: flow %+.4f ns from sign-off, limit %.3f ns" $corner $clock $quantity $difference $limit]
      incr failures
    }
  }
}

# Worst slacks, reported only
foreach side {setup hold} {
  note [format "%s worst %s slack: flow %.4f ns, sign-off %.4f ns" $corner $side [dict get $flow $side] [dict get $signoff $side]]
}

close $report
if {$failures} {
  exit 1
}
