# Every core_clk sink of a final layout at one corner, with its place, its
# arrival and the clock-tree drivers above it, for tests/clock_report/levels.py

set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(CLOCK_ODB)]} {
  read_db $::env(CLOCK_ODB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
}
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(RC_SETTINGS)
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Arrival at a pin midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Driver instance of a net, or NULL for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set out [open $::env(CLOCK_SINKS) w]
puts $out "sink kind x y arrival drivers"
set seen {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "sram" : ([string match *lgcp* [$master getName]] ? "gate" : "register")}]
  lassign [$inst getLocation] x y
  # Tree drivers from the sink up to the port, each with its output arrival
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set drv [driver_of $net]
    if {$drv eq "NULL"} {
      break
    }
    set dinst [$drv getInst]
    set dname [$dinst getName]
    if {![dict exists $seen $dname]} {
      lassign [$dinst getLocation] dx dy
      dict set seen $dname [list [[$dinst getMaster] getName] [expr {$dx / $dbu}] [expr {$dy / $dbu}] \
        [format %.4f [arrival [get_pins $dname/[[$drv getMTerm] getName]]]]]
    }
    lappend chain $dname
    set input [$dinst findITerm A]
    if {$input eq "NULL"} {
      set input [$dinst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  puts $out [format "%s %s %.1f %.1f %.4f %s" [$inst getName] $kind [expr {$x / $dbu}] [expr {$y / $dbu}] [arrival $pin] [join $chain ,]]
}
close $out
set out [open $::env(CLOCK_SINKS).drivers w]
dict for {name info} $seen {
  puts $out "$name [join $info { }]"
}
close $out
