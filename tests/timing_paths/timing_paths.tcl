# Setup paths of a final layout by class, at the corner of the views read
#
# Reads the layout, the slow corner's views and parasitics and the function
# mode's constraints, then writes
#   PATHS_OUT.summary.tsv  each class's endpoints, failing endpoints and
#                          worst slack
#   PATHS_OUT.classes.tsv  each failing endpoint's class and slack
#   PATHS_OUT.worst.tsv    the worst paths (one an endpoint), with their
#                          start, end, logic depth, cell and wire delay and
#                          the clock arrivals at both ends
#   PATHS_OUT.sram.tsv     each SRAM's read setup and hold, input setup and
#                          input hold slack
#                          and its clock arrival against its readers'
# and prints the class table. It fails where the parasitics leave a loaded
# net unannotated.

set def $::env(PATHS_DEF)
set spef $::env(PATHS_SPEF)
set out $::env(PATHS_OUT)
set worst_count $::env(PATHS_WORST)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $def
read_spef $spef

set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts "Layout $def, parasitics $spef, core_clk period [get_property [get_clocks core_clk] period] ns"

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL: unreadable annotation report"
  exit 1
}
# A driver with no load has no wire: count only loaded ones
set block [ord::get_db_block]
set loaded_missing 0
foreach line [split $annotation \n] {
  if {![regexp {^\s*(\S+)/([^/\s]+)$} $line -> instance pin]} {
    continue
  }
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr loaded_missing
  }
}
if {$loaded_missing || $partial} {
  puts "FAIL: $loaded_missing loaded drivers without parasitics, $partial in part"
  exit 1
}

proc master_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  return [[[$iterm getInst] getMaster] getName]
}

proc is_port {pin} {
  expr {[sta::sta_to_db_pin $pin] eq "NULL" || [sta::sta_to_db_pin $pin] eq ""}
}

# The unit of a register from its flat name (hierarchy joined by dots):
# the lane's units once for all lanes, else the top-level unit
proc unit_of {name} {
  set instance [string map {\\ {}} [file dirname [string map {. /} $name]]]
  set kept {}
  foreach part [split $instance /] {
    if {[string match u_* $part]} {
      regsub {^u_lane[0-9]+$} $part {lane*} part
      lappend kept $part
    }
  }
  if {![llength $kept]} {
    return "top"
  }
  return [join [lrange $kept 0 1] .]
}

proc class_of {start end} {
  set start_master [master_of $start]
  set end_master [master_of $end]
  if {[string match *512x32* $start_master]} {
    return "512x32 read"
  }
  if {[string match *1024x32* $start_master]} {
    return "1024x32 read"
  }
  if {[string match *64x64* $start_master]} {
    return "64x64 read"
  }
  if {[string match RM_IHPSG13* $end_master]} {
    return "SRAM input"
  }
  if {[is_port $start] || [is_port $end]} {
    return "ports"
  }
  if {[string match *lgcp* $end_master]} {
    return "clock gate enable"
  }
  if {[get_name [$end port]] eq "RESET_B"} {
    return "reset release"
  }
  return "logic [unit_of [get_full_name $end]]"
}

proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    return ""
  }
  return $late
}

# The clock pin of a path's end, from its instance
proc clock_pin_of {end} {
  if {[is_port $end]} {
    return ""
  }
  set inst [$end instance]
  foreach candidate {CLK A_CLK GCLK} {
    set found [$inst find_pin $candidate]
    if {$found ne "NULL" && $found ne ""} {
      return $found
    }
  }
  return ""
}

# Walk a path's points: logic depth, cell delay and wire delay of its data part
proc path_parts {path_end} {
  set points [get_property $path_end points]
  set depth 0
  set cell 0.0
  set wire 0.0
  set previous ""
  set previous_pin ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delta [expr {$arrival - $previous}]
      set from_inst [expr {[is_port $previous_pin] ? "" : [get_full_name [$previous_pin instance]]}]
      set to_inst [expr {[is_port $pin] ? "" : [get_full_name [$pin instance]]}]
      if {$from_inst ne "" && $from_inst eq $to_inst} {
        set cell [expr {$cell + $delta}]
        incr depth
      } else {
        set wire [expr {$wire + $delta}]
      }
    }
    set previous $arrival
    set previous_pin $pin
  }
  list $depth $cell $wire
}

# Every endpoint's worst path, so that each class gets its worst slack
# whether it fails or not
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set failing 0
set classes {}
foreach class {{512x32 read} {1024x32 read} {64x64 read} {SRAM input} ports {clock gate enable} {reset release}} {
  dict set classes $class [list 0 "" 0]
}
set table [open $out.classes.tsv w]
puts $table "class\tslack_ns\tstart\tend"
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set class [class_of $start $end]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 "" 0]
  }
  lassign [dict get $classes $class] count worst total
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    incr count
    incr failing
    puts $table [format "%s\t%.3f\t%s\t%s" $class $slack [get_full_name $start] [get_full_name $end]]
  }
  dict set classes $class [list $count $worst [expr {$total + 1}]]
}
close $table
puts "Endpoints: [llength $ends], failing setup: $failing"

set summary [open $out.summary.tsv w]
puts $summary "class\tendpoints\tfailing\tworst_ns"
puts [format "%-32s %9s %8s %10s" class endpoints failing worst_ns]
foreach class [dict keys $classes] {
  lassign [dict get $classes $class] count worst total
  set shown [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
  puts $summary [format "%s\t%d\t%d\t%s" $class $total $count $shown]
  puts [format "%-32s %9d %8d %10s" $class $total $count $shown]
}
close $summary

# The worst paths, failing or not
set worst [open $out.worst.tsv w]
puts $worst "rank\tslack_ns\tclass\tstart\tend\tdepth\tcell_ns\twire_ns\tlaunch_clock_ns\tcapture_clock_ns"
# Read every path first: a pin's arrival, asked for later, searches again
# and frees the paths found
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set first [lindex [get_property $path_end points] 0]
  lappend rows [list [get_property $path_end slack] [class_of $start $end] [get_full_name $start] [get_full_name $end] \
    {*}[path_parts $path_end] [get_property $first arrival] $end $start]
}
set rank 0
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$worst_count - 1}]] {
  incr rank
  lassign $row slack class start end depth cell wire first_arrival end_pin start_pin
  # A macro's path starts at its output: its clock-to-output is a cell delay
  set launch_pin [clock_pin_of $start_pin]
  set launch [expr {$launch_pin eq "" ? "" : [clock_arrival $launch_pin]}]
  if {$launch ne "" && $first_arrival > $launch + 0.001} {
    set cell [expr {$cell + $first_arrival - $launch}]
    incr depth
  }
  if {$launch eq ""} {
    set launch $first_arrival
  }
  set capture_pin [clock_pin_of $end_pin]
  set capture [expr {$capture_pin eq "" ? "" : [clock_arrival $capture_pin]}]
  puts $worst [format "%d\t%.3f\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%s" $rank $slack $class $start $end \
    $depth $cell $wire $launch [expr {$capture eq "" ? "-" : [format %.3f $capture]}]]
}
close $worst

# Each SRAM: worst read path, worst input setup and input hold slack, and
# its clock arrival against the mean of its read-data registers
set sram_table [open $out.sram.tsv w]
puts $sram_table "sram\tmaster\tclock_ns\treaders_mean_ns\tlead_ns\tread_setup_slack_ns\tread_hold_slack_ns\tinput_setup_slack_ns\tinput_hold_slack_ns"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set escaped $name
  set values {}
  foreach side {{max -from A_CLK} {min -from A_CLK} {max -to *} {min -to *}} {
    lassign $side delay direction pins
    set found [find_timing_paths -path_delay $delay $direction [get_pins $escaped/$pins] -group_path_count 1]
    lappend values [expr {[llength $found] ? [format %.3f [get_property [lindex $found 0] slack]] : "-"}]
  }
  set readers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set reader [get_pins "[[$load getInst] getName]/CLK"]
        set arrival [clock_arrival $reader]
        if {$arrival ne ""} {
          lappend readers $arrival
        }
      }
    }
  }
  set clock [clock_arrival [get_pins $escaped/A_CLK]]
  set mean [expr {[llength $readers] ? [tcl::mathop::+ {*}$readers] / [llength $readers] : ""}]
  puts $sram_table [format "%s\t%s\t%.3f\t%s\t%s\t%s" $name [$master getName] $clock \
    [expr {$mean eq "" ? "-" : [format %.3f $mean]}] \
    [expr {$mean eq "" ? "-" : [format %.3f [expr {$mean - $clock}]]}] [join $values \t]]
}
close $sram_table
puts "Written: $out.classes.tsv $out.worst.tsv $out.sram.tsv"
