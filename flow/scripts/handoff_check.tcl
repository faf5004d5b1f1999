# Read-back of the hand-off views

source [file join [file dirname [info script]] handoff_ports.tcl]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read the cells and macros of the slow corner, then the netlist
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
set linked [expr {![catch {link_design scr_top} message] && $message}]
result $linked link "scr_top from [file tail $::env(CHECK_NETLIST)]"
if {!$linked} {
  puts "HANDOFF CHECK FAIL: $message"
  exit 1
}

# Count instances that no library defines
set instances [get_cells *]
set unknown [lmap inst $instances {
  if {[$inst liberty_cell] ne "NULL"} continue
  get_property $inst ref_name
}]
result [expr {![llength $unknown]}] cells "[llength $instances] instances, [llength $unknown] without a library cell [lsort -unique $unknown]"

# Read the parasitics of each corner and list the drivers that they leave out
foreach spef $::env(CHECK_SPEFS) {
  read_spef $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    result 0 parasitics "[file tail $spef]: no annotation report"
    continue
  }
  set unloaded 0
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net]} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  result [expr {![llength $loaded] && $partial == 0}] parasitics \
    "[file tail $spef]: [llength $loaded] drivers with a load and no parasitics [lrange $loaded 0 9], $partial in part"
  result [expr {$unloaded <= $::env(CHECK_UNLOADED)}] unloaded \
    "[file tail $spef]: $unloaded drivers without a load and without parasitics, at most $::env(CHECK_UNLOADED)"
}

# Read the stand-alone constraints of function mode
set read [expr {![catch {read_sdc $::env(CHECK_SDC)} message]}]
result $read constraints "[file tail $::env(CHECK_SDC)] $message"
if {$read} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Compare the ports of the netlist with the abstract and the timing views
set ports [lmap port [get_ports *] {get_full_name $port}]
puts "Netlist ports: [llength $ports]"

set stream [open $::env(CHECK_LEF)]
set lef [read $stream]
close $stream
set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef]
set lef_pins [lmap {line name} $pins {set name}]
set missing [lmap port $ports {
  if {$port in $lef_pins} continue
  set port
}]
result [expr {![llength $missing]}] abstract "[llength $lef_pins] pins, [llength $missing] netlist ports missing [lrange $missing 0 9]"

# Supply pins stand on TopMetal1
foreach supply {VDD VSS} {
  set found [regexp "PIN $supply\\s.*?END $supply\\s" $lef body]
  set top [expr {$found && [regexp {LAYER TopMetal1 ;} $body]}]
  result $top supply "$supply on TopMetal1 in the abstract"
}

# Every signal pin carries antenna data: the gate area behind an input,
# the diffusion area behind an output
set bare {}
set pin ""
foreach line [split $lef "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set use ""
    set direction ""
    set gate 0
    set model 0
    set diffusion 0
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set given [expr {$direction eq "INPUT" ? $model && $gate : ($direction eq "OUTPUT" ? $diffusion : $gate || $diffusion)}]
    if {$use eq "SIGNAL" && !$given} {
      lappend bare $pin
    }
    set pin ""
  } else {
    regexp {^\s*USE\s+(\w+)} $line -> use
    regexp {^\s*DIRECTION\s+(\w+)} $line -> direction
    set model [expr {$model || [regexp {^\s*ANTENNAMODEL\s+OXIDE\d} $line]}]
    if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area] && $area > 0} {
      set gate 1
    }
    if {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $line -> area] && $area > 0} {
      set diffusion 1
    }
  }
}
result [expr {![llength $bare]}] antenna "[llength $bare] signal pins without antenna data [lrange $bare 0 9]"

set table [port_table $::env(CHECK_PORT_TABLE)]
foreach view $::env(CHECK_VIEWS) {
  set library ""
  set stream [open $view]
  regexp {library\s*\(\s*"?([^")\s]+)} [read $stream 4096] -> library
  close $stream
  read_liberty $view
  set cell [lindex [get_lib_cells -quiet $library/scr_top] 0]
  if {$cell eq ""} {
    result 0 view "[file tail $view] holds no cell scr_top"
    continue
  }
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  set missing [lmap port $ports {
    if {$port in $names} continue
    set port
  }]

  # Leave out the bus names, whose bits are compared
  set buses [lsort -unique [lmap name $names {
    if {![regsub {\[\d+\]$} $name {} base]} continue
    set base
  }]]
  set extra [lmap name $names {
    if {$name in $ports || $name in $buses} continue
    set name
  }]
  result [expr {![llength $missing] && ![llength $extra]}] view \
    "[file tail $view]: [llength $missing] netlist ports missing [lrange $missing 0 9], [llength $extra] pins not in the netlist [lrange $extra 0 9]"

  # Pins and buses stand in the order of the port table
  set stream [open $view]
  set order [lmap group [liberty_pin_groups [read $stream] scr_top] {lindex $group 0}]
  close $stream
  set first [lsearch -exact [lmap name $order position $table {expr {$name eq $position}}] 0]
  result [expr {$order eq $table}] order \
    "[file tail $view]: [expr {$first < 0 ? "pins in the order of the port table" : "pin [expr {$first + 1}] is [lindex $order $first], the table has [lindex $table $first]"}]"
}

if {$failures} {
  puts "HANDOFF CHECK FAIL: $failures failures"
  exit 1
}
puts "HANDOFF CHECK PASS"
