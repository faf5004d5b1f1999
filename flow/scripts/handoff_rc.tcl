# Parasitics of one RC corner

lassign $argv nominal_rules corner_rules nominal_spef corner_spef

# Read the ratios of a corner's rules to the nominal ones, by quantity
proc read_tables {path} {
  set stream [open $path]
  set rows {}
  set table ""
  set index 0
  foreach line [split [read $stream] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "Metal"} {
      set table [lrange $words 1 end]
      set index 0
    } elseif {[lindex $words 0] eq "DIST"} {
      set width [lindex $words end]
      set index 0
    } elseif {$table ne "" && [llength $words] == 4 && [string is double -strict [lindex $words 3]]} {
      dict set rows [list $table $width $index] $words
      incr index
    }
  }
  close $stream
  return $rows
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    error "no table rows to compare"
  }
  expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] \
    : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set nominal [read_tables $nominal_rules]
set corner [read_tables $corner_rules]
set ratios {resistance {} ground {} coupling {}}
dict for {key row} $nominal {
  if {![dict exists $corner $key]} continue
  set other [dict get $corner $key]
  set kind [lindex $key 0 1]
  if {$kind eq "RESOVER"} {
    set columns {resistance 3}
  } elseif {$kind in {OVER UNDER}} {
    set columns {coupling 1 ground 2}
  } else {
    continue
  }
  foreach {quantity column} $columns {
    set base [lindex $row $column]
    set value [lindex $other $column]
    if {$base > 0 && $value > 0} {
      dict lappend ratios $quantity [expr {$value / $base}]
    }
  }
}
set factors [dict map {quantity values} $ratios {median $values}]
dict for {quantity factor} $factors {
  puts [format "%-10s x%.4f, median of %d table entries" $quantity $factor [llength [dict get $ratios $quantity]]]
}
lassign [dict values $factors] resistance ground coupling

# Scale every resistor and capacitor of the nominal extraction. A net's
# total is scaled with its capacitors, so that the pin loads it also holds
# stay as they were.
set stream [open $nominal_spef]
set lines [split [read $stream] "\n"]
close $stream

set out {}
set section ""
set nets 0
foreach line $lines {
  if {[string index $line 0] eq "*"} {
    set keyword [lindex [split $line] 0]
    switch -- $keyword {
      *D_NET {
        lassign $line keyword name total
        set net_at [llength $out]
        set before 0.0
        set after 0.0
        set section ""
        incr nets
      }
      *CAP - *RES - *CONN - *INDUC {
        set section $keyword
      }
      *END {
        if {$before > 0} {
          set total [expr {$total * $after / $before}]
        } else {
          set total [expr {$total * $ground}]
        }
        lset out $net_at "*D_NET $name [format %.6g $total]"
        set section ""
      }
      *DESIGN_FLOW {
        lappend out "// [string toupper $::env(HANDOFF_RC_CORNER)] RC corner of the final layout by [file tail [info script]]:\
          resistance x[format %.4f $resistance], ground capacitance x[format %.4f $ground],\
          coupling capacitance x[format %.4f $coupling], from the kit's [file tail $corner_rules]\
          against [file tail $nominal_rules]"
      }
    }
    lappend out $line
    continue
  }
  if {$section eq "*CAP"} {
    set words [regexp -all -inline {\S+} $line]
    set value [lindex $words end]
    set factor [expr {[llength $words] == 4 ? $coupling : $ground}]
    set before [expr {$before + $value}]
    set scaled [expr {$value * $factor}]
    set after [expr {$after + $scaled}]
    lappend out "[join [lrange $words 0 end-1]] [format %.6g $scaled]"
  } elseif {$section eq "*RES"} {
    set words [regexp -all -inline {\S+} $line]
    lappend out "[join [lrange $words 0 end-1]] [format %.6g [expr {[lindex $words end] * $resistance}]]"
  } else {
    lappend out $line
  }
}

if {!$nets} {
  error "$nominal_spef holds no net"
}
set stream [open $corner_spef w]
puts -nonewline $stream [join $out "\n"]
close $stream
puts "Wrote $nets nets to $corner_spef"
