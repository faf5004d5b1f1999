# Tree ends: the ECO passes after the padding ones narrow the register
# spread at its ends
#
# The tree sizing of tree_pad.tcl moves each subtree towards an aim at a high
# percentile of the register arrivals and leaves alone what lies within half
# the least pad of it. The few leaves that set the latest arrival therefore
# stay where they are: in B54 the late end sat behind pads of the ECO's
# first passes that came out late after routing, and in C54 the fs_clk late
# end was three leaves that the first pass had made smaller, so that with
# the aim among them no later step took them back. Each step here takes the
# register at one end of the spread, the late end first, and tries every
# other size of the tree cells above it, nearest first, up to
# CLOCK_ENDS_LEVELS of them: leaves and nodes among their own sizes, pads
# among the pad sizes. The registers below the cell's input net, its own and
# its siblings', are timed again for each size, since a size also moves the
# siblings through the load on their common net. A size is kept when the
# cell's own registers move that end inwards by at least a picosecond and
# the spread of all registers does not widen, so that where several leaves
# stand at one end, each is taken in by a step of its own. The steps stop
# when neither end moves or after CLOCK_ENDS_STEPS steps.

source $here/tree_procs.tcl

set ends_steps $::env(CLOCK_ENDS_STEPS)
set ends_levels $::env(CLOCK_ENDS_LEVELS)

# Tree cells that can be sized above a register clock pin, nearest first
proc ends_cells {register} {
  set inst [$::block findInst [string range $register 0 [string last / $register]-1]]
  set net [[$inst findITerm CLK] getNet]
  set cells {}
  while {[llength $cells] < $::ends_levels} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *gcp* $master]} {
      set net [[cell_input $cell] getNet]
      continue
    }
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    lappend cells $cell
    set net [[cell_input $cell] getNet]
  }
  return $cells
}

# Sizes a tree cell may take
proc ends_masters {cell} {
  if {[string match clock_pad_* [$cell getName]]} {
    return $::pad_masters
  }
  set net [[cell_output $cell] getNet]
  if {[llength [registers_on $net]] && ![llength [tree_cells_on $net]]} {
    return $::leaf_masters
  }
  return $::node_masters
}

# Arrivals of registers, by clock pin
proc ends_arrivals {registers} {
  set arrivals {}
  foreach register $registers {
    if {![string match spare_* $register]} {
      dict set arrivals $register [tree_arrival [get_pins $register]]
    }
  }
  return $arrivals
}

# Spread of all arrivals with some of them replaced
proc ends_spread {arrivals changed} {
  set values [lsort -real [dict values [dict merge $arrivals $changed]]]
  expr {[lindex $values end] - [lindex $values 0]}
}

# Try each other size of a cell for one end of the spread. A size may be
# kept when the registers below the cell move that end inwards by at least
# a picosecond and the spread of all registers does not widen; of those,
# the size that moves the end furthest is kept. Returns the new arrivals of
# the registers below the cell's input net, or nothing.
proc ends_cell {cell arrivals end} {
  set registers [registers_below [[cell_input $cell] getNet]]
  set own [lmap register [registers_below [[cell_output $cell] getNet]] {
    expr {[dict exists $arrivals $register] ? $register : [continue]}
  }]
  set sign [expr {$end eq "late" ? 1 : -1}]
  set before [tcl::mathfunc::max {*}[lmap register $own {expr {$sign * [dict get $arrivals $register]}}]]
  set original [$cell getMaster]
  set best $original
  set best_arrivals {}
  set spread_before [ends_spread $arrivals {}]
  set best_after [expr {$before - 0.001}]
  foreach master [ends_masters $cell] {
    if {$master eq $original} {
      continue
    }
    $cell swapMaster $master
    if {![string match clock_pad_* [$cell getName]] && [load_slew $cell] > $::leaf_slew} {
      continue
    }
    set changed [ends_arrivals $registers]
    set after [tcl::mathfunc::max {*}[lmap register $own {expr {$sign * [dict get $changed $register]}}]]
    set spread [ends_spread $arrivals $changed]
    if {$after < $best_after && $spread <= $spread_before} {
      set best $master
      set best_arrivals $changed
      set best_after $after
      set best_spread $spread
    }
  }
  $cell swapMaster $best
  if {$best eq $original} {
    return {}
  }
  puts [format "Tree ends, %s, %s end: %s %s to %s, spread %.4f ns" $::tree_clock $end [$cell getName] \
    [$original getName] [$best getName] $best_spread]
  return $best_arrivals
}

proc ends_tree {clock roots} {
  set ::tree_clock $clock
  set ::roots $roots
  set registers {}
  foreach root $roots {
    lappend registers {*}[registers_below [[cell_output $root] getNet]]
  }
  set arrivals [ends_arrivals $registers]
  set ordered [lsort -real -stride 2 -index 1 $arrivals]
  set start_low [lindex $ordered 1]
  set start_high [lindex $ordered end]
  set changes 0
  for {set step 0} {$step < $::ends_steps} {incr step} {
    set ordered [lsort -real -stride 2 -index 1 $arrivals]
    set low_pin [lindex $ordered 0]
    set high_pin [lindex $ordered end-1]
    set result {}
    foreach {end pin} [list late $high_pin early $low_pin] {
      foreach cell [ends_cells $pin] {
        set result [ends_cell $cell $arrivals $end]
        if {[llength $result]} {
          break
        }
      }
      if {[llength $result]} {
        break
      }
    }
    if {![llength $result]} {
      break
    }
    incr changes
    set arrivals [dict merge $arrivals $result]
  }
  set ordered [lsort -real -stride 2 -index 1 $arrivals]
  puts [format "Tree ends, %s: %d cells resized, registers from %.3f to %.3f ns before, %.3f to %.3f ns after" \
    $clock $changes $start_low $start_high [lindex $ordered 1] [lindex $ordered end]]
}

# The core_clk taps first, then fs_clk, as in tree_pad.tcl
ends_tree core_clk [core_clk_roots]
ends_tree fs_clk [tree_cells_on [$block findNet fs_clk]]
