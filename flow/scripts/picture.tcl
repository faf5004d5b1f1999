# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Keep the picture small enough to commit: 3 um a pixel
save_image -resolution 3 $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"
