# Port slacks of the flat block or of a timing view

source [file join [file dirname [info script]] handoff_slacks.tcl]
set sdc $::env(HANDOFF_TIMED_SDC)

# The constraints must stand alone
set stream [open $sdc]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s.*$} $text line]} {
  puts "FAIL [file tail $sdc] reads another file: $line"
  exit 1
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(HANDOFF_VIEW)]} {
  # Instantiate the view's cell in a top with the same ports
  read_liberty $::env(HANDOFF_VIEW)
  set cell [lindex [get_lib_cells -quiet */scr_top] end]
  if {$cell eq ""} {
    puts "FAIL [file tail $::env(HANDOFF_VIEW)] holds no cell scr_top"
    exit 1
  }
  set bits {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      dict lappend bits $name $bit
    }
    dict set directions $name [get_property $pin direction]
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set stream [open $::env(HANDOFF_WRAPPER) w]
  puts $stream "module scr_top_view ([join [dict keys $directions] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  scr_top view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design scr_top_view
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design scr_top
  read_spef $::env(HANDOFF_SPEF)
}

puts "Reading $sdc"
read_sdc $sdc
write_port_slacks $::env(HANDOFF_SLACKS)
