# SRAM clock lead

source $here/clock_procs.tcl

# Delay each SRAM's clock to the mean arrival at its read-data registers
# less SRAM_CLOCK_LEAD. The macro trunk reaches every SRAM ahead of that
# aim, and a chain of delay buffers beside the pin, fed from its side of
# the trunk, takes it as near the aim as a whole buffer allows. An earlier
# chain is taken out first, so that each pass starts from the trunk.
set ::lead $::env(SRAM_CLOCK_LEAD)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

# Take out a chain, from the net at its end up to the trunk, and return the
# trunk net
proc remove_branch {net} {
  while {[string match clock_sram_* [$net getName]]} {
    set buffer [[net_driver $net] getInst]
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
  return $net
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

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
begin_change
foreach inst $srams {
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  set feed [$clock_pin getNet]
  if {[string match clock_sram_* [$feed getName]]} {
    set feed [remove_branch $feed]
    $clock_pin connect $feed
  }
  if {![string match clock_macro_* [$feed getName]]} {
    error "$name is clocked from [$feed getName], not from the macro trunk"
  }
  estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
  set target [sram_aim $inst]
  set at [clock_arrival [get_pins $name/A_CLK]]
  set best_gap [expr {abs($at - $target)}]
  set chosen 0
  set box [$clock_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set base clock_sram_[string trim [regsub -all {[^A-Za-z0-9]+} [string map {u_macro ""} $name] _] _]
  set upper $feed
  set buffers {}
  set nets {}
  for {set count 1} {$count <= 8 && $at < $target} {incr count} {
    set buffer [odb::dbInst_create $block $delay_master [string map {clock_sram_ clock_branch_} $base]_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${base}_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $net
    lappend buffers $buffer
    lappend nets $net
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
    set at [clock_arrival [get_pins $name/A_CLK]]
    if {abs($at - $target) < $best_gap} {
      set best_gap [expr {abs($at - $target)}]
      set chosen $count
    }
    set upper $net
  }

  # Keep the chain up to the best count
  $clock_pin disconnect
  foreach buffer [lrange $buffers $chosen end] net [lrange $nets $chosen end] {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $clock_pin connect [expr {$chosen ? [lindex $nets [expr {$chosen - 1}]] : $feed}]
  estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
  set at [clock_arrival [get_pins $name/A_CLK]]
  set note [expr {$at > $target + $::env(CLOCK_TAP_TOLERANCE) ? ", later than the aim: the trunk delay is short" : ""}]
  puts [format "%s: %d delay buffers, clock at %.3f ns, aim %.3f%s" $name $chosen $at $target $note]
}
end_change
foreach inst $srams {
  set name [$inst getName]
  puts [format "%s: clock at %.3f ns, lead %.3f ns" $name [clock_arrival [get_pins $name/A_CLK]] \
    [expr {[sram_aim $inst] + $::lead - [clock_arrival [get_pins $name/A_CLK]]}]]
}
