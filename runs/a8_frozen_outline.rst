A8 to A11: the frozen outline and the ECO stage
===============================================

The outline was set from the area that A7 measured: 1.062 mm2 of standard
cells beside the macros' 1.477 mm2. At 58% that needs 4.379 mm2, which at
1.4 to 1 gives 468 rows (1769.04 um) and a width of 2476.8 um. Revision B is
7% narrower, 2303.4 um. Each lane band lost 11 rows, the centre rows moved
down to meet about y = 884.56 and the pass-through banks moved to 589.7 and
1179.4 um. A8 and B5 routed with no router violation.

Supply pins beyond the outline (A9, B6)
---------------------------------------

The first abstract written from A8 had its TopMetal1 supply pins reaching
0.63 um beyond the north and south edges. The rows filled the die, so the
outermost Metal1 rails lay on its edges, and the straps were stretched over
the via stacks that join those rails. A chip that abuts a neighbour there
would find the block's supply metal on its side of the line.

The rows now leave one row free at the north and south edges. The line-store
macros still touch the edges, and are placed by database, because
``place_macro`` keeps to the core. The floorplan check gained a test for
supply and pin shapes beyond the die. It found 98 on A8 and none on A9.

The same abstract showed 20 leaf clock buffers that drove nothing. Moving an
SRAM clock pin up the tree had left the leaf that fed it, and at times its
parent, without a load. The clock tree step now removes them: 34 buffers in
revision A and 22 in revision B.

Reset slew at sign-off (A9)
---------------------------

The whole sign-off of A9 passed every check but electrical:

::

    fail slew/func/slow_1p08V_125C: 11 pins over; worst
      u_lane0.u_comb.u_line_store0.u_second_store.read_data[23]$_DFF_P_/RESET_B
      2.64 ns (at most 2.507)

The pins hang on ``net1753``, which an ``sg13g2_buf_1`` left by timing
repair drives over 1.5 mm of wire (0.41 pF) in a chain of such buffers
along lane 0's reset. The layout's estimates kept the net within the 20%
slew margin of electrical repair. Extraction, with sign-off's 12% more
capacitance at the slow corner, did not.

An ECO stage now runs between detailed routing and fill. It extracts the
routed nets with the platform's rules and repairs slew and load on them,
then hold. It legalizes only the new and resized cells, takes the wires off
the nets they touch and routes those nets again.

A10 and B7 ran the ECO with the earlier stages' hold margin of 0.1 ns. It
added 1,669 and 1,097 hold buffers, most of them on scan links into SCD pins,
which the earlier margin had already padded. A11 and B8 repair hold to
0.05 ns in the ECO.

=======================  ================  ================  ================
Figure                   A9 (no ECO)       A10 (hold 0.1)    A11 (hold 0.05)
=======================  ================  ================  ================
Cells resized            n/a               13 + 110          13 + 5
Hold buffers added       n/a               1,669             127
Nets routed again        n/a               3,297             282
Slew items at sign-off   2 fail            pass              pass
Setup slack, sign-off    +0.674 ns         +0.678 ns         +0.674 ns
Hold slack, sign-off     +0.061 ns         +0.112 ns         +0.081 ns
=======================  ================  ================  ================

Resized cells are counted as those of slew and load repair plus those of
hold repair. On revision B the ECO of B8 resized 10 + 7 cells and added 93
hold buffers. Before the hold repair was part of the ECO, a run with slew repair alone
missed hold by 0.015 ns at two SRAM address pins of revision B. B8 meets it
by +0.068 ns. The router left no violation after any of these ECOs.

The figures of A9 come from a whole sign-off run, and those of A10 from
sign-off's slack and electrical groups. Those of A11 were first read the
same way and then equalled by its whole run (``signoff_a11_b8.rst``).

The kit's DRC deck with its extra rules
---------------------------------------

The kit's NWell table, with its connectivity rules, was run alone on the
final GDS of A9 and B6, the runs before the ECO stage, and again on A11 and
B8 (10 to 13 minutes each). It found no NW.b1 marker in any of them. The
1,040 markers reported on an earlier layout of revision A were not seen
again, and their cause was not found.

The kit's whole deck, extra rules and all but density, was then started on
A11's GDS with the deck split in six parts. Its 37 rule tables finished in
under 25 minutes each and found 12,288 markers, all of them
``metal1_pin_Offgrid`` on Metal1 pin shapes inside the 20 SRAM macros (512
in each line-store macro, 1,024 in each coefficient macro). These come from
the kit's macro layouts, which the block places on the 0.005 um grid and
sign-off reads as black boxes. No other table found a marker, NW.b1
included. The deck's remaining part, ``sg13g2_maximal``, which runs on one
core, had not ended when this record was written, and its result is not
known.
