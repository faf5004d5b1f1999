The kit's whole DRC deck on the release 4.1 layouts (A47, B48)
==============================================================

Sign-off runs the kit's deck without its extra rules, as at a release of
over 10,000 cells, and passed it on A47 and B48 in their record runs. The
whole deck was run outside CI with ``tests/kit_drc/run.sh GDS OUT all`` on
the final GDS files of A47 (final DEF sha256 7a942898) and B48 (dfd49993):
the rule tables and the density deck in four processes, and the extra
rules (``sg13g2_maximal``) beside them with four threads, while the record
runs, the release run and each other shared the machine.

A47
---

Both parts ran to their end, the rule tables in 1,735 s and the extra
rules in 5,195 s::

   Ending of the rule tables: 1, of the extra rules: 0
   maximal/scr_top_maximal.lyrdb: 0 markers
   tables/scr_top_scr_top_full.lyrdb: 12389 markers
   total: 12389 markers in 2 reports
   MARKERS: the whole deck ran to its end and found the markers above
   Number of DRC errors for maximum rule set: 0

The rule tables end with status 1 when they find markers. Their markers:

======================  =========  ==========================================
Rule                    A47        Where
======================  =========  ==========================================
``metal1_pin_Offgrid``  12,288     Metal1 pin shapes inside the 20 SRAM macros
``M1.j`` to ``M5.j``    1 each     Global Metal1 to Metal5 density under 35%
``M1Fil.h``             2          Metal1 coverage under 25% in an
                                   800 x 800 um window
``M2Fil.h`` to          20 to 24   Metal2 to Metal5 coverage under 25% in an
``M5Fil.h``             each       800 x 800 um window
``AFil.g``              1          Global Activ density under 35%
``TM1.c``, ``TM2.c``    1 each     Global TopMetal1 and TopMetal2 density
                                   under 25%
Every other table       0
======================  =========  ==========================================

These are A34's kinds and counts (A34: M2Fil.h to M5Fil.h 20 to 24 each,
the same off-grid pins): the kit SRAMs' own off-grid pins and the density
rules of a block without metal fill, which the chip's fill step serves.
The new clock cells added no marker of any other rule.

B48
---

Both parts ran to their end, the rule tables in 1,678 s and the extra
rules in 5,015 s::

   Ending of the rule tables: 1, of the extra rules: 0
   maximal/scr_top_maximal.lyrdb: 0 markers
   tables/scr_top_scr_top_full.lyrdb: 12371 markers
   total: 12371 markers in 2 reports
   MARKERS: the whole deck ran to its end and found the markers above
   Number of DRC errors for maximum rule set: 0

======================  =========  ==========================================
Rule                    B48        Where
======================  =========  ==========================================
``metal1_pin_Offgrid``  12,288     Metal1 pin shapes inside the 20 SRAM macros
``M1.j`` to ``M5.j``    1 each     Global Metal1 to Metal5 density under 35%
``M1Fil.h``             0
``M2Fil.h`` to          16 to 20   Metal2 to Metal5 coverage under 25% in an
``M5Fil.h``             each       800 x 800 um window
``AFil.g``              1          Global Activ density under 35%
``TM1.c``, ``TM2.c``    1 each     Global TopMetal1 and TopMetal2 density
                                   under 25%
Every other table       0
======================  =========  ==========================================

These are B34's kinds and counts. Revision C's new GDS (C46) was not run
with the whole deck; its layout changed only in its clock trees and the
routing that follows, and sign-off's DRC passed it.

