# Die, rows and tracks

set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)

# Rows span the die but for one row at the north and south edges. The
# macro rows still touch those edges, while the outermost supply rails and
# their via stacks stay inside the outline.
set margin $::env(CORE_MARGIN_Y)
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $margin $width [expr {$height - $margin}]] -site CoreSite

# Put tracks of every signal layer on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $::env(TRACK_PITCH_X) -y_pitch $::env(TRACK_PITCH_Y) -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $::env(SIGNAL_LAYERS)
