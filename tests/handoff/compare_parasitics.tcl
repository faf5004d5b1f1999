# Parasitics of two extractions compared

lassign $argv ours theirs report

# Scale of a SPEF unit line, to pF or ohms
proc unit {words} {
  lassign $words keyword value name
  set scale [dict get {PF 1.0 FF 1e-3 OHM 1.0 KOHM 1e3} [string toupper $name]]
  expr {$value * $scale}
}

# Read a SPEF: its units, names, the total of every net and where each net starts
proc read_spef {path} {
  puts "Reading $path"
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set spef [dict create lines $lines names {} totals {} starts {} c_unit 1.0 r_unit 1.0]
  set in_map 0
  set index 0
  foreach line $lines {
    if {[string match "\\*C_UNIT*" $line]} {
      dict set spef c_unit [unit $line]
    } elseif {[string match "\\*R_UNIT*" $line]} {
      dict set spef r_unit [unit $line]
    } elseif {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
      dict set spef names $key $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
      set in_map 0
      set name [expr {[dict exists $spef names $key] ? [dict get $spef names $key] : $key}]
      dict set spef totals $name $total
      dict set spef starts $name $index
    }
    incr index
  }
  if {![dict size [dict get $spef totals]]} {
    error "$path holds no net"
  }
  return $spef
}

# Name of a node with the name map undone
proc node_name {spef node} {
  if {[regexp {^(\*\d+)(.*)$} $node -> key rest] && [dict exists $spef names $key]} {
    return "[dict get $spef names $key]$rest"
  }
  return $node
}

# Largest Elmore delay of the net's wire from its driver to a load, in ps,
# and the load
proc elmore {spef net} {
  set lines [dict get $spef lines]
  set index [dict get $spef starts $net]
  set c_unit [dict get $spef c_unit]
  set r_unit [dict get $spef r_unit]
  set section ""
  set driver ""
  set loads {}
  set capacitors {}
  set edges {}
  while {[set line [lindex $lines [incr index]]] ne "*END"} {
    if {[string index $line 0] eq "*" && [lindex $line 0] in {*CONN *CAP *RES}} {
      set section [lindex $line 0]
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- $section {
      *CONN {
        lassign $words kind node direction
        set node [node_name $spef $node]
        if {($kind eq "*P" && $direction eq "I") || ($kind eq "*I" && $direction eq "O")} {
          set driver $node
        } else {
          lappend loads $node
        }
      }
      *CAP {
        lappend capacitors [lmap node [lrange $words 1 end-1] {node_name $spef $node}] [expr {[lindex $words end] * $c_unit}]
      }
      *RES {
        lassign $words id from to ohms
        set from [node_name $spef $from]
        set to [node_name $spef $to]
        dict lappend edges $from [list $to [expr {$ohms * $r_unit}]]
        dict lappend edges $to [list $from [expr {$ohms * $r_unit}]]
      }
    }
  }
  if {$driver eq ""} {
    error "$net has no driver"
  }

  # Put each capacitor on its node of this net; a coupling names the other
  # net's node too, in either place
  set caps {}
  foreach {nodes farads} $capacitors {
    set node [lindex $nodes 0]
    if {![dict exists $edges $node] && [llength $nodes] == 2} {
      set node [lindex $nodes 1]
    }
    dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $farads}]
  }

  # Walk the tree from the driver, then add up the capacitance below each node
  set order [list $driver]
  set parent [dict create $driver {}]
  for {set at 0} {$at < [llength $order]} {incr at} {
    set node [lindex $order $at]
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
      lassign $edge next ohms
      if {[dict exists $parent $next]} continue
      dict set parent $next [list $node $ohms]
      lappend order $next
    }
  }
  set below {}
  foreach node [lreverse $order] {
    set total [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + ([dict exists $below $node] ? [dict get $below $node] : 0.0)}]
    dict set below $node $total
    set up [dict get $parent $node]
    if {[llength $up]} {
      dict set below [lindex $up 0] [expr {([dict exists $below [lindex $up 0]] ? [dict get $below [lindex $up 0]] : 0.0) + $total}]
    }
  }
  set delay [dict create $driver 0.0]
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up ohms
    dict set delay $node [expr {[dict get $delay $up] + $ohms * [dict get $below $node]}]
  }
  set worst {0.0 -}
  foreach load $loads {
    if {[dict exists $delay $load] && [dict get $delay $load] > [lindex $worst 0]} {
      set worst [list [dict get $delay $load] $load]
    }
  }
  return $worst
}

set a [read_spef $ours]
set b [read_spef $theirs]

set lines {}
set total_a [expr {[tcl::mathop::+ {*}[dict values [dict get $a totals]]] * [dict get $a c_unit]}]
set total_b [expr {[tcl::mathop::+ {*}[dict values [dict get $b totals]]] * [dict get $b c_unit]}]
lappend lines "Parasitics of [file tail $ours] against [file tail $theirs]"
lappend lines [format "Nets: %d and %d" [dict size [dict get $a totals]] [dict size [dict get $b totals]]]
lappend lines [format "Total wire capacitance: %.2f pF and %.2f pF, ratio %.4f" $total_a $total_b [expr {$total_a / $total_b}]]

# The nets of the largest capacitance, and one port net of each group
set largest {}
foreach {name total} [lsort -real -decreasing -stride 2 -index 1 [dict get $a totals]] {
  lappend largest $name
  if {[llength $largest] == 5} break
}
set chosen [concat $largest {core_clk s0_axis_tvalid fsb_n2s_in[0] m0_axis_tvalid fsb_s2n_out[0]}]

lappend lines [format "%-44s %10s %10s %8s %8s %7s" Net "C ours pF" "C theirs" "ps ours" "theirs" Ratio]
foreach net $chosen {
  if {![dict exists $b totals $net]} {
    lappend lines "$net: not in [file tail $theirs]"
    continue
  }
  set delay_a [lindex [elmore $a $net] 0]
  set delay_b [lindex [elmore $b $net] 0]
  lappend lines [format "%-44s %10.5f %10.5f %8.2f %8.2f %7.3f" $net \
    [expr {[dict get $a totals $net] * [dict get $a c_unit]}] [expr {[dict get $b totals $net] * [dict get $b c_unit]}] \
    $delay_a $delay_b [expr {$delay_b > 0 ? $delay_a / $delay_b : 0.0}]]
}

set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
