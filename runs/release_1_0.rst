Release 1.0: sign-off at the release bars
==========================================

Release 1.0 is commit 930086b. In a clean checkout of it, with an empty
HOME and a build folder of its own, ``make signoff`` built both revisions
(runs A16 and B11; their DEF files equal those built from commit 1913dc8),
ran the early and layout sign-off groups, then the whole sign-off of each
revision with ``--release``, one after the other, which compares its
figures with ``runs/signoff.csv`` as recorded at commit 1913dc8, then the
own checks, the hand-off views and the clock reports. Both revisions give
SIGNOFF PASS.

Revision A (run A16)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 111 s
   PASS  bench        12 of 12 items passed, 124 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   19 of 19 items passed, 166 s
   PASS  corners      12 of 12 items passed, 180 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  crossings    3 of 3 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  macros       11 of 11 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  clocks       10 of 10 items passed, 439 s
   PASS  exceptions   3 of 3 items passed, 440 s
   PASS  sdc          21 of 21 items passed, 442 s
   PASS  constrained  19 of 19 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  power        4 of 4 items passed, 528 s
   PASS  gatesim      16 of 16 items passed, 566 s
   PASS  routing      6 of 6 items passed, 750 s
   PASS  ir           2 of 2 items passed, 822 s
   PASS  rtl          7 of 7 items passed, 1097 s
   PASS  lvs          11 of 11 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1275 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_a: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B (run B11)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  placement    3 of 3 items passed, 69 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  bench        12 of 12 items passed, 140 s
   PASS  macros       11 of 11 items passed, 199 s
   PASS  parasitics   3 of 3 items passed, 207 s
   PASS  crossings    3 of 3 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 209 s
   PASS  corners      12 of 12 items passed, 222 s
   PASS  slack        36 of 36 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  clocks       10 of 10 items passed, 509 s
   PASS  exceptions   3 of 3 items passed, 510 s
   PASS  constrained  19 of 19 items passed, 512 s
   PASS  sdc          21 of 21 items passed, 513 s
   PASS  mutants      2 of 2 items passed, 574 s
   PASS  power        4 of 4 items passed, 592 s
   PASS  gatesim      16 of 16 items passed, 600 s
   PASS  routing      6 of 6 items passed, 807 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  rtl          7 of 7 items passed, 1155 s
   PASS  lvs          11 of 11 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 1321 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of both runs equal those of the record runs at commit 1913dc8
to the last digit; the README's table gives them. The release bars left
nothing open, and there is no ``signoff/pending``.

The kit's extra DRC rules are left out, as at a release of over 10,000
cells (``[decks] extra_rules = false``). Run alone on the same layouts,
they found no marker (record of the kit's whole deck).

CI (``.ci/run``, which runs ``make ci``) passed from a clean clone of
commit b1fddc2 with an empty HOME in 1,730 s, sharing the machine with the
kit's DRC runs. Its final DEF files of both revisions equal the release
ones. The commits after b1fddc2 change only documents and records.
