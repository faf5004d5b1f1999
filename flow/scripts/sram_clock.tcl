# SRAM clock lead

source $here/clock_procs.tcl

# Delay each SRAM's clock to the mean arrival at its read-data registers
# less SRAM_CLOCK_LEAD. The macro trunk reaches every SRAM ahead of that
# aim, and a chain of delay buffers beside the pin, fed from its side of
# the trunk, takes it as near the aim as a whole buffer allows. The SRAMs
# on one trunk net load each other's wire, so every chain changes by at
# most one buffer a round, and the changed nets are routed again before
# the next round is measured.
set ::lead $::env(SRAM_CLOCK_LEAD)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set in_eco [info exists ::tree_size_only]
set ::windows [dict create]
foreach {master low high} $::env(SRAM_CLOCK_WINDOWS) {
  dict set ::windows $master [list $low $high]
}

proc sram_aim {inst} {
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend arrivals [clock_arrival [get_pins "[[$load getInst] getName]/CLK"]]
        } elseif {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          # Revision C's read data may pass a buffer on its two-cycle path
          lappend nets [[[$load getInst] findITerm X] getNet]
        }
      }
    }
  }
  if {![llength $arrivals]} {
    error "[$inst getName] has no read-data registers"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::lead}
}

# Delay buffers between the trunk and an SRAM
proc chain_length {inst} {
  set count 0
  set net [[$inst findITerm A_CLK] getNet]
  while {[string match clock_sram_* [$net getName]]} {
    incr count
    set net [[[net_driver $net] getInst] findITerm A]
    set net [$net getNet]
  }
  return $count
}

# Add a delay buffer at the SRAM end of its chain
proc lengthen_chain {inst} {
  set clock_pin [$inst findITerm A_CLK]
  set upper [$clock_pin getNet]
  set base clock_sram_[string trim [regsub -all {[^A-Za-z0-9]+} [string map {u_macro ""} [$inst getName]] _] _]
  set index [expr {[chain_length $inst] + 1}]
  set buffer [odb::dbInst_create $::block $::delay_master [string map {clock_sram_ clock_branch_} $base]_$index]
  set box [$clock_pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${base}_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm X] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
}

# Take out the delay buffer at the SRAM end of its chain
proc shorten_chain {inst} {
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  set buffer [[net_driver $net] getInst]
  set upper [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $clock_pin connect $upper
  lappend ::clock_nets_changed [$upper getName]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# Distance of a clock arrival from an SRAM's aim, as a fraction of the side
# of its macro's window that it falls on
proc lead_cost {inst at} {
  lassign [dict get $::windows [[$inst getMaster] getName]] low high
  set lead [expr {[sram_aim $inst] + $::lead - $at}]
  if {$lead >= $::lead} {
    return [expr {($lead - $::lead) / ($high - $::lead)}]
  }
  expr {($::lead - $lead) / ($::lead - $low)}
}

# Set the chains in rounds. On the extracted routes of the ECO stage a
# changed chain is timed on an estimate of its trunk net until the stage
# has routed it, which put two leads of B 0.11 ns off, so each pass there
# changes chains once and the last pass only those outside their window. A chain whose SRAM lies more than half a side
# of the window from its aim gains or loses one buffer. Once a chain would
# go back to the length of the round before, it settles on the nearer of
# the two as measured in adjacent rounds.
set previous [dict create]
set settled [dict create]
set eco_pass [expr {$in_eco ? $::eco_pass : 0}]
set move_above [expr {$eco_pass > 1 ? 1.0 : 0.5}]
for {set round 0} {$round < ($in_eco ? 1 : 10)} {incr round} {
  set changed 0
  set worst 0.0
  if {!$in_eco} {
    begin_change
  }
  foreach inst $srams {
    set name [$inst getName]
    set count [chain_length $inst]
    set trunk [[$inst findITerm A_CLK] getNet]
    while {[string match clock_sram_* [$trunk getName]]} {
      set trunk [[[[net_driver $trunk] getInst] findITerm A] getNet]
    }
    if {![string match clock_macro_* [$trunk getName]]} {
      error "$name is clocked from [$trunk getName], not from the macro trunk"
    }
    set at [clock_arrival [get_pins $name/A_CLK]]
    set cost [lead_cost $inst $at]
    set worst [expr {max($worst, $cost)}]
    if {[dict exists $settled $name] || $cost <= $move_above} {
      continue
    }
    set step [expr {$at < [sram_aim $inst] ? 1 : -1}]
    if {$count + $step < 0 || $count + $step > 8} {
      continue
    }
    if {[dict exists $previous $name] && [lindex [dict get $previous $name] 0] == $count + $step} {
      dict set settled $name 1
      if {[lindex [dict get $previous $name] 1] >= $cost} {
        continue
      }
    }
    dict set previous $name [list $count $cost]
    if {$step > 0} {
      lengthen_chain $inst
    } else {
      shorten_chain $inst
    }
    incr changed
  }
  if {!$in_eco} {
    end_change
  }
  puts [format "SRAM clock, round %d: worst distance %.2f of the window's side, %d chains changed" $round $worst $changed]
  if {!$changed} {
    break
  }
}

# Trim each chain by the size of its last buffer, which drives only the
# SRAM's clock pin, within the slew bound at the pin
set trims [lmap cell $::env(CLOCK_TRIM_BUFFERS) {[ord::get_db] findMaster $cell}]
set estimate [expr {$routed ? "-global_routing" : "-placement"}]
if {!$in_eco} {
  begin_change
}
foreach inst $srams {
  set name [$inst getName]
  set net [[$inst findITerm A_CLK] getNet]
  if {![string match clock_sram_* [$net getName]]} {
    continue
  }
  set buffer [[net_driver $net] getInst]
  set best [$buffer getMaster]
  set best_cost [lead_cost $inst [clock_arrival [get_pins $name/A_CLK]]]
  foreach master $trims {
    $buffer swapMaster $master
    if {!$in_eco} {
      estimate_parasitics $estimate
    }
    set cost [lead_cost $inst [clock_arrival [get_pins $name/A_CLK]]]
    if {$cost < $best_cost - 0.05 && [get_property [get_pins $name/A_CLK] slew_max_rise] <= $::env(CLOCK_LEAF_MAX_SLEW)} {
      set best $master
      set best_cost $cost
    }
  }
  $buffer swapMaster $best
}
if {!$in_eco} {
  end_change
}

foreach inst $srams {
  set name [$inst getName]
  set at [clock_arrival [get_pins $name/A_CLK]]
  set last [[net_driver [[$inst findITerm A_CLK] getNet]] getInst]
  puts [format "%s: %d delay buffers, last %s, clock at %.3f ns, lead %.3f ns" $name [chain_length $inst] \
    [[$last getMaster] getName] $at [expr {[sram_aim $inst] + $::lead - $at}]]
}
