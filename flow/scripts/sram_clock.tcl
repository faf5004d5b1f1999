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
set tolerance $::env(CLOCK_TAP_TOLERANCE)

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
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# Set the chains in rounds. A chain whose SRAM is further from its aim
# than the tolerance gains or loses one buffer. Once a chain would go back
# to the length of the round before, it settles on the nearer of the two.
set previous [dict create]
set settled [dict create]
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  set worst 0.0
  begin_change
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
    set gap [expr {[clock_arrival [get_pins $name/A_CLK]] - [sram_aim $inst]}]
    set worst [expr {max($worst, abs($gap))}]
    if {[dict exists $settled $name] || abs($gap) <= $tolerance} {
      continue
    }
    set step [expr {$gap < 0 ? 1 : -1}]
    if {$count + $step < 0 || $count + $step > 8} {
      continue
    }
    if {[dict exists $previous $name] && [lindex [dict get $previous $name] 0] == $count + $step} {
      dict set settled $name 1
      if {abs([lindex [dict get $previous $name] 1]) >= abs($gap)} {
        continue
      }
    }
    dict set previous $name [list $count $gap]
    if {$step > 0} {
      lengthen_chain $inst
    } else {
      shorten_chain $inst
    }
    incr changed
  }
  end_change
  puts [format "SRAM clock, round %d: worst gap %.3f ns, %d chains changed" $round $worst $changed]
  if {!$changed} {
    break
  }
}

foreach inst $srams {
  set name [$inst getName]
  set at [clock_arrival [get_pins $name/A_CLK]]
  puts [format "%s: %d delay buffers, clock at %.3f ns, lead %.3f ns" $name [chain_length $inst] $at \
    [expr {[sram_aim $inst] + $::lead - $at}]]
}
