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

![Revision A, release 1.1, routed](doc/scr_a_layout.png)

Release 2.0 is being built: a full-layer re-spin of both revisions with
the colour killer in the RTL and the workload power at least 10% below
release 1.1 (at most 66.3 mW in A and 67.4 mW in B), by clock gates on the
register banks that are clocked while still and a clock tree changed for
skew (the specification's "Workload power"). Until its runs are recorded,
the table below gives release 1.1. Release 1.1 is commit 4ece6c4 and
release 1.0 is commit 930086b; see "Building and testing" for rebuilding
them.

## Targets and results

Figures come from the whole sign-off runs of release 1.1, A18 and B13, with
`--record` at commit 528b64c, whose layouts the release checkout of 4ece6c4
rebuilt unchanged
([runs/release_1_1_colour_killer.rst](runs/release_1_1_colour_killer.rst)),
slow corner 1.08 V, 125 C unless stated, with extracted parasitics, 5% OCV
and the specification's clock uncertainty. Rows marked 1.0 are figures that
the metal-only change cannot move (clock tree, `fs_clk` logic, base layers)
and come from release 1.0's runs A16 and B11. Records are in
[runs/](runs/README.rst).

| Target | Specification | Revision A (run A18) | Revision B (run B13) |
|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Frozen against release 1.0 | no cell added, removed, resized or moved | 0, 0, 0, 0; 82 nets rerouted | 0, 0, 0, 0; 86 nets rerouted |
| Masks changed from 1.0 | metal and vias only | Metal1 to Metal4, Via1 to Via3 | Metal1 to Metal4, Via1 to Via3 |
| `core_clk` setup, 125 MHz | slack >= 0 | +0.733 ns (1.0: +0.789) | +0.732 ns (1.0: +0.732) |
| `core_clk` hold, fast corner | slack >= 0 | +0.082 ns | +0.081 ns |
| `fs_clk` setup and hold (1.0) | slack >= 0 | +2.322, +0.105 ns (A16) | +2.225, +0.130 ns (B11) |
| Shift mode, 25 MHz | slack >= 0 | setup +2.345, hold +0.082 ns | setup +1.354, hold +0.081 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.080 ns | met, port skew 0.077 ns |
| `core_clk` register skew | 0.15 ns (plan) | 0.240 ns (missed; clock report) | 0.168 ns (missed; clock report) |
| Sustained rate a channel | >= 27 MS/s | 27.0 MS/s (bench workload) | 27.0 MS/s |
| Static IR drop a rail | <= 2.5% | 0.084% | 0.092% |
| Power on the workload | | 73.7 mW (clock 20.8 mW) | 74.9 mW (clock 21.6 mW) |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same |
| Outline (goals) | 2476.8 x 1769.04 um (A), 2303.4 x 1769.04 um (B) | 2476.8 x 1769.04 um, 4.382 mm2 | 2303.4 x 1769.04 um, 4.075 mm2 |
| Utilization | 58% (A), about 65% (B) | 58.6% of the outline | 63.1% of the outline |
| Cells | 41,692 synthesized at `LANES` = 2 | 55,377 placed, 43 spares used | 55,462 placed, 45 spares used |
| Flip-flops | 9,802 | 9,802 and 48 spares | same |
| SRAMs | 16 x 512x32, 4 x 64x64 | 16 + 4 | 16 + 4 |
| DRC (sign-off deck), LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the 1.1 RTL | proved | proved (own proof; sign-off equiv and rtl) | proved |
| Difference from 1.0 | C bits of the east ports only | proved (own proof) | proved |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from 1.1 and read back | built from 1.1 and read back |
| Coverage | 90% lines and branches | 100% and 100% | same RTL |
| Mutants caught | 85% all, 70% control | 90% and 90%; 10 of 10 killer mutants | same RTL |

## Status

Release 2.0, in progress at this commit:

* Closed: the colour killer is in `rtl/scr_lane_output.sv`; the locked
  testbench and model of release 1.1 with the `monochrome` run pass
  (sign-off lock 3 of 3, design 14 of 14, bench 13 of 13); the breakdown of
  release 1.1's workload power (`flow/scripts/power_breakdown.py`) and the
  power plan in the specification; the build of head serves release 2.0;
  the clock report checks each SRAM's lead and states the spare flip-flops
  apart; the colour killer mutants run on the RTL and fail on a bench
  without the killer's checks.
* Open: the power goals, listed in `signoff/pending` with release 1.1's
  figures until the release 2.0 layouts are measured; the release 2.0
  layouts, their sign-off and hand-off views; the `core_clk` skew target
  and the SRAM leads; the kit's whole DRC deck on the release 2.0 GDS.

The rest of this section is the state of release 1.1 (commit 4ece6c4),
whose files named below are at that commit.


Closed:

* Specification, interface description and design review table (findings
  R1 to R12, S1 to S14 and T1 to T13), the change plan for release 1.1, in
  [doc/](doc/). The specification gives the planned size as the measured
  one: 41,692 synthesized cells at `LANES` = 2, the largest value, against a
  first estimate of about 95,000 that assumed a datapath for each channel,
  where four channels share one pipeline per lane.
* Reference model, RTL of every unit at full size and the self-checking
  testbench. RTL freeze at commit a4ac742 for release 1.0. The one RTL
  change since, the colour killer, has its reason in the specification's
  change history and the design review (T1 to T13); it is the patch
  `eco/colour_killer.patch` of RTL, model and testbench (a port check and
  the `monochrome` run), which make applies to a copy, so that `rtl/` and
  `tb/` stay as frozen.
* Release 1.0 of both revisions, rebuilt from the frozen RTL and scripts;
  the synthesized netlist and both final DEF files equal the committed
  checksums (`eco/release_1_0.sha256`), and the build stops otherwise.
* The metal-only stage of release 1.1 (`make REV=a colour-killer`), which
  takes the nearest free spares by query, routes only the touched nets with
  every other net held, and compares the DEF with release 1.0 net by net.
  Sign-off's frozen group, the own difference proof against release 1.0 (and
  its failure on a change that also clears bit 10), the GDS layer comparison
  (and its failure on a TopMetal1 shape) and the colour killer mutants
  ([runs/release_1_1_colour_killer.rst](runs/release_1_1_colour_killer.rst)).
* Whole sign-off of both revisions of release 1.1 with `--record` (runs A18
  and B13, commit 528b64c), and again at the release bars from a clean
  checkout (commit 4ece6c4), all SIGNOFF PASS
  ([runs/release_1_1.rst](runs/release_1_1.rst)). Later commits change only
  documents, records, the clock report's parasitics folder, the speed of
  the GDS comparison and one variable's name in the testbench patch
  (bench 13 of 13 and the killer mutants rerun after it). CI (`.ci/run`) passed from a clean clone of commit
  74366ef with an empty HOME in 2,270 s (38 min), with the same release 1.1
  DEF files.
* Everything closed at release 1.0 and still true: constraints of the
  `func` and `shift` modes, synthesis, floorplan, pins, macro rows, power
  grid, scan (16 chains), placement, spare cells, the designed `core_clk`
  distribution, antenna diodes on the input ports, routing, the ECO stage on
  the extracted routes, the frozen outline as goals, the hand-off views
  (now from the 1.1 layouts, [doc/integration.rst](doc/integration.rst)),
  and the own checks, each seen to fail on a bad input.

Open, with the reason:

* Sign-off's equivalence check takes the release 1.0 synthesized netlist
  with the change list applied (`flow/scripts/patch_netlist.tcl`) as
  `files.synth`, and not the resynthesized 1.1 RTL that the plan named:
  against that netlist it left 11 of 9,802 registers undecided (bits 8 to 18
  of lane 1's interpolator product `product_q[2]`, whose multiplier the
  resynthesis builds differently), also with the patience raised to 16. The
  resynthesized netlist and both 1.1 layouts are proved equal to the 1.1 RTL
  by the own proofs (`make equiv-synth-1.1`, `make REV=a equiv`).
* Revision A's worst setup path is now one of the killed C bits
  (`u_lane0.u_output.m_tdata[14]`, +0.733 ns against +0.789 ns in release
  1.0), through 180 um of new wire to the spare cluster east of it; it still
  meets timing with no resizing.
* In revision B one new net of 202 um (`m_tdata_20_kept` of lane 1) has no
  spare buffer, since its cluster's four buffers were taken; it passes the
  slew, capacitance and fanout checks.
* The kit's whole DRC deck and the stricter antenna deck were not run on
  the 1.1 layouts; sign-off's release deck and antenna check were.
* From release 1.0, unchanged by the metal-only change: the `core_clk`
  register skew of 0.240 ns (A) and 0.168 ns (B) against the plan's 0.15 ns
  ([runs/a13_clock_distribution.rst](runs/a13_clock_distribution.rst)),
  with revision B's setup slack below its earlier +0.796 ns; revision B's
  `fs_clk` skew of 0.030 ns against an earlier 0.022 ns; the kit's whole DRC
  deck finding only the SRAMs' off-grid Metal1 pins and the global density
  rules, since the block has no metal fill; the 1,040 NW.b1 markers of
  sign-off's wells table inside the centre-row line-store macros, of unknown
  cause ([runs/kit_drc_a16_b11.rst](runs/kit_drc_a16_b11.rst)); revision B's
  utilization of 63.1% against "about 65%".

Sign-off has no open item, so there is no `signoff/pending`. The misses
above are the project's own figures, which no sign-off check judges.

Known weaknesses:

* The default mutant draw places no mutant in the colour killer; the own
  killer mutants run (`make killer-mutants`, 10 mutants, all caught) covers
  it, but it was not shown to fail on a weaker bench. The draw's survivors
  are 3 of 30 and 2 of 20, as in release 1.0, each outside the killer.
* The clock gates of the register banks reset their registers only on an
  edge of the lane reset in a two-state simulation, so the testbench asserts
  `core_rst_n` after a few clock edges.
* Sign-off's rtl check leaves 340 of 33,284 compare points to random cycles;
  the own equivalence runs prove both layouts in full.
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
| `tests/` | Own checks: scan shift simulation, reset propagation, pins, TopMetal2, clocks |
| `signoff/` | Sign-off configurations of each revision, the locked limits, the pending list |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table and records of the layout runs |
