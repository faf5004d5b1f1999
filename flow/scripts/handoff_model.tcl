# Timing view of one mode and corner

# Read this corner's libraries alone. With a second corner loaded, the fast
# view takes the slow corner's clock-to-output and hides hold misses at the
# chip.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_INPUT)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

# Report what the view is written from
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

puts "Writing $::env(HANDOFF_LIBRARY)"
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_WRITTEN_VIEW)
