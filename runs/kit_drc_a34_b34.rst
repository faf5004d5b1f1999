The kit's whole DRC deck on the release 3.0 layouts (A34, B34)
==============================================================

Sign-off runs the kit's deck without its extra rules, as at a release of
over 10,000 cells, and passed it on A34 and B34 in their record runs and at
the release bars. The whole deck was run outside CI with
``tests/kit_drc/run.sh`` on the final GDS files of A34 and B34 (the layouts
of commit 23de79a, which the release checkout rebuilt unchanged): the rule
tables and the density deck in four processes, and the extra rules
(``sg13g2_maximal``) in a process of their own for each revision, side by
side with the record and release runs.

Rule tables and density
-----------------------

Both ran to their end, A34 in 3,786 s and B34 in 3,338 s of wall time.

======================  =========  =========  ==========================================
Rule                    A34        B34        Where
======================  =========  =========  ==========================================
``metal1_pin_Offgrid``  12,288     12,288     Metal1 pin shapes inside the 20 SRAM macros
``M1.j`` to ``M5.j``    1 each     1 each     Global Metal1 to Metal5 density under 35%
``M1Fil.h``             2          0          Metal1 coverage under 25% in an
                                              800 x 800 um window
``M2Fil.h`` to          20 to 24   16 to 20   Metal2 to Metal5 coverage under 25% in an
``M5Fil.h``             each       each       800 x 800 um window
``AFil.g``              1          1          Global Activ density under 35%
``TM1.c``, ``TM2.c``    1 each     1 each     Global TopMetal1 and TopMetal2 density
                                              under 25%
Every other table       0          0
======================  =========  =========  ==========================================

These are the kinds and nearly the counts of release 2.0 (A27 and B17):
the kit SRAMs' own off-grid pins and the density rules of a block without
metal fill, which the chip's fill step serves.

Extra rules
-----------

On A34 the extra rules ran to their end in 10,223 s of wall time, on one
core while the record and release runs shared the machine, and found no
marker::

   A34: KLayout DRC run for maximum ruleSet completed in 10222.58 seconds
   A34: Number of DRC errors for maximum rule set: 0

Its report holds 272 rule categories and no item. The script's own ending
failed (a syntax error in its last lines), because its file was changed
while it ran, by the fix below; the markers of both A34 reports were then
counted alone with the script's counting code, as in the tables above.

On B34 the extra rules were started beside the record run and stopped
after 32 minutes, since at about three hours they could not end before the
release was closed. B34's extra rules were therefore not run to their end
in release 3.0; its rule tables and density deck were. The script then
reported that run as having run to its end with the tables' markers,
because the tables' status overwrote the stopped part's. From commit
61de638 each part keeps its own ending, an extra-rules run must leave its
report, and a GDS that is not one is seen to fail with status 2.

B34's extra rules to their end (release 4.0)
--------------------------------------------

In release 4.0 B34 was rebuilt from release 3.0's commit c9247c1 in a
checkout of its own (final DEF equal to head's, sha256 b28c21e6), and
``tests/kit_drc/run.sh GDS OUT maximal`` ran the extra rules alone on its
GDS with four threads. They ran to their end in 3,933 s of wall time and
found no marker::

   KLayout DRC run for maximum ruleSet completed in 3933.29 seconds
   Ending of the rule tables: 0, of the extra rules: 0
   maximal/scr_top_maximal.lyrdb: 0 markers
   CLEAN: the deck ran to its end and found no marker

Its report holds 272 rule categories and no item, as A34's. With the rule
tables and density deck above, the kit's whole deck has now run to its end
on both release 3.0 layouts. The script printed "Ending of the rule
tables: 0" and "CLEAN: the deck ran to its end" for this run, although it
had not started the tables; it now prints "not run" for a part left out and
names the parts that ran.
