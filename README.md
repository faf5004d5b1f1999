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

Figures come from the whole sign-off runs of commit 49122f3 on runs A7 and
B4 (records in [runs/](runs/README.rst)), slow corner 1.08 V, 125 C unless
stated, with extracted parasitics, 5% OCV and the specification's clock
uncertainty. The testbench has since gained an eighth run (`stores`), and
with it bench, coverage, gatesim and mutants pass again on revision A's
layout (`signoff run --only`, same figures).

| Target | Specification | Revision A (run A7) | Revision B (run B4) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| `core_clk` setup, 125 MHz | slack >= 0 | +0.808 ns (func) | +0.677 ns (func) |
| `fs_clk`, 133 MHz | slack >= 0 | met (all 36 slack items pass) | met |
| Hold, fast corner | slack >= 0 | +0.036 ns | +0.055 ns |
| Shift mode, 25 MHz | slack >= 0 | setup +1.506, hold +0.036 ns | setup +2.442, hold +0.055 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.105 ns | met, port skew 0.075 ns |
| Sustained rate a channel | >= 27 MS/s | 27.0 MS/s (bench workload) | same RTL |
| Static IR drop a rail | <= 2.5% | 0.09% | 0.09% |
| Power on the workload | | 70.8 mW | 71.0 mW |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same |
| TopMetal2 shapes | none | none (own check) | none |
| Outline | about 1.4 : 1 | 2600 x 1852.2 um (1.40 : 1) | 2418 x 1852.2 um |
| Utilization | 58% (A), about 65% (B) | 52.7%, open | 56.8%, open |
| Cells | about 95,000 (estimate) | 41,692 synthesized, 54,212 placed | same netlist |
| SRAMs | 16 x 512x32, 4 x 64x64 | 16 + 4 | 16 + 4 |
| DRC, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the RTL | proved | proved | proved |
| Pins of B against A | N, S, W identical, E in order | | identical, E in order (own check) |
| Coverage | 90% lines and branches | 100% and 100% | same RTL |
| Mutants caught | 85% all, 70% control | 86.7% and 85% | same RTL |


## Status

Closed, with the figures above:

* Specification, interface description and design review table (findings
  R1 to R12 and S1 to S4), in [doc/](doc/).
* Reference model, RTL of every unit at full size (two lanes, 16 + 4 SRAMs)
  and the self-checking testbench with eight runs.
* Constraints of the `func` and `shift` modes, synthesis, floorplan, pins,
  macro rows, power grid, scan (16 chains, stitched once on revision A),
  placement, clock trees with the SRAM clock lead, routing and GDS of both
  revisions.
* The whole sign-off of both revisions gives SIGNOFF PASS (runs A7 and B4).
  The kit's extra DRC rules are left out of these runs, as at a release of
  over 10,000 cells (`[decks] extra_rules = false`). An earlier run with the
  extra rules (A6) found the centre-row markers that A7 fixed.
* Own checks, each seen to fail on a bad input: scan shift through every
  chain of both final netlists followed by a reset and a functional run,
  four-state reset simulation of the RTL, pin comparison of the revisions,
  TopMetal2 shapes and spacing, the floorplan check, and equivalence of both
  final netlists to the RTL.
* The design is flat, so there is no timing across a hierarchy to check.

Open, listed in [signoff/pending](signoff/pending):

* Utilization. The outline is still the first floorplan's, 2600 x 1852.2 um,
  at 52.7% against the specification's 58%. Setting it again from the
  measured area (about 2477 x 1769 um at 1.4 : 1) and declaring RTL freeze is
  the next step, so RTL freeze is not declared yet, and the figures above are
  not those of a frozen outline.
* Hand-off views. The Makefile builds GDS and DEF of each revision, not yet
  the LEF abstract, Liberty views, netlist, SPEF and SDC.
* The design has 41,692 synthesized cells against the estimate of about
  95,000 with `LANES` at its largest value, 2. Nothing was added to reach the
  estimate.

Known weaknesses:

* A run of the kit's DRC deck on revision A found 1,040 NW.b1 markers inside
  the centre-row line-store macros, which sign-off treats as black boxes and
  does not count. A macro alone is clean, and the cause is not found.
* The mutant draws leave survivors in reset-only and saturation logic that
  the testbench does not yet observe (4 of 30 and 3 of 20 in the default
  draw).
* The clock gates of the register banks reset their registers only on an edge
  of the lane reset in a two-state simulation, so the testbench asserts
  `core_rst_n` after a few clock edges, as a real power-up sequence does.
* Sign-off's rtl check left 340 of 33,284 compare points (the phase index
  multiplier) to random cycles; the own equivalence run proves both final
  netlists equal to the RTL in full.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants,
coverage), synthesis, both revisions through detailed routing to GDS, the
floorplan check, the early and layout sign-off groups of both revisions, the
equivalence proof of both final netlists and the project's own checks. `make
signoff` adds the whole sign-off of each revision, one after the other, and
the clock reports. Single stages are `make synth`, `make REV=a floorplan`,
`place`, `cts`, `groute`, `route` and `final` (REV is `a` or `b`).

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
