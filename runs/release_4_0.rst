Release 4.0: sign-off at the release bars
==========================================

Release 4.0 was built from commit 5d1184e. In a clean checkout of it, with
an empty HOME and a build folder of its own, ``make signoff`` synthesized
both netlists, built the three revisions through the whole flow to GDS,
ran the floorplan checks, the early groups on the placements and the
layout groups with the power and outline goals, then the whole sign-off
of ``signoff/scr_a.toml``, ``signoff/scr_b.toml`` and
``signoff/scr_c.toml`` with ``--release``, one after the other, which
compares their figures with ``runs/signoff.csv`` as recorded by A34, B34
and C8, then the own checks, the hand-off views and the clock reports
(which must meet the targets for C). It ended with status 0 after 59 min,
while the kit's DRC deck ran on C8's GDS on the same machine
(runs/kit_drc_c8.rst).

The final DEF files of the checkout equal those of the recorded runs
(sha256): A b32ef8a7 (A34), B b28c21e6 (B34), C dd9bf82f (C8). A and B are
therefore release 3.0's layouts, rebuilt at head.

Verdicts::

   SIGNOFF PASS scr_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scr_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scr_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checkout stood beside the project folder, where the sign-off command
found the lock and compared it (lock 3 of 3 in each run). Revision C, the
lock line left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  bench        13 of 13 items passed, 72 s
   PASS  crossings    3 of 3 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  macros       11 of 11 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  electrical   19 of 19 items passed, 109 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  corners      12 of 12 items passed, 115 s
   PASS  clocks       10 of 10 items passed, 298 s
   PASS  exceptions   3 of 3 items passed, 298 s
   PASS  sdc          21 of 21 items passed, 301 s
   PASS  constrained  19 of 19 items passed, 304 s
   PASS  gatesim      18 of 18 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 339 s
   PASS  power        4 of 4 items passed, 362 s
   PASS  routing      6 of 6 items passed, 458 s
   PASS  ir           2 of 2 items passed, 465 s
   PASS  lvs          11 of 11 items passed, 544 s
   PASS  rtl          7 of 7 items passed, 557 s
   PASS  drc          3 of 3 items passed, 606 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

At a release the extra bench of revision C does not count, so C's coverage
(100% of lines and branches) and mutants (93.3% and 95.0%) are the locked
bench's alone. The exceptions check notes that the multicycle path of the
1024x32 reads is not proved by sign-off; the RTL assertions
``no_access_after_read`` and ``bank_load_after_two_edges`` check it in
every bench run, and ``make store-assertions-bad`` shows each failing on a
broken copy. Revisions A and B passed the same groups, goals 8 of 8 and
record 16 of 16.

Own checks and clock reports
----------------------------

Every own check of ``make ci-checks`` passed: the equivalence proofs of
the three layouts against their RTL (EQUIVALENT, exit 0 each) with the
merge of the clock gate copies refused on a bad copy, the scan
simulations (and the swapped-chain case refused), TopMetal2 empty (and the
bad lines refused), A's and B's pins equal to release 1.1's, C's pins in
release 1.1's edges and order (591 signal pins, 0 differences; the moved
pin refused), the hand-off views of the three revisions with their checks,
the four-state reset check of the RTL (and its bad case), the pins of A
against B, and the colour killer mutants (all caught; 3 survive the weak
bench, as they must). The clock reports on the release runs' parasitics::

   A: core_clk register skew 0.197 ns, target 0.15 ns: MISSED
   A: fs_clk register skew 0.024 ns, target 0.04 ns: met
   A: SRAM leads: 20 of 20 within their windows
   B: core_clk register skew 0.189 ns, target 0.15 ns: MISSED
   B: fs_clk register skew 0.019 ns, target 0.04 ns: met
   B: SRAM leads: 20 of 20 within their windows
   C: slow core_clk registers: 10330 pins, insertion delay min 2.206 mean 2.273 max 2.352 ns, skew 0.146 ns
   C: core_clk register skew 0.146 ns, target 0.15 ns: met
   C: fs_clk register skew 0.021 ns, target 0.04 ns: met
   C: SRAM leads: 12 of 12 within their windows (1.00 to 1.30 ns; RM_IHPSG13_1P_1024x32_c2_bm_bist 0.85 to 3.10 ns)

``make signoff`` reports A's and B's skew misses and goes on
(``CLOCK_TARGETS=report``), since they are release 3.0's open items; C's
clock report judges its targets and passed.

Not part of this run: the function checks of ``make ci`` that sign-off's
whole runs do not repeat (the store bench, its assertion checks and the
line stores' own mutant draw), which CI runs; and the kit's whole DRC
deck, run apart (runs/kit_drc_c8.rst).
