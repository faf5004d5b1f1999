# GDS of the final layout

import os

import pya

# Read the routed DEF with the platform's layer map, leaving every cell and
# macro as a name to be filled from the layouts below
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False

# The layer map is named relative to the technology file
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.environ["KLAYOUT_TECH"]), config.map_file)

layout = pya.Layout()
print(f"Reading {os.environ['GDS_DEF']}")
layout.read(os.environ["GDS_DEF"], options)

# Fill the cells and macros from their layouts
for path in os.environ["CELL_GDS"].split():
    print(f"Reading {path}")
    layout.read(path)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit(f"No layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

layout.write(os.environ["GDS_OUT"])
print(f"Wrote {os.environ['GDS_OUT']}")
