# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Every flip-flop of the netlist and its scan twin
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flip-flops first, since the swap replaces instances
set plain {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

# Replace each by its twin under the same name and nets; until the chains
# are stitched, SCD reads the flip-flop's own output.
foreach inst $plain {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {[dict exists $nets Q]} {
    [$scan findITerm SCD] connect [dict get $nets Q]
  }
}
puts "Swapped [llength $plain] flip-flops for scan flip-flops"
