Release 2.0: sign-off at the release bars
==========================================

Release 2.0 was built from commit bc1285e. In a clean checkout of it, with
an empty HOME and a build folder of its own, ``make signoff`` synthesized
the RTL, built both revisions through the whole flow to GDS (both final DEF
files equal those of runs A27 and B17, built at commit b5dd1be), ran the
floorplan checks, the early groups on the placement and the layout groups
with the power and outline goals, then the whole sign-off of
``signoff/scr_a.toml`` and ``signoff/scr_b.toml`` with ``--release``, one
after the other, which compares their figures with ``runs/signoff.csv`` as
recorded by A27 and B17, then the own checks, the hand-off views and the
clock reports.

A first release run, of commit 482ceef, stopped in the layout groups: the
goals group of both revisions found no ``power_mw`` figure, since the power
group was not among the layout groups of ``make ci``. Commit bc1285e adds
it; every other group had passed there.

Revision A (run A27)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  antenna      1 of 1 items passed, 168 s
   PASS  bench        13 of 13 items passed, 179 s
   PASS  crossings    3 of 3 items passed, 228 s
   PASS  macros       11 of 11 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   19 of 19 items passed, 276 s
   PASS  corners      12 of 12 items passed, 282 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  clocks       10 of 10 items passed, 566 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  sdc          21 of 21 items passed, 569 s
   PASS  constrained  19 of 19 items passed, 570 s
   PASS  mutants      2 of 2 items passed, 643 s
   PASS  gatesim      18 of 18 items passed, 679 s
   PASS  power        4 of 4 items passed, 816 s
   PASS  routing      6 of 6 items passed, 920 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  rtl          7 of 7 items passed, 1311 s
   PASS  lvs          11 of 11 items passed, 1337 s
   PASS  drc          3 of 3 items passed, 1434 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_a: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B (run B17)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  bench        13 of 13 items passed, 153 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 181 s
   PASS  corners      12 of 12 items passed, 190 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  crossings    3 of 3 items passed, 217 s
   PASS  macros       11 of 11 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  exceptions   3 of 3 items passed, 445 s
   PASS  clocks       10 of 10 items passed, 445 s
   PASS  constrained  19 of 19 items passed, 449 s
   PASS  sdc          21 of 21 items passed, 449 s
   PASS  power        4 of 4 items passed, 630 s
   PASS  gatesim      18 of 18 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  routing      6 of 6 items passed, 1150 s
   PASS  rtl          7 of 7 items passed, 1379 s
   PASS  lvs          11 of 11 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 1516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of the two runs::

   A: power_mw=58.677 setup_slack_ns=0.83647 hold_slack_ns=0.069919 wire_length_um=3.8563e+06 cell_area_um2=1.0685e+06
   B: power_mw=59.553 setup_slack_ns=0.7015 hold_slack_ns=0.0758 wire_length_um=4.1533e+06 cell_area_um2=1.0715e+06

The own checks and views, from the same run::

   A equiv: Merged 135 clock gate copies, 145 pins moved to their originals' gated nets
   A equiv: Verdict: EQUIVALENT (exit 0), mode replace, registers free, scan_en=0, test_mode=0
   A equiv-merge-bad: PASS: the check refused the bad input
   A scan-sim: SCAN SIM PASS; scan-sim-bad: PASS: the check refused the bad input
   A tm2: TM2 PASS; tm2-bad: PASS: the check refused the bad input
   A pins-1.1: PASS: 591 signal pins equal release 1.1's; pins-1.1-bad: PASS: the check refused the bad input
   A handoff: HANDOFF CHECK PASS; handoff-bad: each bad view refused
   B equiv: Merged 141 clock gate copies, 151 pins moved to their originals' gated nets
   B equiv: Verdict: EQUIVALENT (exit 0)
   B scan-sim: SCAN SIM PASS; tm2: TM2 PASS; pins-1.1: PASS: 591 signal pins equal release 1.1's
   B handoff: HANDOFF CHECK PASS
   xprop: XPROP PASS; xprop-bad: PASS: the check refused the bad input
   pins (B against A): PINS PASS; pins-bad: PASS: the check refused the bad input
   killer-mutants: PASS: every colour killer mutant is caught
   killer-mutants-weak: FAIL: 3 colour killer mutants survived, unchanged design passes
                        PASS: mutants survive the weak bench

Clock reports, slow corner, sign-off's parasitics of these runs::

   A: core_clk register skew 0.178 ns, target 0.15 ns: MISSED
   A: SRAM leads: 20 of 20 within 0.30 to 0.50 ns
   B: core_clk register skew 0.215 ns, target 0.15 ns: MISSED
   B: SRAM leads: 18 of 20 within 0.30 to 0.50 ns

``make signoff`` runs the clock reports with ``CLOCK_TARGETS=report``, so
the missed skew target and B's two early SRAM leads are stated and the run
goes on; they are the README's open items. The whole run took 1 h 27 min
of wall time (``make signoff`` exit status 0) while the kit's extra rules
ran beside it. Revision B's copies of clock gates number 141, revision A's
135.

