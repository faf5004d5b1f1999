# Macro placement

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)

proc macros_of {cell pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# Place a macro with the lower left of its box at x y. The line-store rows
# reach the die edges outside the core, where place_macro refuses them.
proc place_exact {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

if {$::env(REV) eq "c"} {
  # Revision C: one 1024x32 store a channel, lane 1's four along the south
  # edge and lane 0's along the north edge, two channels each side of the
  # spine; the coefficient macros centred in their lane bands
  set top [expr {$::env(DIE_HEIGHT) - 336.46}]
  set store_rows [list [list 0.0 MX 1] [list $top R0 0]]
  set store_x {2 60.0 0 496.64 1 1307.84 3 1744.48}
  foreach row $store_rows {
    lassign $row y orientation lane
    foreach {channel x} $store_x {
      set stores [macros_of $::env(LINE_STORE_CELL) "*u_lane${lane}.*line_store${channel}.*"]
      if {[llength $stores] != 1} {
        error "lane $lane channel $channel has [llength $stores] line-store macros"
      }
      place_exact [lindex $stores 0] $x $y $orientation
    }
  }
  set coefficient_rows {
    1 {{468.72 MX} {672.84 R0}}
    0 {{1005.48 MX} {1209.6 R0}}
  }
} else {
  # Line-store rows, south to north: lower edge, orientation, lane, channel
  # west of the spine and channel east of it. The two centre rows stand back
  # to back about y = 884.56 with a gap between them, since the macros' NWell
  # and Metal2 reach their top edge and abutting copies break the kit's NW.b1
  # and M2.b rules.
  set middle 884.56
  set gap $::env(CENTRE_ROW_GAP)
  set store_rows [list \
    [list 0.0 MX 1 0 1] \
    [list [expr {$middle - $gap / 2 - 191.34}] R0 1 2 3] \
    [list [expr {$middle + $gap / 2}] MX 0 2 3] \
    [list 1577.70 R0 0 0 1]]

  # Each channel's first store stands next to the spine, its second outside
  set store_x {west {496.64 60.0} east {1320.0 1756.64}}

  foreach row $store_rows {
    lassign $row y orientation lane west east
    foreach side {west east} channel [list $west $east] {
      set stores [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist "*u_lane${lane}.*line_store${channel}*"]
      if {[llength $stores] != 2} {
        error "lane $lane channel $channel has [llength $stores] line-store macros"
      }
      foreach name $stores x [dict get $store_x $side] {
        place_exact $name $x $y $orientation
      }
    }
  }

  # Coefficient macros face each other across the interpolator in the west
  # half of each lane band: lower edge and orientation of each
  set coefficient_rows {
    1 {{302.4 MX} {506.52 R0}}
    0 {{1179.36 MX} {1383.48 R0}}
  }
}

foreach {lane places} $coefficient_rows {
  set tables [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist "*u_lane${lane}.*u_interp*"]
  if {[llength $tables] != 2} {
    error "lane $lane has [llength $tables] coefficient macros"
  }
  foreach name $tables place $places {
    lassign $place y orientation
    place_exact $name 60.0 $y $orientation
  }
}

# Keep cells out of the halo round every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo
