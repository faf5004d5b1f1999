# Hand-off views of the layout

read_db $::env(HANDOFF_INPUT)

# Take the resistance of each cut from the kit's technology LEF, as
# sign-off does. The flow's RC settings leave the platform's estimate in the
# database, 2 ohms on Via1 to Via4 against the kit's 20.
set stream [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    puts [format "%s: %.2f ohms a cut, the database had %.2f" $layer $ohms [$tech_layer getResistance]]
    $tech_layer setResistance $ohms
  }
}
close $stream

# Extract the routed nets with the platform's rules, whose one model is the
# nominal corner
puts "Extracting parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(HANDOFF_NOMINAL_SPEF)

# Block every layer that the block uses over its whole outline, so that the
# chip routes over it on TopMetal2 alone and keeps clear of its wires.
puts "Writing the abstract"
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WRITTEN_LEF)

# Write the netlist without fill cells and supply connections
puts "Writing the netlist"
write_verilog -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_DIR)/scr_top.v
