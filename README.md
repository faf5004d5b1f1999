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

![Revision A, release 5.0, routed](doc/scr_a_layout.png)
![Revision C, release 5.0, routed](doc/scr_c_layout.png)

Release 5.0 mends five faults of the function and lays out A, B and C
again from the new RTL. The burst loop now pulls in from any phase and
settles on the mean of PAL's two burst swings; the PAL comb gives the
chroma of the output sample itself; console lines, within 2 grid samples
of L, are flagged nonstandard by their SCH step; VSW reads 0 in NTSC; and
an asynchronous reset can no longer move the coefficient SRAMs' controls
between clock edges. The testbench has a run for each fault, failing on
release 4.1's RTL (runs/release_5_0.rst). Whole sign-off runs with
`--record` of A52, B52 and C53 gave SIGNOFF PASS (29 passed each), with
every skew, SRAM lead, power and outline target met. Release 5.0 is
commit b9466e4: from a clean checkout, `make signoff` gave SIGNOFF PASS
for A, B and C at the release bars (30 passed each), rebuilt the final
DEFs equal to A52, B52 and C53, and its clock reports met every target
of the three revisions
([runs/release_5_0.rst](runs/release_5_0.rst)). Release 4.1 is commit 757fb50,
release 4.0 commit 5d1184e, release 3.0 commit c9247c1, release 2.0 commit
bc1285e, release 1.1 commit 4ece6c4 and release 1.0 commit 930086b; see
"Building and testing" for rebuilding them. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

Figures come from the whole sign-off runs of release 5.0 with `--record`
of A52 and B52 at commit 62c16a0 and of C53 at commit b9466e4, whose
layouts the scripts of commit 61d4445 (A, B) and b9466e4 (C, which
rebuilds A and B to the byte) built from the RTL of commit a8c3714. Slow corner 1.08 V, 125 C unless stated, with extracted
parasitics, 5% OCV and the specification's clock uncertainty; skew and
SRAM leads come from the project's clock report on those runs'
parasitics. Records are in [runs/](runs/README.rst).

| Target | Specification | Revision A (run A52) | Revision B (run B52) | Revision C (run C53) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| Workload power at 150 MHz, typical corner | at most 68.5 mW (A), 69.5 mW (B), 70.4 mW (C) | 67.1 mW | 67.6 mW | 69.3 mW |
| `core_clk` setup, 150 MHz | slack >= 0 | +0.250 ns | +0.246 ns | +0.352 ns |
| `core_clk` hold, fast corner | slack >= 0 | +0.100 ns | +0.098 ns | +0.090 ns |
| Shift mode, 25 MHz | slack >= 0 | setup +1.330, hold +0.104 ns | setup +1.090, hold +0.106 ns | setup +1.010, hold +0.102 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.049 ns | met, port skew 0.058 ns | met, port skew 0.048 ns |
| SRAM clock lead | 1.00 to 1.30 ns; 1024x32 0.85 to 3.10 ns | 20 of 20, 1.062 to 1.248 ns | 20 of 20, 1.093 to 1.193 ns | 12 of 12, 1.157 to 1.600 ns |
| `core_clk` register skew | 0.15 ns | 0.145 ns | 0.124 ns | 0.135 ns |
| `fs_clk` register skew | 0.04 ns | 0.027 ns | 0.029 ns | 0.026 ns |
| Flow's skew and mean insertion delay against sign-off's | within 0.01 ns | equal (0.000 ns) | equal | equal |
| Sustained rate a channel | >= 27 MS/s | 32.4 MS/s (bench workload at 150 MHz) | 32.4 MS/s | 32.4 MS/s |
| NTSC pull-in from any phase | 12 lines (specification, "Pull-in") | at most 8 lines (model and RTL, every 5 degrees) | same RTL | same RTL |
| Static IR drop a rail | <= 2.5% | 0.125% | 0.122% | 0.133% |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same | same |
| Outline (goals) | 2476.8 x 1769.04 um (A), 2303.4 x 1769.04 um (B), at most 4.30 mm2 (C) | met | met | 2444.64 x 1742.58 um, 4.260 mm2 |
| Pins | those of release 1.1 | 591 signal pins equal | 591 equal | 591, same edges and order |
| Utilization | 58% (A, C), about 65% (B) | 58.6% of the outline | 63.0% | 58.4% |
| Cells | | 41,395 synthesized, 57,193 placed | 56,708 placed | 43,985 synthesized, 58,658 placed |
| Flip-flops | | 9,896 and 48 spares | same netlist | 10,800 and 48 spares |
| SRAMs | 16 x 512x32 + 4 x 64x64 (A, B); 8 x 1024x32 + 4 x 64x64 (C) | 16 + 4 | 16 + 4 | 8 + 4 |
| DRC (sign-off deck), LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the RTL | proved | sign-off equiv and rtl; own proof EQUIVALENT | same | same |
| Coverage | 90% lines and branches | 100% and 100% | same RTL | 100% and 100% |
| Mutants caught | 85% all, 70% control | 97% and 90% | same RTL | 97% and 95%; line stores alone 97% and 95% |

## Status

Closed in release 5.0:

* Burst lock from any phase (the loop runs on every present burst, with a
  phase error that keeps the burst's size beyond 90 degrees) and PAL lock
  on the mean of the two swings: `pullin` run; NTSC pull-in within the
  specification's 12 lines, at most 8 in the model and the RTL.
* PAL comb chroma of the output sample itself: `palcomb` run, comb and
  notch within 3 codes where release 4.1 differed by up to 115.
* Console lines flagged nonstandard by the SCH step test and sent to the
  notch: `palcomb` run.
* VSW 0 in NTSC: `palcomb` run.
* Coefficient SRAM controls on a reset asserted at a clock edge:
  `coefreset` run with the bench's checked SRAM model, also used by
  sign-off's bench and gate-level runs.
* Release run: `make signoff` from a clean checkout of commit b9466e4
  with an empty HOME, 113 min: SIGNOFF PASS for A, B and C at the release
  bars (30 passed each), the final DEF files equal to A52, B52 and C53,
  every own check and hand-off view passing, the clock reports meeting
  their targets ([runs/release_5_0.rst](runs/release_5_0.rst)).
* Each of the five checks failed on release 4.1's RTL (commit c46ee29)
  and passes on the new RTL; the reference model, the specification
  ("Channel algorithm", "Pull-in", "Clocks, resets and modes") and the
  interface description describe the mended function
  ([runs/release_5_0.rst](runs/release_5_0.rst)).
* New synthesis and layouts of A, B and C at release 4.1's targets: whole
  sign-off with `--record` of A52, B52 and C53, SIGNOFF PASS, every skew,
  SRAM lead, power and outline target met (table above). B keeps A's RTL,
  netlist and chain order; its north, south and west pins equal A's and
  its east pins keep their order (`make pins`).
* The shift-mode recovery of the reset's test bypass, which the first
  layout of A missed by 0.419 ns (A51): the flow now times it.
* Own equivalence proofs, scan simulations, pins against release 1.1,
  clock reports, `make correlate` and the hand-off views of all three
  revisions, rebuilt from the new layouts. C52's views missed the
  hand-off check by up to 7.2 ps on four inputs whose first cell stood
  640 to 710 um from the pin; the ECO stage now moves such a cell to its
  pin (C53, 5.9 ps at most; A and B unchanged).
* The interface description and the specification give the latency by
  the edges it counts, which STATUS bits are present state, the edge at
  which STATUS[8] is read, a burst window that ends past 2047, the lane 1
  ports at `LANES` = 1, the line flags kept by a LINE_LEN write and the
  coefficient writes that a reset may lose.

Open, with the reason:

* No metal fill (the kit's density rules are the chip's), as before.
* The late inner tree buffers of revision B alone may take a larger size
  (`CLOCK_NODE_UPSIZE`), as in release 4.1. The tree step's outcome
  depends on the layout that it starts from: with the new netlist and
  release 4.1's scripts B51 and C51 missed the skew target (0.165 and
  0.190 ns), and with the reset repair of A52 the new trees of B52 and
  C52 met it without a change of the step's settings.
* The kit's extra DRC rules have not run on the release 5.0 GDS files,
  nor its rule tables on A52's and B52's (sign-off's DRC passed on all
  three). The rule tables and density deck ran to their end on C53's GDS:
  only the kit SRAMs' off-grid Metal1 pins and the density rules of a
  block without fill ([runs/kit_drc_c53.rst](runs/kit_drc_c53.rst)).

Sign-off has no open item, so there is no `signoff/pending`. CI
(`.ci/run`, which runs `make ci`) passed from a clean clone of commit
b6c16ee with an empty HOME in 4,224 s (70 min, beside the release run),
building and checking the three revisions to the same final DEFs with
their clock reports judged; the commits after it change only documents
and records.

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
* One mutant of A's sign-off draw survives on the read-data gate of a
  line-store SRAM wrapper (its read strobe stuck at 1): with the strobe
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
  out: three of A52's 44 spares see `core_clk` up to 0.047 ns before the
  earliest register, and four of C53's lie up to 0.020 ns outside the
  registers' range, which sign-off's clock skew figures (0.193 and
  0.156 ns) count; B52's all lie within the registers' range. A
  metal-only change that uses one must time it with its own arrival.
* The ECO stage's changes of clock connectivity (pads, SRAM chains) are
  timed on estimates until the stage has routed them, so it pads only in
  its first pass; the skew that it leaves can still differ from its own
  figure before routing by up to 0.02 ns (runs A43 to C45).
* In PAL the loop leaves a mean burst phase near 180 degrees from the NCO
  slowly, since the two swings' phase errors then nearly cancel: up to 69
  lines to lock over means at every 5 degrees (specification, "Pull-in"),
  against at most 8 lines from any phase in NTSC. The `pullin` run holds
  NTSC to 12 lines and its PAL sources, whose means lie 40 to 70 degrees
  from the NCO, to the same 12 lines; no run bounds PAL near 180 degrees.
* The coefficient SRAM check of the `coefreset` run lies in the bench's
  own SRAM model (`tb/RM_IHPSG13_1P_64x64_c2_bm_bist.v`), since the bench
  may not look inside the design: on a failing design the bench itself
  prints its pass line and the model's closing block then prints the
  errors and BENCH FAIL. The run cannot tell a lost in-flight coefficient
  write from one that landed, because that write rewrites the value the
  table already holds; it catches a write into any other phase.
* The `palcomb` run allows comb and notch chroma to differ by 4 codes
  (3 of 1,873 pairs reach 3 on this RTL) and runs 7 console lines a
  channel, enough for four mismatching lines and the flag pipeline.
* The `stores` run ends its sources on new line lengths: four of its eight
  sources ended on lines that matched L on the grid but stepped the
  subcarrier 16 to 32 SCH units off L / 4 cycles, which the SCH test now
  flags, so its check that the comb returns failed on the model and the
  RTL alike. Its checks are unchanged.
* The twelve bench runs took 32 to 41 s in sign-off's whole runs of
  release 5.0, on a loaded machine, against its guidance of 40 s for all
  runs together (runs/release_5_0.rst); no check failed on it.
* In the same draw, bit 1 of the divider's next channel stuck at 1 in the
  copy for offset 3 survives and changes no port: it sends a division to
  a channel that needs none only when the waiting channel is alone at
  offset 3, and every reciprocal is still written at most 88 cycles after
  its request, as with the unchanged RTL, before the step applies at 127
  cycles or more (a search of the arbiter's states, not kept in the
  project, gave that bound for both). The `coefreset`
  run's step-order check catches the copy for offset 1, which no earlier
  run did, and the copy for offset 2 was already caught.
* The divider's abort (`divide_abort`, a division dropped for a newer
  request of its own channel) stuck at 0 survives the mutant draw and
  changes no port: the stale division writes a wrong reciprocal, but the
  channel stays pending and its correct reciprocal follows at most 91
  cycles after the request, before the step applies at 127 cycles or
  more (specification, "Step changes").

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

Release 4.1 (commit 757fb50) and earlier releases rebuild from their own
commits, for example `git worktree add ../release_4_1 757fb50`, then
`make ci` or `make signoff` in that folder with a `build/` of its own
(release 4.0: commit 5d1184e; 3.0: c9247c1; 2.0: bc1285e; 1.1: 4ece6c4;
1.0: 930086b, `make REV=a final`). Their RTL has the five faults that
release 5.0 mends, and their testbench lacks its runs. The locked limits
gained release 4.1's power goals, so the sign-off command's lock check
fails on commits before release 4.1, and their A and B miss those goals.

The project needs the installed `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT`. Build
output goes to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `scr_top` |
| `tb/` | Reference model, self-checking testbench and the bench's checked coefficient SRAM model |
| `flow/` | Constraints by mode, layout settings and one script a stage |
| `tools/` | Tool commands, synthesis script and versions |
| `tests/` | Own checks: revision C's line-store bench and assertion checks, scan shift simulation, reset propagation, pins, TopMetal2, clocks, colour killer mutants, gate copies for the proof, hand-off comparison, the kit's DRC deck |
| `signoff/` | Sign-off configurations of each revision (and of C's line-store mutants) and the locked limits |
| `doc/` | Specification, interface, design review, integration notes, release notes |
| `runs/` | Table and records of the layout runs |
