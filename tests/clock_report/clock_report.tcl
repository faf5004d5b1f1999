# Clock tree figures of a final layout at one corner

set corner $::env(CLOCK_CORNER)
set def $::env(CLOCK_DEF)

# Read the layout and its constraints with the tree built
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $def

set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Print and keep each line of the report
set report [open $::env(CLOCK_REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# Read sign-off's parasitics of this corner where they are newer than the
# layout. Targets are judged only on them; a report without them extracts
# at nominal RC once for both corners.
set signoff_spef [lindex [glob -nocomplain [file join $::env(CLOCK_SIGNOFF_PARASITICS) ${corner}_*.spef]] 0]
set own_spef $::env(CLOCK_EXTRACTED)
if {$signoff_spef ne "" && [file mtime $signoff_spef] > [file mtime $::env(CLOCK_LAYOUT)]} {
  read_spef $signoff_spef
  note "Corner $corner, parasitics from sign-off: $signoff_spef"
} elseif {$::env(CLOCK_TARGETS) ne "report"} {
  note "FAIL: no parasitics of sign-off newer than the layout in $::env(CLOCK_SIGNOFF_PARASITICS), so the targets can't be judged"
  exit 1
} elseif {[file exists $own_spef]} {
  read_spef $own_spef
  note "Corner $corner, parasitics extracted at nominal RC: $own_spef"
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $own_spef
  read_spef $own_spef
  note "Corner $corner, parasitics extracted at nominal RC, written to $own_spef"
}

# Count loaded drivers without parasitics. A parasitics file of another
# layout leaves some, while a driver with no load has no wire to annotate.
set block [ord::get_db_block]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  note "FAIL: unreadable annotation report"
  exit 1
}
set unloaded 0
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  if {![regexp {^\s*(\S+)/([^/\s]+)$} $line -> instance pin]} {
    continue
  }
  set iterm [[$block findInst $instance] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    incr unloaded
  } else {
    incr unannotated
  }
}
note "Drivers without parasitics: $unannotated, in part: $partial, with no load: $unloaded"
set failures 0
if {$unannotated || $partial} {
  note "FAIL: parasitics missing on loaded nets"
  incr failures
}

# Mean, least and greatest of a list
proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Measure each clock at its register and SRAM clock pins, clock gates
# being nodes of the tree. A pin's arrival is taken midway between early
# and late, which takes the derates out. The spare flip-flops hang on the
# trees but nothing reads them, so they are kept apart from the registers.
set skews {}
foreach clock $::env(CLOCK_NAMES) {
  set arrivals {register {} spare {} sram {}}
  set on_port 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *lgcp* [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      set kind sram
    } elseif {[string match spare_c* [$inst getName]]} {
      set kind spare
    } else {
      set kind register
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      note "FAIL $clock: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    dict lappend arrivals $kind $arrival
    set ${kind}_arrival([$inst getName]) $arrival
    if {[llength [[$iterm getNet] getBTerms]]} {
      incr on_port
    }
  }

  set registers [dict get $arrivals register]
  if {![llength $registers]} {
    note "FAIL $clock: no register clock pins"
    incr failures
    continue
  }
  lassign [spread $registers] low mean high
  set skew [format %.3f [expr {$high - $low}]]
  dict set skews $clock $skew
  note [format "%s %s registers: %d pins, insertion delay min %.3f mean %.3f max %.3f ns, skew %s ns" \
    $corner $clock [llength $registers] $low $mean $high $skew]

  # Place the spare flip-flops against the registers' range
  set spares [dict get $arrivals spare]
  if {[llength $spares]} {
    lassign [spread $spares] spare_low spare_mean spare_high
    set outside 0
    set beyond 0.0
    foreach arrival $spares {
      set distance [expr {max($low - $arrival, $arrival - $high)}]
      if {$distance > 0} {
        incr outside
        set beyond [expr {max($beyond, $distance)}]
      }
    }
    set placing "all within the registers' range"
    if {$outside} {
      set placing [format "%d outside the registers' range, by at most %.3f ns" $outside $beyond]
    }
    note [format "%s %s spare flip-flops: %d pins, insertion delay min %.3f mean %.3f max %.3f ns, %s" \
      $corner $clock [llength $spares] $spare_low $spare_mean $spare_high $placing]
  }

  set srams [dict get $arrivals sram]
  if {[llength $srams]} {
    lassign [spread $srams] sram_low sram_mean sram_high
    note [format "%s %s SRAMs: %d pins, insertion delay min %.3f mean %.3f max %.3f ns, %.3f ns ahead of the registers' mean" \
      $corner $clock [llength $srams] $sram_low $sram_mean $sram_high [expr {$mean - $sram_mean}]]
  }
  lassign [spread [concat $registers $srams]] all_low all_mean all_high
  note [format "%s %s all sinks: skew %.3f ns" $corner $clock [expr {$all_high - $all_low}]]

  # Fail a clock with sinks on its port's own net
  if {$on_port} {
    note "FAIL $clock: $on_port sinks hang on the clock port with no tree"
    incr failures
  }
}

# Measure each SRAM's lead on its read-data registers, the registers whose
# D pin sits on one of the macro's A_DOUT nets or behind buffers on them.
# The 1024 x 32 line store of revision C reads over two cycles and has a
# window of its own.
set lead_windows {RM_IHPSG13_1P_1024x32_c2_bm_bist {0.85 3.10}}
set lead_default {1.00 1.30}
set sram_count 0
set leads_within 0
set missed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr sram_count
  set name [$inst getName]
  if {![info exists sram_arrival($name)]} {
    note "FAIL SRAM $name: no clock arrival"
    incr failures
    continue
  }

  # Collect the registers on the read-data nets
  set readers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set reader [[$load getInst] getName]
        if {[[$load getMTerm] getName] eq "D" && [info exists register_arrival($reader)]} {
          dict set readers $reader $register_arrival($reader)
        } elseif {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          lappend nets [[[$load getInst] findITerm X] getNet]
        }
      }
    }
  }
  if {![dict size $readers]} {
    note "FAIL SRAM $name: no register reads its A_DOUT pins"
    incr failures
    continue
  }

  set reader_mean [lindex [spread [dict values $readers]] 1]
  set lead [format %.3f [expr {$reader_mean - $sram_arrival($name)}]]
  note [format "%s SRAM %s: clock %.3f ns, %d read-data registers at %.3f ns mean, lead %s ns" \
    $corner $name $sram_arrival($name) [dict size $readers] $reader_mean $lead]
  if {$corner ne "slow"} {
    continue
  }
  set master [[$inst getMaster] getName]
  lassign [expr {[dict exists $lead_windows $master] ? [dict get $lead_windows $master] : $lead_default}] lead_low lead_high
  if {$lead >= $lead_low && $lead <= $lead_high} {
    incr leads_within
  } else {
    note [format "MISS: SRAM %s leads its read-data registers by %s ns, outside %.2f to %.2f ns" $name $lead $lead_low $lead_high]
    incr missed
  }
}
if {!$sram_count} {
  note "FAIL: no SRAM in the layout"
  incr failures
}

# Measure the utilization, fill left out
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
note [format "Utilization: cells %.0f um2, macros %.0f um2, outline %.0f um2: %.1f %% of the outline, %.1f %% of the outline outside the macros" \
  $cells $macros $die_area [expr {100 * ($cells + $macros) / $die_area}] [expr {100 * $cells / ($die_area - $macros)}]]

# Hold the slow corner to the targets of the specification
if {$corner eq "slow"} {
  set skew_targets {core_clk 0.15 fs_clk 0.04}
  dict for {clock skew} $skews {
    if {![dict exists $skew_targets $clock]} {
      note "$clock register skew $skew ns, no target"
      continue
    }
    set target [dict get $skew_targets $clock]
    if {$skew <= $target} {
      note "$clock register skew $skew ns, target $target ns: met"
    } else {
      note "$clock register skew $skew ns, target $target ns: MISSED"
      incr missed
    }
  }
  note [format "SRAM leads: %d of %d within their windows (%.2f to %.2f ns; %s)" $leads_within $sram_count {*}$lead_default \
    [join [lmap {master window} $lead_windows {format "%s %.2f to %.2f ns" $master {*}$window}] ", "]]
}

# Exit 1 on a failed measurement, 2 on a missed target
close $report
if {$failures} {
  exit 1
}
if {$missed} {
  exit 2
}
