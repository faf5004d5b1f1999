# Filler cells

# Fill the rows with filler cells alone, since decap cells break rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
