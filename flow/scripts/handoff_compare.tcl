# Port slacks of two timing sessions compared

lassign $argv kind label limit reference tested report

proc read_slacks {path} {
  set stream [open $path]
  set slacks {}
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 3} continue
    lassign $line port setup hold
    dict set slacks $port [list $setup $hold]
  }
  close $stream
  if {![dict size $slacks]} {
    error "$path holds no slacks"
  }
  return $slacks
}

set before [read_slacks $reference]
set after [read_slacks $tested]
set lines {}
set failures 0

proc fail {message} {
  upvar lines lines failures failures
  lappend lines "FAIL $message"
  incr failures
}

# Port groups of the boundary; the clock and test-control ports are left out
set groups {
  "west inputs" {s[01]_axis_*}
  "east outputs" {m[01]_axis_*}
  "bus inputs" {fsb_*_in*}
  "bus outputs" {fsb_*_out*}
  "scan inputs" {scan_in*}
  "scan outputs" {scan_out*}
  "reset" {core_rst_n}
}

# Collect the difference of every timed port and side, in ps
set largest {}
set counted {}
dict for {port slacks} $before {
  if {![dict exists $after $port]} {
    fail "$label: $port is missing from [file tail $tested]"
    continue
  }
  set group ports
  if {$kind eq "groups"} {
    set group ""
    foreach {name pattern} $groups {
      if {[string match $pattern $port]} {
        set group $name
        break
      }
    }
    if {$group eq ""} continue
  }
  foreach side {setup hold} old $slacks new [dict get $after $port] {
    if {$old eq "INF" && $new eq "INF"} continue
    if {$old eq "INF" || $new eq "INF"} {
      fail "$label: $port $side slack $old in [file tail $reference], $new in [file tail $tested]"
      continue
    }
    set difference [expr {abs($new - $old) * 1000.0}]
    if {$difference > $limit * 1000.0} {
      fail [format "%s: %s %s slack %.4f ns in %s, %.4f ns in %s" $label $port $side $old \
        [file tail $reference] $new [file tail $tested]]
    }
    dict lappend counted $group $port
    if {![dict exists $largest $group $side] || $difference > [lindex [dict get $largest $group $side] 0]} {
      dict set largest $group $side [list $difference $port]
    }
  }
}

# Report the largest difference of each group and side
proc figure {largest group side} {
  if {![dict exists $largest $group $side]} {
    return "-"
  }
  format %.1f [lindex [dict get $largest $group $side] 0]
}
set worst {0.0 -}
lappend lines [format "%-14s %6s %9s %9s" "$label" Ports "Setup ps" "Hold ps"]
dict for {group sides} $largest {
  lappend lines [format "%-14s %6d %9s %9s" $group [llength [lsort -unique [dict get $counted $group]]] \
    [figure $largest $group setup] [figure $largest $group hold]]
  dict for {side found} $sides {
    if {[lindex $found 0] > [lindex $worst 0]} {
      set worst [list [lindex $found 0] "[lindex $found 1] $side"]
    }
  }
}
if {![dict size $largest]} {
  fail "$label: no port is timed in both"
}

if {$failures} {
  lappend lines "FAIL $label: $failures slacks differ by more than [expr {$limit * 1000}] ps or are timed in one session only"
} else {
  lappend lines [format "PASS %s: largest difference %.1f ps (%s), limit %g ps" $label {*}$worst [expr {$limit * 1000}]]
}
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr {$failures > 0}]
