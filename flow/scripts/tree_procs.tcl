# Clock tree queries of the tree pad and tree trim steps

source $here/clock_procs.tcl

# Sizes of the tree cells: pads, leaves (buffers that drive registers
# alone) and the buffers that drive other tree cells
set pad_masters [lmap cell $::env(CLOCK_PAD_BUFFERS) {[ord::get_db] findMaster $cell}]
set leaf_masters [lmap cell $::env(CLOCK_LEAF_BUFFERS) {[ord::get_db] findMaster $cell}]
set node_masters [lmap cell $::env(CLOCK_NODE_BUFFERS) {[ord::get_db] findMaster $cell}]
set leaf_slew $::env(CLOCK_LEAF_MAX_SLEW)

# Clock input and output of a tree cell, a buffer or a clock gate
proc cell_input {inst} {
  expr {[string match *gcp* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}
proc cell_output {inst} {
  expr {[string match *gcp* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm X]}
}

# Arrival at a pin of the clock being balanced, at the slow corner, midway
# between early and late
proc tree_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $::tree_clock] $text -> early late]} {
    error "no $::tree_clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Tree cells and register clock pins on a net
proc tree_cells_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match *gcp* $master])} {
      lappend found $inst
    }
  }
  return $found
}
proc registers_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *dfr* [[$inst getMaster] getName]]
        && ![string match spare_* [$inst getName]]} {
      lappend found [get_pins "[$inst getName]/CLK"]
    }
  }
  return $found
}

# Worst clock slew at the loads of a tree cell
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}

# Roots of the core_clk tap trees: the tree cells on each tap net and on
# the nets of its clones
proc core_clk_roots {} {
  set roots {}
  foreach name [dict keys $::taps] {
    lappend roots {*}[tree_cells_on [dict get $::taps $name]]
    foreach clone [tap_clones $name] {
      lappend roots {*}[tree_cells_on [[$clone findITerm X] getNet]]
    }
  }
  return $roots
}
