NW.b1 markers inside the centre-row line-store macros
=====================================================

Sign-off's wells table runs the kit's NWell and nBuLay tables with the
connectivity rules. On every recorded layout it reports 1,040 NW.b1 markers
(minimum PWell width of 1.8 um between NWells of different nets), all inside
the line-store macros of the two centre rows. This record traces them on
release 1.1 of revision A (run A18). In short, the markers do not come from
the block. They come from the form in which the centre-row macros appear in
the layout that the wells table reads.

The markers
-----------

In A18 the 16 line-store macros (``RM_IHPSG13_1P_512x32_c2_bm_bist``,
416.64 x 191.34 um) stand at x = 60, 496.64, 1320 and 1756.64 um in four
rows:

=============  ===========  ===========  ============================
Row            Origin y     Orientation  Edge at the top of the array
=============  ===========  ===========  ============================
North          1577.70      N            y = 1769.04 (die edge)
Lane 0 centre  885.56       FS           y = 885.56 (gap)
Lane 1 centre  692.22       N            y = 883.56 (gap)
South          0            FS           y = 0 (die edge)
=============  ===========  ===========  ============================

Each macro holds 132 NWell columns over its bit array, 1.15 um wide (four of
them 0.78 um) on a 2.81 um pitch and 145.9 um tall, from 45.44 um above the
pin edge to the opposite edge of the macro. The space between two columns is therefore
1.66 um. The markers are exactly these spaces, 130 per macro (65 in each
half of the array), in the eight centre-row macros only::

   NW.b1  polygon: (1644.28,737.66;1644.28,883.56;1645.94,883.56;1645.94,737.66)
   NW.b1  polygon: (1644.28,885.56;1644.28,1031.46;1645.94,1031.46;1645.94,885.56)

The x positions run from 60.78 to 2170.84 um, the same in both rows. Every
marker is 1.66 x 145.9 um and ends at the 2 um gap (y = 883.56 to 885.56).

The supply reading does not hold
--------------------------------

The earlier reading was that two neighbouring columns sit on different
supplies of the macro (``VDD!`` and ``VDDARRAY!``), which the grid joins at
the outer rows only. Two results rule this out.

Every column of the array holds N+ taps with contacts. A net extraction of
the macro alone, with the connections the kit's deck makes, puts all 132
columns on one net. Because the deck does not cut Activ at the gate, the
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins end up on that same net, so a
missing strap could not split the columns in this check. The kit's tables
find no marker on the macro alone.

The grid is also the same in every row. The Via4 cuts that land on the
macro's Metal4 supply pins were counted in the release GDS for the macro at
x = 60 um of each row:

=============  ===========  ======  ===========  ======
Row            Orientation  VDD!    VDDARRAY!    VSS!
=============  ===========  ======  ===========  ======
North          N            2,880   6,912        10,368
Lane 1 centre  N            2,880   6,912        10,368
Lane 0 centre  FS           3,104   6,912        10,368
South          FS           3,104   6,912        10,368
=============  ===========  ======  ===========  ======

The counts differ by orientation only, and each centre row matches the
outer row of the same orientation.

Cause
-----

The wells table does not read the release GDS. It reads ``checked.gds`` in
sign-off's DRC folder, in which both SRAM types are black boxes (sign-off
notes "black boxes, not checked inside"). That file holds no macro cell.
Inside every macro outline it holds the SRAM marker layer and, within 20 um
of the pin edge, much the same Metal1 to Metal3 shapes in every row. Inside
the eight centre-row macros it also holds, as top-level shapes, those parts
of the macro that reach to within about 1 um of the array edge facing the
gap (counted over the four macros of each row):

=============  =====  =======  =======  ======
Row            NWell  Metal1   Metal2   Metal3
=============  =====  =======  =======  ======
North          0      0        0        0
Lane 0 centre  528    2,348    2,348    8
Lane 1 centre  528    2,348    2,348    8
South          0      0        0        0
=============  =====  =======  =======  ======

The 528 NWell shapes per row (1,056 in all) are the whole 145.9 um columns.
Their Activ, contacts and the metal that tie them in the macro are not
there, so every column is a floating NWell and a net of its own. An
extraction with the deck's connections on a cutout of ``checked.gds`` finds
132 NWell polygons on 132 nets in the lane 1 macro at x = 60 um. The same
cutout of the release GDS finds 148 polygons on one net. NW.b1 then sees
130 pairs of different-net NWells 1.66 um apart in each macro. In the
outer rows the array edge lies on the die edge, nothing of it is kept, and
the rule has nothing to measure. A cutout that holds the macros whole is
clean for the same reason as the macro alone.

Tests with the kit's tables
---------------------------

Every run used the kit's deck with the options that the wells table logs
(deep mode, ``tables=nwell nbulay``, the FEOL and BEOL switches off,
connectivity rules on). The whole-die reruns used 4 threads, where
sign-off's own run used one.

=============================================================  =========  ========
Layout                                                         NW.b1      Time
=============================================================  =========  ========
Sign-off's record (``wells.lyrdb``)                            1,040      382 s
``checked.gds``, run again                                     1,040      365 s
``checked.gds`` without its 1,056 top-level NWell shapes       0          420 s
Release GDS, whole die, macros included                        0          668 s
Cutout of ``checked.gds`` (x = 50 to 490, y = 680 to 1090 um)  260        3 s
Same cutout, top-level NWell removed                           0          3 s
Same cutout, lane 1 columns joined by one NWell bar            130        3 s
Same window of the release GDS                                 0          47 s
Line-store macro alone                                         0          11 s
=============================================================  =========  ========

The rerun of ``checked.gds`` gave the same 1,040 polygons as sign-off's
record, coordinate for coordinate. The NWell bar (0.5 um tall, along lane
1's array edge at y = 883.06 to 883.56 um) makes lane 1's 132 columns one
net, after which only lane 0's 130 markers remain. This shows that the net
split alone produces the markers.

What would remove them
----------------------

Nothing in the block needs to change. The block's own layout, with the
macros whole, has no NW.b1 marker on the whole die, and its grid joins the
centre-row macros exactly as the outer ones. The markers would leave the
wells table if ``checked.gds`` held either the full centre-row macros or
none of their NWell, as it does for the outer rows. That is a matter of how
sign-off prepares its black boxes and is not in the block.

Not checked
-----------

* What makes the checked layout keep the array-edge shapes of the centre
  rows and not those of the outer rows was not traced. It was not tried
  whether a wider gap or another orientation of the centre rows would
  change what is kept. The record "A6: DRC at the centre line-store rows"
  reports the 1,040 markers both with the rows edge to edge and with the
  2 um gap.
* Revision B was not examined in this way. The whole sign-off runs of
  release 2.0 (A27 and B17) show the same 1,040 NW.b1 markers in the wells
  table of each revision, and sign-off's drc check passes on both.
* The 64x64 coefficient macros have no shape of this kind in
  ``checked.gds`` and were not examined further.
