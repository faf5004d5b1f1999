# Scan chains by location

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set core_chains [expr {$chains - 1}]

# Spare flip-flops (spare_*) stay off the chains, so a metal fix can use them
proc scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]}
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Net on a pin, made if the pin has none
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order flip-flops in serpentine strips across one band, starting and
# ending at the west edge
proc serpentine {names strip} {
  set keyed {}
  foreach name $names {
    lassign [centre [[ord::get_db_block] findInst $name]] x y
    lappend keyed [list $name $x $y]
  }
  if {![llength $keyed]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}[lmap item $keyed {lindex $item 2}]]
  set high [tcl::mathfunc::max {*}[lmap item $keyed {lindex $item 2}]]
  set strips [expr {max(2, 2 * int(ceil(($high - $low) / $strip / 2.0)))}]
  set height [expr {max(($high - $low) / $strips, 1e-3)}]
  set ordered {}
  for {set index 0} {$index < $strips} {incr index} {
    set members {}
    foreach item $keyed {
      set at [expr {min($strips - 1, int(([lindex $item 2] - $low) / $height))}]
      if {$at == $index} {
        lappend members $item
      }
    }
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -real $direction -index 1 $members] {
      lappend ordered [lindex $item 0]
    }
  }
  return $ordered
}

set order_file $::env(SCAN_ORDER)
if {$::env(SCAN_ORDER_INPUT) ne ""} {

  # Take the order of revision A
  set order {}
  set input [open $::env(SCAN_ORDER_INPUT)]
  while {[gets $input line] >= 0} {
    if {[regexp {^chain (\d+) (.*)$} $line -> chain names]} {
      dict set order $chain $names
    }
  }
  close $input
  puts "Read the order of [dict size $order] chains from $::env(SCAN_ORDER_INPUT)"

  # The order must hold every scan flip-flop of this netlist once
  set listed [concat {*}[dict values $order]]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
      lappend flops [$inst getName]
    }
  }
  if {[llength $listed] != [llength $flops] || [llength [lsort -unique $listed]] != [llength $listed]} {
    error "the chain order lists [llength $listed] flip-flops for [llength $flops] in the netlist: lay out revision A again"
  }

} else {

  # Sort the scan flip-flops by the port of their clock
  set core_flops {}
  set bus_flops {}
  foreach inst [$block getInsts] {
    if {![scan_flop $inst]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    switch $source {
      core_clk { lappend core_flops [$inst getName] }
      fs_clk { lappend bus_flops [$inst getName] }
      default { error "[$inst getName] is clocked from '$source'" }
    }
  }

  # Cut the core_clk flip-flops into horizontal bands of equal count, one
  # for each chain, south to north
  set by_height [lsort -real -index 1 [lmap name $core_flops {list $name [lindex [centre [$block findInst $name]] 1]}]]
  set count [llength $by_height]
  set order {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set order $chain [serpentine [lmap item [lrange $by_height $first $last] {lindex $item 0}] 30.0]
  }
  dict set order $core_chains [serpentine $bus_flops 30.0]

  # No chain may end on the first stage of a synchronizer
  dict for {chain names} $order {
    if {[string match $::env(SYNC_FIRST_STAGES) [lindex $names end]]} {
      set names [linsert [lrange $names 0 end-1] end-1 [lindex $names end]]
      dict set order $chain $names
    }
  }

  # Save the order for revision B
  file mkdir [file dirname $order_file]
  set stream [open $order_file w]
  puts $stream "# Scan chain order of revision A, written by the layout flow's scan stitch"
  dict for {chain names} $order {
    puts $stream "chain $chain $names"
  }
  close $stream
  puts "Wrote the order of [dict size $order] chains to $order_file"
}

# Drop a constant driver that a scan output no longer needs
proc release {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    set net $next
  }
}

# Stitch each chain from its scan_in port to its scan_out port
dict for {chain names} $order {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set from [$scan_in getNet]
  if {$from eq "NULL"} {
    set from [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $from
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flip-flop $name is missing"
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $from
    set from [net_of [$inst findITerm Q]]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    release $old
  }
  $scan_out connect $from
  puts "Chain $chain: [llength $names] flip-flops"
}
