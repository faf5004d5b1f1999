# Clock tree and timing repair

estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(CTS_MAX_SKEW)

# Read the constraints again, so that the port budgets count from the tree
set ::env(CLOCK_TREE_BUILT) 1
read_constraints
estimate_parasitics -placement

# Clock arrival at a pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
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

# Hang each SRAM's clock pin on the tree net whose arrival comes nearest to
# the mean arrival at its read-data registers less SRAM_CLOCK_LEAD. The read
# path and the SRAM input hold gain that lead, and the SRAM input setup,
# which has time to spare, pays for it.
set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]

  # Mean arrival at the registers that take the read data
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend arrivals [clock_arrival [get_pins "[[$load getInst] getName]/CLK"]]
      }
    }
  }
  if {![llength $arrivals]} {
    error "$name has no read-data registers"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]

  # Walk up the tree from the pin and pick the nearest net
  set before [clock_arrival [get_pins $name/A_CLK]]
  set best [$clock_pin getNet]
  set best_gap [expr {abs($before - $target)}]
  set net $best
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set upper [net_driver $net]
    if {$upper eq "NULL"} {
      break
    }
    set at [clock_arrival [get_pins "[[$upper getInst] getName]/[[$upper getMTerm] getName]"]]

    # Keep every tree net within the kit's fanout limit of 8
    if {abs($at - $target) < $best_gap && [net_loads $net] < 8} {
      set best $net
      set best_gap [expr {abs($at - $target)}]
    }
    if {$at < $target} {
      break
    }
  }
  set old_net [$clock_pin getNet]
  if {$best ne $old_net} {
    $clock_pin disconnect
    $clock_pin connect $best

    # Remove the tree buffers that drove only this pin
    set net $old_net
    while {[net_loads $net] == 0} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set input [$buffer findITerm A]
      set upper [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      puts "Removed [$buffer getName], left without a load"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {$upper eq "NULL"} {
        break
      }
      set net $upper
    }
  }
  estimate_parasitics -placement
  puts [format "%s: clock at %.3f ns, was %.3f, aim %.3f" $name [clock_arrival [get_pins $name/A_CLK]] $before $target]
}

# Repair setup, then hold at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
