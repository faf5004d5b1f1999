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

![Revision A, routed](doc/scr_a_layout.png)

## Targets and results

Figures come from the whole sign-off runs of commit f9178da on runs A11 and
B8 (records in [runs/](runs/README.rst)), slow corner 1.08 V, 125 C unless
stated, with extracted parasitics, 5% OCV and the specification's clock
uncertainty. The RTL is frozen at commit a4ac742. The testbench has since
checked TDEST between beats too (commit 28e3110), and with it sign-off's
bench, coverage, gatesim and mutants groups pass again on revision A's
layout, with the mutant figures below.

| Target | Specification | Revision A (run A11) | Revision B (run B8) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| `core_clk` setup, 125 MHz | slack >= 0 | +0.674 ns (func) | +0.796 ns (func) |
| `fs_clk`, 133 MHz | slack >= 0 | met (all 36 slack items pass) | met |
| Hold, fast corner | slack >= 0 | +0.081 ns | +0.068 ns |
| Shift mode, 25 MHz | slack >= 0 | setup +2.430, hold +0.081 ns | setup +2.391, hold +0.068 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.047 ns | met, port skew 0.078 ns |
| Sustained rate a channel | >= 27 MS/s | 27.0 MS/s (bench workload) | same RTL |
| Static IR drop a rail | <= 2.5% | 0.09% | 0.11% |
| Power on the workload | | 70.6 mW | 70.9 mW |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same |
| TopMetal2 shapes | none | none (own check) | none |
| Outline | about 1.4 : 1 | 2476.8 x 1769.04 um (1.40 : 1), 4.382 mm2 | 2303.4 x 1769.04 um, 4.075 mm2 |
| Utilization | 58% (A), about 65% (B) | 58.4% of the core, 58.2% of the outline | 62.6% of the core, 62.3% of the outline |
| Cells | about 95,000 (estimate) | 41,692 synthesized, 55,107 placed | same netlist, 54,075 placed |
| SRAMs | 16 x 512x32, 4 x 64x64 | 16 + 4 | 16 + 4 |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the RTL | proved | proved | proved |
| Pins of B against A | N, S, W identical, E in order | | identical, E in order (own check) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back | built and read back |
| Coverage | 90% lines and branches | 100% and 100% | same RTL |
| Mutants caught | 85% all, 70% control | 90% and 90% (commit 28e3110) | same RTL |

## Status

RTL freeze is declared at commit a4ac742, the last change to `rtl/`, and
the outline is set from the area measured on it. A later RTL change needs a
reason from a report, a review finding or a failing test.

Closed, with the figures above:

* Specification, interface description and design review table (findings
  R1 to R12 and S1 to S4), in [doc/](doc/).
* Reference model, RTL of every unit at full size (two lanes, 16 + 4 SRAMs)
  and the self-checking testbench with eight runs.
* Constraints of the `func` and `shift` modes, synthesis, floorplan, pins,
  macro rows, power grid, scan (16 chains, stitched once on revision A),
  placement, clock trees with the SRAM clock lead, routing, an ECO stage on
  the extracted routes, and GDS of both revisions.
* The frozen outline: 2476.8 x 1769.04 um for revision A and
  2303.4 x 1769.04 um for revision B, with the same rows.
* The whole sign-off of both revisions gives SIGNOFF PASS (runs A11 and B8).
  The kit's extra DRC rules are left out of these runs, as at a release of
  over 10,000 cells (`[decks] extra_rules = false`). The kit's NWell table,
  with its connectivity rules, was run alone on both final layouts and found
  no marker.
* Hand-off views of each revision (`make REV=a handoff`): GDS, LEF abstract,
  netlist, SPEF, a Liberty view for each corner and the two mode SDCs,
  read back by the open timer. See the integration notes in
  [doc/integration.rst](doc/integration.rst).
* Own checks, each seen to fail on a bad input: scan shift through every
  chain of both final netlists followed by a reset and a functional run,
  four-state reset simulation of the RTL, pin comparison of the revisions,
  TopMetal2 shapes and spacing, the floorplan check (which includes supply
  and pin shapes beyond the outline), the hand-off read-back, and
  equivalence of both final netlists to the RTL.
* The design is flat, so there is no timing across a hierarchy to check.
* Spare cells for metal-only changes: 24 clusters with 744 cells (48
  flip-flops, 528 gates, 168 tie cells, 9,928 um2) in both revisions, off
  the scan chains, placed FIRM after the scan stitch and compared with
  their list after every repair stage
  ([runs/spares_a12_b9.rst](runs/spares_a12_b9.rst)).

Revision B's utilization, 62.6% of the core, is what the same cells give in
a die 7% narrower than revision A's at 58% (58 / 0.93 = 62.4% of the
outline). It is short of the specification's "about 65%", which the same
netlist cannot reach in that outline.

Open: no sign-off item is open, so there is no `signoff/pending`. The design has 41,692
synthesized cells against the plan's estimate of about 95,000 with `LANES`
at its largest value, 2. Nothing was added to reach the estimate.

Known weaknesses:

* An earlier run of the kit's DRC deck on revision A (before the outline was
  frozen) found 1,040 NW.b1 markers inside the centre-row line-store macros,
  which sign-off treats as black boxes. The NWell table found none on the
  frozen layouts, and the cause of the earlier markers is not known.
* The kit's whole deck with its extra rules, run on revision A's final
  layout, found only off-grid Metal1 pin shapes inside the kit's SRAM
  layouts (12,288) in its 37 tables; its single-core part had not ended,
  and its result is not known
  ([runs/a8_frozen_outline.rst](runs/a8_frozen_outline.rst)).
* The default mutant draw leaves 3 of 30 and 2 of 20 survivors: two in the
  burst PLL's reciprocal divider, a coefficient SRAM read during writes, and
  two registers whose stale value after a reset is never used. Each was
  simulated and makes no difference at the ports
  ([runs/signoff_a11_b8.rst](runs/signoff_a11_b8.rst)). The divider serves a
  waiting channel within 72 of the 127 cycles it has, a margin that is
  adequate but not large.
* The clock gates of the register banks reset their registers only on an edge
  of the lane reset in a two-state simulation, so the testbench asserts
  `core_rst_n` after a few clock edges, as a real power-up sequence does.
* Sign-off's rtl check left 340 of 33,284 compare points (the phase index
  multiplier) to random cycles; the own equivalence run proves both final
  netlists equal to the RTL in full.
* The figures in the table above come from layouts without the spare
  cells. The layouts with spares (runs A12 and B9) pass sign-off's
  structure, equiv, rtl, crossings, placement, electrical and slack groups, but
  the whole sign-off, the hand-off views and the clock report have not been
  run on them.
* A spare cluster reaches 27 um from its centre, since it spans two rows.
  A used spare fails the floorplan check's spare rules until it leaves the
  `spare_` prefix.
* The hand-off timing views use one nominal SPEF and carry no shift-mode
  arcs, and their SDCs source the sign-off command's SDC procedures for
  the port budgets.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants,
coverage), synthesis, both revisions through detailed routing and the ECO
stage to GDS, the floorplan check, the early and layout sign-off groups of
both revisions, the equivalence proof of both final netlists, the project's
own checks and the hand-off views of both revisions. `make signoff` adds the
whole sign-off of each revision, one after the other, and the clock
reports. Single stages are `make synth`, `make REV=a floorplan`, `place`,
`cts`, `groute`, `route`, `eco`, `final` and `handoff` (REV is `a` or `b`).

The project needs the installed `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT`. Build
output goes to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `scr_top` |
| `tb/` | Reference model and self-checking testbench |
| `flow/` | Constraints by mode, layout settings and one script a stage |
| `tools/` | Tool commands, synthesis script and versions |
| `tests/` | Own checks: scan shift simulation, reset propagation, pins, TopMetal2, clocks |
| `signoff/` | Sign-off configuration of each revision, the locked limits, open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table and records of the layout runs |
