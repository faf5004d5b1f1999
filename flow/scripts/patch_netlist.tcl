# Colour killer in the release 1.0 synthesized netlist

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_verilog $::env(PATCH_INPUT)
link_design scr_top

set block [ord::get_db_block]
set db [ord::get_db]

# Read the change list
set lanes {}
set signals [dict create]
set clears {}
set stream [open $::env(ECO_LIST)]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {![llength $words]} {
    continue
  }
  if {[lindex $words 0] eq "lanes"} {
    set lanes [lrange $words 1 end]
  } elseif {[lindex $words 0] eq "clear" && [llength $words] > 2} {
    lappend clears [list [lindex $words 1] [lrange $words 2 end]]
  } elseif {[lindex $words 1] eq "nor" && [llength $words] == 4} {
    dict set signals [lindex $words 0] [lrange $words 2 end]
  } else {
    error "unread line in $::env(ECO_LIST): $line"
  }
}
close $stream

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc data_net {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in $::env(PATCH_INPUT)"
  }
  [[dict get $::registers $name] findITerm D] getNet
}

proc add_gate {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Each signal is a NOR2 of two D nets; each cleared register takes its D
# and not the signal, as NOR2(INV(D), signal), one gate for each D net
set added 0
foreach lane $lanes {
  set signal_nets [dict create]
  dict for {signal inputs} $signals {
    set net [odb::dbNet_create $block $lane.$signal]
    add_gate sg13g2_nor2_1 $lane.${signal}_gate [list A [data_net $lane.[lindex $inputs 0]] B [data_net $lane.[lindex $inputs 1]] Y $net]
    dict set signal_nets $signal $net
    incr added
  }
  foreach item $clears {
    lassign $item signal names
    set groups [dict create]
    foreach name $names {
      dict lappend groups [[data_net $lane.$name] getName] $name
    }
    dict for {data_name group} $groups {
      set data [data_net $lane.[lindex $group 0]]
      set label [regsub -all {[^A-Za-z0-9]+} [lindex $group 0] {_}]
      set inverted [odb::dbNet_create $block $lane.${label}inverted]
      set kept [odb::dbNet_create $block $lane.${label}kept]
      add_gate sg13g2_inv_1 $lane.${label}invert [list A $data Y $inverted]
      add_gate sg13g2_nor2_1 $lane.${label}keep [list A $inverted B [dict get $signal_nets $signal] Y $kept]
      incr added 2
      foreach name $group {
        set iterm [[dict get $registers $lane.$name] findITerm D]
        $iterm disconnect
        $iterm connect $kept
      }
    }
  }
}
write_verilog $::env(PATCH_OUTPUT)
puts "Wrote $::env(PATCH_OUTPUT) with $added gates of the change list"
