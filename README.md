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

Release 1.0 is commit 930086b: both revisions give SIGNOFF PASS at the
sign-off command's release bars from a clean checkout
([runs/release_1_0.rst](runs/release_1_0.rst), release notes in
[doc/release_notes.rst](doc/release_notes.rst)).

## Targets and results

Figures come from the whole sign-off runs of release 1.0 on runs A16 and
B11 (layouts built from commit 1913dc8, which differs from 930086b only in
the recorded figures and a comment), slow corner 1.08 V, 125 C unless
stated, with extracted parasitics, 5% OCV and the specification's clock
uncertainty. Records are in [runs/](runs/README.rst). The RTL is frozen at
commit a4ac742.

| Target | Specification | Revision A (run A16) | Revision B (run B11) |
|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| `core_clk` setup, 125 MHz | slack >= 0 | +0.789 ns | +0.732 ns |
| `core_clk` hold, fast corner | slack >= 0 | +0.082 ns | +0.081 ns |
| `fs_clk` setup, 133 MHz | slack >= 0 | +2.322 ns | +2.225 ns |
| `fs_clk` hold, fast corner | slack >= 0 | +0.105 ns | +0.130 ns |
| Shift mode, 25 MHz | slack >= 0 | setup +2.345, hold +0.082 ns | setup +1.354, hold +0.081 ns |
| Port budgets | 3.2 in, 3.6 out, 3.75 fsb ns | met, port skew 0.082 ns | met, port skew 0.077 ns |
| `core_clk` register skew | 0.15 ns (plan) | 0.241 ns (missed) | 0.168 ns (missed) |
| Sustained rate a channel | >= 27 MS/s | 27.0 MS/s (bench workload) | 27.0 MS/s |
| Static IR drop a rail | <= 2.5% | 0.084% | 0.092% |
| Power on the workload | | 73.7 mW (clock 20.8 mW) | 74.9 mW (clock 21.6 mW) |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, no TopMetal | same |
| TopMetal2 shapes | none | none (own check) | none |
| Outline (goals) | 2476.8 x 1769.04 um (A), 2303.4 x 1769.04 um (B) | 2476.8 x 1769.04 um, 4.382 mm2 | 2303.4 x 1769.04 um, 4.075 mm2 |
| Utilization | 58% (A), about 65% (B) | 58.6% of the outline | 63.1% of the outline |
| Cells | 41,692 synthesized at `LANES` = 2 | 55,377 placed | 55,462 placed |
| Flip-flops | 9,802 | 9,802 and 48 spares | same |
| SRAMs | 16 x 512x32, 4 x 64x64 | 16 + 4 | 16 + 4 |
| Spare cells | about 1% | 744 (1.35%, tie cells included) | same |
| DRC (sign-off deck), LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Equivalence to the RTL | proved | proved | proved |
| Pins of B against A | N, S, W identical, E in order | | identical, E in order (own check) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back | built and read back |
| Coverage | 90% lines and branches | 100% and 100% | same RTL |
| Mutants caught | 85% all, 70% control | 90% and 90% | same RTL |

## Status

Closed:

* Specification, interface description and design review table (findings
  R1 to R12 and S1 to S14), in [doc/](doc/). The specification gives the
  planned size as the measured one: 41,692 synthesized cells at `LANES` = 2,
  the largest value, against a first estimate of about 95,000 that assumed
  a datapath for each channel, where four channels share one pipeline per
  lane.
* Reference model, RTL of every unit at full size and the self-checking
  testbench with eight runs. RTL freeze at commit a4ac742.
* Constraints of the `func` and `shift` modes, synthesis, floorplan, pins,
  macro rows, power grid, scan (16 chains), placement, spare cells, the
  designed `core_clk` distribution (trunk, 12 taps, local trees, tap balance,
  SRAM clock lead), antenna diodes on the input ports, routing, an ECO stage
  on the extracted routes, and GDS of both revisions.
* The frozen outline, now also as goals in the locked limits, which CI
  judges on both revisions.
* Spare cells for metal-only changes: 24 clusters, 744 cells (48 flip-flops
  off the scan chains, 528 gates, 168 tie cells) in both revisions
  ([runs/spares_a12_b9.rst](runs/spares_a12_b9.rst)), shown equivalent by
  the equivalence proof and sign-off's equiv and rtl checks.
* Whole sign-off of both revisions with `--record` (runs A16 and B11, commit
  1913dc8), and again at the release bars from a clean checkout (commit
  930086b), all SIGNOFF PASS. CI passed from a clean clone of commit
  b1fddc2 with an empty HOME in 1,730 s, with the same layouts.
* Hand-off views fit for integration (`make REV=a handoff`): GDS, an abstract
  with antenna data, the netlist, a SPEF and a Liberty view for each corner
  and mode, and stand-alone SDCs for each mode and corner, read back and
  checked against the flat block. See
  [doc/integration.rst](doc/integration.rst).
* Own checks, each seen to fail on a bad input: scan shift through every
  chain of both final netlists, four-state reset simulation of the RTL, pin
  comparison of the revisions, TopMetal2, the floorplan check (pins, outline,
  chains, spare cells), the hand-off checks, and equivalence of both final
  netlists to the RTL.

Open, with the reason:

* `core_clk` register skew is 0.241 ns (A) and 0.168 ns (B) against the
  plan's 0.15 ns. Three designed structures were tried; the kept one balances
  the taps to within 0.05 ns on the nominal extraction, and what remains is
  the interpolator's clock gates, whose 101 registers each spread over the
  lane band, and a tap balance that shifts at sign-off's maximum RC
  ([runs/a13_clock_distribution.rst](runs/a13_clock_distribution.rst)).
  Hold is no worse than with the tree builder's own tree in either revision,
  and revision A's setup slack rose from +0.674 to +0.789 ns, but revision
  B's fell from +0.796 to +0.732 ns, which the plan's "no worse" does not
  allow. Its worst path is the read path of lane 1's second south-west line
  store, whose clock pin arrives 0.11 ns after its read-data register, with
  the derates, at sign-off's slow corner instead of the planned 0.4 ns
  before: the SRAM step, judged on estimated wires, found no tree net
  nearer its aim within 300 um of the pin.
* The kit's whole DRC deck: its rule tables find only the kit SRAMs'
  off-grid Metal1 pins and the global density rules, which the block without
  metal fill cannot meet (Metal1 to Metal5 at 12% to 28% against 35%,
  TopMetal2 empty by design). Fill is left to the chip. Its extra rules
  (`sg13g2_maximal`) ran to their end on both release layouts in under
  3 h each and found no marker in their 292 rules
  ([runs/kit_drc_a16_b11.rst](runs/kit_drc_a16_b11.rst)).
* `fs_clk` skew rose in revision B from 0.022 to 0.030 ns, against the aim
  of keeping it, with its tree now reaching the spare flip-flops of the
  spine clusters; in revision A it fell from 0.030 to 0.020 ns.
* Sign-off's wells table (the kit's NWell rules with connectivity) reports
  1,040 NW.b1 markers inside the line-store macros of the two centre rows on
  every layout kept, which its drc check does not count since they lie
  inside the kit's macros. They are not the 520 that the 2 um gap between
  the centre rows removed in run A6, and their cause is not known
  ([runs/kit_drc_a16_b11.rst](runs/kit_drc_a16_b11.rst)).
* Revision B's utilization is 63.1% of the outline, short of the
  specification's "about 65%", which the same netlist cannot reach in an
  outline 7% narrower than revision A's at 58%.

Sign-off has no open item, so there is no `signoff/pending`. The misses
above are the project's own figures, which no sign-off check judges.

Known weaknesses:

* The default mutant draw leaves 3 of 30 and 2 of 20 survivors, each
  simulated and shown to make no difference at the ports
  ([runs/signoff_a11_b8.rst](runs/signoff_a11_b8.rst)).
* The clock gates of the register banks reset their registers only on an
  edge of the lane reset in a two-state simulation, so the testbench asserts
  `core_rst_n` after a few clock edges.
* Sign-off's rtl check leaves 340 of 33,284 compare points to random cycles;
  the own equivalence run proves both final netlists in full.
* The hand-off corner SPEFs scale resistance as well as capacitance, so the
  slow views are a little slower and the fast views faster than sign-off's
  timing; the views carry full arcs on `scan_in`, `scan_out` and
  `core_rst_n`, which the chip must time with its own exceptions.
* A used spare must leave the `spare_` prefix, or the floorplan check must be
  given its name.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants,
coverage), synthesis, both revisions through detailed routing and the ECO
stage to GDS, the floorplan check, the early and layout sign-off groups of
both revisions (the outline goals among them), the equivalence proof of both
final netlists, the project's own checks and the hand-off views of both
revisions. `make signoff` adds the whole sign-off of each revision at the
release bars, one after the other, and the clock reports; a release compares
its figures with `runs/signoff.csv`, which `signoff run signoff/scr_a.toml
--record` writes in a run of its own. Single stages are `make synth`,
`make REV=a floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `final`
and `handoff` (REV is `a` or `b`). `tests/kit_drc/run.sh` runs the kit's
whole DRC deck on a GDS, outside CI.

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
