# Port buffers, electrical repair and legal placement

estimate_parasitics -placement
buffer_ports

# Keep every signal port on its own buffer. Later timing repair otherwise
# moves a load beside the buffer (the reset synchronizer onto core_rst_n in
# A26). The clock ports are left out, since the trees start on their nets.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {SIGNAL} && [$net getName] ni {core_clk fs_clk}} {
    $net setDoNotTouch 1
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
