Runs A12 and B9: spare cells
============================

Both revisions were laid out again with the 24 spare clusters of the
specification's "Spare cells" section, at 4 threads, from the netlist and
floorplans of A11 and B8. Revision B took A12's chain order, which is the
same as A11's, since the spares are added after the stitch.

The spare list was compared after placement, the clock tree, global
routing, the ECO stage and the final views. Every stage reported the same
line (A12, and B9 alike):

::

   Spares at final: 744 of 744 listed unchanged, 744 cells named spare_*,
   24 clusters, farthest 27.0 um from its cluster centre, 0 in a macro halo

The tree builder took all 48 spare flip-flops as sinks. Their clock
arrival at the slow corner in the final stage's own timing, against the
extracted routes, is 1.428 to 1.566 ns on ``core_clk`` and 0.736 to 0.747 ns
on ``fs_clk`` in A12, and 1.473 to 1.648 ns and 0.749 to 0.751 ns in B9
(``final.spare_clocks.txt``). These were not compared with the arrival
range of the other registers.

======================  ============  ============  ============  ============
Figure                  A11           A12           B8            B9
======================  ============  ============  ============  ============
Cells placed            55,107        55,247        54,075        55,207
Cell area (um2)         1,070,543     1,079,062     1,061,754     1,076,480
Utilization, outline    58.2%         58.3%         62.3%         62.7%
Setup WNS, slow         +0.674        +0.831        +0.796        +0.575
Hold WNS, fast          +0.081        +0.073        +0.068        +0.079
======================  ============  ============  ============  ============

The A11 and B8 slack is from their whole sign-off runs. The A12 and B9 slack
is the worst func-mode setup and hold item of sign-off's slack group, over
both clocks, read from its ``sta.tsv`` files. B9's setup slack is 0.22 ns
less than B8's, and its worst path was not studied.

Sign-off's structure, equiv, rtl, crossings, placement, electrical and
slack groups passed on both layouts with no new entry in the configuration.
As before, rtl left 340 (A12) and 339 (B9) of 33,284 compare points, the
phase index multiplier, to random cycles. The
frozen group had nothing to judge. The project's own checks passed: the
floorplan check of both revisions (9,802 of 9,802 scan flip-flops on a
chain, 0 spares on a chain, 24 clusters of one kind), the scan shift
simulation of both, the equivalence proof of A12 and the pin comparison.
``make REV=a check-spares-bad`` put ``spare_c00_sdfrbpq_1_0`` at the head
of chain 0 and the check refused it:

::

   FAIL scan/all: 9803 of 9802 scan flip-flops on a chain
   FAIL scan/spares: 1 spare flip-flops on a chain
   FAIL spares/pins: spare_c00_sdfrbpq_1_0/SCD on scan_in[0]
   FAIL spares/pins: spare_c00_sdfrbpq_1_0/SCE on scan_en

Not run on A12 and B9: the whole sign-off, the hand-off views, the clock
report, the equivalence proof of B9 and the TopMetal2 check.
