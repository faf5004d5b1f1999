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

source $here/sram_clock.tcl
