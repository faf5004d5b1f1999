# Synthesis of scr_top after a small change

# Take the netlist, constraints, thread count, the choices file to write, the
# one to follow ("-" for none) and the RTL files from the words
lassign $argv netlist sdc threads choices_out choices_in
set rtl_files [lrange $argv 5 end]
set reports [file dirname $netlist]
set_thread_count $threads

# Read the layout's views at the slow corner, standard cells first for the
# units
foreach lib $env(LIBS_SLOW) {
  read_liberty $lib
}
read_lef $env(TECH_LEF) $env(CELL_LEF) {*}$env(SRAM_LEFS)

# The same cells and register rules as the synthesis of the frozen RTL
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top scr_top $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Build the operators as the earlier run built them, where they are the
# same, so that the new netlist can be proved against the old layout
if {$choices_in eq "-"} {
  synthesize
} else {
  synthesize -like $choices_in
}
report_choices > $choices_out
report_results > $reports/[file rootname [file tail $netlist]]_results.txt
report_cell_usage > $reports/[file rootname [file tail $netlist]]_cells.txt
write_netlist $netlist
