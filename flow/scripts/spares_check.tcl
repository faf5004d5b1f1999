# Spare cells against their list

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set stage $::env(FLOW_STAGE)

# Read the list that the placement step wrote
set stream [open $::env(FLOW_REPORTS)/spares.txt]
set listed [dict create]
set clusters [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^cluster (\S+) (\S+) (\S+) (\S+)$} $line -> name kind x y]} {
    dict set clusters $name [list $kind $x $y]
  } elseif {[regexp {^cell (\S+) (\S+) (\S+) (\S+) (\S+) ?(.*)$} $line -> name master x y orient pins]} {
    dict set listed $name [list $master $x $y $orient $pins]
  } elseif {![string match "#*" $line]} {
    error "unread line in spares.txt: $line"
  }
}
close $stream
if {![dict size $listed]} {
  error "spares.txt lists no spare cell"
}

# Compare each spare with its entry. A flop's clock pin is the tree's to
# connect, so it only has to be on a net.
set changed 0
foreach name [dict keys $listed] {
  lassign [dict get $listed $name] master x y orient pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Spare $name is missing"
    incr changed
    continue
  }
  lassign [$inst getLocation] now_x now_y
  set now_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      lappend now_pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "NULL" : [$net getName]}]"
    }
  }
  set pins [regsub {CLK=\S+} $pins CLK]
  set now_pins [regsub {CLK=(?!NULL)\S+} [join $now_pins " "] CLK]
  set now [list [[$inst getMaster] getName] $now_x $now_y [$inst getOrient] $now_pins]
  if {$now ne [list $master $x $y $orient $pins] || [$inst getPlacementStatus] ne "FIRM"} {
    puts "Spare $name changed: [dict get $listed $name] is now $now [$inst getPlacementStatus]"
    incr changed
  }
}
set found 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr found
  }
}

# Spread of each cluster, and the macro halos
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
      [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
  }
}
set farthest 0.0
set in_halo 0
foreach name [dict keys $listed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  regexp {^(spare_c\d+)_} $name -> cluster
  lassign [dict get $clusters $cluster] kind centre_x centre_y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set farthest [expr {max($farthest, hypot($x - $centre_x, $y - $centre_y))}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      puts "Spare $name lies in a macro halo"
      incr in_halo
    }
  }
}
puts [format "Spares at %s: %d of %d listed unchanged, %d cells named spare_*, %d clusters, farthest %.1f um from its cluster centre, %d in a macro halo" \
  $stage [expr {[dict size $listed] - $changed}] [dict size $listed] $found [dict size $clusters] $farthest $in_halo]

# Clock arrival at the spare flops once the tree is built
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) || $stage eq "cts"} {
  set report [open $::env(FLOW_REPORTS)/$stage.spare_clocks.txt w]
  foreach name [dict keys $listed] {
    if {[lindex [dict get $listed $name] 0] ne "sg13g2_sdfrbpq_1"} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $name/CLK]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no clock arrival at $name/CLK"
    }
    puts $report [format "%s %s %.3f" $name $clock [expr {($early + $late) / 2.0}]]
  }
  close $report
  puts "Spare flop clock arrivals in $::env(FLOW_REPORTS)/$stage.spare_clocks.txt"
}

# Cluster table with the nearest driver of a register reset, for a fix
# that needs the reset
if {$stage eq "final"} {
  set reset_drivers {}
  foreach net [$block getNets] {
    set resets 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [[$iterm getInst] getName]]} {
        incr resets
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$resets && $driver ne "NULL"} {
      set box [$driver getBBox]
      lappend reset_drivers [list [$driver getName] [$net getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set table [open $::env(FLOW_REPORTS)/final.spare_clusters.txt w]
  puts $table "# Spare clusters of revision $::env(REV), written by flow/scripts/spares_check.tcl"
  puts $table "# cluster kind x y reset_driver reset_net distance"
  dict for {cluster place} $clusters {
    lassign $place kind x y
    set best ""
    set best_distance 1e9
    foreach item $reset_drivers {
      set distance [expr {hypot([lindex $item 2] - $x, [lindex $item 3] - $y)}]
      if {$distance < $best_distance} {
        set best $item
        set best_distance $distance
      }
    }
    puts $table [format "%s %s %.2f %.2f %s %s %.1f" $cluster $kind $x $y [lindex $best 0] [lindex $best 1] $best_distance]
  }
  close $table
  puts "Spare clusters in $::env(FLOW_REPORTS)/final.spare_clusters.txt"
}

if {$changed || $in_halo || $found != [dict size $listed]} {
  error "the spare cells differ from their list"
}
