# Sandstone-SCR

Sandstone-SCR is the eight-channel burst-locked subcarrier resampler and comb
filter of an NTSC/PAL decoder. Two lanes of four channels each take composite
video at 27 MS/s a channel, lock a subcarrier NCO to each channel's colour
burst, resample every channel onto its own 4fsc grid with an 8-tap, 64-phase
interpolator and separate Y from C with an adaptive line comb and a notch
fallback. The block also passes the 200-signal frame-store bus from north to
south and back through exactly two register stages each way. It is one flat
level in IHP SG13G2 at 150 MHz, with 16 line-store and 4 coefficient SRAMs,
built in two revisions that differ in the position of the east edge.

![Revision A, release 3.0, routed](doc/scr_a_layout.png)

Release 3.0 is the 150 MHz speed grade of both revisions: the RTL,
function, pins, outline, scan chains, spare cells and power measures of
release 2.0, with `core_clk` at 6.666 ns. Synthesis maps the unchanged RTL
for the shorter period, each SRAM's clock leads its read-data registers by
1.00 to 1.30 ns from a clock trunk of its own, and the ECO stage repairs
setup on the extracted routes (the specification's "Timing budgets" and
"Clock distribution"). The part also serves 125 MHz chips.
Release 3.0 is commit c9247c1: both revisions give SIGNOFF PASS at the
sign-off command's release bars from a clean checkout (29 passed each,
record 16 of 16), with the locked testbench and the power goals met, and
the layouts rebuilt equal to the recorded runs A34 and B34
([runs/release_3_0.rst](runs/release_3_0.rst)). The one target still
missed is the plan's `core_clk` register skew (see Status).
The worst paths of both revisions, before and after, are in
[runs/release_3_0_timing.rst](runs/release_3_0_timing.rst) and
[runs/release_2_0_at_150mhz.rst](runs/release_2_0_at_150mhz.rst); release
notes are in [doc/release_notes.rst](doc/release_notes.rst). Release 2.0
is commit bc1285e, release 1.1 commit 4ece6c4 and release 1.0 commit
930086b; see "Building and testing" for rebuilding them.

## Targets and results

Figures come from the whole sign-off runs of release 3.0 with `--record`,
A34 and B34, at commit 23de79a, slow corner 1.08 V, 125 C unless
stated, with extracted parasitics, 5% OCV and the specification's clock
uncertainty; skew and SRAM leads come from the clock report on those runs'
parasitics. Release 2.0's figures at 125 MHz (runs A27 and B17) stand in
brackets. Records are in [runs/](runs/README.rst).

| Target | Specification | Revision A (run A34) | Revision B (run B34) |
|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| Workload power at 150 MHz, typical corner | at most 70.4 mW (A), 71.4 mW (B) | 69.2 mW (58.7 at 125 MHz) | 70.3 mW (59.6 at 125 MHz) |
| `core_clk` setup, 150 MHz | slack >= 0 | +0.187 ns (+0.837 at 125 MHz) | +0.216 ns (+0.702 at 125 MHz) |
| `core_clk` hold, fast corner | slack >= 0 | +0.068 ns (+0.070) | +0.072 ns (+0.076) |
| Shift mode, 25 MHz | slack >= 0 | setup +1.242, hold +0.108 ns | setup +1.300, hold +0.095 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.072 ns | met, port skew 0.075 ns |
| SRAM clock lead | 1.00 to 1.30 ns (plan) | 20 of 20, 1.024 to 1.213 ns | 20 of 20, 1.048 to 1.208 ns |
| `core_clk` register skew | 0.15 ns (plan) | 0.197 ns, missed (0.178) | 0.189 ns, missed (0.215) |
| `fs_clk` register skew | 0.04 ns (plan) | 0.024 ns (0.078) | 0.019 ns (0.018) |
| Sustained rate a channel | >= 27 MS/s | 32.4 MS/s (bench workload at 150 MHz) | 32.4 MS/s |
| Static IR drop a rail | <= 2.5% | 0.131% | 0.138% |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same |
| Outline (goals) | 2476.8 x 1769.04 um (A), 2303.4 x 1769.04 um (B) | met | met |
| Pins | those of release 1.1 | 591 signal pins equal | 591 equal |
| Utilization | 58% (A), about 65% (B) | 58.6% of the outline | 63.0% |
| Cells | | 40,458 synthesized, 55,393 placed | 55,537 placed |
| Flip-flops | | 9,826 and 48 spares; 296 clock gates and 123 copies | same netlist; 148 copies |
| SRAMs | 16 x 512x32, 4 x 64x64 | 16 + 4 | 16 + 4 |
| DRC (sign-off deck), LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the RTL | proved | sign-off equiv and rtl; own proof EQUIVALENT, with the clock gate copies merged back | same |
| Coverage | 90% lines and branches | 100% and 100% | same RTL |
| Mutants caught | 85% all, 70% control | 93% and 85% | same RTL |

## Status

Closed in release 3.0:

* The lock of release 3.0 (6.666 ns, power goals 70.4 and 71.4 mW) is
  copied in; every bench run takes `+period_ns=6.666`, so bench, channel
  rate and power are the workload's at 150 MHz.
* The timing plan: the release 2.0 layouts timed at 6.666 ns by class with
  their 20 worst paths ([runs/release_2_0_at_150mhz.rst](runs/release_2_0_at_150mhz.rst),
  `make timing-paths`), the 6.666 ns budget table and the SRAM lead window
  derived from both sides of the macro in the specification, reviewed by a
  reviewer with no part in it (design review V1 to V8).
* Setup and hold at 150 MHz in both revisions with no RTL change: the
  unchanged RTL synthesized for 6.666 ns, a macro clock trunk that leads
  every SRAM by 1.00 to 1.30 ns, setup repair on the extracted routes and a
  1.0 ns slew bound in the layout (runs A28 to A34, B28 to B34 in
  [runs/release_3_0_timing.rst](runs/release_3_0_timing.rst)).
* The power goals at 150 MHz, with the bench at 32.4 MS/s a channel.
* Every SRAM clock within the lead window in both revisions (release 2.0:
  two leads of B outside its window).
* The cause of `fs_clk`'s 0.078 ns spread in release 2.0: the tree builder
  built it with the `core_clk` buffer list and skew bound, which gave A
  `buf_4` leaves. `fs_clk` now gets a tree of its own and spreads over
  0.024 ns (A) and 0.019 ns (B).
* Whole sign-off of A34 and B34 with `--record` (both SIGNOFF PASS), then
  `make signoff` from a clean checkout of commit c9247c1 with an empty HOME:
  both SIGNOFF PASS at the release bars (29 passed each, record 16 of 16;
  the lock check, N/A outside the project folder there, passed in the
  record runs), the layouts equal to A34 and B34, every own check and the
  hand-off views passing, in 87 min
  ([runs/release_3_0.rst](runs/release_3_0.rst)).
* Pins, scan chains, spare cells and TopMetal2 as in release 2.0 (`make
  pins-1.1`, `make tm2`), own equivalence proofs of both layouts, hand-off
  views rebuilt and compared with release 2.0's (integration notes, "What
  changes for the chip in release 3.0").

* The kit's whole DRC deck on A34 ran to its end, extra rules included:
  only the kit SRAMs' off-grid Metal1 pins and the global density rules,
  and no marker in the extra rules; on B34 the rule tables and density
  deck ran to their end with the same kinds of marker
  ([runs/kit_drc_a34_b34.rst](runs/kit_drc_a34_b34.rst)).

Open, with the reason:

* The `core_clk` register skew target of 0.15 ns is missed: 0.197 ns in A34
  and 0.189 ns in B34. Its cause was traced (the taps' mean arrivals
  differ by up to 0.094 ns, and the tree builder balances the count of
  levels in each tap, not their delay), and seven attempts are recorded in
  [runs/release_3_0_timing.rst](runs/release_3_0_timing.rst). The one
  measure that brought B under the target (no `buf_4` in the tree, 0.126
  ns) costs 2.2 to 2.7 mW and breaks both power goals; none brought both
  revisions under it. Skew is not a sign-off limit, and setup, hold and
  port skew pass.
* The kit's extra rules (`sg13g2_maximal`) were not run to their end on
  B34: they take about three hours, and the run was stopped before the
  release closed. They found no marker on A34 and on release 2.0's B17.
* No metal fill (the kit's density rules are the chip's), as before.

Sign-off has no open item, so there is no `signoff/pending`. The misses
above are the project's own figures, which no sign-off check judges.
CI (`.ci/run`, which runs `make ci` with the function checks beside the
layout build) passed from a clean clone of commit 61de638 with an empty
HOME in 2,158 s (36 min), with the same release 3.0 DEF files; its lock
check was N/A there, since the clone stood outside the project folder.

Known weaknesses:

* The clock insertion delay grew by about 0.5 ns at the slow corner (the
  registers' trunk delay that gives the SRAM lead), so a chip balanced to
  release 2.0 must move its `core_clk` arrival at the block (integration
  notes, "Clocks").
* Two mutants of the sign-off draw survive on the read-data gates of the
  SRAM wrappers (a read strobe stuck at 1): with the strobe held, the
  register loads on every clock, and the macro holds its output between
  reads, so no port differs.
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
`make timing-paths` writes a final layout's setup paths by class, its worst
paths and each SRAM's slacks and lead. `tests/kit_drc/run.sh` runs the
kit's whole DRC deck on a GDS, outside CI.

Releases 1.0, 1.1 and 2.0 rebuild from their own commits, for example
`git worktree add ../release_2_0 bc1285e`, then `make ci` or `make signoff`
in that folder with a `build/` of its own (release 1.1: commit 4ece6c4;
release 1.0: commit 930086b, `make REV=a final`). Their sign-off used the
limits of their time, with `core_clk` at 125 MHz: the locked limits and
testbench have since moved to release 3.0's period and power goals, so the
sign-off command's lock check fails on those commits today. Head's
configurations, build and CI serve release 3.0.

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
