# Synthesis of scr_top

# Take the netlist, constraints, thread count and RTL files from the words
lassign $argv netlist sdc threads
set rtl_files [lrange $argv 3 end]
set reports [file dirname $netlist]
set_thread_count $threads

# Read the layout's views at the slow corner, standard cells first for the
# units
foreach lib $env(LIBS_SLOW) {
  read_liberty $lib
}
read_lef $env(TECH_LEF) $env(CELL_LEF) {*}$env(SRAM_LEFS)

# Leave scan flip-flops, clock gates, delay cells and tristates to layout
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}

# Keep every register of the RTL under its own name and polarity, so that
# the logic checks can pair the netlist's registers with the RTL's
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL and the function-mode constraints
read_rtl -top scr_top $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Synthesize and report
synthesize
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_memories > $reports/synth_memories.txt
write_netlist $netlist
