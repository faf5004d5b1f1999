# Revision C, with mutants drawn from its line stores and the units that hold them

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

# A strict model of the line-store SRAM, so that a mutant that breaks the
# two-cycle read or accesses the macro on consecutive edges differs at the
# ports, where the assertions that see it are left out of the mutant runs
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tests/store_schedule/strict_1024x32.sv"]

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

# Units of release 3.0, whose mutants signoff/scr_c.toml draws. A kept
# module keeps every instance below it, so scr_lane and scr_comb, which hold
# the line stores, are drawn from here too, as is the top, which cannot be
# kept. The coefficient SRAM wrapper lies inside the kept interpolator.

[[mutants.keep]]
module = "scr_burst_pll"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"

[[mutants.keep]]
module = "scr_clock_gate"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"

[[mutants.keep]]
module = "scr_fsb_pipe"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"

[[mutants.keep]]
module = "scr_interp"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"

[[mutants.keep]]
module = "scr_lane_input"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"

[[mutants.keep]]
module = "scr_lane_output"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"

[[mutants.keep]]
module = "scr_regs"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"

[[mutants.keep]]
module = "scr_reset_sync"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"

[[mutants.keep]]
module = "scr_sch_monitor"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"

[[mutants.keep]]
module = "scr_sync"
reason = "unchanged from release 3.0; its mutants are drawn in signoff/scr_c.toml"
