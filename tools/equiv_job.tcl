# Equivalence job of a final netlist

lassign $argv job libraries clocks constants threads reference

# The golden design is the RTL's reference with its box list, or a netlist
if {$reference eq ""} {
  set designs "  - \['reference/scr_top.ref.v', 'reference/scr_top.ref.v.boxes'\]
  - \['netlist/scr_top.v', 'reference/scr_top.ref.v.boxes'\]"
} else {
  set designs "  - \['$reference'\]
  - \['netlist/scr_top.v'\]"
}

# Quote each word of a list
proc quoted {words} {
  join [lmap word $words {format '%s' $word}] {, }
}

# The control rule is off because the block has two clocks, so glitches
# on clocks and resets and the crossings between them stay unchecked.
set held [join [lmap {name value} $constants {format "%s: %s" $name $value}] {, }]
set stream [open $job w]
puts $stream "input_paths:
$designs
verilog_design1_top: 'scr_top'
verilog_design2_top: 'scr_top'
liberty_files: \[[quoted $libraries]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \[[quoted $clocks]\]
control_rule: off
constants: {$held}
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: 1800"
close $stream
puts "Wrote $job"
