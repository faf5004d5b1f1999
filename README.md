# Sandstone-SCR

Sandstone-SCR is the eight-channel burst-locked subcarrier resampler and comb
filter of an NTSC/PAL decoder. Two lanes of four channels each take composite
video at 27 MS/s a channel, lock a subcarrier NCO to each channel's colour
burst, resample every channel onto its own 4fsc grid with an 8-tap, 64-phase
interpolator and separate Y from C with an adaptive line comb and a notch
fallback. The block also passes the 200-signal frame-store bus from north to
south and back through exactly two register stages each way. It is one flat
level in IHP SG13G2 at 150 MHz, built in three revisions: A and B, with 16
line-store and 4 coefficient SRAMs, differ in the position of the east
edge; C keeps each channel's line stores in one 1024x32 SRAM (8 + 4 SRAMs)
on a smaller outline.

![Revision A, release 4.1, routed](doc/scr_a_layout.png)
![Revision C, release 4.1, routed](doc/scr_c_layout.png)

Release 4.1 gives revisions A and B revision C's clock-tree step on
release 3.0's netlist, constraints, outlines, pins, floorplans, macros,
power grid and spare cells: `core_clk` register skew 0.138 ns (A) and
0.141 ns (B) against the specification's 0.15 ns, every SRAM lead inside
its window, and workload power of 65.7 and 67.3 mW against the new goals
of 68.5 and 69.5 mW. The flow's extraction now equals sign-off's at each
corner (`make correlate`), and the hand-off views carry each corner's own
parasitics. Revision C is laid out again on the shared scripts (0.133 ns,
68.2 mW). Whole sign-off runs with `--record` of A47, B48 and C46 gave
SIGNOFF PASS (29 passed each). Release 4.1 is commit 757fb50: from a clean checkout, `make signoff` gave
SIGNOFF PASS for A, B and C at the release bars (30 passed each), with the
clock reports meeting every target of all three revisions
([runs/release_4_1.rst](runs/release_4_1.rst)). The records of release 4.1
are in [runs/release_4_1_clock_trees.rst](runs/release_4_1_clock_trees.rst)
and the release notes in [doc/release_notes.rst](doc/release_notes.rst).
Release 4.0 is commit 5d1184e, release 3.0 commit c9247c1, release 2.0
commit bc1285e, release 1.1 commit 4ece6c4 and release 1.0 commit 930086b;
see "Building and testing" for rebuilding them.

## Targets and results

Figures come from the whole sign-off runs of release 4.1 with `--record`
of A47, B48 and C46 at commit d26920b, whose layouts the scripts of commit
c0a9997 built (d26920b removes only the pending rows). Slow corner
1.08 V, 125 C unless stated, with extracted parasitics, 5% OCV and the
specification's clock uncertainty; skew and SRAM leads come from the clock
report on those runs' parasitics. Records are in [runs/](runs/README.rst).

| Target | Specification | Revision A (run A47) | Revision B (run B48) | Revision C (run C46) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| Workload power at 150 MHz, typical corner | at most 68.5 mW (A), 69.5 mW (B), 70.4 mW (C) | 65.7 mW | 67.3 mW | 68.2 mW |
| `core_clk` setup, 150 MHz | slack >= 0 | +0.187 ns | +0.278 ns | +0.390 ns |
| `core_clk` hold, fast corner | slack >= 0 | +0.097 ns | +0.101 ns | +0.093 ns |
| Shift mode, 25 MHz | slack >= 0 | setup +0.766, hold +0.103 ns | setup +0.914, hold +0.105 ns | setup +1.615, hold +0.103 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.055 ns | met, port skew 0.062 ns | met, port skew 0.046 ns |
| SRAM clock lead | 1.00 to 1.30 ns; 1024x32 0.85 to 3.10 ns | 20 of 20, 1.031 to 1.198 ns | 20 of 20, 1.100 to 1.263 ns | 12 of 12, 1.135 to 1.568 ns |
| `core_clk` register skew | 0.15 ns | 0.138 ns | 0.141 ns | 0.133 ns |
| `fs_clk` register skew | 0.04 ns | 0.027 ns | 0.015 ns | 0.019 ns |
| Flow's skew and mean insertion delay against sign-off's | within 0.01 ns | equal (0.000 ns) | equal | equal |
| Sustained rate a channel | >= 27 MS/s | 32.4 MS/s (bench workload at 150 MHz) | 32.4 MS/s | 32.4 MS/s |
| Static IR drop a rail | <= 2.5% | 0.126% | 0.135% | 0.139% |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same | same |
| Outline (goals) | 2476.8 x 1769.04 um (A), 2303.4 x 1769.04 um (B), at most 4.30 mm2 (C) | met | met | 2444.64 x 1742.58 um, 4.260 mm2 |
| Pins | those of release 1.1 | 591 signal pins equal | 591 equal | 591, same edges and order |
| Utilization | 58% (A, C), about 65% (B) | 57.9% of the outline | 62.4% | 57.6% |
| Cells | | 40,458 synthesized, 55,724 placed | 56,027 placed | 43,008 synthesized, 57,337 placed |
| Flip-flops | | 9,826 and 48 spares | same netlist | 10,730 and 48 spares |
| SRAMs | 16 x 512x32 + 4 x 64x64 (A, B); 8 x 1024x32 + 4 x 64x64 (C) | 16 + 4 | 16 + 4 | 8 + 4 |
| DRC (sign-off deck), LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the RTL | proved | sign-off equiv and rtl; own proof EQUIVALENT | same | same |
| Coverage | 90% lines and branches | 100% and 100% | same RTL | 100% and 100% |
| Mutants caught | 85% all, 70% control | 93% and 85% | same RTL | 93% and 95%; line stores alone 97% and 90% |

## Status

Closed in release 4.1:

* The lock of release 4.1 (power goals of 68.5 mW for A and 69.5 mW for
  B) is copied in; the pending rows of the release 3.0 layouts' power were
  removed once A47 and B48 met the goals.
* The plan in the specification (Clock distribution, "Clock-tree step in
  revisions A and B"), reviewed by a reviewer with no part in it (design
  review X1 to X11, each with its fix and covering test or run).
* The `core_clk` register skew target of 0.15 ns, open since release 1.0
  in A and B: 0.138 ns (A47) and 0.141 ns (B48) on sign-off's parasitics,
  every SRAM lead inside its window, `fs_clk` at 0.027 and 0.015 ns.
* Workload power within the new goals: 65.7 mW (A) and 67.3 mW (B).
* The flow's extraction equals sign-off's: the ECO stage extracts each
  corner as sign-off does, and `make correlate` finds the flow's skew and
  mean insertion delay equal to sign-off's (0.000 ns) at both corners in
  A, B and C; it failed on the earlier extraction (slow mean -0.108 ns).
* Revision C laid out again on the shared scripts: 0.133 ns, 68.2 mW,
  SIGNOFF PASS with `--record` (C46).
* Hand-off views of all three revisions with per-corner parasitics that
  equal sign-off's, checked against sign-off's own slack of the same layout
  (at most 8.8 ps apart in A, 4.8 ps in B, 7.1 ps in C, limit 20 ps).
* `make signoff` and CI judge the clock targets of all three revisions.
* Release run: `make signoff` from a clean checkout of commit 757fb50 with
  an empty HOME, 91 min: SIGNOFF PASS for A, B and C at the release bars,
  the final DEF files equal to A47, B48 and C46, every own check and
  hand-off view passing, the clock reports meeting their targets
  ([runs/release_4_1.rst](runs/release_4_1.rst)).
* The kit's whole DRC deck, extra rules included, ran to its end on A47's
  and B48's GDS: no marker in the extra rules, and in the rule tables only
  the kit SRAMs' off-grid Metal1 pins and the density rules of a block
  without fill ([runs/kit_drc_a47_b48.rst](runs/kit_drc_a47_b48.rst)).
  C46's GDS was not run with the whole deck.

Open, with the reason:


* No metal fill (the kit's density rules are the chip's), as before.
* The late inner tree buffers of revision B alone may take a larger size
  (`CLOCK_NODE_UPSIZE`): in A and C the same sizing raised the skew to
  0.159 and 0.158 ns (A46, C45). The step is therefore tuned by revision,
  and a layout change can call for the setting to be judged again.

Sign-off has no open item, so there is no `signoff/pending`. CI
(`.ci/run`, which runs `make ci`) passed from a clean clone of commit
5ba5cc0 with an empty HOME in 2,874 s (48 min), building and checking the
three revisions with their clock reports judged; the commits after it
change only documents and records.

Known weaknesses:

* Sign-off's mutants run without the RTL assertions, and the kit's SRAM
  model shows read data at the read edge and takes an access at every
  edge, so a mutant that breaks the two-cycle read or accesses the macro
  on consecutive edges differs at no port with it. The line stores' own
  mutant draw (`signoff/scr_c_store.toml`) therefore uses a strict model
  of the 1024x32 (`tests/store_schedule/strict_1024x32.sv`), which shows
  the word inverted until the edge after the read and drops an access one
  edge after another; with it the draw catches 96.7% and 90% of control,
  `~command_busy` stuck at 1 included. Three survivors change nothing at
  the ports: `sram_second_q` never reset (the first command after reset
  is a read that loads it), `slot_q` never reset (it alters only a code
  bit read in the first circle, which no output uses) and the comb's
  `stage_load[4]` stuck at 1 (it changes `tdata` only between beats).
  Sign-off's own runs of C keep the kit's model.
* The line-store assertions start after the first reset of three cycles
  or more, since a run from random state fires them before any reset.
* With the kit's SRAM model, which sign-off's bench and gate-level runs
  of C use, the benches cannot see a bank that loads one edge early;
  `bank_load_after_two_edges` guards it there, and the strict model of
  the line stores' mutant draw shows it at the ports.
* The clock insertion delay grew by about 0.5 ns at the slow corner in
  release 3.0 (the registers' trunk delay that gives the SRAM lead), and
  by 0.08 ns (A) and 0.17 ns (B) more in release 4.1, where the step aims
  the registers at a late percentile (integration notes, "Clocks").
* Two mutants of the sign-off draw survive on the read-data gates of the
  SRAM wrappers of A and B (a read strobe stuck at 1): with the strobe
  held, the register loads on every clock, and the macro holds its output
  between reads, so no port differs.
* The weak bench of `make killer-mutants-weak` has every check of the
  killer removed; with only the monochrome run's check of C removed, the
  model comparison still catches all 10 mutants.
* The hand-off corner SPEFs keep resistance nominal at both corners, as
  sign-off's timing does, although the kit's maximum and minimum rules put
  it 17% higher and lower; only capacitance follows the corner (x1.12
  slow, x0.88 fast). The views carry full arcs on `scan_in`, `scan_out`
  and `core_rst_n`, which the chip must time with its own exceptions.
* The clock step balances the registers and leaves the spare flip-flops
  out: three of A47's 44 spares see `core_clk` up to 0.046 ns before the
  earliest register, and one of C46's 0.011 ns before it, which sign-off's
  clock skew figures (0.184 and 0.144 ns) count; B48's all lie within the
  registers' range. A metal-only change that uses one must time it with
  its own arrival.
* The ECO stage's changes of clock connectivity (pads, SRAM chains) are
  timed on estimates until the stage has routed them, so it pads only in
  its first pass; the skew that it leaves can still differ from its own
  figure before routing by up to 0.02 ns (runs A43 to C45).
* PAL lock returns slowly after a long loss of burst (over 22 lines after 17
  lines without burst in a trial of the testbench), since the loop runs on
  good bursts only; model and RTL agree, so the `monochrome` run uses NTSC.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) of A and of C with C's line-store bench, the mutants of
C's line stores alone, the store bench and its assertion checks, synthesis
of both netlists, the three revisions through the whole flow to GDS, the
floorplan checks, the early sign-off groups on the placements, the layout
groups of each revision with the outline and power goals, the equivalence
proofs of the layouts, the scan simulations, the pins against release 1.1,
the colour killer mutants (and their survival on a bench without the
killer's checks), the clock report of each revision judging its targets,
`make correlate` (the flow's clock trees against sign-off's parasitics),
the project's other checks and the hand-off views.
`make signoff` adds the whole sign-off of each revision at the release
bars (`signoff/scr_a.toml`, `signoff/scr_b.toml`, `signoff/scr_c.toml`),
one after the other, and the clock reports on their parasitics, which
must meet the targets of all three revisions; a release compares its
figures with `runs/signoff.csv`, which a run of its own with `--record`
writes.

Single stages are `make synth`, `make REV=a floorplan`, `place`, `cts`,
`groute`, `route`, `eco`, `final` and `handoff` (REV is `a`, `b` or `c`;
`make REV=c synth` makes C's netlist). `make timing-paths` writes a final
layout's setup paths by class, its worst paths and each SRAM's slacks and
lead. `tests/kit_drc/run.sh` runs the kit's whole DRC deck on a GDS,
outside CI.

Release 4.0 (commit 5d1184e) and earlier releases rebuild from their own
commits, for example `git worktree add ../release_4_0 5d1184e`, then
`make ci` or `make signoff` in that folder with a `build/` of its own
(release 3.0: commit c9247c1; 2.0: bc1285e; 1.1: 4ece6c4; 1.0: 930086b,
`make REV=a final`). The locked limits have since gained release 4.1's
power goals, so the sign-off command's lock check fails on earlier commits
today, and their A and B miss the new goals.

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
| `tests/` | Own checks: revision C's line-store bench and assertion checks, scan shift simulation, reset propagation, pins, TopMetal2, clocks, colour killer mutants, gate copies for the proof, hand-off comparison, the kit's DRC deck |
| `signoff/` | Sign-off configurations of each revision (and of C's line-store mutants) and the locked limits |
| `doc/` | Specification, interface, design review, integration notes, release notes |
| `runs/` | Table and records of the layout runs |
