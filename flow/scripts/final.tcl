# Final checks

set reports $::env(FLOW_REPORTS)
check_antennas -report_file $reports/final.antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
