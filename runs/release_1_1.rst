Release 1.1: sign-off at the release bars
==========================================

Release 1.1 is commit 4ece6c4. In a clean checkout of it, with an empty
HOME and a build folder of its own, ``make signoff`` synthesized the frozen
RTL (the netlist equals the release 1.0 checksum), built release 1.0 of
both revisions (both final DEF files equal their checksums), applied the
colour killer to each with the metal-only stage (both DEF files equal those
of runs A18 and B13, built at commit 528b64c), ran the early groups on the
release 1.0 placement and the layout groups of release 1.1 with the frozen
group, then the whole sign-off of ``signoff/scr_a_1_1.toml`` and
``signoff/scr_b_1_1.toml`` with ``--release``, one after the other, which
compares their figures with ``runs/signoff.csv`` as recorded at commit
528b64c, then the own checks, the hand-off views and the clock reports.

Revision A (run A18)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  placement    3 of 3 items passed, 63 s
   PASS  bench        13 of 13 items passed, 90 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 153 s
   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  corners      12 of 12 items passed, 170 s
   PASS  crossings    3 of 3 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  macros       11 of 11 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  frozen       13 of 13 items passed, 368 s
   PASS  exceptions   3 of 3 items passed, 440 s
   PASS  clocks       10 of 10 items passed, 440 s
   PASS  sdc          21 of 21 items passed, 444 s
   PASS  constrained  19 of 19 items passed, 444 s
   PASS  gatesim      18 of 18 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 495 s
   PASS  power        4 of 4 items passed, 510 s
   PASS  routing      6 of 6 items passed, 834 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 1209 s
   PASS  lvs          11 of 11 items passed, 1303 s
   PASS  drc          3 of 3 items passed, 1379 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_a_1_1: 31 passed; not applicable: rebuilt, levels, faults

Revision B (run B13)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  bench        13 of 13 items passed, 156 s
   PASS  antenna      1 of 1 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 183 s
   PASS  electrical   19 of 19 items passed, 188 s
   PASS  corners      12 of 12 items passed, 197 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  crossings    3 of 3 items passed, 235 s
   PASS  macros       11 of 11 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  clocks       10 of 10 items passed, 445 s
   PASS  exceptions   3 of 3 items passed, 446 s
   PASS  sdc          21 of 21 items passed, 505 s
   PASS  constrained  19 of 19 items passed, 506 s
   PASS  frozen       13 of 13 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 570 s
   PASS  gatesim      18 of 18 items passed, 574 s
   PASS  power        4 of 4 items passed, 586 s
   PASS  routing      6 of 6 items passed, 865 s
   PASS  ir           2 of 2 items passed, 888 s
   PASS  rtl          7 of 7 items passed, 1208 s
   PASS  lvs          11 of 11 items passed, 1259 s
   PASS  drc          3 of 3 items passed, 1346 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_b_1_1: 31 passed; not applicable: rebuilt, levels, faults

The own checks of the same run, in ``make ci-checks`` (first lines of each)::

   equiv (A, B)              EQUIVALENT (exit 0), 47 s and 45 s
   equiv-1.0 (A, B)          EQUIVALENT (exit 0), 18 s each
   equiv-1.0-bad (A)         NOT-EQUIVALENT (exit 1)
                             PASS: the proof refused the change of bit 10
   scan-sim (A, B)           SCAN SIM PASS; scan-sim-bad refused its bad input
   tm2 (A, B)                PASS; tm2-bad refused its bad input
   handoff (A, B)            HANDOFF CHECK PASS, 616 (A) and 614 (B) unloaded
                             drivers; the five hand-off bad inputs refused
   gds-layers (A, B)         Masks of a re-spin (drawing layers changed):
                             Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
                             PASS: kit cells in place, frozen layers unchanged
   gds-layers-bad (A)        FAIL: frozen layer TopMetal1 changed (TopMetal1.drawing)
                             PASS: the check refused the bad input
   xprop, xprop-bad          XPROP PASS; the RTL without reset refused
   pins, pins-bad            PASS; the moved west pin refused
   killer-mutants            PASS none: the unchanged copy passes every run
                             10 mutants caught
                             PASS: every colour killer mutant is caught
   equiv-synth-1.1           EQUIVALENT (exit 0), 58 s

The run took 85 minutes: 16 for synthesis, both layouts, the floorplan
checks and the early and layout groups, 23 and 24 for the two whole
sign-off runs, 13 for the own checks and 4 for the clock reports.

The clock reports of this run read their own nominal extraction instead of
sign-off's parasitics, since their folder name still followed the release
1.0 configurations; they were run again with sign-off's parasitics after
the fix in commit 74366ef (below).

Clock reports with sign-off's parasitics of the release runs (``make REV=a
clock-report`` and ``REV=b``, slow corner)::

   A18  core_clk registers: 9446 pins, insertion delay min 1.856 mean 1.969 max 2.095 ns, skew 0.240 ns
   A18  core_clk SRAMs: 20 pins, 0.368 ns ahead of the registers' mean
   A18  fs_clk registers: 404 pins, skew 0.020 ns
   B13  core_clk registers: 9446 pins, insertion delay min 2.002 mean 2.103 max 2.170 ns, skew 0.168 ns
   B13  core_clk SRAMs: 20 pins, 0.330 ns ahead of the registers' mean
   B13  fs_clk registers: 404 pins, skew 0.030 ns

The register counts include the 48 spare flip-flops. The skews equal
release 1.0's to within 1 ps, as the metal-only change leaves the clock tree
as it was.

CI
--

``.ci/run`` from a clean clone of commit 74366ef, with an empty HOME and a
build folder of its own, passed in 2,270 s (38 minutes): the function groups
of release 1.1, both layouts with their checksums, the metal-only stage of
both revisions (DEF files equal to A18 and B13), the early and layout
groups with the frozen group, and every own check with its bad inputs. The
lock check was not applicable there, since that clone stood outside the
project's folder.
