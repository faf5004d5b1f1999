# Scan chains of a netlist

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design scr_top
set block [ord::get_db_block]

# Output net of a cell's only output pin
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow a net through repeaters to the next scan input or a scan_out
# port: returns {flop inverted} or {port inverted}
proc next_stop {net} {
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        return [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $inst $inverted]
      }
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
        lappend pending [list [output_net $inst] [expr {$inverted ^ ($kind eq "inv")}]]
      }
    }
  }
  return {}
}

# Count the scan flip-flops; the spares stay off the chains
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}

# Trace every chain from its scan_in port
set stream [open $::env(SCAN_CHAINS_OUT) w]
set traced 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set end ""
  while {$net ne "NULL" && $length <= $flops} {
    lassign [next_stop $net] stop inverted
    incr inversions $inverted
    if {$stop eq "" || [string match scan_out* $stop]} {
      set end $stop
      break
    }
    incr length
    set net [output_net $stop]
  }
  if {$end eq ""} {
    puts "Chain $chain: no scan_out after $length flip-flops"
    exit 1
  }
  puts $stream "chain $chain length $length inverted [expr {$inversions % 2}] end $end"
  puts "Chain $chain: $length flip-flops to $end, $inversions inverting links"
  incr traced $length
}
close $stream
puts "Traced $traced of $flops scan flip-flops"
if {$traced != $flops} {
  exit 1
}
