Integration notes
=================

Sandstone-SCR is delivered as one flat block in three revisions. A and B are
built from the same RTL and the same synthesized netlist, with the same scan
chain order, and differ only in the position of the east edge. Revision C,
new in release 4.0, keeps each channel's two line stores in one 1024x32
SRAM on a smaller outline of its own; it has revision A's function, ports,
clocks, modes and timing targets (see "Revision C").

Release 3.0 is the 150 MHz speed grade of both revisions: ``core_clk`` at
6.666 ns, with the RTL, function, pins, outline, scan chains and spare
cells of release 2.0. The same block serves a chip whose ``core_clk`` runs
at 125 MHz, since nothing but the period changes (see "What changes for the
chip in release 3.0"). The figures below come from the release 3.0 layouts
of runs A34 and B34 unless they name another run. Release 4.1 gives all
three revisions new clock trees on the same netlists, placement, pins and
outlines (see "What changes for the chip in release 4.1"). Release 5.0
mends five faults of the function and lays out all three revisions again
from the new RTL, with the same ports, pins, outlines, latency and timing
targets (see "What changes for the chip in release 5.0"). Release 5.1
mends the SCH test and lays out all three revisions again, with the same
ports, pins, outlines, latency and timing targets (see "What changes for
the chip in release 5.1"); the clock, power and hand-off figures below
come from its runs A54, B56 and C56.

Revisions
---------

==========  ===================  ===================================================
Revision    Die (um)             East neighbour
==========  ===================  ===================================================
A           2476.8 x 1769.04     The chroma demodulator and output scaler of the
                                 present stepping
B           2303.4 x 1769.04     The grown chroma demodulator and output scaler of
                                 the next stepping, once its floorplan is approved
==========  ===================  ===================================================

In revision B the east edge lies 173.4 um further west. West, north and south
pins keep their coordinates, and east pins keep their order and their y
offsets on the new edge, so the north, south and west neighbours see the same
block in both revisions. ``make pins`` compares the two final layouts.

Revision C
----------

Revision C is 2444.64 x 1742.58 um (4.260 mm2, 2.8% less than A) with 12
SRAMs: one ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` for each channel's line
stores and the four 64x64 coefficient SRAMs of A. Every pin keeps release
1.1's name, direction, layer, shape, edge and order along its edge
(``make REV=c pins-edges``); only the positions along the edges differ,
since the outline is narrower and shorter. Each group is spread evenly
over its stretch:

================================================  =====  ===================
Pins                                              Edge   Stretch (um)
================================================  =====  ===================
Lane 1 input stream, scan chains 0 to 7           West   366.82 to 826.29
Clock, reset, test pins and scan chain 15         West   841.29 to 901.29
Lane 0 input stream, scan chains 8 to 14          West   916.29 to 1375.76
Lane 1 output stream                              East   366.82 to 826.29
Lane 0 output stream                              East   916.29 to 1375.76
Frame-store bus, ``fs_clk`` in the middle         North  965.56 to 1255.56
Frame-store bus                                   South  965.56 to 1255.56
================================================  =====  ===================

The abstract of the hand-off views gives every pin's exact place. The
frame-store bus therefore lies 34 to 45 um further west than in A, and the
stream pins follow C's lane bands, which lie nearer the middle of the die
than A's. The port
budgets, the latency of every beat (12 + k cycles for a video beat of
channel k, 12 cycles for a read response, as in release 3.0), the scan
chains (16, stitched on C's own placement, so their order differs from
A's) and the 24 clusters of spare cells (at the places of
``build/scr_c/reports/spares.txt``) are otherwise as described below for
A. Figures of C in this document come from the release 4.0 layout of run
C8, its clock figures from the release 4.1 layout of run C46.

Placing the block
-----------------

* The frame-store bus pins (``fsb_*``) and ``fs_clk`` lie in the spine, at
  x = 1000 to 1300 um, on the north and south edges. The bus has exactly two
  ``fs_clk`` register stages each way inside the block, and its ports are
  budgeted at 3.75 ns in and out.
* The west stream inputs are budgeted at 3.2 ns and the east stream outputs at
  3.6 ns, counted from the block's mean clock arrival, so the neighbours must
  be adjacent.
* ``core_clk`` enters on the west edge between the two lanes.
* The supply pins are the vertical TopMetal1 straps, VDD and VSS (see
  Power and supplies). TopMetal2 carries no shape of the block and is free
  for the chip.
* Signal routing uses Metal1 to Metal5 only.

Clocks
------

``core_clk`` reaches its registers through a trunk of buffers from the west
pin to 12 taps and a local tree below each tap, and its SRAMs through a
trunk of their own that leaves the root ahead of the registers, so that
each SRAM is clocked 1.0 to 1.3 ns before its read-data registers.
``fs_clk`` reaches the two pass-through banks through a tree of its own.
Balance the chip's clocks to the block's insertion delay below, the mean
arrival at the registers that the port budgets count from. The figures come
from the whole sign-off runs of A54, B56 and C56 (release 5.1).

========  ========  ==============  ==============  ==============
Revision  Clock     Slow (ns)       Typical (ns)    Fast (ns)
========  ========  ==============  ==============  ==============
A         core_clk  2.267           1.431           0.970
A         fs_clk    0.822           0.527           0.360
B         core_clk  2.362           1.491           1.008
B         fs_clk    0.874           0.577           0.406
C         core_clk  2.300           1.453           0.987
C         fs_clk    0.843           0.557           0.393
========  ========  ==============  ==============  ==============

At the slow corner the ``core_clk`` registers see the clock between 2.203
and 2.323 ns in revision A, between 2.283 and 2.425 ns in revision B and
between 2.215 and 2.358 ns in revision C, so the register skew is 0.120,
0.141 and 0.143 ns. Timing slack is +0.211 ns (A), +0.258 ns (B) and
+0.306 ns (C) for ``core_clk`` setup at the slow corner and +0.101, +0.102
and +0.098 ns for hold at the fast corner.

Power and supplies
------------------

The supply pins are VDD and VSS, the upright TopMetal1 straps of the grid
(103 VDD and 99 VSS pin shapes in revision A, 97 and 93 in revision B,
102 and 99 in revision C).
Feed them over their full length from the chip's TopMetal2 grid. On the
bench workload at 150 MHz (32.4 MS/s a channel, since the bench keeps its
sample spacing in clock cycles), sign-off gives the power below at the
typical corner, with the parasitics of the final layout (runs A54, B56
and C56).

========  ===============  ===============  ===========  =========  ================
Revision  Total            Clock network    SRAMs        Leakage    Static drop
========  ===============  ===============  ===========  =========  ================
A         67.1 mW          15.1 mW          6.7 mW       0.02 mW    0.117% (1.4 mV)
B         68.3 mW          15.3 mW          6.7 mW       0.02 mW    0.122% (1.5 mV)
C         69.5 mW          16.2 mW          7.0 mW       0.02 mW    0.118% (1.4 mV)
========  ===============  ===============  ===========  =========  ================

The drop is the block's own with ideal supplies at the straps, which leaves
nearly all of the 2.5% budget to the chip's grid. Per cycle release 3.0
draws 0.46 nJ in A, against 0.47 nJ for release 2.0 (58.7 mW at 125 MHz),
so at 125 MHz a chip can budget about 5/6 of the figures above. A workload
that moves more data or writes the configuration more often draws more.

Resets and test
---------------

* ``core_rst_n`` must be held low for at least four ``core_clk`` edges. The
  first beat is taken at the third ``core_clk`` edge after it rises.
* The registers that drive the coefficient SRAMs take a copy of the reset
  that a second synchronizer asserts at the second ``core_clk`` edge, so
  the SRAM pins never change between edges. A coefficient write whose beat
  is in flight when the reset asserts may be lost; reload that coefficient,
  or the table, if the reset can meet a load. Every other coefficient
  survives.
* The frame-store bus has no reset and keeps running through a core reset.
* In test mode ``core_rst_n`` acts without the synchronizers. A core reset must
  follow every end of test mode.

Scan chains
-----------

There are 16 scan chains, one from each ``scan_in[i]`` to ``scan_out[i]``.
Shift runs at 25 MHz (both clocks at 40 ns) with ``scan_en`` and
``test_mode`` high. Chains are stitched once on revision A and revision B
takes over their order, so both revisions share one scan netlist order and
one pattern set. The lengths below are those that ``make scan-sim`` traced
through the final netlists of runs A34 and B34, and no chain inverts. The
release 4.1 layouts keep that placement and those chains, and the release
run's scan simulations passed on them.

==========  ==========  ====================================================
Chains      Clock       Length
==========  ==========  ====================================================
0 to 14     core_clk    628 (chains 0, 1, 3, 5, 6, 8, 10, 11 and 13) or
                        629 flip-flops, 9,426 in all
15          fs_clk      400 flip-flops, the pass-through registers
==========  ==========  ====================================================

The 48 spare flip-flops are on no chain. The reset synchronizer is bypassed
in test mode, so ``core_rst_n`` reaches every register's reset directly.

Memory test
-----------

The block has no memory test of its own. The BIST ports of the 20 SRAMs are
tied inactive, and the chip has no access to them. The SRAMs are not on a
scan chain, and their contents are not kept through scan: with ``scan_en``
high, shifting toggles the registers that drive the SRAMs' enables and
addresses. After a test, reload the coefficient tables over the
configuration beats and let the line stores refill, as after a reset.

Spare cells
-----------

Both revisions carry 24 clusters of spare cells for a fix in the metal
layers. The specification gives their contents. The cluster centres below
are typed from the list that the placement step writes
(``build/scr_a/reports/spares.txt``). Only the x of the clusters east of the
spine follows the east edge. Each cluster spans two rows and reaches at
most 27 um from its centre.

==========  ==========  ==========  ==========  =========
Cluster     Place       x, A (um)   x, B (um)   y (um)
==========  ==========  ==========  ==========  =========
c00         Lane band   252.50      252.50      436.64
c01         Lane band   757.50      757.50      436.64
c02         Lane band   1549.20     1505.85     436.64
c03         Lane band   2067.60     1937.55     436.64
c04         Lane band   252.50      252.50      631.55
c05         Lane band   757.50      757.50      631.55
c06         Lane band   1549.20     1505.85     631.55
c07         Lane band   2067.60     1937.55     631.55
c08         East edge   2401.80     2228.40     436.64
c09         East edge   2401.80     2228.40     631.55
c10         Spine       1150.00     1150.00     378.02
c11         Lane band   252.50      252.50      1313.60
c12         Lane band   757.50      757.50      1313.60
c13         Lane band   1549.20     1505.85     1313.60
c14         Lane band   2067.60     1937.55     1313.60
c15         Lane band   252.50      252.50      1512.77
c16         Lane band   757.50      757.50      1512.77
c17         Lane band   1549.20     1505.85     1512.77
c18         Lane band   2067.60     1937.55     1512.77
c19         East edge   2401.80     2228.40     1313.60
c20         East edge   2401.80     2228.40     1512.77
c21         Spine       1150.00     1150.00     1391.05
c22         Spine       1150.00     1150.00     787.89
c23         Spine       1150.00     1150.00     981.23
==========  ==========  ==========  ==========  =========

Clusters 10, 21, 22 and 23 stand in the spine, next to the pass-through
banks, and their first flip-flop (``spare_cNN_sdfrbpq_1_0``) is clocked by
``fs_clk``. Every other spare flip-flop is clocked by ``core_clk``.

To use a spare cell in a metal-only change:

* Take each input that the fix needs off its tie net
  (``spare_cNN_tielo_K_low``) and connect it to the logic net, then connect
  the output. Leave unused inputs on their tie.
* A spare flip-flop already has a leaf of its clock tree. Keep SCE and SCD
  low, since it is not on a scan chain and is not tested by the scan
  patterns.
* Its RESET_B is held high by ``spare_cNN_tiehi_0``. If the fix needs the
  asynchronous core reset, connect RESET_B to a net that drives the resets
  of the registers near the cluster. ``build/scr_a/reports/final.spare_clusters.txt``
  names the nearest such driver of each cluster in the final layout, since
  the repair buffers of the reset tree are named by the flow and change
  with each layout.
* The floorplan check refuses a spare whose inputs are off their ties or
  whose output is read, unless it is given the list of used spares
  (``CHECK_USED_SPARES``), which a metal fix writes.

Spare cells in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries the same 24 clusters of 31 cells as release 1.0, in the
same places of the floorplan, and all of them are free again: the colour
killer that release 1.1 built from 43 (A) and 45 (B) spares is now logic of
the RTL. The spare flip-flops' clock arrival lies within the registers'
range (one of revision A's at its edge) at the slow corner.

What changes for the chip in release 5.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Function. A standard source whose line start moves by one input sample
  from line to line, as noise at the sync edge makes it, keeps NONSTD at
  0 and the comb; release 5.0 flagged such sources and gave them the
  notch. Consoles of 227.37 and 228 cycles a line still raise NONSTD
  (see NONSTD in the interface description). Where a source settles on a
  standard line length, NONSTD may fall up to three lines later than in
  release 5.0.
* Ports, pins, outlines, registers, latency, clocks, modes, scan chains
  and spare cells are unchanged; the netlist, placement and trees are new.
* The ``core_clk`` insertion delay moves at the slow corner from 2.279 to
  2.267 ns in A, 2.215 to 2.362 ns in B and 2.303 to 2.300 ns in C,
  and at the fast corner from 0.971 to 0.970, 0.947 to 1.008 and 0.988 to
  0.987 ns. ``fs_clk`` moves by at most 0.056 ns (C, 0.899 to
  0.843 ns at the slow corner). Balance the
  chip's clocks to the table above.
* Workload power at 150 MHz is 67.1 mW (A), 68.3 mW (B) and 69.5
  mW (C).
* The hand-off views, SDCs, abstract and corner SPEFs are rebuilt from
  the new layouts with their checks.

What changes for the chip in release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Function. The burst loop pulls in from any phase (NTSC within 12 lines
  at the reset values) and settles on the mean of PAL's swings, so a
  source that release 4.1 left unlocked, with C at 0, now locks. The PAL
  comb's chroma is that of the output sample at its QUAD and VSW, which a
  demodulator that takes them from the interface needs; release 4.1's
  comb beats were about 90 degrees off in hue. Console sources whose lines
  lie within 2 grid samples of L now raise NONSTD and use the notch. VSW
  is 0 in NTSC. A reset can lose a coefficient write in flight but no
  other coefficient (see "Resets and test").
* Ports, pins, outlines, registers, latency, clocks, modes, scan chains
  and spare cells are unchanged; the netlist, placement and trees are new.
* The ``core_clk`` insertion delay moves at the slow corner from 2.267 to
  2.279 ns in A, 2.327 to 2.215 ns in B and 2.286 to 2.303 ns in C, and at
  the fast corner by +0.003, -0.048 and +0.007 ns. ``fs_clk`` moves by at
  most 0.055 ns (C, 0.954 to 0.899 ns at the slow corner). Balance the
  chip's clocks to the table above.
* Workload power at 150 MHz is 67.1 mW (A), 67.6 mW (B) and 69.3 mW (C).
* The hand-off views, SDCs, abstract and corner SPEFs are rebuilt from
  the new layouts with their checks.

What changes for the chip in release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock trees of all three revisions are new, on the same netlists,
  outlines, pins, macros and power grid. The ``core_clk`` insertion delay
  grows at the slow corner by 0.082 ns in A (2.185 to 2.267 ns), 0.168 ns
  in B (2.159 to 2.327 ns) and 0.013 ns in C, and at the fast corner by
  0.024, 0.061 and 0.006 ns. ``fs_clk`` moves by at most 0.020 ns
  (C, 0.934 to 0.954 ns). Balance the chip's clocks to the table above.
* The register skew is 0.138 ns (A), 0.141 ns (B) and 0.133 ns (C) on
  ``core_clk`` and at most 0.027 ns on ``fs_clk``.
* Workload power at 150 MHz falls to 65.7 mW (A), 67.3 mW (B) and 68.2 mW
  (C).
* The corner SPEFs of the views are now extracted at each corner as
  sign-off extracts them (see "Parasitics"), and ``make handoff`` checks
  each view against sign-off's own slack of the same layout.
* Three of revision A's 44 spare flip-flops see ``core_clk`` up to 0.046 ns
  before the earliest register, and one of C's 0.011 ns, since the clock
  step balances the registers alone. A metal-only change that uses one of them must time it
  with its own arrival.

What changes for the chip in release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Revisions A and B are unchanged: their layouts rebuild to release 3.0's
  final DEF files, and their views differ only in the release named in the
  constraints' header.
* Revision C is new (see "Revision C"). Against A, a chip sees a smaller
  outline with the same pins in the same edges and order at other
  positions, a ``core_clk`` insertion delay 0.088 ns longer at the slow
  corner (2.273 against 2.185 ns) and 0.03 ns at the fast corner, an
  ``fs_clk`` insertion delay 0.08 ns longer, the same latency, and 69.1 mW
  against 69.2 mW on the workload at 150 MHz. Its register skew is 0.146
  ns on ``core_clk`` and 0.021 ns on ``fs_clk`` at the slow corner.
* Memory test in revision C is as in A: the BIST ports of its 12 SRAMs
  are tied inactive, and the chip has no access to them.

What changes for the chip in release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Clock: ``core_clk`` may run at up to 150 MHz (6.666 ns); ``fs_clk``
  stays at 133 MHz and shift at 25 MHz. The port budgets are unchanged in
  ns (3.2 in, 3.6 out, 3.75 on ``fsb_*``), so at 150 MHz the neighbours
  keep the same delays and the block takes the shorter cycle inside.
* Insertion delay: the ``core_clk`` registers are clocked about 0.50 ns
  (A) and 0.34 ns (B) later than in release 2.0 at the slow corner (see
  Clocks); a chip balanced to release 2.0's figures must move its
  ``core_clk`` arrival at the block by that much.
* Latency: unchanged. The RTL and its pipeline are those of release 2.0,
  so every latency in the interface description and every cycle count of
  the input FIFO's load hold at either clock rate.
* Power: 69.2 mW (A) and 70.3 mW (B) on the bench workload at 150 MHz,
  the same energy per cycle as release 2.0 within 2%. At 125 MHz, budget
  release 2.0's 58.7 and 59.6 mW.
* A chip at 125 MHz: the views are timed at 6.666 ns. At 8.0 ns every
  ``core_clk`` setup figure gains 1.334 ns and nothing else changes; hold,
  the insertion delays and the port budgets are independent of the period.
  Time the block at the chip's own period from the views, or with the
  hand-off SDC's period set to 8.0 ns.
* Pins, abstract, scan chains and spare cells: identical to release 2.0
  (``make pins-1.1``; ``tests/handoff/compare_release.py``: pins
  identical). The timing views keep every timing group; most values
  changed with the later clock tree: the setup of the west inputs fell by
  up to 1.07 ns and their hold rose by as much, clock to output rose by up
  to 1.06 ns (``scan_out[14]``), and the views' minimum period of
  ``core_clk`` fell by 0.64 ns. ``make REV=a handoff-compare
  HANDOFF_EARLIER=FOLDER`` writes the full comparison against release
  2.0's views.

What changed for the chip in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Pins: identical to release 1.1 in name, direction, layer, shape and order
  in both revisions (``make pins-1.1``, and the abstracts compared pin by pin
  by ``tests/handoff/compare_release.py``: 593 pins identical).
* Function: unchanged from release 1.1. The C field of a video beat whose
  LOCK is 0 is 0, as in release 1.1, now from the RTL. ``tdata`` between
  beats still follows the output register's input, as before.
* Clock: the ``core_clk`` insertion delay is about 0.29 ns shorter (see
  Clocks), so a chip balanced to release 1.1's figures must move its
  ``core_clk`` arrival at the block by that much.
* Power: about 21% lower on the workload (see Power and supplies).
* Timing views: the same timing groups on every pin. The values at each
  table's middle point changed on most arcs, by a few ps on average, and by
  up to 0.76 ns on the setup of the west inputs (``s0_axis_tdata[27]`` at
  the slow corner, from -0.70 to +0.06 ns), whose first registers moved
  with the new clock tree. Clock to output fell by up to 0.63 ns on the
  east and scan outputs. ``fsb_s2n_out[2]`` of revision A is driven by a
  ``sg13g2_buf_1`` port buffer like its neighbours, where release 1.1 had a
  ``buf_8``, so its view's middle point (a large load) gives 5.6 ns clock
  to output against 2.5 ns; its budget of 3.75 ns at the specified 20 fF
  is met with margin in sign-off. Minimum period and the clock-tree
  figures of the views follow the shorter ``core_clk`` tree. The full
  comparison is written by ``make REV=a handoff-compare
  HANDOFF_EARLIER=FOLDER HANDOFF_RELEASE=1.1`` against release 1.1's views.

Hand-off views
--------------

``make REV=a handoff`` (or ``REV=b``) writes the views of a revision to
``build/scr_a/handoff/`` from its release 3.0 layout, checks them and reads them
back. Every view is made by a script from the final database, so a rebuilt
layout gets its views from the same command.

================  ===========================  ===============================================  =============
View              File                         Made from                                        Corner
================  ===========================  ===============================================  =============
Layout            ``scr_top.gds``              The final GDS, cells and SRAMs merged
Abstract          ``scr_top.lef``              ``write_abstract_lef -bloat_occupied_layers``,
                                               with the antenna data of the final layout
Netlist           ``scr_top.v``                ``write_verilog``, without fill cells and
                                               supply connections
Parasitics        ``scr_top_slow.spef``        One extraction with the platform's rules,        1.08 V, 125 C
                                               scaled to maximum RC
\                 ``scr_top_fast.spef``        The same extraction, scaled to minimum RC        1.32 V, -40 C
Timing, function  ``scr_top_slow.lib``,        ``write_timing_model``, one session a view,      Both
                  ``scr_top_fast.lib``         from that corner's parasitics
Timing, shift     ``scr_top_shift_slow.lib``,  The same, with the shift-mode constraints        Both
                  ``scr_top_shift_fast.lib``
Constraints       ``scr_top_func_slow.sdc``,   The mode constraints, with each port budget      Both
                  ``scr_top_func_fast.sdc``,   a number
                  ``scr_top_shift_slow.sdc``,
                  ``scr_top_shift_fast.sdc``
================  ===========================  ===============================================  =============

The figures below come from the final layouts of runs A27 and B17, the
layouts of release 2.0, made into views by ``make handoff``, unless a
paragraph names another run; the clock arrivals of the hand-off SDCs are
those of release 3.0 (A34, B34). The release 3.0 views pass the same
checks, and "What changes for the chip in release 3.0" gives how their
timing differs from release 2.0's. The views of release 4.1 are written
from A47, B48 and C46, with the parasitics and checks described below.

Abstract
~~~~~~~~

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip
can route across the block on TopMetal2 only. It has the 591 signal pins and
the supply pins VDD and VSS, the upright TopMetal1 straps, which end at the
north and south edges of the outline. The netlist and the abstract list the
ports in the writers' order, so connect them by name.

Each signal pin carries the antenna data of the kit's model ``OXIDE1``. The
gate area behind an input (``ANTENNAGATEAREA``) is the sum over the gates
that the pin's net reaches inside the block, and the diffusion area behind an
output (``ANTENNADIFFAREA``) is that of its driver's pin in the cells' LEF.
Both are computed from the final database by ``handoff_antenna.tcl`` and
given on the highest layer of the pin's net inside the block, from which on
a chip wire at the pin reaches them. The kit's rules are cumulative over the
metal layers (``ANTENNACUMAREARATIO 200`` in the technology LEF, Ant.b in
the kit's antenna deck), so the abstract also keeps the writer's metal and
cut areas of each pin's net and the cumulative ratio that the block's own
wires reach (``ANTENNAMAXAREACAR``). The writer gives the same gate and
diffusion areas.

The table gives the figures of runs A16 and B11 (release 1.0); on the
release 2.0 views the hand-off check finds every signal pin with its
antenna data again, and the table was not measured anew.

=======  =====  ===========================  ===================================
Pins     Count  Area                         Ratio reached inside the block
=======  =====  ===========================  ===================================
Inputs   305    Gate, 0.1807 to 1.4508 um2,  Up to 282.9 (A) and 449.7 (B), each
                one input cell a pin, and a  such input with a diode
                diode on 304 of them
Outputs  286    Diffusion, 0.6324 to 2.8272  None, no gate on the net
                um2 (A), 0.7086 um2 (B),
                one driver a pin
=======  =====  ===========================  ===================================

Each input reaches the gate of exactly one cell, and on many inputs the wire
from the pin to that cell alone uses most of the ratio of 200, so a chip
wire that reached such a pin before its driver joined it would break the
rule. Every input therefore gets an ``sg13g2_antennanp`` (2.0154 um2 of
diffusion) beside its input cell in the global-route stage, which protects
the gate whatever the chip routes, adds 1.1 fF to the port's load and needs
no room outside the outline, where the neighbours abut. The abstract gives
the diode as a diffusion area on the pin. ``fs_clk``, a clock net whose wire
inside the block reaches a ratio of 1.0, has none.

Parasitics
~~~~~~~~~~

Each corner's SPEF is extracted from the final DEF by OpenRCX with the
platform's rules, in the same way as sign-off extracts the layout, and
equals sign-off's parasitics of that corner but for the date. The rules hold
one model, the nominal one, so the slow corner takes the extracted
capacitance 12% higher (maximum RC) and the fast corner 12% lower (minimum
RC), as sign-off's corner files do. Resistance stays nominal at both
corners, as in sign-off's timing.

====================  ================  ================
Quantity              Slow, maximum RC  Fast, minimum RC
====================  ================  ================
Resistance            x1.00             x1.00
Ground capacitance    x1.12             x0.88
Coupling capacitance  x1.12             x0.88
====================  ================  ================

The kit's own maximum and minimum rules would put resistance 17% higher
and lower than nominal (the median of their resistance tables against the
nominal ones, 1.1705 and 0.8295). Neither sign-off nor these files apply
it, so a chip that times the block at the kit's full RC corners must add
that spread itself (README, "Known weaknesses").

The extraction takes the cut resistance of the kit's technology LEF, 20 ohms
a cut on Via1 to Via4, as sign-off does. The layout database holds the
platform's estimate of 2 ohms, which the flow's RC settings put there, so
the DEF is extracted and not the database.

``make REV=x handoff-rc-compare`` compares each corner's SPEF with the one
that sign-off extracted from the same layout. Up to release 4.0 the files
scaled one nominal extraction by the kit's rule spread, resistance
included, and came out 2% to 4% over sign-off's wire capacitance; since
release 4.1 they equal sign-off's.

Constraints
~~~~~~~~~~~

The mode SDCs source the sign-off command's SDC procedures to count the port
budgets from the mean clock arrival. The hand-off SDCs need no other file.
``handoff_sdc.tcl`` reads the flow's SDC on the flat block in the open
timer, measures the clock arrival at the register that the budgets count
from and writes each budget as a number. The timer counts a ``-max`` delay
from the late arrival at that register and a ``-min`` delay from the early
one, so an input delay is the budget plus the arrival and an output delay
the budget less it. The arrival differs by corner, so there is one SDC for
each mode and corner. The shift-mode SDC has no budget that depends on the
layout, so its two files differ only in their second line. That line names
the layout and the commit of the checkout that made the file, for example::

    # Made by handoff_sdc.tcl from scr_func.sdc on the release 3.0 layout of revision A, commit 23de79a, slow corner

=========  ========  ======  =================  =================
Revision   Clock     Corner  Early arrival, ns  Late arrival, ns
=========  ========  ======  =================  =================
A          core_clk  Slow    2.1624             2.3900
A          core_clk  Fast    0.9219             1.0190
A          fs_clk    Slow    0.7821             0.8645
A          fs_clk    Fast    0.3512             0.3881
B          core_clk  Slow    2.1019             2.3231
B          core_clk  Fast    0.8988             0.9934
B          fs_clk    Slow    0.7985             0.8825
B          fs_clk    Fast    0.3689             0.4077
C          core_clk  Slow    2.1864             2.4165
C          core_clk  Fast    0.9375             1.0362
C          fs_clk    Slow    0.8536             0.9434
C          fs_clk    Fast    0.3849             0.4254
=========  ========  ======  =================  =================

``make handoff`` times the flat block with the flow's SDC and with the
hand-off SDC of each mode and corner, and fails if the setup or hold slack
of any port differs by more than 5 ps. On both revisions the largest
difference is 0.0 ps, in C as well.

Timing views
~~~~~~~~~~~~

Each view is written in a session with only its own corner's libraries and
parasitics loaded. With both corners loaded, the fast view would get the
slow corner's clock-to-output and hide hold misses at the chip. The clocks
are propagated, so the views carry the block's clock insertion delay, and
their pins stand in the order of the port table in the interface
description.

Shift mode has views of its own rather than arcs to select, because the
writer puts one set of constraints into a view, and with ``scan_en`` and
``test_mode`` high the reset bypass and the open clock gates change the
arcs. The setup of ``core_rst_n``, for example, is -1.0 ns in function
mode and 4.0 ns in shift mode, where the pin reaches every register's reset
directly. Load the views of the mode that you time, with the SDC of the same
mode and corner.

The views are written from a boundary copy of the mode's SDC, without
``set_driving_cell``, which names a slow-corner cell and would be counted
into every arc. The copy leaves out the mode's exceptions and times each
port that only an exception bounded against both clocks, so the views have
setup, hold and clock-to-output arcs on ``scan_in``, ``scan_out`` and
``core_rst_n`` in both modes. The exceptions of the hand-off SDC bound paths
without the clock latency, which a view holds inside its arcs, so they
cannot be carried into it. Time these pins with the chip's own exceptions.
The views' delay arcs hold no derate, so time them with the 5% derates of
the hand-off SDC, as the comparison below does.

``make handoff`` times each view and the flat block against the same
boundary SDC and fails if any port's setup or hold slack differs by more
than 20 ps. The table gives the largest difference of each port group, the
worse of setup and hold.

========  =====  ======  =======  ========  ======  =======  ====  =====
Revision  Mode   Corner  West in  East out  Bus in  Bus out  Scan  Reset
========  =====  ======  =======  ========  ======  =======  ====  =====
A         func   Slow    2.0      3.1       4.2     5.9      4.8   3.1
A         func   Fast    1.0      1.3       2.3     2.9      2.8   0.9
A         shift  Slow    2.0      3.0       4.2     5.9      4.8   3.1
A         shift  Fast    1.0      1.4       2.3     2.9      2.8   0.9
B         func   Slow    2.4      3.2       3.2     2.5      2.9   4.3
B         func   Fast    1.3      1.2       0.8     0.9      1.3   1.8
B         shift  Slow    2.4      3.2       3.2     2.5      2.9   3.3
B         shift  Fast    1.3      1.2       0.8     0.9      1.3   2.0
========  =====  ======  =======  ========  ======  =======  ====  =====

``make handoff`` also times the flat block with sign-off's own parasitics
of the same layout against the same boundary SDC (``signoff`` lines) and
fails if a view's port slack differs from it by more than 20 ps. It takes
them from the latest sign-off run of the revision
(``build/signoff/scr_x`` or ``build/signoff/ci_layout_x``, or
``HANDOFF_SIGNOFF=FOLDER``) and fails where there is none or where it is
older than the layout.

The differences are in ps, and the scan column covers ``scan_in`` and
``scan_out``. The table is that of an earlier release's views; on the
views of release 5.1 the largest difference of any port, against the flat
block and against sign-off's own slack alike, is 3.6 ps in A (the setup
of ``scan_out[8]``, slow corner), 8.4 ps in B (``fsb_n2s_out[10]``) and
5.0 ps in C (``scan_out[5]``). An input whose first cell stood far
from its pin once made C's views differ by up to 27 ps, so the ECO stage
keeps every input's first cell within 300 um of its pin.

Read-back
~~~~~~~~~

The read-back check loads the netlist and the slow Liberty of the cells and
SRAMs in the open timer and fails unless the following hold:

=====================  ============================================================
Check                  Requirement
=====================  ============================================================
Link                   ``scr_top`` links, and every instance has a library cell
Parasitics             In each corner's SPEF every driver with a load is annotated
                       in full, and at most 656 drivers without a load lack
                       parasitics (80 unused SRAM outputs and the 576 spare
                       outputs)
Constraints            ``scr_top_func_slow.sdc`` reads without error
Abstract               Every netlist port is a pin, and VDD and VSS stand on
                       TopMetal1
Antenna                Every signal input has a model and a gate area, and every
                       signal output a diffusion area
Timing views           Each has exactly the netlist's ports, in the order of the
                       port table
=====================  ============================================================

``make handoff-bad`` shows each check of the hand-off refusing a bad input,
and passes only if every one does:

===========================  ======================================================
Target                       Bad input
===========================  ======================================================
``handoff-abstract-bad``     An abstract without the pin ``m0_axis_tvalid``
``handoff-constraints-bad``  The function SDC of the slow corner with the west
                             input delay 100 ps later
``handoff-order-bad``        A timing view with its pins in the writer's order
``handoff-antenna-bad``      An abstract without antenna data on ``s0_axis_tvalid``
``handoff-boundary-bad``     The fast function view against the slow flat block
``handoff-signoff-bad``      The slow flat block timed with the fast corner's
                             parasitics against sign-off's slow slacks
===========================  ======================================================
