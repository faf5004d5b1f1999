# Repair on the global routes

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
