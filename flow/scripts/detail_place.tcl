# Port buffers, electrical repair and legal placement

estimate_parasitics -placement
buffer_ports

# Keep every port on its own buffer. Later timing repair otherwise moves a
# load beside the buffer (the reset synchronizer onto core_rst_n in A26).
# The clock ports are left out, since the trees start on their nets.
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni {core_clk fs_clk}} {
    set_dont_touch [get_nets -of_objects $port]
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
