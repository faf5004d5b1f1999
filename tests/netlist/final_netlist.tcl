# Netlist of a final layout

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Fill cells carry no logic
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"
