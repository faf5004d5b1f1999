# Floorplan and scan check

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Box of an instance in microns: x0 y0 x1 y1
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Lane bands and line-store rows of the floorplan: orientation, lane, and
# the channels west and east of the spine in each row
set gap $::env(CENTRE_ROW_GAP)
if {$::env(REV) eq "c"} {
  set lane_band {0 {891.65 1385.74} 1 {356.82 850.91}}
  set store_rows [dict create \
    0.0 {MX 1 {2 0} {1 3}} \
    [expr {$::env(DIE_HEIGHT) - 336.46}] {R0 0 {2 0} {1 3}}]
  set spine {950.0 1270.0}
  set west_span {60.0 913.28}
  set east_span {1307.84 2161.12}
  set clock_pin_span {826.29 916.29}
  set bank_heights {580.86 1161.72}
  set macro_count 12
  set stores_per_channel 1
} else {
  set lane_band {0 {1096.22 1557.34} 1 {211.7 672.82}}
  set store_rows [dict create \
    0.0 {MX 1 0 1} \
    [expr {884.56 - $gap / 2 - 191.34}] {R0 1 2 3} \
    [expr {884.56 + $gap / 2}] {MX 0 2 3} \
    1577.70 {R0 0 0 1}]
  set spine {1000.0 1300.0}
  set west_span {60.0 913.28}
  set east_span {1320.0 2173.28}
  set clock_pin_span {672.82 1096.22}
  set bank_heights {589.7 1179.4}
  set macro_count 20
  set stores_per_channel 2
}

# Settings of the flow
result [regexp {^Metal[1-5]-Metal[1-5]$} $::env(SIGNAL_LAYERS)] settings/layers "signals route on $::env(SIGNAL_LAYERS)"
result [expr {$halo >= 20}] settings/halo "macro halo $halo um"
result [expr {$gap >= 1.8 && $gap <= 4.0}] settings/centre_gap "centre rows $gap um apart"
result [expr {$::env(SCAN_CHAINS) == 16}] settings/chains "$::env(SCAN_CHAINS) scan chains"
result [expr {abs($height - $::env(DIE_HEIGHT)) < 0.01 && abs($width - $::env(DIE_WIDTH)) < 0.01}] die "$width x $height um"

# Macros and their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == $macro_count}] macros/count "[llength $macros] macros"

set grid [$tech getManufacturingGrid]
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  lassign [box_of $inst] x0 y0 x1 y1
  set origin [$inst getOrigin]
  set inside [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $width && $y1 <= $height}]
  set on_grid [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0}]
  result [expr {$inside && $on_grid}] macros/place "$name at ($x0, $y0) [$inst getOrient]"
  result [expr {![overlaps [list $x0 $y0 $x1 $y1] [list [lindex $spine 0] 0 [lindex $spine 1] $height]]}] macros/spine "$name clear of the spine"
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# Macros apart by their halo. Only the centre rows of revisions A and B
# stand closer, back to back and the centre gap apart.
set close {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    lassign [box_of $first] ax0 ay0 ax1 ay1
    lassign [box_of $second] bx0 by0 bx1 by1
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set back_to_back [expr {abs($ax0 - $bx0) < 0.01 && $y_gap >= $gap - 0.01 && $y_gap < $halo}]
    if {max($x_gap, $y_gap) < $halo - 0.01 && !$back_to_back} {
      lappend close [format "%s and %s %.2f um apart" [$first getName] [$second getName] [expr {max($x_gap, $y_gap)}]]
    }
  }
}
foreach pair $close {
  puts "  too close: $pair"
}
result [expr {![llength $close]}] macros/apart "[llength $close] pairs of macros closer than the halo"

# Orientation and place of each line store
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $::env(LINE_STORE_CELL)} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set ok 0
  dict for {y row} $store_rows {
    lassign $row orientation lane west east
    foreach channels [list $west $east] span [list $west_span $east_span] {
      foreach channel $channels {
        if {[string match "*u_lane${lane}.*line_store${channel}*" $name]} {
          set ok [expr {abs($y0 - $y) < 0.01 && [$inst getOrient] eq $orientation
                        && $x0 >= [lindex $span 0] - 0.01 && $x1 <= [lindex $span 1] + 0.01}]
        }
      }
    }
  }
  result $ok macros/line_store "$name at ($x0, $y0) [$inst getOrient]"
}
set store_count [llength [lmap inst $macros {expr {[[$inst getMaster] getName] eq $::env(LINE_STORE_CELL) ? 1 : [continue]}}]]
result [expr {$store_count == 8 * $stores_per_channel}] macros/line_store_count "$store_count line-store macros, $stores_per_channel a channel"

# Coefficient macros face each other in the west half of their lane band,
# at least 100 um from the line-store pins
foreach lane {0 1} {
  set tables {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [string match "*u_lane${lane}.*" [$inst getName]]} {
      lappend tables [list [lindex [box_of $inst] 1] $inst]
    }
  }
  set tables [lsort -real -index 0 $tables]
  set ok [expr {[llength $tables] == 2}]
  if {$ok} {
    lassign [dict get $lane_band $lane] low high
    set lower [lindex $tables 0 1]
    set upper [lindex $tables 1 1]
    lassign [box_of $lower] lx0 ly0 lx1 ly1
    lassign [box_of $upper] ux0 uy0 ux1 uy1
    set ok [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"
                  && $ly0 >= $low && $uy1 <= $high && $lx1 <= $width / 2 && $ux1 <= $width / 2
                  && $ly0 - ($low - 20.36) >= 100 && ($high + 20.38) - $uy1 >= 100}]
  }
  result $ok macros/coefficients "lane $lane"
}

# No row and no cell inside a macro's halo
set crossed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach keepout $keepouts {
    if {[overlaps $row_box $keepout]} {
      incr crossed
    }
  }
}
result [expr {$crossed == 0}] halo/rows "$crossed rows enter a macro halo"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [box_of $inst]
  foreach keepout $keepouts {
    if {[overlaps $cell $keepout]} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] halo/cells "$intruders cells in a macro halo"

# Utilization of the outline, macros included
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $area / ($width * $height)}]
result [expr {$utilization <= $::env(MAX_UTILIZATION)}] utilization [format "%.1f %% of the outline (at most %s)" $utilization $::env(MAX_UTILIZATION)]
result [expr {$unplaced == 0}] placed "$unplaced cells unplaced"

# Pin sides and the spine
set failures_before_pins $failures
set spine_limit [expr {0.93 * $::env(REVISION_A_WIDTH) - 100}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    result 0 pins/placed "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set edge [expr {$x < 1 ? "west" : $x > $width - 1 ? "east" : $y < 1 ? "south" : $y > $height - 1 ? "north" : "inside"}]
  switch -glob $name {
    fsb_n2s_in* - fsb_s2n_out* - fs_clk { set want north }
    fsb_s2n_in* - fsb_n2s_out* { set want south }
    m0_axis_* - m1_axis_* { set want east }
    default { set want west }
  }
  set ok [expr {$edge eq $want}]
  if {$want in {north south}} {
    set ok [expr {$ok && $x >= [lindex $spine 0] && $x <= [lindex $spine 1] && $x <= $spine_limit}]
  }
  if {[regexp {^[sm]([01])_axis_} $name -> lane]} {
    lassign [dict get $lane_band $lane] low high
    set ok [expr {$ok && $y >= $low && $y <= $high}]
  }
  if {$name eq "core_clk"} {
    set ok [expr {$ok && $y > [lindex $clock_pin_span 0] && $y < [lindex $clock_pin_span 1]}]
  }
  if {!$ok} {
    result 0 pins/side [format "%s at (%.2f, %.2f) on the %s edge: it belongs on the %s edge, in its band or the spine" $name $x $y $edge $want]
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > 5} {
        result 0 pins/layer "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
result [expr {$failures == $failures_before_pins}] pins "sides, lane bands, spine (x [lindex $spine 0] to [lindex $spine 1], west of $spine_limit um) and layers"

# Supply wires and pins inside the outline
set outside 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMin] < 0 || [$shape yMin] < 0 || [$shape xMax] > [$die xMax] || [$shape yMax] > [$die yMax]} {
        incr outside
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape xMin] < 0 || [$shape yMin] < 0 || [$shape xMax] > [$die xMax] || [$shape yMax] > [$die yMax]} {
        incr outside
      }
    }
  }
}
result [expr {$outside == 0}] outline "$outside supply or pin shapes beyond the die"

# No TopMetal2 shape and no signal wire above Metal5, read from the DEF's
# net sections
set high_shapes 0
set section ""
set stream [open $::env(CHECK_DEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq "SPECIALNETS" && [string match "*TopMetal2*" $line]} {
    incr high_shapes
  } elseif {$section eq "NETS" && [regexp {(ROUTED|NEW|FIXED|COVER) TopMetal} $line]} {
    incr high_shapes
  }
}
close $stream
result [expr {$high_shapes == 0}] layers "$high_shapes wires on TopMetal2, or signal wires above Metal5"

# Pass-through register banks in the spine
set banks [list [lindex $bank_heights 0] {*u_fsb.n2s_stage2_q* *u_fsb.s2n_stage1_q*} [lindex $bank_heights 1] {*u_fsb.n2s_stage1_q* *u_fsb.s2n_stage2_q*}]
dict for {y patterns} $banks {
  set count 0
  set stray 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        incr count
        lassign [box_of $inst] x0 y0 x1 y1
        if {$x0 < [lindex $spine 0] || $x1 > [lindex $spine 1] || abs(($y0 + $y1) / 2 - $y) > $::env(PASS_BANK_HEIGHT)} {
          incr stray
        }
      }
    }
  }
  result [expr {$count == 200 && $stray == 0}] pass_bank/$y "$count registers, $stray outside the bank"
}

# Scan chains: follow each from scan_in through buffers, inverters and
# flip-flops
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend loads [list repeater $inst]
    }
  }
  return $loads
}

proc output_net {inst {pin ""}} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set flops_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr flops_total
  }
}
set chained 0
set spares_chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reached 0
  set last ""
  set inverted 0
  while {$net ne "NULL" && $length <= $flops_total} {
    set next ""
    set pending [list [list $net 0]]
    while {[llength $pending] && $next eq "" && !$reached} {
      set pending [lassign $pending item]
      lassign $item current parity
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reached 1
          incr inverted $parity
        }
      }
      foreach load [next_loads $current] {
        lassign $load kind inst
        if {$kind eq "flop"} {
          set next $inst
          incr inverted $parity
          break
        }
        set flip [string match "sg13g2_inv*" [[$inst getMaster] getName]]
        lappend pending [list [output_net $inst] [expr {$parity ^ $flip}]]
      }
    }
    if {$reached || $next eq ""} {
      break
    }
    incr length
    set last [$next getName]
    if {[string match spare_* $last]} {
      incr spares_chained
    }
    set net [output_net $next Q]
  }
  set ending_ok [expr {![string match $::env(SYNC_FIRST_STAGES) $last]}]
  result [expr {$reached && $length > 0 && $ending_ok}] scan/chain$chain "$length flip-flops, $inverted inverting links, last $last"
  incr chained $length
}
result [expr {$chained == $flops_total}] scan/all "$chained of $flops_total scan flip-flops on a chain"
result [expr {$spares_chained == 0}] scan/spares "$spares_chained spare flip-flops on a chain"

# Spare cells: every input on a tie cell of its own cluster, flops held
# out of scan and reset, and no output read
proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match spare_* [$driver getName]]} {
    return ""
  }
  return [[$driver getMaster] getName]
}

# A metal change lists the spares it has used, which are logic now. The
# tie cells whose every load it took may then drive nothing.
set used {}
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  set stream [open $::env(CHECK_USED_SPARES)]
  while {[gets $stream line] >= 0} {
    if {![string match "#*" $line] && [llength $line]} {
      lappend used [lindex $line 0]
    }
  }
  close $stream
  if {![llength $used]} {
    result 0 spares/used "$::env(CHECK_USED_SPARES) lists no spare"
  }
}
set least_tie_loads [expr {[llength $used] ? 0 : 1}]

set spare_cells [dict create]
set spare_faults 0
set used_found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  regexp {^(spare_[^_]+)_} $name -> cluster
  dict lappend spare_cells $cluster $master
  if {$name in $used} {
    incr used_found
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set want [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {$pin eq "CLK"} {
        set ok [expr {$net ne "NULL" && [tie_driver $iterm] eq ""}]
      } else {
        set ok [expr {[tie_driver $iterm] eq $want}]
      }
    } elseif {[$iterm isOutputSignal]} {
      set ok 1
      set loads 0
      if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
            if {![string match spare_* [[$other getInst] getName]] || $master ni {sg13g2_tielo sg13g2_tiehi}} {
              set ok 0
            }
          }
        }
      }
      if {$master in {sg13g2_tielo sg13g2_tiehi}} {
        set ok [expr {$ok && $loads >= $least_tie_loads && $loads <= 8}]
      } else {
        set ok [expr {$loads == 0}]
      }
    } else {
      continue
    }
    if {!$ok} {
      result 0 spares/pins "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      incr spare_faults
    }
  }
}
set mixes [lsort -unique [lmap mix [dict values $spare_cells] {lsort $mix}]]
set spare_count [llength [concat {*}[dict values $spare_cells]]]
result [expr {[dict size $spare_cells] > 0 && [llength $mixes] == 1}] spares/clusters \
  "[dict size $spare_cells] clusters, $spare_count cells, [llength $mixes] kinds of cluster"
result [expr {$spare_faults == 0}] spares/ties "$spare_faults spare pins off their ties or read"
if {[llength $used]} {
  result [expr {$used_found == [llength $used]}] spares/used "$used_found of [llength $used] used spares found, left out of the tie check"
}

if {$failures} {
  puts "Floorplan check: $failures failures in $::env(CHECK_DEF)"
  exit 1
}
puts "Floorplan check: all passed in $::env(CHECK_DEF)"
