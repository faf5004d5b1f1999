# Pin placement

set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Place pins evenly along a stretch of one edge
proc place_row {names edge from to} {
  global width height
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set layer [expr {$edge in {west east} ? "Metal3" : "Metal2"}]
  foreach name $names {
    set along [expr {$from + $step / 2.0}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set from [expr {$from + $step}]
  }
}

# Interleave two lists of equal length
proc interleave {first second} {
  set joined {}
  foreach a $first b $second {
    lappend joined $a $b
  }
  return $joined
}

# Lane bands of the floorplan, with a margin to their rows, the stretch
# between the lanes and the spine's stretch of the north and south edges.
# Revision C keeps every pin's edge, layer and order, and spreads each
# group over its own floorplan's band, 30.36 um inside the macro rows.
if {$::env(REV) eq "c"} {
  set lane_band {1 {366.82 826.29} 0 {916.29 1375.76}}
  set between_lanes {841.29 901.29}
  set spine_pins {965.56 1255.56}
} else {
  set lane_band {1 {221.7 662.82} 0 {1106.22 1547.34}}
  set between_lanes {854.52 914.52}
  set spine_pins {1005.0 1295.0}
}

# West edge: each lane's input stream and half of the core_clk scan chains
# in its band
set lane_scan {1 {0 1 2 3 4 5 6 7} 0 {8 9 10 11 12 13 14}}
foreach lane {1 0} {
  set names [port_names "s${lane}_axis_*"]
  foreach chain [dict get $lane_scan $lane] {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lassign [dict get $lane_band $lane] from to
  place_row $names west $from $to
}

# West edge between the lanes: the clock, reset and test pins and chain 15
place_row {scan_en test_mode core_rst_n core_clk {scan_in[15]} {scan_out[15]}} west {*}$between_lanes

# East edge: each lane's output stream in its band
foreach lane {1 0} {
  lassign [dict get $lane_band $lane] from to
  place_row [port_names "m${lane}_axis_*"] east $from $to
}

# North and south edges, in the spine: the frame-store bus, with fs_clk in
# the middle of the north side
set north [interleave [port_names fsb_n2s_in*] [port_names fsb_s2n_out*]]
set north [linsert $north 100 fs_clk]
place_row $north north {*}$spine_pins
place_row [interleave [port_names fsb_s2n_in*] [port_names fsb_n2s_out*]] south {*}$spine_pins
