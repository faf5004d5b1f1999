# Tree pad: early clock subtrees delayed towards the late ones

source $here/tree_procs.tcl

# The tree builder balances the number of levels below a tap, not their
# delay. A clock gate or a small buffer driving a large one stands level
# with faster buffers, so whole subtrees come early. Tree buffers are sized
# towards a common aim, and each subtree still early gets a pad at the
# input of its root, as high in the tree as its gap allows, so that one
# small buffer driving one pin moves many registers. The aim is a high
# percentile of the register arrivals rather than their maximum, which a
# few late leaves set. The core_clk taps are balanced first, then fs_clk.
set pad_aim_rank $::env(CLOCK_PAD_AIM)
set pad_least $::env(CLOCK_PAD_LEAST)




# Latest register arrival below each tree cell, and its pin, measured once
# a pass. The registers of one net lie within a few ps, so one of them
# stands for the net.
proc measure_below {inst} {
  set net [[cell_output $inst] getNet]
  set latest {-1.0 {}}
  set registers [registers_on $net]
  if {[llength $registers]} {
    set pin [lindex $registers 0]
    set latest [list [tree_arrival $pin] $pin]
  }
  foreach child [tree_cells_on $net] {
    set below [measure_below $child]
    if {[lindex $below 0] > [lindex $latest 0]} {
      set latest $below
    }
  }
  dict set ::latest [$inst getName] $latest
  return $latest
}

# Arrival of every register below the roots, by clock pin
proc register_arrivals {} {
  set arrivals {}
  foreach root $::roots {
    foreach register [registers_below [[cell_output $root] getNet]] {
      if {![string match spare_* $register]} {
        dict set arrivals $register [tree_arrival [get_pins $register]]
      }
    }
  }
  return $arrivals
}

# Take back one change of a step
proc take_back {change} {
  lassign $change kind cell other
  if {$kind eq "size"} {
    $cell swapMaster $other
  } else {
    remove_pad $cell $other
  }
}

# Every register arrival below the roots
proc all_arrivals {} {
  set arrivals {}
  foreach root $::roots {
    foreach register [registers_below [[cell_output $root] getNet]] {
      if {[string match spare_* $register]} {
        continue
      }
      lappend arrivals [tree_arrival [get_pins $register]]
    }
  }
  lsort -real $arrivals
}

# Put a pad of a master in front of a tree cell, and return it
proc add_pad {inst master} {
  set index [incr ::pad_count]
  while {[$::block findInst clock_pad_$index] ne "NULL" || [$::block findNet clock_padded_$index] ne "NULL"} {
    set index [incr ::pad_count]
  }
  set pad [odb::dbInst_create $::block $master clock_pad_$index]
  lappend ::step_changes [list pad $pad $inst]
  lassign [$inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $::block clock_padded_$index]
  $net setSigType CLOCK
  set input [cell_input $inst]
  set upper [$input getNet]
  $input disconnect
  [$pad findITerm A] connect $upper
  [$pad findITerm X] connect $net
  $input connect $net
  return $pad
}
proc remove_pad {pad inst} {
  set input [cell_input $inst]
  set net [$input getNet]
  set upper [[$pad findITerm A] getNet]
  $input disconnect
  [$pad findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $upper
}

# Delay of each pad master in front of each kind of tree cell, measured at
# a register below a few cells of that kind, and in front of another pad.
# Pads are then chosen from this table, since timing the layout after each
# trial pad takes too long for thousands of subtrees.
proc pad_delays {} {
  set samples {}
  foreach root $::roots {
    foreach inst [concat [list $root] [tree_nets_cells [[cell_output $root] getNet]]] {
      set kind [[$inst getMaster] getName]
      if {![dict exists $samples $kind] || [llength [dict get $samples $kind]] < 3} {
        dict lappend samples $kind $inst
      }
    }
  }
  set table {}
  dict for {kind insts} $samples {
    foreach master $::pad_masters {
      set shifts {}
      foreach inst $insts {
        lassign [dict get $::latest [$inst getName]] late pin
        if {$late < 0} {
          continue
        }
        set before [tree_arrival $pin]
        set pad [add_pad $inst $master]
        lappend shifts [expr {[tree_arrival $pin] - $before}]
        remove_pad $pad $inst
        set near [add_pad $inst [lindex $::pad_masters 0]]
        set before [tree_arrival $pin]
        set far [add_pad $near $master]
        dict lappend table [list [$master getName] pad] [expr {[tree_arrival $pin] - $before}]
        remove_pad $far $near
        remove_pad $near $inst
      }
      if {[llength $shifts]} {
        dict set table [list [$master getName] $kind] [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
      }
    }
  }
  foreach key [dict keys $table] {
    if {[lindex $key 1] eq "pad"} {
      set values [dict get $table $key]
      dict set table $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  dict for {key delay} $table {
    puts [format "Tree pad: %s in front of %s, %.3f ns" {*}$key $delay]
  }
  return $table
}

# Tree cells below a tap net, through buffers and clock gates
proc tree_nets_cells {net} {
  set found {}
  foreach inst [tree_cells_on $net] {
    lappend found $inst {*}[tree_nets_cells [[cell_output $inst] getNet]]
  }
  return $found
}

# Pads for a gap in front of a cell of a kind: one pad, or two in series
# (the first in front of the second), nearest the gap without passing it
# by more than half the least gap. Returns the masters, nearest the cell
# first, and their delay.
proc choose_pads {kind gap} {
  set best {}
  set best_delay 0.0
  foreach near $::pad_masters {
    set near_name [$near getName]
    if {![dict exists $::pad_table [list $near_name $kind]]} {
      continue
    }
    set delay [dict get $::pad_table [list $near_name $kind]]
    set options [list [list [list $near] $delay]]
    foreach far $::pad_masters {
      if {[dict exists $::pad_table [list [$far getName] pad]]} {
        lappend options [list [list $near $far] [expr {$delay + [dict get $::pad_table [list [$far getName] pad]]}]]
      }
    }
    foreach option $options {
      lassign $option masters delay
      if {$delay <= $gap + $::pad_least / 2 && abs($gap - $delay) < abs($gap - $best_delay)} {
        set best $masters
        set best_delay $delay
      }
    }
  }
  list $best $best_delay
}

# Pad a subtree towards the aim, then each subtree below it. The pads
# already added above it have moved the subtree by shift.
proc pad_subtree {inst aim shift} {
  lassign [dict get $::latest [$inst getName]] late pin
  if {$late < 0} {
    return
  }
  set gap [expr {$aim - $late - $shift}]
  if {$gap >= $::pad_least} {
    lassign [choose_pads [[$inst getMaster] getName] $gap] masters delay
    set target $inst
    foreach master $masters {
      set target [add_pad $target $master]
      incr ::pads_added
    }
    set shift [expr {$shift + $delay}]
  }
  foreach child [tree_cells_on [[cell_output $inst] getNet]] {
    pad_subtree $child $aim $shift
  }
}


# Size a buffer of the tree towards the aim at one of its registers. An
# early buffer tries each smaller size, and a late leaf each larger one,
# within the slew bound at its loads.
proc size_towards {inst pin aim masters} {
  set original [$inst getMaster]
  set before [tree_arrival $pin]
  if {abs($before - $aim) < $::pad_least / 2} {
    return 0
  }
  set best $original
  set best_gap [expr {abs($before - $aim)}]
  foreach master $masters {
    set larger [expr {[$master getWidth] > [$original getWidth]}]
    if {$master eq $original || ($before < $aim && $larger) || ($before > $aim && !$larger)} {
      continue
    }
    $inst swapMaster $master
    set at [tree_arrival $pin]
    set overshoot [expr {$before < $aim && $at > $aim + $::pad_least / 2}]
    if {!$overshoot && abs($at - $aim) < $best_gap - 0.005 && [load_slew $inst] <= $::leaf_slew} {
      set best $master
      set best_gap [expr {abs($at - $aim)}]
    }
  }
  $inst swapMaster $best
  if {$best ne $original} {
    lappend ::step_changes [list size $inst $original]
  }
  expr {$best ne $original}
}

# Size the buffers of a subtree from its root down, each measured at the
# latest register below it. Buffers that drive buffers keep a larger size
# than leaves, since a weak driver on a tree net moves most with its wire.
# Only leaves take a larger size, unless CLOCK_NODE_UPSIZE lets late
# buffers that drive buffers do so as well.
proc size_subtree {inst aim} {
  set net [[cell_output $inst] getNet]
  set children [tree_cells_on $net]
  if {$::in_eco && [string match clock_pad_* [$inst getName]]} {
    lassign [dict get $::latest [$inst getName]] late pin
    if {$late >= 0} {
      incr ::resized [size_towards $inst $pin $aim $::pad_masters]
    }
  } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match clock_pad_* [$inst getName]]} {
    lassign [dict get $::latest [$inst getName]] late pin
    set leaf [llength [registers_on $net]]
    if {$late >= 0 && ($leaf || $::env(CLOCK_NODE_UPSIZE) || [tree_arrival $pin] < $aim)} {
      incr ::resized [size_towards $inst $pin $aim [expr {$leaf && ![llength $children] ? $::leaf_masters : $::node_masters}]]
    }
  }
  foreach child $children {
    size_subtree $child $aim
  }
}

# Size the tree, pad what is still early, then size the leaves again. A
# new pad's nets are timed without wires until the ECO stage has routed
# them, which made the pads of A's and B's ECO stages 0.02 to 0.03 ns
# slower after routing than when they were chosen, so the ECO stage pads
# only in its first ECO_PAD_PASSES passes, and its last pass sizes the
# tree, the pads among its buffers, on the routes of the pass before. The ECO stage itself
# places and routes the changed cells.
set in_eco [info exists ::tree_size_only]
set pad_count 0

proc balance_tree {clock roots} {
  set ::tree_clock $clock
  set ::roots $roots
  set arrivals [all_arrivals]
  set aim [lindex $arrivals [expr {int($::pad_aim_rank * ([llength $arrivals] - 1))}]]
  puts [format "Tree pad, %s: %d registers from %.3f to %.3f ns, aim %.3f" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $aim]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set spread [expr {$high - $low}]
  foreach step [expr {$::in_eco && $::eco_pass > $::env(ECO_PAD_PASSES) ? {size size} : {size pad size}}] {
    set ::latest {}
    set ::step_changes {}
    foreach root $roots {
      measure_below $root
    }
    if {!$::in_eco} {
      begin_change
    }
    if {$step eq "size"} {
      set ::resized 0
      foreach root $roots {
        size_subtree $root $aim
      }
      set done "$::resized buffers resized"
    } else {
      set ::pads_added 0
      set ::pad_table [pad_delays]
      set ::step_changes {}
      foreach root $roots {
        pad_subtree $root $aim 0.0
      }
      set done "$::pads_added pads"
    }
    if {!$::in_eco} {
      end_change
    }
    set arrivals [all_arrivals]
    puts [format "Tree pad, %s, %s: %s, registers from %.3f to %.3f ns" $clock $step $done \
      [lindex $arrivals 0] [lindex $arrivals end]]

    # Take back the changes above registers that the step moved out of the
    # range before it, since a pad's delay comes from other subtrees and a
    # change also loads its siblings. Where the spread is still wider after
    # three rounds, the whole step is taken back.
    set widened [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    for {set round 0} {$round < 4 && $widened > $spread + 0.001} {incr round} {
      set changes [lreverse $::step_changes]
      if {$round < 3} {
        set outside {}
        dict for {register at} [register_arrivals] {
          if {$at > $high + 0.001 || $at < $low - 0.001} {
            dict set outside $register 1
          }
        }
        set changes [lmap change $changes {
          set below [registers_below [[cell_output [lindex $change 1]] getNet]]
          expr {[llength [lmap register $below {expr {[dict exists $outside $register] ? 1 : [continue]}}]] ? $change : [continue]}
        }]
      }
      if {![llength $changes]} {
        set changes [lreverse $::step_changes]
        set round 3
      }
      if {!$::in_eco} {
        begin_change
      }
      foreach change $changes {
        take_back $change
        set ::step_changes [lsearch -all -inline -not -exact $::step_changes $change]
      }
      if {!$::in_eco} {
        end_change
      }
      set arrivals [all_arrivals]
      puts [format "Tree pad, %s, %s: %d changes taken back, spread %.3f ns against %.3f, registers from %.3f to %.3f ns" \
        $clock $step [llength $changes] $widened $spread [lindex $arrivals 0] [lindex $arrivals end]]
      set widened [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    }
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set spread [expr {$high - $low}]
  }
}

# The core_clk taps first, then fs_clk
balance_tree core_clk [core_clk_roots]
balance_tree fs_clk [tree_cells_on [$block findNet fs_clk]]

set pads {}
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    dict incr pads [[$inst getMaster] getName]
  }
}
puts "Tree pad: [join [lmap {cell count} $pads {format "%s %d" $cell $count}] {, }]"
