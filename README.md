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

![Revision A, release 5.1, routed](doc/scr_a_layout.png)
![Revision C, release 5.1, routed](doc/scr_c_layout.png)

Release 5.1 mends the sync-to-subcarrier (SCH) test, which flagged
standard sources as nonstandard and sent them to the notch when noise at
the sync edge moved the line start by one input sample from line to line.
A locked line now mismatches when its SCH step is more than 72 units off,
or when its last four steps sum to more than 80 units off (specification,
"Grid sample", step 1); consoles are still flagged. The `palcomb` run's
new part with noisy sync edges fails on release 5.0's RTL and passes on
the new one (runs/release_5_1.rst). A, B and C are laid out again from
the new RTL at release 5.0's targets: whole sign-off runs with
`--record` of A54, B56 and C56 gave SIGNOFF PASS, with every skew, SRAM
lead, power and outline target met, and the same layouts gave SIGNOFF
PASS at the release bars (30 passed each). Release 5.0 is commit
b9466e4, release 4.1 commit 757fb50, release 4.0 commit 5d1184e, release
3.0 commit c9247c1, release 2.0 commit bc1285e, release 1.1 commit
4ece6c4 and release 1.0 commit 930086b; see "Building and testing" for
rebuilding them. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

Figures come from the whole sign-off runs of release 5.1 with `--record`
of A54 and B56 at commit 927f22c and of C56 at commit ebd946f, whose layouts
the scripts of commit 03f8ca6 (A, B) and ebd946f (C; A's and B's stage
inputs are unchanged there) built from the RTL of commit e117d04. Slow corner 1.08 V,
125 C unless stated, with extracted parasitics, 5% OCV and the
specification's clock uncertainty; skew and SRAM leads come from the
project's clock report on those runs' parasitics. Records are in
[runs/](runs/README.rst).

| Target | Specification | Revision A (run A54) | Revision B (run B56) | Revision C (run C56) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| Workload power at 150 MHz, typical corner | at most 68.5 mW (A), 69.5 mW (B), 70.4 mW (C) | 67.1 mW | 68.3 mW | 69.5 mW |
| `core_clk` setup, 150 MHz | slack >= 0 | +0.211 ns | +0.258 ns | +0.306 ns |
| `core_clk` hold, fast corner | slack >= 0 | +0.101 ns | +0.102 ns | +0.098 ns |
| Shift mode, 25 MHz | slack >= 0 | setup and recovery +1.067, hold +0.104 ns | setup and recovery +1.604, hold +0.102 ns | setup and recovery +1.886, hold +0.103 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.053 ns | met, port skew 0.074 ns | met, port skew 0.053 ns |
| SRAM clock lead | 1.00 to 1.30 ns; 1024x32 0.85 to 3.10 ns | 20 of 20, 1.032 to 1.194 ns | 20 of 20, 1.112 to 1.252 ns | 12 of 12, 1.102 to 1.617 ns |
| `core_clk` register skew | 0.15 ns | 0.120 ns | 0.141 ns | 0.143 ns |
| `fs_clk` register skew | 0.04 ns | 0.018 ns | 0.027 ns | 0.020 ns |
| Flow's skew and mean insertion delay against sign-off's | within 0.01 ns | equal (0.000 ns) | equal | equal |
| Sustained rate a channel | >= 27 MS/s | 32.4 MS/s (bench workload at 150 MHz) | 32.4 MS/s | 32.4 MS/s |
| NTSC pull-in from any phase | 12 lines (specification, "Pull-in") | at most 8 lines (model and RTL of release 5.0, every 5 degrees; the loop is unchanged) | same RTL | same RTL |
| Static IR drop a rail | <= 2.5% | 0.117% | 0.122% | 0.118% |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same | same |
| Outline (goals) | 2476.8 x 1769.04 um (A), 2303.4 x 1769.04 um (B), at most 4.30 mm2 (C) | met | met | 2444.64 x 1742.58 um, 4.260 mm2 |
| Pins | those of release 1.1 | 591 signal pins equal | 591 equal | 591, same edges and order |
| Utilization | 58% (A, C), about 65% (B) | 58.9% of the outline | 63.3% | 58.7% |
| Cells | | 42,294 synthesized, 57,808 placed | 58,483 placed | 44,824 synthesized, 60,960 placed |
| Flip-flops | | 10,104 and 48 spares | same netlist | 11,008 and 48 spares |
| SRAMs | 16 x 512x32 + 4 x 64x64 (A, B); 8 x 1024x32 + 4 x 64x64 (C) | 16 + 4 | 16 + 4 | 8 + 4 |
| DRC (sign-off deck), LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the RTL | proved | sign-off equiv and rtl; own proof EQUIVALENT | same | same |
| Coverage | 90% lines and branches | 100% and 100% | same RTL | 100% and 100% |
| Mutants caught | 85% all, 70% control | 93% and 90% | same RTL | 93% and 95% |

## Status

Closed in release 5.1:

* SCH test: a standard source whose line start moves by one input sample
  from line to line keeps NONSTD at 0 and the comb, in NTSC and PAL;
  consoles of 227.37 and 228 cycles with the same noisy edge raise NONSTD
  and take the notch. RTL (`rtl/scr_sch_monitor.sv`), reference model,
  specification ("Grid sample", step 1, and the paragraph on the SCH test
  after it) and interface description describe the mended test.
* The `palcomb` run's part with noisy sync edges fails on commit 7748d6c
  (release 5.0's RTL) with 9,672 `SCH jitter NONSTD`, 7,423 `SCH jitter
  comb` and 2 `SCH jitter console` errors, and passes with every earlier
  run and check on the new RTL; each of its checks was seen to fail on a
  bad input (runs/release_5_1.rst).
* New synthesis and layouts of A, B and C at release 5.0's targets:
  whole sign-off with `--record` of A54, B56 and C56, SIGNOFF PASS (29
  passed each), every skew, SRAM lead, power and outline target met
  (table above), and SIGNOFF PASS at the release bars on the same
  layouts (30 passed each). B keeps A's RTL, netlist and chain order;
  its north, south and west pins equal A's and its east pins keep their
  order (`make pins`).
* B's `core_clk` register skew, which the new netlist's first layouts
  missed (B53 0.163 ns, B54 0.151 ns, B55 0.154 ns), and C's `fs_clk`
  register skew (C54 0.041 ns against 0.04): the ECO stage's passes after
  the padding ones now end with an end sizing of the tree
  (`flow/scripts/tree_ends.tcl`), and B takes a fourth pass that only
  sizes the ends; B56 0.141 ns, C55 and C56 0.020 ns
  (runs/release_5_1.rst).
* C55's one routing fault, a Metal1 spacing fault at a flip-flop's Q pin
  access that the router's own count does not show: C's ECO stage turns
  that flip-flop in its row and routes its nets again
  (`flow/scripts/cell_flip.tcl`); C56 passes sign-off's routing check.
* Own checks on the new layouts: the proofs of A, B and C against the
  RTL (EQUIVALENT), the scan shift simulations, TopMetal2, the pins
  against release 1.1 (A, B) and by edge and order (C), A against B
  (`make pins`), the four-state simulation of the reset, the colour
  killer mutants, the clock reports and `make correlate` (0.000 ns from
  sign-off on every figure) on the record runs' parasitics, and the
  hand-off views of A, B and C (largest difference 3.6, 8.4 and 5.0 ps
  against 20 ps), each bad-input counterpart seen to fail
  (runs/release_5_1.rst).
* No ECO script or patch outside the flow is needed by the new layouts;
  release 1.1's metal-only ECO lives at its commit 4ece6c4
  (tools/README.rst).

Release 5.0's items stay closed (release notes).

Open, with the reason:

* No metal fill (the kit's density rules are the chip's), as before.
* The tree step's outcome depends on the layout that it starts from, so
  the revisions differ in settings that were chosen on their own runs:
  the late inner tree buffers of B alone may take a larger size
  (`CLOCK_NODE_UPSIZE`, since release 4.1), and B's ECO stage pads in two
  passes and takes four (`ECO_PASSES`, release 5.1), where A and C pad in
  one and take two. A change of netlist or floorplan may need its own.
* No clean-clone release run (`make signoff` from a fresh checkout) was
  made for release 5.1: the runs at the release bars judged the layouts
  built in the working tree. A CI run from a clean clone of 679362a
  rebuilt the same three final DEF files (below).
* The kit's extra DRC rules and rule tables have not run on the release
  5.1 GDS files (sign-off's DRC passed on all three); they last ran to
  their end on C53's GDS ([runs/kit_drc_c53.rst](runs/kit_drc_c53.rst)).

Sign-off has no open item, so there is no `signoff/pending`. CI
(`.ci/run`, which runs `make ci`) passed from a clean clone of commit
679362a with an empty HOME in 66 min 29 s, building the three revisions
to the final DEF files of A54, B56 and C56 (`22b380b1`, `6b8200d8`,
`d4af680b`) with every check and clock report passing; the commits after
it change only documents. Its run on commit e117d04 had failed in the
bench runs events, stores and palcomb, since that commit changed the
RTL's SCH test before the reference model followed it (commit bdfa075).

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
  the registers at a late percentile (integration notes, "Clocks"). In
  release 5.1 B's grew by 0.15 ns (2.215 to 2.362 ns) with the new
  netlist and trees; A's and C's stayed within 0.012 ns.
* One mutant of A's sign-off draw survives on the read-data gate of a
  line-store SRAM wrapper (its read strobe stuck at 1): with the strobe
  held, the register loads on every clock, and the macro holds its output
  between reads, so no port differs.
* The weak bench of `make killer-mutants-weak` has every check of the
  killer removed; with only the monochrome run's check of C removed, the
  model comparison still catches all 10 mutants.
* C's ECO stage turns one flip-flop in its row (`flow/cell_flips_c.txt`)
  for a routing fault that sign-off's check found and the router's own
  count does not show. The list belongs to C56's layout: a change that
  moves C's cells may leave the fault elsewhere or the turn unneeded, and
  only sign-off's routing check shows it.
* The hand-off corner SPEFs keep resistance nominal at both corners, as
  sign-off's timing does, although the kit's maximum and minimum rules put
  it 17% higher and lower; only capacitance follows the corner (x1.12
  slow, x0.88 fast). The views carry full arcs on `scan_in`, `scan_out`
  and `core_rst_n`, which the chip must time with its own exceptions.
* The clock step balances the registers and leaves the spare flip-flops
  out: four of B56's 44 spares see `core_clk` up to 0.132 ns before the
  earliest register, one of C55's 0.036 ns, and three of A54's four
  `fs_clk` spares lie up to 0.010 ns outside that clock's registers'
  range; sign-off's clock skew figures count them. A metal-only change
  that uses a spare must time it with its own arrival.
* The ECO stage's changes of clock connectivity (pads, SRAM chains) and
  sizes are timed on the routes of the pass before until the pass has
  routed them, so the stage pads only in its first passes (one in A and
  C, two in B), and the skew it leaves can still differ from its own
  figure by up to 0.02 ns (runs A43 to C45); B55's third pass came out
  0.013 ns later at the late end once routed, which B's fourth pass,
  sizing only the ends on those routes, took back (B56).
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
  (they differ by 3 at most on this RTL, over 1,873 pairs a channel
  pair) and runs 8 console lines a channel, enough for four mismatching
  lines after the drift has built up and the flag pipeline. Its
  part with noisy sync edges runs 7 lines under lock a channel: the
  1,715-sample console reads NONSTD at its bound line, so 475 of its
  beats are checked under the notch (at least 300 required), and the case
  of four moved line starts running comes from the noise generators'
  offset (`JITTER_NOISE_SEED`), which the run checks and fails without.
* The SCH test's margins, from the model on the bench's sources: a
  standard source's largest step was 50 units (PAL) against `SCH_TOL` =
  72, its largest four-line drift 53 against `DRIFT_TOL` = 80. A
  227.37-cycle console drifts 136 units over four lines with a clean
  start and 102 with a moving one, and a 228-cycle console steps 128 units
  off, 94 with a moving start; with the loop's noise a sweep of the model
  over edge levels and phases (not kept in the project) gave at least 94
  and 86. A PAL start that moves by two input samples (84 units) exceeds
  `SCH_TOL`, so a PAL source with that much edge noise is flagged; no run
  has one. Where a source settles on a standard line, the comb returns up
  to three lines later than in release 5.0, since the last three steps
  stay in the drift.
* The `stores` run ends each of its sources on a line length whose SCH
  step is standard, and waits up to 44,000 samples for the comb to return
  on every channel; that wait is a limit for the run, not a bound from the
  specification.
* The twelve bench runs took 29.3 s (A), 29.9 s (B) and 45.0 s (C) in sign-off's whole runs of
  release 5.1, against its guidance of 40 s for all runs together, and
  34.9 s in the project's build (`palcomb` 6.2 s); no check failed on it.
* In the same draw, bit 1 of the divider's next channel stuck at 1 in the
  copy for offset 3 survives and changes no port: it sends a division to
  a channel that needs none only when the waiting channel is alone at
  offset 3, and every reciprocal is still written at most 88 cycles after
  its request, as with the unchanged RTL, before the step applies at 127
  cycles or more (a search of the arbiter's states, not kept in the
  project, gave that bound for both). The `coefreset`
  run's step-order check catches the copy for offset 1, which no earlier
  run did, and the copy for offset 2 was already caught.
* In sign-off's mutant draws of A, B and C, the SCH monitor's four-line sum
  `sch_drift3_q` never reset survives and changes no port: the bank writes
  it at every line end, 0 while the channel is unlocked, and the test
  reads it only under lock, which needs four bursts after a reset, so at
  least three writes come before the first read. It holds the draws' score at 93% (28
  of 30), against 97% in release 5.0; no bench can catch it.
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

Release 5.0 (commit b9466e4) and earlier releases rebuild from their own
commits, for example `git worktree add ../release_5_0 b9466e4`, then
`make ci` or `make signoff` in that folder with a `build/` of its own
(release 4.1: commit 757fb50; 4.0: 5d1184e; 3.0: c9247c1; 2.0: bc1285e;
1.1: 4ece6c4; 1.0: 930086b, `make REV=a final`). Release 5.0's RTL has the
SCH test that release 5.1 mends, and releases before 5.0 also the five
faults that 5.0 mends; their testbenches lack the later runs. The locked limits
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
