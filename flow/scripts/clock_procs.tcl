# Clock tree queries shared by the balance steps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [grt::have_routes]

# Taps of the core_clk trunk
set taps {}
foreach net [$block getNets] {
  if {[regexp {^clock_(lane\d_(west|east)\d)$} [$net getName] -> name]} {
    dict set taps $name $net
  }
}
if {[dict size $taps] == 0} {
  error "no core_clk taps found"
}

# Start and finish a change of the clock nets. On the global routes, the
# changed nets are routed again before they are timed.
proc begin_change {} {
  if {$::routed} {
    global_route -start_incremental
  }
}
proc end_change {} {
  global_connect
  detailed_placement
  if {$::routed} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Register clock pins below a tree net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *buf* $master] || [string match *gcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_below [$output getNet]]
        }
      }
    } elseif {[string match *dfr* $master]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# Mean slow-corner arrival over a sample of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival [get_pins $pin]]}]
  }
  expr {$sum / [llength $pins]}
}

# Driver of a net among instance pins, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Tap net above a tree net
proc tap_net_of {net} {
  while {![regexp {^clock_lane\d_(west|east)\d(_clone\d*)*$} [$net getName]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Tree nets from a net down through buffers, clock gates left out
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
      lappend found {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# Delay buffers in front of a tap, nearest the tap first
proc tap_delays {name} {
  set found {}
  set net [[[$::block findInst clock_trunk_$name] findITerm A] getNet]
  while {[string match clock_delayed_* [$net getName]]} {
    set buffer [[net_driver $net] getInst]
    lappend found $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $found
}

proc arrival_of {net} {
  set driver [net_driver $net]
  clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}
proc gate_nets_below {net} {
  set found {}
  foreach tree [tree_nets $net] {
    foreach iterm [$tree getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match *gcp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        lappend found $gated {*}[gate_nets_below $gated]
      }
    }
  }
  return $found
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Copies of a tap's buffer, made where its net was over the fanout limit
proc tap_clones {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^clock_trunk_${name}(_clone\\d*)+\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Add a delay buffer at the input of a tap
proc add_tap_delay {name} {
  set tap [$::block findInst clock_trunk_$name]
  set input [$tap findITerm A]
  set upper [$input getNet]
  set index 1
  while {[$::block findInst clock_delay_${name}_$index] ne "NULL" || [$::block findNet clock_delayed_${name}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] clock_delay_${name}_$index]
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block clock_delayed_${name}_$index]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $upper
  [$buffer findITerm X] connect $net
  $input connect $net
  foreach clone [tap_clones $name] {
    [$clone findITerm A] disconnect
    [$clone findITerm A] connect $net
  }
}

# Take out the delay buffer next to a tap
proc remove_tap_delay {name} {
  set input [[$::block findInst clock_trunk_$name] findITerm A]
  set buffer [lindex [tap_delays $name] 0]
  set net [$input getNet]
  set upper [[$buffer findITerm A] getNet]
  foreach clone [tap_clones $name] {
    [$clone findITerm A] disconnect
    [$clone findITerm A] connect $upper
  }
  $input disconnect
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $upper
}

# A sample of about 40 register clock pins of each tap
proc tap_samples {} {
  set samples {}
  foreach name [dict keys $::taps] {
    set registers [registers_below [dict get $::taps $name]]
    foreach clone [tap_clones $name] {
      lappend registers {*}[registers_below [[$clone findITerm X] getNet]]
    }
    set registers [lsort $registers]
    set step [expr {max(1, [llength $registers] / 40)}]
    set sample {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
      lappend sample [lindex $registers $index]
    }
    dict set samples $name $sample
  }
  return $samples
}
