# Clock balance: tap delays and SRAM clock lead

source $here/clock_procs.tcl

# Balance the taps. Each tap's mean register arrival is measured on a
# sample of its registers. A buffer is added at the input of a tap that is
# more than half a buffer's delay ahead of the aim, and one is taken out of
# a tap that is as far behind it. The aim is the latest tap that has no
# delay buffer.
set samples [tap_samples]
set tolerance $::env(CLOCK_TAP_TOLERANCE)
for {set round 0} {$round < 12} {incr round} {
  set arrivals {}
  set free {}
  foreach name [dict keys $taps] {
    dict set arrivals $name [mean_arrival [dict get $samples $name]]
    if {![llength [tap_delays $name]]} {
      lappend free [dict get $arrivals $name]
    }
  }
  set target [tcl::mathfunc::max {*}$free]
  puts [format "Tap balance, round %d, aim %.3f: %s" $round $target [join [lmap {name at} $arrivals {format "%s %.3f" $name $at}] ", "]]
  set changed 0
  begin_change
  foreach name [dict keys $taps] {
    set gap [expr {$target - [dict get $arrivals $name]}]
    if {$gap > $tolerance} {
      add_tap_delay $name
      incr changed
    } elseif {$gap < -$tolerance && [llength [tap_delays $name]]} {
      remove_tap_delay $name
      incr changed
    }
  }
  end_change
  if {!$changed} {
    break
  }
}
puts "Taps: [join [lmap name [dict keys $taps] {format "%s %d" $name [llength [tap_delays $name]]}] {, }] delay buffers"

# Keep every tree net within the kit's fanout limit of 8. The tree builder
# can leave a tap's top net with more loads, the clock gates that it puts
# there besides the buffers. The driver of such a net is cloned beside
# itself and the clone takes the eastern half of the loads, so that no load
# moves to another level of the tree.
begin_change
set clones 0
set over 1
while {$over} {
  set over 0
  set tap_nets {}
  foreach net [$block getNets] {
    if {[regexp {^clock_lane\d_(west|east)\d(_clone\d*)*$} [$net getName]]} {
      lappend tap_nets $net
    }
  }
  foreach tap_net $tap_nets {
    foreach root [concat [list $tap_net] [gate_nets_below $tap_net]] {
      foreach net [tree_nets $root] {
        if {[net_loads $net] <= 8} {
          continue
        }
        set over 1
        set driver [[net_driver $net] getInst]
        set suffix _clone
        while {[$block findInst [$driver getName]$suffix] ne "NULL" || [$block findNet [$net getName]$suffix] ne "NULL"} {
          append suffix 1
        }
        set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]$suffix]
        lassign [$driver getLocation] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        set clone_net [odb::dbNet_create $block [$net getName]$suffix]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect [[$driver findITerm A] getNet]
        [$clone findITerm X] connect $clone_net
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
          }
        }
        foreach load [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end] {
          set iterm [lindex $load 1]
          $iterm disconnect
          $iterm connect $clone_net
        }
        incr clones
      }
    }
  }
}
end_change
puts "Cloned $clones tree drivers over the fanout limit"

# Trim each delayed tap by the strength of the delay buffer next to it,
# which drives only the tap buffer and so moves the tap by a fraction of a
# buffer's delay
set trims [lmap cell $::env(CLOCK_TRIM_BUFFERS) {[ord::get_db] findMaster $cell}]
begin_change
foreach name [dict keys $taps] {
  set delays [tap_delays $name]
  if {![llength $delays]} {
    continue
  }
  set buffer [lindex $delays 0]
  set best [$buffer getMaster]
  set best_gap [expr {abs($target - [mean_arrival [dict get $samples $name]])}]
  foreach master $trims {
    $buffer swapMaster $master
    estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
    set gap [expr {abs($target - [mean_arrival [dict get $samples $name]])}]
    if {$gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  $buffer swapMaster $best
  puts [format "Tap %s: last delay buffer %s, %.3f ns from the aim" $name [$best getName] $best_gap]
}
end_change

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
