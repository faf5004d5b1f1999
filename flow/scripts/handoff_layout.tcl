# Hand-off views of the layout

read_db $::env(HANDOFF_INPUT)

# Block every layer that the block uses over its whole outline, so that the
# chip routes over it on TopMetal2 alone and keeps clear of its wires.
puts "Writing the abstract"
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WRITTEN_LEF)

# Write the netlist without fill cells and supply connections
puts "Writing the netlist"
write_verilog -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_DIR)/scr_top.v
