# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set east_reach $::env(SPARE_EAST_REACH)

proc um {value} {
  expr {$value / double($::dbu)}
}

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

# Parts of an interval left after taking out others: {low high} minus a
# list of {low high}
proc subtract {interval cuts} {
  set parts [list $interval]
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set kept {}
    foreach part $parts {
      lassign $part low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend kept $part
        continue
      }
      if {$cut_low > $low} {
        lappend kept [list $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend kept [list $cut_high $high]
      }
    }
    set parts $kept
  }
  return $parts
}

proc by_width {parts} {
  set keyed [lmap part $parts {list [expr {[lindex $part 1] - [lindex $part 0]}] $part}]
  lmap item [lsort -real -decreasing -index 0 $keyed] {lindex $item 1}
}

proc middle {interval} {
  expr {([lindex $interval 0] + [lindex $interval 1]) / 2.0}
}

# Find the macro keepouts and the line-store rows
set keepouts {}
set store_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  if {[$master getName] eq $::env(LINE_STORE_CELL)} {
    lappend store_rows [list $y0 $y1]
  }
}
set store_rows [lsort -unique -real -index 0 $store_rows]
puts "Line-store rows: $store_rows"

# Lane bands lie between store rows more than two halos apart, and the
# centre rows are the store rows that touch neither edge
set bands {}
set centre_rows {}
set previous [lindex $store_rows 0]
foreach row [lrange $store_rows 1 end] {
  if {[lindex $row 0] - [lindex $previous 1] > 2 * $halo} {
    lappend bands [list [expr {[lindex $previous 1] + $halo}] [expr {[lindex $row 0] - $halo}]]
  }
  set previous $row
}
foreach row $store_rows {
  if {[lindex $row 0] > 0 && [lindex $row 1] < $height} {
    lappend centre_rows $row
  }
}
if {[llength $bands] == 1 && [llength $centre_rows] == 0} {
  # Revision C has no centre rows: its lane bands meet at the middle
  lassign [lindex $bands 0] low high
  set bands [list [list $low [expr {$height / 2.0}]] [list [expr {$height / 2.0}] $high]]
}
if {[llength $bands] != 2 || [llength $centre_rows] ni {0 2}} {
  error "found [llength $bands] lane bands and [llength $centre_rows] centre rows, not 2 and 2 or 0"
}

# Take the spine from the pass-through bank regions
set spine_low 1e9
set spine_high -1e9
set bank_spans {}
foreach region [$block getRegions] {
  if {![string match pass_bank_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    set spine_low [expr {min($spine_low, [um [$box xMin]])}]
    set spine_high [expr {max($spine_high, [um [$box xMax]])}]
    lappend bank_spans [list [um [$box yMin]] [um [$box yMax]]]
  }
}
if {[llength $bank_spans] != 2} {
  error "found [llength $bank_spans] pass-through bank regions, not 2"
}
set spine_x [expr {($spine_low + $spine_high) / 2.0}]
puts [format "Spine x %.2f to %.2f, banks at %s" $spine_low $spine_high $bank_spans]

# Choose the cluster centres. In each band two rows go in the two widest
# strips free of macro halos, with two columns west of the spine, two east
# of it and one near the east edge. The spine holds one cluster in each
# band, clear of the banks, and one in each centre row, or without centre
# rows two in each band.
set clusters {}
foreach band $bands {
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y1 > [lindex $band 0] && $y0 < [lindex $band 1]} {
      lappend cuts [list $y0 $y1]
    }
  }
  set strips [subtract $band $cuts]
  if {[llength $strips] < 2} {
    error "band $band has [llength $strips] strips free of macro halos"
  }
  set strips [lsort -real -index 0 [lrange [by_width $strips] 0 1]]
  set west_span $spine_low
  set east_span [expr {$width - $east_reach - $spine_high}]
  set columns [list [expr {0.25 * $west_span}] [expr {0.75 * $west_span}] \
    [expr {$spine_high + 0.25 * $east_span}] [expr {$spine_high + 0.75 * $east_span}]]
  foreach strip $strips {
    foreach x $columns {
      lappend clusters [list band $x [middle $strip] core_clk]
    }
  }
  foreach strip $strips {
    lappend clusters [list east [expr {$width - $east_reach / 2.0}] [middle $strip] core_clk]
  }
  set spine_parts [by_width [subtract $band $bank_spans]]
  lappend clusters [list spine $spine_x [middle [lindex $spine_parts 0]] fs_clk]
  if {![llength $centre_rows]} {
    lappend clusters [list spine $spine_x [middle [lindex $spine_parts 1]] fs_clk]
  }
}
foreach row $centre_rows {
  lappend clusters [list spine $spine_x [middle $row] fs_clk]
}

# Each cluster holds these cells, west to east
set spare_cells {
  sdfrbpq_1 sdfrbpq_1 nand2_1 nand2_1 nand2_1 nand2_1 nor2_1 nor2_1 nor2_1 nor2_1
  inv_2 inv_2 inv_2 inv_2 mux2_1 mux2_1 xor2_1 xor2_1 a21oi_1 a21oi_1
  buf_2 buf_2 buf_8 buf_8
}
set tie_fanout 8

# Row of the core that holds a span at a height, or NULL
proc row_at {y x0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return NULL
}

# Row height and site width
set any_row [lindex [$block getRows] 0]
set site [$any_row getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Make, place and tie each cluster
file mkdir $::env(FLOW_REPORTS)
set list_file [open $::env(FLOW_REPORTS)/spares.txt w]
puts $list_file "# Spare cells of revision $::env(REV), written by the placement step flow/scripts/spares.tcl"
set total 0
set index 0
foreach cluster $clusters {
  lassign $cluster kind x y second_clock
  set prefix [format "spare_c%02d" $index]
  incr index

  # Count the tied inputs
  set lows 0
  set highs 0
  foreach cell $spare_cells {
    set master [$db findMaster sg13g2_$cell]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK {}
        RESET_B { incr highs }
        default { incr lows }
      }
    }
  }
  set cells $spare_cells
  for {set count 0} {$count < ($lows + $tie_fanout - 1) / $tie_fanout} {incr count} {
    lappend cells tielo
  }
  for {set count 0} {$count < ($highs + $tie_fanout - 1) / $tie_fanout} {incr count} {
    lappend cells tiehi
  }

  # Split the cells into two rows of about equal width
  set full 0
  foreach cell $cells {
    incr full [[$db findMaster sg13g2_$cell] getWidth]
  }
  set rows {{} {}}
  set filled 0
  foreach cell $cells {
    set cell_width [[$db findMaster sg13g2_$cell] getWidth]
    set which [expr {$filled + $cell_width / 2 <= $full / 2 ? 0 : 1}]
    lset rows $which [concat [lindex $rows $which] $cell]
    incr filled $cell_width
  }

  # Put the two rows on either side of the row boundary nearest the centre
  set core_y [[$any_row getBBox] yMin]
  set boundary [expr {$core_y + round(([to_dbu $y] - $core_y) / double($row_height)) * $row_height}]
  set insts {}
  set counts [dict create]
  foreach members $rows row_y [list $boundary [expr {$boundary - $row_height}]] {
    set span 0
    foreach cell $members {
      incr span [[$db findMaster sg13g2_$cell] getWidth]
    }
    set start [expr {[to_dbu $x] - $span / 2}]
    set start [expr {$start - $start % $site_width}]
    set row [row_at $row_y $start [expr {$start + $span}]]
    if {$row eq "NULL"} {
      error [format "no row holds %s at (%.2f, %.2f)" $prefix [um $start] [um $row_y]]
    }
    set start [expr {[[$row getBBox] xMin] + ($start - [[$row getBBox] xMin]) / $site_width * $site_width}]
    set cell_x $start
    foreach cell $members {
      set master [$db findMaster sg13g2_$cell]
      set kind_count [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      dict set counts $cell [expr {$kind_count + 1}]
      set inst [odb::dbInst_create $block $master "${prefix}_${cell}_$kind_count"]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      lappend insts $inst
    }
  }

  # Check the cluster against the macro halos
  foreach inst $insts {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
        error "[$inst getName] lies in a macro halo"
      }
    }
  }

  # Tie the inputs: every low input to a tie-low cell, at most eight to
  # each, and the flops' resets to a tie-high cell
  set low_ties {}
  set high_ties {}
  foreach inst $insts {
    switch [[$inst getMaster] getName] {
      sg13g2_tielo { lappend low_ties $inst }
      sg13g2_tiehi { lappend high_ties $inst }
    }
  }
  set low_inputs {}
  set high_inputs {}
  set flop_count 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {
          set clock [expr {$kind eq "spine" && $flop_count == 0 ? $second_clock : "core_clk"}]
          $iterm connect [[$block findBTerm $clock] getNet]
          incr flop_count
        }
        RESET_B { lappend high_inputs $iterm }
        default { lappend low_inputs $iterm }
      }
    }
  }
  foreach {ties inputs pin level} [list $low_ties $low_inputs L_LO low $high_ties $high_inputs L_HI high] {
    foreach tie $ties {
      set net [odb::dbNet_create $block "[$tie getName]_$level"]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $inputs 0 [expr {$tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      set inputs [lrange $inputs $tie_fanout end]
    }
  }

  # Keep repair off the gates and ties; the flops stay free for the tree
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  # List the cluster and its cells
  puts $list_file [format "cluster %s %s %.2f %.2f" $prefix $kind $x $y]
  foreach inst $insts {
    set location [$inst getLocation]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    puts $list_file [format "cell %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] \
      [lindex $location 0] [lindex $location 1] [$inst getOrient] [join $pins " "]]
  }
  incr total [llength $insts]
  puts [format "%s (%s) at (%.2f, %.2f): %d cells" $prefix $kind $x $y [llength $insts]]
}
close $list_file
puts "Placed $total spare cells in [llength $clusters] clusters"
