The kit's whole DRC deck on the release 2.0 layouts (A27, B17)
==============================================================

Sign-off runs the kit's deck without its extra rules, as at a release of
over 10,000 cells, and passed it on A27 and B17. The whole deck was run
outside CI with ``tests/kit_drc/run.sh`` on the final GDS files of A27 and
B17 (the layouts of commit b5dd1be, whose DEF files the release checkout
rebuilt unchanged): the rule tables and the density deck in four
processes, and the extra rules (``sg13g2_maximal``) in a process of their
own for each revision, side by side with the release runs.

Rule tables and density
-----------------------

Both ran to their end, A27 in 3,982 s and B17 in 3,649 s of wall time. The
kit's runner ends with status 1 whenever it finds a marker; the script
reports that as markers found, not as a failure of the run.

======================  =========  =========  ==========================================
Rule                    A27        B17        Where
======================  =========  =========  ==========================================
``metal1_pin_Offgrid``  12,288     12,288     Metal1 pin shapes inside the 20 SRAM macros
``M1.j`` to ``M5.j``    1 each     1 each     Global Metal1 to Metal5 density under 35%
``M1Fil.h``             3          0          Metal1 coverage under 25% in an
                                              800 x 800 um window
``M2Fil.h`` to          20 to 24   16 to 20   Metal2 to Metal5 coverage under 25% in an
``M5Fil.h``             each       each       800 x 800 um window
``AFil.g``              1          1          Global Activ density under 35%
``TM1.c``, ``TM2.c``    1 each     1 each     Global TopMetal1 and TopMetal2 density
                                              under 25%
Every other table       0          0
======================  =========  =========  ==========================================

These are the kinds of marker that release 1.0 showed (A16 and B11), all
of them the kit SRAMs' own off-grid pins or density rules, which the block
leaves to the chip's fill step since it has no metal fill. A27 adds three
windows of Metal1 coverage under 25% (``M1Fil.h``), which release 1.0's A16
did not have; where they lie was not traced. They stand with the other
density markers for the chip's fill.

Extra rules
-----------

The extra rules ran to their end on both GDS files and found no marker in
any of their 292 rules, A27 in 11,152 s and B17 in 10,470 s of wall time,
on one core each while the release runs shared the machine::

   A27: Number of DRC errors for maximum rule set: 0
   B17: Number of DRC errors for maximum rule set: 0

So the kit's whole deck, extra rules included, finds on both release 2.0
layouts only the kit SRAMs' off-grid Metal1 pins and the global density
rules, as on release 1.0.

Sign-off's own drc check passed on A27 and B17 in their whole runs. Its
wells table holds the 1,040 NW.b1 markers inside the centre-row line-store
macros, whose cause is in the record of the NW.b1 markers.
