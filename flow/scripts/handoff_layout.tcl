# Hand-off views of the layout

set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_INPUT)

# Extract the routed nets with the platform's rules
puts "Extracting parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $out/scr_top.spef

# Block every layer that the block uses over its whole outline, so that the
# chip routes over it on TopMetal2 alone and keeps clear of its wires.
puts "Writing the abstract"
write_abstract_lef -bloat_occupied_layers $out/scr_top.lef

# Write the netlist without fill cells and supply connections
puts "Writing the netlist"
write_verilog -remove_cells $::env(FILL_CELLS) $out/scr_top.v
