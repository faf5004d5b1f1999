Release 3.0: sign-off at the release bars
==========================================

Release 3.0 was built from commit c9247c1. In a clean checkout of it, with
an empty HOME and a build folder of its own, ``make signoff`` synthesized
the RTL, built both revisions through the whole flow to GDS (both final DEF
files equal those of runs A34 and B34, built at commit 23de79a), ran the
floorplan checks, the early groups on the placement and the layout groups
with the power and outline goals, then the whole sign-off of
``signoff/scr_a.toml`` and ``signoff/scr_b.toml`` with ``--release``, one
after the other, which compares their figures with ``runs/signoff.csv`` as
recorded by A34 and B34, then the own checks, the hand-off views and the
clock reports. It ended with status 0 after 87 min 26 s, while the kit's
DRC deck ran on the same machine (runs/kit_drc_a34_b34.rst).

The checkout stood outside the project folder, where the sign-off command
finds no lock to compare, so its lock check was N/A there. The record runs
of A34 and B34, in the project folder, passed it (3 of 3), and ``signoff
lock`` in a clean checkout of c9247c1 beside the project's lock gave LOCK
PASS.

Revision A (run A34), the lock line left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  placement    3 of 3 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  bench        13 of 13 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 213 s
   PASS  electrical   19 of 19 items passed, 219 s
   PASS  slack        36 of 36 items passed, 227 s
   PASS  crossings    3 of 3 items passed, 229 s
   PASS  corners      12 of 12 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  macros       11 of 11 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  exceptions   3 of 3 items passed, 635 s
   PASS  clocks       10 of 10 items passed, 636 s
   PASS  sdc          21 of 21 items passed, 657 s
   PASS  constrained  19 of 19 items passed, 675 s
   PASS  gatesim      18 of 18 items passed, 760 s
   PASS  power        4 of 4 items passed, 866 s
   PASS  mutants      2 of 2 items passed, 874 s
   PASS  routing      6 of 6 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  rtl          7 of 7 items passed, 1367 s
   PASS  lvs          11 of 11 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 1521 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_channel_msps=32.403 synth_cells=40458 die_area_um2=4.3816e+06 core_area_um2=4.3628e+06 cell_area_um2=1.0783e+06 wire_length_um=3.8569e+06 power_mw=69.203 period_ns=6.666 setup_slack_ns=
   SIGNOFF PASS scr_a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Revision B (run B34), the lock line left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  bench        13 of 13 items passed, 146 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  crossings    3 of 3 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  macros       11 of 11 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 244 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  corners      12 of 12 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  clocks       10 of 10 items passed, 554 s
   PASS  exceptions   3 of 3 items passed, 554 s
   PASS  sdc          21 of 21 items passed, 571 s
   PASS  constrained  19 of 19 items passed, 579 s
   PASS  gatesim      18 of 18 items passed, 622 s
   PASS  power        4 of 4 items passed, 712 s
   PASS  mutants      2 of 2 items passed, 722 s
   PASS  routing      6 of 6 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  rtl          7 of 7 items passed, 1204 s
   PASS  lvs          11 of 11 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 1318 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_channel_msps=32.403 synth_cells=40458 die_area_um2=4.0748e+06 core_area_um2=4.0568e+06 cell_area_um2=1.0802e+06 wire_length_um=4.0197e+06 power_mw=70.269 period_ns=6.666 setup_slack_ns=
   SIGNOFF PASS scr_b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks that followed passed on both revisions: the equivalence
proofs of the final netlists against the RTL (EQUIVALENT, with the clock
gate copies merged back, and the merge seen to refuse a copy with another
enable), the scan simulation and its bad case, TopMetal2 empty, the pins
equal release 1.1's (591 signal pins) with the moved-pin case refused, the
hand-off views with their checks (HANDOFF CHECK PASS, five bad views
refused), the X-propagation checks and their bad case, the colour
killer mutants (every one
caught) and their survival on the weak bench.

The clock reports, on the release run's parasitics, are those of the
record::

   A34: slow core_clk registers: 9426 pins, insertion delay min 2.080 mean 2.185 max 2.276 ns, skew 0.197 ns
   A34: core_clk register skew 0.197 ns, target 0.15 ns: MISSED
   A34: fs_clk register skew 0.024 ns, target 0.04 ns: met
   A34: SRAM leads: 20 of 20 within 1.00 to 1.30 ns
   B34: slow core_clk registers: 9426 pins, insertion delay min 2.084 mean 2.159 max 2.273 ns, skew 0.189 ns
   B34: core_clk register skew 0.189 ns, target 0.15 ns: MISSED
   B34: fs_clk register skew 0.019 ns, target 0.04 ns: met
   B34: SRAM leads: 20 of 20 within 1.00 to 1.30 ns

``make signoff`` reports the skew miss and goes on (``CLOCK_TARGETS=report``),
as the README lists it. Within this run, the CI part of ``make signoff``
(synthesis, both layouts, the early and layout groups) took 26 min and the
own checks 12 min; CI runs the function checks beside the layout build.

CI (``.ci/run``) passed from a clean clone of commit 61de638 (the release
commit with documents and the kit DRC script after it) with an empty HOME
in 2,158 s (36 min), with the same DEF files; its lock check was N/A
there, outside the project folder.
