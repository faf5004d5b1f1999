# Global routing and repair

set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(FLOW_REPORTS)
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Repair on the global routes, then route the changed nets again
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Cure antenna violations on the global routes
repair_antennas sg13g2_antennanp
check_placement -verbose
