include = "signoff/scr_c.limits.toml"
design = "design_c.json"
patience = 4

[files]
synth = "build/synth_c/scr_top.synth.v"
def = "build/scr_c/final/scr_top.def"
gds = "build/scr_c/final/scr_top.gds"

# The kit's extra rules run on one core and are left out at a release over
# 10,000 cells, so the whole run keeps to the release deck.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The coefficient SRAM's bench model fails a run whose controls change
# between clock edges, as an asynchronous reset could make them
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

# Revision C's own line-store bench, beside the locked one
[[extra_bench]]
top = "scr_store_tb"
files = ["tb/scr_model.sv", "tests/store_schedule/scr_store_tb.sv"]
plusargs = ["+test=longest +period_ns=6.666", "+test=shortest +period_ns=6.666", "+test=fastest +period_ns=6.666",
            "+test=restart +period_ns=6.666", "+test=config +period_ns=6.666", "+test=reset +period_ns=6.666"]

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
reason = "the pin reaches only the two reset synchronizers: the logic's, asserted at once and released after two edges, and the coefficient SRAM controls', which samples it as data through two stages"
