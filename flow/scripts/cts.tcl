# Clock tree and timing repair

estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

# Lane bands and spine from the line-store macros: the bands lie between the
# store rows, and the spine between the west and east stores
set rows {}
set west_edge 0.0
set east_edge $width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LINE_STORE_CELL)} {
    continue
  }
  set box [$inst getBBox]
  lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set x_low [expr {[$box xMin] / double($dbu)}]
  set x_high [expr {[$box xMax] / double($dbu)}]
  if {$x_high < $width / 2 && $x_high > $west_edge} {
    set west_edge $x_high
  }
  if {$x_low > $width / 2 && $x_low < $east_edge} {
    set east_edge $x_low
  }
}
set rows [lsort -unique -real -index 0 $rows]
set spine [expr {($west_edge + $east_edge) / 2}]
if {[llength $rows] == 4} {
  set lane1 [expr {([lindex $rows 0 1] + [lindex $rows 1 0]) / 2}]
  set lane0 [expr {([lindex $rows 2 1] + [lindex $rows 3 0]) / 2}]
  set centre [expr {([lindex $rows 1 1] + [lindex $rows 2 0]) / 2}]
} elseif {[llength $rows] == 2} {
  # Revision C has no centre rows: its lane bands meet at the middle
  set centre [expr {([lindex $rows 0 1] + [lindex $rows 1 0]) / 2}]
  set lane1 [expr {([lindex $rows 0 1] + $centre) / 2}]
  set lane0 [expr {($centre + [lindex $rows 1 0]) / 2}]
} else {
  error "expected four or two line-store rows, found [llength $rows]"
}
puts [format "Spine at x = %.1f, lane bands at y = %.1f and %.1f, centre rows at y = %.1f" $spine $lane1 $lane0 $centre]

# Add a trunk buffer at x y (um) on a net, and return the net it drives
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
proc trunk_buffer {name x y input} {
  global block dbu trunk_master
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clock_$name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Coefficient macros cut the west part of each lane band into strips
# that no clock wire crosses north to south
set halo $::env(MACRO_HALO)
set coefficient {1 {} 0 {}}
set macro_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(COEFFICIENT_CELL)} {
    continue
  }
  set box [$inst getBBox]
  set y_low [expr {[$box yMin] / double($dbu)}]
  dict lappend coefficient [expr {$y_low < $centre ? 1 : 0}] [list $y_low [expr {[$box yMax] / double($dbu)}]]
  set macro_east [expr {max($macro_east, [$box xMax] / double($dbu) + $halo)}]
}

# Centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Tap group of a point: in each lane, one group for each strip west of the
# coefficient macros, and east of them the strips between the east bounds
proc group_of {x y} {
  global centre macro_east coefficient east_bounds
  set lane [expr {$y < $centre ? 1 : 0}]
  if {$x < $macro_east} {
    set strip 0
    foreach macro [lsort -real -index 0 [dict get $coefficient $lane]] {
      if {$y > [lindex $macro 0]} {
        incr strip
      }
    }
    return lane${lane}_west$strip
  }
  set tap 0
  foreach bound [dict get $east_bounds $lane] {
    if {$x >= $bound} {
      incr tap
    }
  }
  return lane${lane}_east$tap
}

# Take the SRAM clock pins off the register tree. They get a trunk of
# their own, which leaves the root ahead of the registers' trunk delay.
set clock_net [$block findNet core_clk]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# Split the sinks east of the coefficient macros into groups of equal
# register count from west to east, counting the registers behind gates
set gate_pattern *lgcp*
set east_x {1 {} 0 {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set sinks [list $inst]
  if {[string match $gate_pattern [[$inst getMaster] getName]]} {
    set sinks {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks [$load getInst]
      }
    }
  }
  foreach sink $sinks {
    lassign [inst_centre $sink] x y
    if {$x >= $macro_east} {
      dict lappend east_x [expr {$y < $centre ? 1 : 0}] $x
    }
  }
}
set east_bounds {}
foreach lane {1 0} {
  set xs [lsort -real [dict get $east_x $lane]]
  set bounds {}
  for {set tap 1} {$tap < $::env(CLOCK_EAST_TAPS)} {incr tap} {
    lappend bounds [lindex $xs [expr {round($tap * [llength $xs] / double($::env(CLOCK_EAST_TAPS)))}]]
  }
  dict set east_bounds $lane $bounds
}

# Clone each clock gate whose registers lie in more than one tap group, so
# that every gate drives the registers of one group only. A gate that spans
# the lane band otherwise gets a long tree that the tree builder cannot
# balance against its tap's free branches.
set clones 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  set master [$gate getMaster]
  if {![string match $gate_pattern [$master getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set by_group {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      dict lappend by_group [group_of {*}[inst_centre [$load getInst]]] $load
    }
  }
  set counts {}
  dict for {group loads} $by_group {
    lappend counts [list [llength $loads] $group]
  }
  set order [lmap entry [lsort -decreasing -integer -index 0 $counts] {lindex $entry 1}]
  foreach group $order {
    set loads [dict get $by_group $group]
    set xs [lmap load $loads {lindex [inst_centre [$load getInst]] 0}]
    set ys [lmap load $loads {lindex [inst_centre [$load getInst]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$group eq [lindex $order 0]} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_$group"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect $clock_net
      set net [odb::dbNet_create $block "[$gated getName]_$group"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      incr clones
    }
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
  }
}
puts "Clock gates cloned by tap group: $clones copies"

# Group the clock's sinks by tap
set groups {}
foreach iterm [$clock_net getITerms] {
  lassign [inst_centre [$iterm getInst]] x y
  dict lappend groups [group_of $x $y] [list $x $y $iterm]
}

# Middle of a group of sinks
proc group_middle {group} {
  set xs [lmap sink $group {lindex $sink 0}]
  set ys [lmap sink $group {lindex $sink 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Trunk from the west pin: root, centre of the die in the spine, one buffer
# on each lane band's centre line, one for each lane's west and east groups
# and a tap at the middle of each group
set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set pin_y [expr {[$pin_box yMin] / double($dbu)}]
set root [trunk_buffer root 2.0 $pin_y $clock_net]

# Delay the registers' trunk behind the root by CLOCK_TRUNK_DELAY buffers
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set register_root $root
for {set index 1} {$index <= $::env(CLOCK_TRUNK_DELAY)} {incr index} {
  set inst [odb::dbInst_create $block $delay_master clock_trunk_delay_$index]
  $inst setLocation [expr {round((2.0 + 10.0 * $index) * $dbu)}] [expr {round($pin_y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $register_root
  set register_root [odb::dbNet_create $block clock_trunk_delayed_$index]
  $register_root setSigType CLOCK
  [$inst findITerm X] connect $register_root
}
set middle [trunk_buffer centre [expr {$width / 2}] $centre $register_root]

# Macro trunk from the root: centre and lane buffers beside the registers'
# ones, then one buffer for the SRAMs on each side of the spine in each
# lane. A pin south of the centre rows belongs to lane 1.
set macro_middle [trunk_buffer macro_centre [expr {$width / 2}] $centre $root]
set macro_sides {}
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set lane [expr {$y < $centre ? 1 : 0}]
  set side [expr {$x < $spine ? "west" : "east"}]
  dict lappend macro_sides lane${lane}_$side [list $x $y $iterm]
}
foreach lane {1 0} y [list $lane1 $lane0] {
  set macro_lane [trunk_buffer macro_lane$lane [expr {$width / 2}] $y $macro_middle]
  foreach side {west east} {
    if {![dict exists $macro_sides lane${lane}_$side]} {
      continue
    }
    set pins [dict get $macro_sides lane${lane}_$side]
    lassign [group_middle $pins] side_x
    set net [trunk_buffer macro_lane${lane}_$side $side_x $y $macro_lane]
    foreach pin $pins {
      [lindex $pin 2] connect $net
    }
    puts [format "Macro trunk lane%d %s at %.1f %.1f: %d SRAM clock pins" $lane $side $side_x $y [llength $pins]]
  }
}

set taps {}
foreach lane {1 0} y [list $lane1 $lane0] {
  set branch [trunk_buffer lane$lane [expr {$width / 2}] $y $middle]
  foreach side {west east} {
    set names [lsort [dict keys $groups lane${lane}_$side*]]
    set all {}
    foreach name $names {
      lappend all {*}[dict get $groups $name]
    }
    lassign [group_middle $all] side_x
    if {$side eq "west"} {
      set side_x $macro_east
    }
    set half [trunk_buffer lane${lane}_$side $side_x $y $branch]
    foreach name $names {
      set group [dict get $groups $name]
      lassign [group_middle $group] tap_x tap_y
      set net [trunk_buffer $name $tap_x $tap_y $half]
      dict set taps $name $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "Tap %s at %.1f %.1f: %d sinks" $name $tap_x $tap_y [llength $group]]
    }
  }
}
global_connect
detailed_placement

# Build the fs_clk tree alone, from the stronger buffers. With the
# core_clk buffer list and skew bound its leaves came out weaker and spread
# wider.
set core_period [get_property [get_clocks core_clk] period]
delete_clock [get_clocks core_clk]
clock_tree_synthesis -buf_list $::env(FS_CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels {*}$::env(FS_CTS_TOOL_ARGS)
delete_clock [get_clocks fs_clk]

# Build the local trees with a clock defined at each tap in place of
# core_clk. The tree builder then sees each tap as a root and balances the
# clock gates' own trees below it, which it does not do for nets that are
# only listed.
foreach name [dict keys $taps] {
  create_clock -name tap_$name -period $core_period [get_pins clock_trunk_$name/X]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels {*}$::env(CTS_TOOL_ARGS)
foreach name [dict keys $taps] {
  delete_clock [get_clocks tap_$name]
}

# Read the constraints again, so that the port budgets count from the tree
set ::env(CLOCK_TREE_BUILT) 1
read_constraints
estimate_parasitics -placement
