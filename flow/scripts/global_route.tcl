# Global routing

set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Put an antenna diode beside the first cell of each input port, so that a
# long chip wire into the pin stays within the kit's antenna ratio. The
# block's own wires already use most of the ratio on some inputs.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(PORT_DIODE)]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set load [[lindex [$net getITerms] 0] getInst]
  set inst [odb::dbInst_create $block $diode port_diode_[regsub -all {[][]} [$bterm getName] _]]
  lassign [$load getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  incr diodes
}
global_connect
detailed_placement
puts "Added $diodes port diodes"

set reports $::env(FLOW_REPORTS)
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
