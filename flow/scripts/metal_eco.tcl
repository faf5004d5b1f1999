# Metal-only change from spare cells

set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir [file dirname $::env(FLOW_OUTPUT)]
set long_net $::env(ECO_LONG_NET)
set max_fanout $::env(ECO_MAX_FANOUT)
set route_eco [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]

# Read the change list
set lanes {}
set signals [dict create]
set clears {}
set stream [open $::env(ECO_LIST)]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {![llength $words]} {
    continue
  }
  if {[lindex $words 0] eq "lanes"} {
    set lanes [lrange $words 1 end]
  } elseif {[lindex $words 0] eq "clear" && [llength $words] > 2} {
    lappend clears [list [lindex $words 1] [lrange $words 2 end]]
  } elseif {[lindex $words 1] eq "nor" && [llength $words] == 4} {
    dict set signals [lindex $words 0] [lrange $words 2 end]
  } else {
    error "unread line in $::env(ECO_LIST): $line"
  }
}
close $stream
if {![llength $lanes] || ![llength $clears]} {
  error "$::env(ECO_LIST) names no lane or no register to clear"
}

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  dict get $::registers $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Free spares: every input on a tie net and the output unread
proc tie_net {net} {
  expr {$net ne "NULL" && [regexp {^spare_c\d+_tie(lo|hi)_\d+_(low|high)$} [$net getName]]}
}

set free {}
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      set is_free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free && [[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    lappend free $inst
  }
}
puts "Free spare gates: [llength $free]"

# Take the nearest free spare of a cell to a place, or "" if none is left
proc nearest_spare {master place} {
  set best ""
  set best_distance 1e30
  foreach inst $::free {
    if {[[$inst getMaster] getName] eq $master} {
      set here [distance [centre $inst] $place]
      if {$here < $best_distance} {
        set best $inst
        set best_distance $here
      }
    }
  }
  return $best
}

proc cluster_of {inst} {
  if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    return ""
  }
  return $cluster
}

# Take the nearest free INV2 and NOR2 of one cluster to a place, as a list
# of the two, or "" if no cluster has both
proc nearest_pair {place} {
  set best ""
  set best_distance 1e30
  foreach inverter $::free {
    if {[[$inverter getMaster] getName] ne "sg13g2_inv_2"} {
      continue
    }
    foreach gate $::free {
      if {[[$gate getMaster] getName] eq "sg13g2_nor2_1" && [cluster_of $gate] eq [cluster_of $inverter]} {
        set here [expr {max([distance [centre $inverter] $place], [distance [centre $gate] $place])}]
        if {$here < $best_distance} {
          set best [list $inverter $gate]
          set best_distance $here
        }
      }
    }
  }
  return $best
}

proc take_spare {inst function place} {
  set index [lsearch -exact $::free $inst]
  set ::free [lreplace $::free $index $index]
  regexp {^(spare_c\d+)_} [$inst getName] -> cluster
  lappend ::used [list [$inst getName] $cluster [[$inst getMaster] getName] $function [distance [centre $inst] $place]]
  $inst setDoNotTouch 0
}

# Move a pin to a net, and note both nets as touched
set touched [dict create]
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $net
  return $net
}

proc data_net {register} {
  set net [[$register findITerm D] getNet]
  if {$net eq "NULL"} {
    error "[$register getName] has no D net"
  }
  return $net
}

# Time the touched register inputs on extracted wires
proc endpoint_slacks {label pins} {
  set spef $::output_dir/metal_eco.$label.spef
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
  set stream [open $::reports/metal_eco.$label.slacks.txt w]
  puts $stream "# pin slow_setup_ns fast_hold_ns, nominal extraction"
  foreach pin $pins {
    set slacks {}
    foreach {scene side} {slow max fast min} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scene $scene]
      lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $stream "$pin [join $slacks { }]"
  }
  close $stream
  puts "Slacks at the touched registers ($label) in $::reports/metal_eco.$label.slacks.txt"
}

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Registers of each lane and their slacks before the change
define_process_corner -ext_model_index 0 nominal
set endpoints {}
foreach lane $lanes {
  foreach name [concat {*}[dict values $signals] {*}[lmap item $clears {lindex $item 1}]] {
    lappend endpoints "[[register $lane.$name] getName]/D"
  }
}
set endpoints [lsort -unique $endpoints]
endpoint_slacks before $endpoints

if {$route_eco} {
  global_route -start_incremental
}

# Build each lane's change from the nearest free spares
set used {}
set new_nets {}
foreach lane $lanes {

  # Registers that each signal's cone feeds
  set fed [dict create]
  foreach item $clears {
    lassign $item signal names
    if {![dict exists $signals $signal]} {
      error "signal $signal is cleared by but not defined in $::env(ECO_LIST)"
    }
    foreach name $names {
      dict lappend fed $signal [register $lane.$name]
    }
  }

  # Each signal as a NOR2 of two D nets, nearest the registers it feeds
  set signal_nets [dict create]
  dict for {signal inputs} $signals {
    set place [mean_place [dict get $fed $signal]]
    set gate [nearest_spare sg13g2_nor2_1 $place]
    if {$gate eq ""} {
      error "no free sg13g2_nor2_1 for $lane.$signal"
    }
    take_spare $gate "$lane.$signal = nor([join $inputs {, }])" $place
    set net [new_net $lane.$signal]
    attach $gate A [data_net [register $lane.[lindex $inputs 0]]]
    attach $gate B [data_net [register $lane.[lindex $inputs 1]]]
    attach $gate Y $net
    dict set signal_nets $signal $net
  }

  # Each cleared register takes its D and not the signal, from a MUX2 or
  # from an INV2 and a NOR2; registers on one D net share the gate
  foreach item $clears {
    lassign $item signal names
    set groups [dict create]
    foreach name $names {
      dict lappend groups [[data_net [register $lane.$name]] getName] $name
    }
    dict for {data_name group} $groups {
      set group_registers [lmap name $group {register $lane.$name}]
      set place [mean_place $group_registers]
      set data [data_net [lindex $group_registers 0]]
      set mux [nearest_spare sg13g2_mux2_1 $place]
      lassign [nearest_pair $place] inverter gate
      set mux_distance [expr {$mux eq "" ? 1e30 : [distance [centre $mux] $place]}]
      set pair_distance [expr {$inverter eq "" ? 1e30 \
        : max([distance [centre $inverter] $place], [distance [centre $gate] $place])}]
      if {$mux_distance == 1e30 && $pair_distance == 1e30} {
        error "no free spare left to clear $lane.[lindex $group 0]"
      }
      set label [regsub -all {[^A-Za-z0-9]+} [lindex $group 0] {_}]
      set kept [new_net $lane.${label}kept]
      set function "$lane.[join $group {, }] D = D and not $lane.$signal"
      if {$mux_distance <= $pair_distance} {
        take_spare $mux $function $place
        attach $mux A0 $data
        attach $mux S [dict get $signal_nets $signal]
        attach $mux X $kept
      } else {
        set inverted [new_net $lane.${label}inverted]
        take_spare $inverter "$function (inverter)" $place
        take_spare $gate "$function (NOR2)" $place
        attach $inverter A $data
        attach $inverter Y $inverted
        attach $gate A $inverted
        attach $gate B [dict get $signal_nets $signal]
        attach $gate Y $kept
      }
      foreach register $group_registers {
        attach $register D $kept
      }
    }
  }
}

# Drive each long new net, and each with more loads than the fanout limit,
# from free spare buffers of its driver's cluster, one for each cluster of
# loads and at most the limit of loads each
set unbuffered {}
foreach net $new_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set reach 0.0
  foreach load $loads {
    set reach [expr {max($reach, [distance [centre $driver] [centre [$load getInst]]])}]
  }
  if {$reach <= $long_net && [llength $loads] <= $max_fanout} {
    continue
  }
  set groups [dict create]
  foreach load $loads {
    dict lappend groups [cluster_of [$load getInst]] $load
  }
  set chunks {}
  foreach group [dict values $groups] {
    for {set first 0} {$first < [llength $group]} {incr first $max_fanout} {
      lappend chunks [lrange $group $first [expr {$first + $max_fanout - 1}]]
    }
  }
  set index 0
  foreach chunk $chunks {
    set buffer ""
    foreach master {sg13g2_buf_8 sg13g2_buf_2} {
      set nearest [nearest_spare $master [centre $driver]]
      if {$buffer eq "" && $nearest ne "" && [cluster_of $nearest] eq [cluster_of $driver]} {
        set buffer $nearest
      }
    }
    if {$buffer eq ""} {
      lappend unbuffered [format "%s %.0f um, %d loads" [$net getName] $reach [llength $chunk]]
      continue
    }
    take_spare $buffer [format "buffer of %s, %.0f um, %d loads" [$net getName] $reach [llength $chunk]] [centre $driver]
    set driven [new_net [$net getName]_driven$index]
    incr index
    foreach load $chunk {
      attach [$load getInst] [[$load getMTerm] getName] $driven
    }
    attach $buffer A $net
    attach $buffer X $driven
  }
}

# Keep repair off the used spares as on the free ones
foreach item $used {
  [$block findInst [lindex $item 0]] setDoNotTouch 1
}

# No cell may be added, removed, moved or resized
set cell_faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    puts "Cell $name added or changed: $now"
    incr cell_faults
  }
}
if {$cell_faults || [llength [$block getInsts]] != [dict size $before]} {
  error "$cell_faults cells changed, [llength [$block getInsts]] cells against [dict size $before]"
}

# List the used spares and the touched nets
set stream [open $output_dir/used_spares.txt w]
puts $stream "# Used spares of revision $::env(REV) from [file tail $::env(ECO_LIST)], written by flow/scripts/metal_eco.tcl"
puts $stream "# cell cluster master distance_um function"
foreach item $used {
  lassign $item name cluster master function reach
  puts $stream [format "%s %s %s %.1f %s" $name $cluster $master $reach $function]
}
foreach item $unbuffered {
  puts $stream "# long or wide net without a free buffer in its driver's cluster: $item"
}
close $stream
set stream [open $output_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
puts "Used [llength $used] spares, touched [dict size $touched] nets ([llength $new_nets] new)"

# Route the touched nets alone. Every other net is held as a special net
# while the router runs, so that none of its wires moves to make way.
if {$route_eco} {
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  puts "Holding [llength $held] nets"
  set_routing_layers -signal $::env(ECO_LAYERS)
  global_route -end_incremental
  lassign [split $::env(ECO_LAYERS) -] bottom top
  detailed_route -output_drc $reports/metal_eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top
  foreach net $held {
    $net clearSpecial
  }
  check_antennas -report_file $reports/metal_eco.antenna.rpt
  endpoint_slacks after $endpoints
}
# Write the spare list as the change leaves it, which the spare check then
# holds the layout to: the used spares with their new inputs, every other
# spare as placement listed it
set stream [open $::env(ECO_SPARES)]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set names [lmap item $used {lindex $item 0}]
set list_file [open $reports/spares.txt w]
foreach line $lines {
  if {[string match "# Spare cells*" $line]} {
    set line "# Spare cells of revision $::env(REV) after the metal change, written by flow/scripts/metal_eco.tcl"
  }
  if {[regexp {^cell (\S+) (\S+) (\S+) (\S+) (\S+)} $line -> name master x y orient] && $name in $names} {
    set pins {}
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    set line "cell $name $master $x $y $orient [join $pins { }]"
  }
  puts $list_file $line
}
close $list_file
