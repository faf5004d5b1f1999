# Sandstone-SCR

Sandstone-SCR is the eight-channel burst-locked subcarrier resampler and comb
filter of an NTSC/PAL decoder. Two lanes of four channels each take composite
video at 27 MS/s a channel, lock a subcarrier NCO to each channel's colour
burst, resample every channel onto its own 4fsc grid with an 8-tap, 64-phase
interpolator and separate Y from C with an adaptive line comb and a notch
fallback. The block also passes the 200-signal frame-store bus from north to
south and back through exactly two register stages each way. It is one flat
level in IHP SG13G2 at 125 MHz, with 16 line-store and 4 coefficient SRAMs,
built in two revisions that differ in the position of the east edge.

![Revision A, release 2.0, routed](doc/scr_a_layout.png)

Release 2.0 is a full-layer re-spin of both revisions. The colour killer of
release 1.1 (a video beat without burst lock leaves with C = 0) is in the
RTL, and clock gates on the register banks that the workload clocks while
their data stay still, with a clock tree changed for skew, take the
workload power about 21% below release 1.1 (the specification's "Workload
power"). Pins, outline, scan chains and spare cells are those of release
1.1. Release 2.0 is commit bc1285e: both revisions give SIGNOFF PASS at the
sign-off command's release bars from a clean checkout, with the locked
testbench and the power goals met
([runs/release_2_0.rst](runs/release_2_0.rst), release notes in
[doc/release_notes.rst](doc/release_notes.rst)). Release 1.1 is commit
4ece6c4 and release 1.0 is commit 930086b; see "Building and testing" for
rebuilding them.

## Targets and results

Figures come from the whole sign-off runs of release 2.0 with `--record`,
A27 and B17, at commit b5dd1be, slow corner 1.08 V, 125 C unless
stated, with extracted parasitics, 5% OCV and the specification's clock
uncertainty; skew and SRAM leads come from the clock report on those runs'
parasitics. Release 1.1's figures (runs A18 and B13) stand in brackets.
Records are in [runs/](runs/README.rst).

| Target | Specification | Revision A (run A27) | Revision B (run B17) |
|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |
| Workload power, typical corner | at most 66.3 mW (A), 67.4 mW (B) | 58.7 mW (73.7) | 59.6 mW (74.9) |
| `core_clk` setup, 125 MHz | slack >= 0 | +0.837 ns (+0.733) | +0.702 ns (+0.732) |
| `core_clk` hold, fast corner | slack >= 0 | +0.070 ns (+0.082) | +0.076 ns (+0.081) |
| Shift mode, 25 MHz | slack >= 0 | setup +2.234, hold +0.070 ns | setup +1.621, hold +0.076 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.069 ns | met, port skew 0.077 ns |
| `core_clk` register skew | 0.15 ns (plan) | 0.178 ns, missed (0.240) | 0.215 ns, missed (0.168) |
| SRAM clock lead | 0.30 to 0.50 ns | 20 of 20 | 18 of 20 |
| Sustained rate a channel | >= 27 MS/s | 27.0 MS/s (bench workload) | 27.0 MS/s |
| Static IR drop a rail | <= 2.5% | 0.077% | 0.104% |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same |
| Outline (goals) | 2476.8 x 1769.04 um (A), 2303.4 x 1769.04 um (B) | met | met |
| Pins | those of release 1.1 | 591 signal pins equal | 591 equal |
| Utilization | 58% (A), about 65% (B) | 58.4% of the outline | 62.8% |
| Cells | | 40,013 synthesized, 54,170 placed | 54,367 placed |
| Flip-flops | | 9,826 and 48 spares; 296 clock gates and 135 copies | same netlist; 141 copies |
| SRAMs | 16 x 512x32, 4 x 64x64 | 16 + 4 | 16 + 4 |
| DRC (sign-off deck), LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the RTL | proved | sign-off equiv and rtl; own proof EQUIVALENT, with the 135 clock gate copies merged back | sign-off equiv and rtl; own proof EQUIVALENT |
| Coverage | 90% lines and branches | 100% and 100% | same RTL |
| Mutants caught | 85% all, 70% control | 93% and 85% | same RTL |

## Status

Closed in release 2.0:

* The colour killer in `rtl/scr_lane_output.sv`; the locked testbench and
  model with the `monochrome` run pass (lock 3 of 3, design 14 of 14, bench
  13 of 13).
* The power plan: release 1.1's power broken down by kind, unit, domain
  and clock-network part (`flow/scripts/power_breakdown.py`), the measures
  with their reasons in the specification ("Workload power") and its change
  history, reviewed before the build (design review U1 to U11).
* The power measures in the RTL (clock gates on the banks clocked while
  still, on their load conditions, with `scan_en` as test enable) and in the
  clock tree (gate copies by tap group, `buf_4` leaves). Both revisions meet
  their power goal by a wide margin, and `signoff/pending` is gone.
* SRAM clock leads: every SRAM without a tree net near its aim gets a branch
  of its own; 20 of 20 leads within 0.30 to 0.50 ns in A27; 18 of 20 in B17, whose two others (line stores 2 and 3 of lane 0) lead by 0.51 and 0.64 ns, early rather than late.
* Pins, scan chains and spare cells as in release 1.1 (`make pins-1.1`).
* Whole sign-off of A27 and B17 with `--record` (A27: every group passed
  but goals, which failed only on the pending row of the power goal it
  met, removed before B17's run; B17: SIGNOFF PASS), then `make signoff`
  from a clean checkout of commit bc1285e with an empty HOME: both SIGNOFF
  PASS at the release bars (30 passed each, record 16 of 16), the layouts
  equal to A27 and B17, every own check and the hand-off views passing, in
  1 h 27 min ([runs/release_2_0.rst](runs/release_2_0.rst)). A first release
  run of commit 482ceef stopped in CI's layout groups, which lacked the
  power group that the power goal reads.
* Own equivalence proofs of both layouts against the RTL, with the clock
  gate copies merged back (`make equiv`: EQUIVALENT), and the merge seen to
  refuse a copy with another enable (`make equiv-merge-bad`).
* Hand-off views rebuilt from the release 2.0 layouts with their checks, and
  compared with release 1.1's (pins identical; the timing model's changes
  in [doc/integration.rst](doc/integration.rst)).
* The kit's whole DRC deck, extra rules included, ran to its end on the
  release 2.0 GDS of both revisions: no marker but the kit SRAMs' off-grid
  Metal1 pins and the global density rules
  ([runs/kit_drc_a27_b17.rst](runs/kit_drc_a27_b17.rst)).
* The NW.b1 markers of sign-off's wells table: their cause is in
  [runs/nwell_centre_rows.rst](runs/nwell_centre_rows.rst) (the centre-row
  macros' array wells, cut from their taps in the layout that the table
  reads, not a fault of the block).
* The colour killer mutants run on the RTL (10 of 10 caught) and are seen
  to survive on a bench without the killer's checks (`make
  killer-mutants-weak`).

Open, with the reason:

* The `core_clk` register skew target of 0.15 ns is missed: 0.178 ns in A27 (release 1.1: 0.240) and 0.215 ns in B17 (0.168), at the slow corner with sign-off's parasitics.
  Gate copies by tap group, the tree builder's skew bound, leaf resizing on
  the extracted routes and the layout tool's routed tree repair were tried
  ([runs/release_2_0_power.rst](runs/release_2_0_power.rst)); the spread
  comes from about 1% of the registers, under clock gates whose trees the
  tree builder balances against their tap's free branches only coarsely.
* `fs_clk`, which has no skew target, spreads over 0.078 ns in A27 against
  0.020 ns in release 1.0; sign-off's port skew and `fs_clk` budgets pass.
* No metal fill (the kit's density rules are the chip's), as in release
  1.0, so the kit's deck reports the global density rules.

Sign-off has no open item, so there is no `signoff/pending`. The misses
above are the project's own figures, which no sign-off check judges. CI
(`.ci/run`, which runs `make ci` with the function checks beside the layout
build) passed from a clean clone of commit c65ae91 with an empty HOME in
1,949 s (32 min), with the same release 2.0 DEF files; its lock check was
N/A there, since the clone stood outside the project folder.

Known weaknesses:

* Two mutants of the sign-off draw survive on the read-data gates of the
  SRAM wrappers (a read strobe stuck at 1): with the strobe held, the
  register loads on every clock, which is the release 1.1 behaviour, and the
  macro holds its output between reads, so no port differs. With the other
  survivors (the same kinds as in release 1.1) the draw gives 28 of 30 and
  17 of 20.
* The weak bench of `make killer-mutants-weak` has every check of the
  killer removed; with only the monochrome run's check of C removed, the
  model comparison still catches all 10 mutants.
* The hand-off corner SPEFs scale resistance as well as capacitance, so the
  slow views are a little slower and the fast views faster than sign-off's
  timing; the views carry full arcs on `scan_in`, `scan_out` and
  `core_rst_n`, which the chip must time with its own exceptions.
* PAL lock returns slowly after a long loss of burst (over 22 lines after 17
  lines without burst in a trial of the testbench), since the loop runs on
  good bursts only; model and RTL agree, so the `monochrome` run uses NTSC.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage), synthesis, both revisions through the whole flow to
GDS, the floorplan check, the early sign-off groups on the placement, the
layout groups of both revisions with the outline and power goals, the
equivalence proofs of both layouts, the scan simulation, the pins against
release 1.1, the colour killer mutants (and their survival on a bench
without the killer's checks), the project's other checks and the hand-off
views. `make signoff` adds the whole sign-off of each revision at the
release bars (`signoff/scr_a.toml`, `signoff/scr_b.toml`), one after the
other, and the clock reports; a release compares its figures with
`runs/signoff.csv`, which a run of its own with `--record` writes.

Single stages are `make synth`, `make REV=a floorplan`, `place`, `cts`,
`groute`, `route`, `eco`, `final` and `handoff` (REV is `a` or `b`).
`tests/kit_drc/run.sh` runs the kit's whole DRC deck on a GDS, outside CI.

Releases 1.0 and 1.1 rebuild from their own commits, for example
`git worktree add ../release_1_1 4ece6c4`, then `make ci` or `make signoff`
in that folder with a `build/` of its own (release 1.0: commit 930086b,
`make REV=a final`). Their sign-off used the limits of their time: the
locked limits and testbench have since gained the power goals and the
testbench of release 1.1, so the sign-off command's lock check fails on
those commits today.

The project needs the installed `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT`. Build
output goes to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `scr_top` |
| `tb/` | Reference model and self-checking testbench (locked) |
| `flow/` | Constraints by mode, layout settings and one script a stage |
| `tools/` | Tool commands, synthesis script and versions |
| `tests/` | Own checks: scan shift simulation, reset propagation, pins, TopMetal2, clocks, colour killer mutants, gate copies for the proof, hand-off comparison, the kit's DRC deck |
| `signoff/` | Sign-off configurations of each revision and the locked limits |
| `doc/` | Specification, interface, design review, integration notes, release notes |
| `runs/` | Table and records of the layout runs |
