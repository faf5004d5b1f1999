# Detailed routing

set reports $::env(FLOW_REPORTS)
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas -report_file $reports/route.antenna.rpt
