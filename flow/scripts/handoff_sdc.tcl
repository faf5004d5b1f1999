# Stand-alone constraints of one mode and corner

source [file join [file dirname [info script]] handoff_slacks.tcl]
set mode_sdc $::env(HANDOFF_MODE_SDC)
set corner $::env(HANDOFF_CORNER)

# Read the routed block at this corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design scr_top
read_spef $::env(HANDOFF_SPEF)

# Time the flow's constraints, with the tree built
puts "Reading $mode_sdc"
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
write_port_slacks $::env(HANDOFF_FLOW_SLACKS)

# Measure the clock arrival at the register that each budget counts from.
# A -max delay counts from the late arrival and a -min delay from the
# early one, as the timer does with a reference pin.
set stream [open $mode_sdc]
set lines [split [read $stream] "\n"]
close $stream
set arrivals {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} continue
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock has no reference register: is the clock tree built?"
  }
  set pin [lindex $words $at+1]
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $report -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $report"
  }
  dict set arrivals $name [dict create clock $clock pin [get_full_name $pin] min $early max $late]
  puts [format "%s reaches %s at %.4f ns early, %.4f ns late" $clock [get_full_name $pin] $early $late]
}

# Write the constraints with every budget a number. The boundary copy
# leaves out the exceptions and times their ports against both clocks, so
# that the timing views and the flat block can be compared port by port.
set last_clock [lindex [lsearch -all -regexp $lines {^\s*create_clock\s}] end]
if {$last_clock eq ""} {
  error "$mode_sdc creates no clock"
}
set handoff {}
set boundary {}
set excepted {inputs {} outputs {}}
set exception_ports {(-from|-to)\s+(\[get_ports\s+(?:\{[^\}]*\}|[^\]\s]+)\])}
set index 0
foreach line $lines {
  if {$index == 0} {
    lappend handoff $line "# Made by [file tail [info script]] from [file tail $mode_sdc] on $::env(HANDOFF_MADE_FROM), $corner corner"
    lappend boundary $line
  } elseif {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    # Leave out the procedures of the budgets, which are numbers below
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line -> name]} {
    set arrival [dict get $arrivals $name]
    lappend handoff [format "# %s reaches the registers at %.4f ns early and %.4f ns late (%s)" \
      [dict get $arrival clock] [dict get $arrival min] [dict get $arrival max] [dict get $arrival pin]]
  } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
    -> indent command name side value objects]} {
    set arrival [dict get $arrivals $name]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set shifted [format %.4f [expr {$value + $sign * [dict get $arrival $side]}]]
    set line "$indent$command -clock [dict get $arrival clock] -$side $shifted $objects"
    lappend handoff $line
    lappend boundary $line
  } elseif {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|reference_pin|\{\*\}} $line]} {
    error "line [expr {$index + 1}] of $mode_sdc is not resolved: $line"
  } elseif {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} {
    lappend handoff $line
    foreach {match option ports} [regexp -all -inline $exception_ports $line] {
      dict lappend excepted [expr {$option eq "-from" ? "inputs" : "outputs"}] $ports
    }
  } else {
    lappend handoff $line
    lappend boundary $line
  }
  if {$index == $last_clock} {
    lappend handoff "set_propagated_clock \[all_clocks\]"
    lappend boundary "set_propagated_clock \[all_clocks\]"
  }
  incr index
}

lappend boundary "" "# Ports that only exceptions bound, against every clock"
foreach {kind command} {inputs set_input_delay outputs set_output_delay} {
  foreach ports [lsort -unique [dict get $excepted $kind]] {
    foreach clock [all_clocks] {
      lappend boundary "$command -clock [get_name $clock] -add_delay 0.0 $ports"
    }
  }
}

foreach {path text} [list $::env(HANDOFF_SDC) $handoff $::env(HANDOFF_BOUNDARY_SDC) $boundary] {
  set stream [open $path w]
  puts $stream [string trimright [join $text "\n"]]
  close $stream
  puts "Wrote $path"
}
