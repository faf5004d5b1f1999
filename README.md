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

![Revision A, release 3.0, routed](doc/scr_a_layout.png)
![Revision C, release 4.0, routed](doc/scr_c_layout.png)

Release 4.0 adds revision C: revision A's function, ports, clocks, modes,
latency and timing targets on 2444.64 x 1742.58 um (4.260 mm2, 2.8% less
than A), with a two-cycle read of the 1024x32 line stores, a floorplan and
pin plan of its own, and clock trees sized towards one arrival
(specification, "Revision C"). Revisions A and B are unchanged: at head
they rebuild to release 3.0's final DEF files. Revision C's whole sign-off
with `--record` (run C8) gave SIGNOFF PASS (29 passed). Release 4.0 is
commit 5d1184e: from a clean checkout, `make signoff` gave SIGNOFF PASS
for A, B and C at the release bars (30 passed each, with the locked
testbench and the goals), the layouts equal to A34, B34 and C8
([runs/release_4_0.rst](runs/release_4_0.rst)). The worst paths of C and
the table of A34 against C are in
[runs/revision_c_timing.rst](runs/revision_c_timing.rst) and
[runs/revision_c.rst](runs/revision_c.rst); release notes are in
[doc/release_notes.rst](doc/release_notes.rst). Release 3.0 is commit
c9247c1, release 2.0 commit bc1285e, release 1.1 commit 4ece6c4 and
release 1.0 commit 930086b; see "Building and testing" for rebuilding them.

## Targets and results

Figures of A and B come from the whole sign-off runs of release 3.0 with
`--record`, A34 and B34, at commit 23de79a; at head both rebuild to the
same final DEF files. Figures of C come from the whole sign-off run of
release 4.0 with `--record`, C8, at commit 5d1184e. Slow corner 1.08 V,
125 C unless stated, with extracted parasitics, 5% OCV and the
specification's clock uncertainty; skew and SRAM leads come from the clock
report on those runs' parasitics. Records are in [runs/](runs/README.rst).

| Target | Specification | Revision A (run A34) | Revision B (run B34) | Revision C (run C8) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| Workload power at 150 MHz, typical corner | at most 70.4 mW (A, C), 71.4 mW (B) | 69.2 mW | 70.3 mW | 69.1 mW |
| `core_clk` setup, 150 MHz | slack >= 0 | +0.187 ns | +0.216 ns | +0.514 ns |
| `core_clk` hold, fast corner | slack >= 0 | +0.068 ns | +0.072 ns | +0.091 ns |
| Shift mode, 25 MHz | slack >= 0 | setup +1.242, hold +0.108 ns | setup +1.300, hold +0.095 ns | setup +2.197, hold +0.099 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.072 ns | met, port skew 0.075 ns | met, port skew 0.056 ns |
| SRAM clock lead | 1.00 to 1.30 ns; 1024x32 0.85 to 3.10 ns (plan) | 20 of 20, 1.024 to 1.213 ns | 20 of 20, 1.048 to 1.208 ns | 12 of 12, 1.172 to 1.491 ns |
| `core_clk` register skew | 0.15 ns (plan) | 0.197 ns, missed | 0.189 ns, missed | 0.146 ns |
| `fs_clk` register skew | 0.04 ns (plan) | 0.024 ns | 0.019 ns | 0.021 ns |
| Sustained rate a channel | >= 27 MS/s | 32.4 MS/s (bench workload at 150 MHz) | 32.4 MS/s | 32.4 MS/s |
| Static IR drop a rail | <= 2.5% | 0.131% | 0.138% | 0.136% |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same | same |
| Outline (goals) | 2476.8 x 1769.04 um (A), 2303.4 x 1769.04 um (B), at most 4.30 mm2 (C) | met | met | 2444.64 x 1742.58 um, 4.260 mm2 |
| Pins | those of release 1.1 | 591 signal pins equal | 591 equal | 591, same edges and order |
| Utilization | 58% (A, C), about 65% (B) | 58.6% of the outline | 63.0% | 57.7% |
| Cells | | 40,458 synthesized, 55,393 placed | 55,537 placed | 43,008 synthesized, 57,308 placed |
| Flip-flops | | 9,826 and 48 spares | same netlist | 10,730 and 48 spares |
| SRAMs | 16 x 512x32 + 4 x 64x64 (A, B); 8 x 1024x32 + 4 x 64x64 (C) | 16 + 4 | 16 + 4 | 8 + 4 |
| DRC (sign-off deck), LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the RTL | proved | sign-off equiv and rtl; own proof EQUIVALENT | same | same |
| Coverage | 90% lines and branches | 100% and 100% | same RTL | 100% and 100% |
| Mutants caught | 85% all, 70% control | 93% and 85% | same RTL | 93% and 95%; line stores alone 97% and 90% |

## Status

Closed in release 4.0:

* The lock of release 4.0 (`signoff/scr_c.limits.toml`) is copied in.
* The plan of revision C in the specification ("Revision C"), reviewed by
  a reviewer with no part in it (design review W1 to W7, each with its
  fix and covering test or run).
* Revision C's RTL (two files of its own, chosen by `design_c.json`), its
  line-store bench, assertions seen to fail on broken schedules
  (`make store-assertions-bad`), coverage 100%/100%, mutants 93%/95% over
  the design and 97%/90% over the line stores alone.
* Revision C's layout: whole sign-off with `--record` SIGNOFF PASS (C8),
  power 69.1 mW, every SRAM lead inside its window, `core_clk` skew
  0.146 ns and `fs_clk` 0.021 ns, by a clock-tree step treating the cause
  found in release 3.0 ([runs/revision_c.rst](runs/revision_c.rst)).
* Revisions A and B at head rebuild to release 3.0's final DEF files.
* B34's extra DRC rules ran to their end: no marker
  ([runs/kit_drc_a34_b34.rst](runs/kit_drc_a34_b34.rst)).

* Release run: `make signoff` from a clean checkout of commit 5d1184e with
  an empty HOME, 59 min: SIGNOFF PASS for A, B and C at the release bars,
  every own check and hand-off view passing, C's clock report meeting its
  targets ([runs/release_4_0.rst](runs/release_4_0.rst)).
* The kit's whole DRC deck on C8's GDS ran to its end: no marker in the
  extra rules, and in the rule tables only the kit SRAMs' off-grid Metal1
  pins and the density rules of a block without fill
  ([runs/kit_drc_c8.rst](runs/kit_drc_c8.rst)).

Open, with the reason:

* The `core_clk` register skew target of 0.15 ns is missed in A and B:
  0.197 ns in A34 and 0.189 ns in B34. Their layouts stay release 3.0's in
  release 4.0; revision C's clock-tree step was not carried over to them.
  Skew is not a sign-off limit, and setup, hold and port skew pass.
* Revision C meets its skew target with 0.004 ns to spare; the skew moved
  by up to 0.05 ns between the flow's extraction and sign-off's in runs C3
  to C8, so a later change to C's layout can miss it again.
* No metal fill (the kit's density rules are the chip's), as before.

Sign-off has no open item, so there is no `signoff/pending`. The skew
misses above are the project's own figures, which no sign-off check judges.
CI (`.ci/run`, which runs `make ci` with the function checks beside the
layout build) passed from a clean clone of commit f65313b with an empty
HOME in 1,608 s (27 min), building and checking the three revisions, with
the same final DEF files as the release run (and from e7afe7e in 26 min). Commits after 5d1184e change
only documents, records, a comment of the layout settings, the tool table
and the kit DRC script's report of a part it did not start.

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
  release 3.0 (the registers' trunk delay that gives the SRAM lead); C's is
  2.273 ns (integration notes, "Clocks").
* Two mutants of the sign-off draw survive on the read-data gates of the
  SRAM wrappers of A and B (a read strobe stuck at 1): with the strobe
  held, the register loads on every clock, and the macro holds its output
  between reads, so no port differs.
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
mutants, coverage) of A and of C with C's line-store bench, the mutants of
C's line stores alone, the store bench and its assertion checks, synthesis
of both netlists, the three revisions through the whole flow to GDS, the
floorplan checks, the early sign-off groups on the placements, the layout
groups of each revision with the outline and power goals, the equivalence
proofs of the layouts, the scan simulations, the pins against release 1.1,
the colour killer mutants (and their survival on a bench without the
killer's checks), the project's other checks and the hand-off views.
`make signoff` adds the whole sign-off of each revision at the release
bars (`signoff/scr_a.toml`, `signoff/scr_b.toml`, `signoff/scr_c.toml`),
one after the other, and the clock reports, which must meet the targets
for C; a release compares its figures with `runs/signoff.csv`, which a run
of its own with `--record` writes.

Single stages are `make synth`, `make REV=a floorplan`, `place`, `cts`,
`groute`, `route`, `eco`, `final` and `handoff` (REV is `a`, `b` or `c`;
`make REV=c synth` makes C's netlist). `make timing-paths` writes a final
layout's setup paths by class, its worst paths and each SRAM's slacks and
lead. `tests/kit_drc/run.sh` runs the kit's whole DRC deck on a GDS,
outside CI.

Release 3.0 (commit c9247c1) and earlier releases rebuild from their own
commits, for example `git worktree add ../release_3_0 c9247c1`, then
`make ci` or `make signoff` in that folder with a `build/` of its own
(release 2.0: commit bc1285e; 1.1: 4ece6c4; 1.0: 930086b, `make REV=a
final`). Release 3.0's A and B equal head's. The locked limits have since
gained revision C's (commit 99ad143), so the sign-off command's lock check
fails on earlier commits today.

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
