# Layout stage

set here [file dirname [file normalize [info script]]]
set input $::env(FLOW_INPUT)

# Read the libraries of every corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# Read the design
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_verilog $input
  link_design scr_top
}

# Read the constraints; once the tree is built, the port budgets count
# from the registers' mean clock arrival
proc read_constraints {} {
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_sdc $::env(FUNC_SDC)

  # Leave scan_en free in the layout, so that the shift paths get their hold
  # repair and scan_en its buffer tree; the sign-off modes hold it.
  unset_case_analysis [get_ports scan_en]

  # Leave test_mode free as well, so that the reset synchronizers' test
  # bypass is repaired against the bound from core_rst_n to every reset pin,
  # which sign-off's shift mode times and function mode does not.
  unset_case_analysis [get_ports test_mode]

  # Bound data slew in the layout only. A weak driver on a long net reads
  # far slower with sign-off's slow-corner extraction than the flow's
  # estimate shows, and its setup time grows with the slew.
  set_max_transition $::env(LAYOUT_MAX_SLEW) [current_design]
}
read_constraints

source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

# Run the steps
foreach step $::env(FLOW_STEPS) {
  puts "Step $step"
  source $here/$step.tcl
}

# Save the stage
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
puts "Saved $::env(FLOW_OUTPUT).odb"
