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

# Hang each SRAM's clock pin on the tree net whose arrival comes nearest to
# the mean arrival at its read-data registers less SRAM_CLOCK_LEAD. The read
# path and the SRAM input hold gain that lead, and the SRAM input setup,
# which has time to spare, pays for it.
set lead $::env(SRAM_CLOCK_LEAD)

# Where no tree net within reach comes near the aim, give the SRAM a branch
# of its own: delay buffers beside its clock pin, fed from the earliest net
# of its tap's tree that has room, as many as bring the pin nearest the aim.
# Returns the net that the pin should take: the branch's, or the best tree
# net if the branch comes no nearer.
proc sram_branch_from {inst target best best_gap margin} {
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  set source NULL
  foreach net [tree_nets [tap_net_of [$clock_pin getNet]]] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [net_loads $net] < 8 && [arrival_of $net] < $target - $margin} {
      set source $net
      break
    }
  }
  # Else climb from the tap past its delay buffers, which the balance may
  # take out later, to the trunk
  if {$source eq "NULL"} {
    set net [tap_net_of [$clock_pin getNet]]
    while {$source eq "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
      if {[string match clock_delayed_* [$net getName]]} {
        continue
      }
      if {[net_driver $net] ne "NULL" && [net_loads $net] < 8 && [arrival_of $net] < $target - $margin} {
        set source $net
      }
    }
  }
  if {$source eq "NULL"} {
    puts "$name: no clock net early enough for a branch"
    return $best
  }
  set box [$clock_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set base clock_sram_[string trim [regsub -all {[^A-Za-z0-9]+} [string map {u_macro ""} $name] _] _]
  while {[$::block findNet ${base}_1] ne "NULL"} {
    append base _again
  }
  set upper $source
  set buffers {}
  set nets {}
  set chosen $best
  set old_net [$clock_pin getNet]
  for {set count 1} {$count <= 8} {incr count} {
    set buffer [odb::dbInst_create $::block $master [string map {clock_sram_ clock_branch_} $base]_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${base}_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $net
    lappend buffers $buffer
    lappend nets $net
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics [expr {$::routed ? "-global_routing" : "-placement"}]
    set at [clock_arrival [get_pins $name/A_CLK]]
    set gap [expr {abs($at - $target)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set chosen $count
    }
    if {$at > $target} {
      break
    }
    set upper $net
  }
  $clock_pin disconnect
  $clock_pin connect $old_net

  # Keep the buffers up to the best count, remove the rest
  if {$chosen eq $best} {
    set keep 0
  } else {
    set keep $chosen
  }
  foreach buffer [lrange $buffers $keep end] net [lrange $nets $keep end] {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  if {$keep == 0} {
    puts [format "%s: a branch comes no nearer the aim" $name]
    return $best
  }
  puts [format "%s: branch of %d buffers from %s, %.3f ns from the aim" $name $keep [$source getName] $best_gap]
  set ::branch_gap $best_gap
  return [lindex $nets [expr {$keep - 1}]]
}

# Take out a branch, from the net at its end up to the tree
proc remove_branch {net} {
  while {[string match clock_sram_* [$net getName]]} {
    set buffer [[net_driver $net] getInst]
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

# A branch that ends too far from the aim, because its first buffer already
# comes late, starts again from an earlier net. The nearest one is kept.
proc sram_branch {inst target best best_gap} {
  set results {}
  foreach margin {0.1 0.2 0.3} {
    set net [sram_branch_from $inst $target $best $best_gap $margin]
    if {$net eq $best} {
      continue
    }
    if {$::branch_gap <= $::env(CLOCK_TAP_TOLERANCE)} {
      return $net
    }
    lappend results [list $::branch_gap $margin]
    remove_branch $net
  }
  if {![llength $results]} {
    return $best
  }
  set margin [lindex [lsort -real -index 0 $results] 0 1]
  return [sram_branch_from $inst $target $best $best_gap $margin]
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

  # Pick the net of the SRAM's tap tree, above or below its pin, whose
  # arrival comes nearest the aim and which stays within the kit's fanout
  # limit of 8 and within reach of the pin
  set before [clock_arrival [get_pins $name/A_CLK]]
  set best [$clock_pin getNet]
  set best_gap [expr {abs($before - $target)}]
  lassign [$inst getLocation] pin_x pin_y
  foreach net [tree_nets [tap_net_of [$clock_pin getNet]]] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [net_loads $net] >= 8} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $::env(SRAM_CLOCK_REACH) * $dbu} {
      continue
    }
    set at [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {abs($at - $target) < $best_gap} {
      set best $net
      set best_gap [expr {abs($at - $target)}]
    }
  }
  set old_net [$clock_pin getNet]
  if {$best_gap > $::env(CLOCK_TAP_TOLERANCE)} {
    set best [sram_branch $inst $target $best $best_gap]
  }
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
  puts [format "%s: clock from %.3f ns, aim %.3f" $name $before $target]
}
end_change
foreach inst $srams {
  set name [$inst getName]
  puts [format "%s: clock at %.3f ns" $name [clock_arrival [get_pins $name/A_CLK]]]
}
