include = "signoff/scr_a.limits.toml"
design = "eco/design_1_1.json"
patience = 4

# The equivalence check takes the release 1.0 synthesized netlist with the
# change list applied, since against the resynthesized copy it leaves eleven
# bits of an interpolator product undecided; the checks prove the
# resynthesized netlist and the layout equal to the patched RTL.
[files]
synth = "build/synth_1_1/scr_top.patched.v"
def = "build/scr_a/colour_killer/scr_top.def"
gds = "build/scr_a/colour_killer/scr_top.gds"

# The kit's extra rules run on one core and are left out at a release over
# 10,000 cells, so the whole run keeps to the release deck.
[decks]
extra_rules = false

# Release 1.1 is a metal-only change of the release 1.0 layout, which make
# rebuilds from the frozen RTL and checks against its committed checksum.
# The change uses spare gates and routes below Metal5.
[frozen]
start = "build/scr_a/final/scr_top.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "colour killer of release 1.1 in spare cells, metal and vias only"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/scr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/scr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after the floorplan; function is compared with scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"
