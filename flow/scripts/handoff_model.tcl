# Timing view of one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# Read this corner's libraries alone. With a second corner loaded, the fast
# view takes the slow corner's clock-to-output and hides hold misses at the
# chip.
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(HANDOFF_INPUT)
read_spef $out/scr_top.spef

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# Report what the view is written from
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

puts "Writing the $corner view"
write_timing_model -library_name scr_top_$corner $out/scr_top_$corner.lib
