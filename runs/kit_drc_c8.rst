The kit's whole DRC deck on revision C (C8)
===========================================

Sign-off's DRC check runs the kit's deck without its extra rules, as at a
release of over 10,000 cells, and passed it on C8 in its record and
release runs. The whole deck was run outside CI with ``tests/kit_drc/run.sh
GDS OUT all`` on C8's final GDS (final DEF sha256 dd9bf82f, equal in the
release checkout): the rule tables and the density deck in four
processes, and the extra rules (``sg13g2_maximal``) beside them with four
threads, while the layouts and sign-off runs of release 4.0 shared the
machine. Both parts ran to their end: the rule tables in 1,639 s, the
extra rules in 4,740 s::

   Ending of the rule tables: 1, of the extra rules: 0
   maximal/scr_top_maximal.lyrdb: 0 markers
   tables/scr_top_scr_top_full.lyrdb: 8294 markers
   total: 8294 markers in 2 reports
   MARKERS: the deck ran to its end and found the markers above

The rule tables end with status 1 when they find markers. Their markers:

======================  =========  ==========================================
Rule                    C8         Where
======================  =========  ==========================================
``metal1_pin_Offgrid``  8,192      Metal1 pin shapes inside the 12 SRAM
                                   macros (A34: 12,288 in its 20)
``M1.j`` to ``M5.j``    1 each     Global Metal1 to Metal5 density under 35%
``M1Fil.h``             2          Metal1 coverage under 25% in an
                                   800 x 800 um window
``M2Fil.h`` to          22 to 24   Metal2 to Metal5 coverage under 25% in an
``M5Fil.h``             each       800 x 800 um window
``AFil.g``              1          Global Activ density under 35%
``TM1.c``, ``TM2.c``    1 each     Global TopMetal1 and TopMetal2 density
                                   under 25%
Every other table       0
======================  =========  ==========================================

These are the kinds of A34's and B34's: the kit SRAMs' own off-grid pins
and the density rules of a block without metal fill, which the chip's fill
step serves. The extra rules' report holds 272 rule categories and no
item. In particular no rule flags the line-store macros' side edges, which
stand 20 um apart in every row (design review W1).
