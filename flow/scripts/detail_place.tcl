# Port buffers, electrical repair and legal placement

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
