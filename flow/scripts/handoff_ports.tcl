# Port order of the interface description and of a Liberty view

# Ports of the port table in the interface description, in its order
proc port_table {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set start [lsearch -exact $lines "Ports"]
  if {$start < 0 || ![string match "---*" [lindex $lines $start+1]]} {
    error "$path has no section Ports"
  }
  set rules 0
  set ports {}
  foreach line [lrange $lines $start+2 end] {
    if {[string match "====*" $line]} {
      incr rules
      if {$rules == 3} break
      continue
    }
    if {$rules == 2 && [regexp {^``([A-Za-z0-9_]+)``} $line -> name]} {
      lappend ports $name
    }
  }
  if {$rules != 3 || ![llength $ports]} {
    error "no port table under Ports in $path"
  }
  return $ports
}

# Top-level pin and bus groups of the cell: {name first last}, where first
# is the index of the group's line and last that of its closing brace
proc liberty_pin_groups {text cell} {
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*\\x7b" $text found]} {
    error "no cell $cell in the view"
  }
  set open [lindex $found 1]
  set depth 0
  set groups {}
  set pending {}
  foreach brace [regexp -all -inline -indices {[{}]} [string range $text $open end]] {
    set at [expr {[lindex $brace 0] + $open}]
    if {[string index $text $at] eq "\{"} {
      incr depth
      if {$depth == 2} {
        set line [string range $text [expr {[string last "\n" $text $at] + 1}] $at]
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> kind name]} {
          set pending [list $name [expr {[string last "\n" $text $at] + 1}]]
        } else {
          set pending {}
        }
      }
    } else {
      if {$depth == 2 && [llength $pending]} {
        lappend groups [list {*}$pending $at]
        set pending {}
      }
      incr depth -1
      if {$depth == 0} break
    }
  }
  return $groups
}
