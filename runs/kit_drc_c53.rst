The kit's DRC rule tables on revision C (C53)
=============================================

Sign-off's DRC check runs the kit's deck without its extra rules and
passed on C53 in its record run and in the release run of release 5.0.
The kit's rule tables and density deck were run outside CI with
``tests/kit_drc/run.sh GDS OUT tables`` on C53's final GDS (final DEF
sha256 662f56d6, equal in the release checkout), in four processes on an
otherwise idle machine. They ran to their end in 1,974 s::

   tables/scr_top_scr_top_full.lyrdb: 8293 markers
   total: 8293 markers in 1 reports
   MARKERS: the rule tables and density deck ran to its end and found the markers above

======================  =========  ==========================================
Rule                    C53        Where
======================  =========  ==========================================
``metal1_pin_Offgrid``  8,192      Metal1 pin shapes inside the 12 SRAM
                                   macros (C8: 8,192)
``M1.j`` to ``M5.j``    1 each     Global Metal1 to Metal5 density under 35%
``M1Fil.h``             1          Metal1 coverage under 25% in an
                                   800 x 800 um window (C8: 2)
``M2Fil.h`` to          22 to 24   Metal2 to Metal5 coverage under 25% in an
``M5Fil.h``             each       800 x 800 um window
``AFil.g``              1          Global Activ density under 35%
``TM1.c``, ``TM2.c``    1 each     Global TopMetal1 and TopMetal2 density
                                   under 25%
Every other table       0
======================  =========  ==========================================

These are the kinds of C8's: the kit SRAMs' own off-grid pins and the
density rules of a block without metal fill, which the chip's fill step
serves. The extra rules (``sg13g2_maximal``) were not run on any release
5.0 GDS, and the tables were not run on A52's or B52's.
