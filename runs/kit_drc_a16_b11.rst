The kit's whole DRC deck on the final layouts
==============================================

Sign-off runs the kit's deck without its extra rules, as at a release of
over 10,000 cells. The whole deck was run outside CI with
``tests/kit_drc/run.sh``: the rule tables and the density deck in four
processes, and the extra rules (``sg13g2_maximal``) in a process of their
own, which logs each rule as it ends. The GDS files are the final ones of
runs A16 and B11 (commit 211b6b6, the same layouts as commit 1913dc8 and
release 1.0, whose DEF files are identical), and of run A11 (commit
f9178da) for the extra rules.

Rule tables and density
-----------------------

======================  =========  =========  ==========================================
Rule                    A16        B11        Where
======================  =========  =========  ==========================================
``metal1_pin_Offgrid``  12,288     12,288     Metal1 pin shapes inside the 20 SRAM macros
``M1.j`` to ``M5.j``    1 each     1 each     Global Metal1 to Metal5 density under 35%
``M2Fil.h`` to          20 to 24   16 to 20   Metal2 to Metal5 coverage under 25% in an
``M5Fil.h``             each       each       800 x 800 um window
``AFil.g``              1          1          Global Activ density under 35%
``TM1.c``, ``TM2.c``    1 each     1 each     Global TopMetal1 and TopMetal2 density
                                              under 25%
Every other table       0          0
======================  =========  =========  ==========================================

Each run of the tables and the density deck took about an hour (A16 3,788 s
of wall time, sharing the machine with other runs). The kit's runner ends
with status 1 whenever it finds a marker; the script reports that as
markers found, not as a failure of the run.

The off-grid pin shapes (512 in each line-store macro, 1,024 in each
coefficient macro) lie inside the kit's SRAM layouts, which the block
places on the 0.005 um grid and sign-off reads as black boxes. They are the
kit's, not the block's.

The density markers come from the block having no metal fill. The global
densities are:

==========  =======  =======  ========
Layer       A16      B11      Minimum
==========  =======  =======  ========
Activ       31.9%    32.2%    35%
Metal1      27.6%    28.9%    35%
Metal2      16.9%    18.4%    35%
Metal3      20.1%    22.0%    35%
Metal4      19.4%    21.2%    35%
Metal5      12.4%    13.4%    35%
TopMetal1   8.0%     8.0%     25%
TopMetal2   0%       0%       25%
==========  =======  =======  ========

TopMetal2 is empty by design, since the layer is the chip's. These rules judge a whole chip, and fill is left to
the chip's fill step, which sees the block's wires and the neighbours' at
once. The block was not filled, so these markers stand.

Extra rules
-----------

On A11's GDS the extra rules ran to their end in 11,131 s (3 h 6 min) on
one core and found no marker in any of their 292 rules::

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 11130.88 seconds

On the GDS of A16 and B11 they ran to their end as well and found no
marker in any of their 292 rules, in 10,246 s (A16) and 9,671 s (B11) of
wall time, sharing the machine with other runs::

   A16: Number of DRC errors for maximum rule set: 0
   B11: Number of DRC errors for maximum rule set: 0

So the whole deck, extra rules included, finds on both release layouts
only the kit SRAMs' off-grid pins and the global density rules.

NWell markers in sign-off's wells table
---------------------------------------

Sign-off's own DRC runs the kit's NWell and nBuLay tables with the
connectivity rules (``wells.lyrdb``). Every sign-off run whose folder is
still in the build cache holds 1,040 NW.b1 markers there (minimum PWell
width of 1.8 um between NWells of different nets): two runs of revision A
on the first, 2600 um outline on 25 December, one of them after the centre
rows were moved 2 um apart, and the record runs of A16 and B11. Sign-off's
drc check passes on all of them, since every marker lies inside the
line-store macros of the two centre rows. In A16 they are 1.66 um wide
strips between two NWell columns of a macro, 520 in lane 1's row
(y = 737.66 to 883.56 um) and 520 in lane 0's row (from y = 885.56 um),
each running to the macro edge that faces the 2 um gap between the rows.
The macros of the north and south rows, in the same orientations, have
none.

Run A6 had 520 other NW.b1 markers where the centre rows met edge to edge,
and the 2 um gap removed those (see the record of A6). The 1,040 inside the
macros are a different set, present before and after the gap, so the gap
was not their cause. The kit's rule tables run here, without connectivity
rules, find none. Their cause is not known. The likeliest reading is that
the two NWell columns belong to different supply nets of the macro, which
the block's grid joins at the outer rows but not at the centre rows; this
was not checked.
