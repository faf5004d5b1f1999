Integration notes
=================

Sandstone-SCR is delivered as one flat block in two revisions. Both are built
from the same RTL and the same synthesized netlist, with the same scan chain
order, and differ only in the position of the east edge.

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
* The supply pins are the vertical TopMetal1 straps, VDD and VSS. TopMetal2
  carries no shape of the block and is free for the chip. The block's own
  static drop is 0.09% with the straps fed over their full length, which
  leaves most of the 2.5% budget to the chip's grid.
* Signal routing uses Metal1 to Metal5 only.

Resets and test
---------------

* ``core_rst_n`` must be held low for at least four ``core_clk`` edges. The
  first beat is taken at the third ``core_clk`` edge after it rises.
* The frame-store bus has no reset and keeps running through a core reset.
* In test mode ``core_rst_n`` acts without the synchronizer. A core reset must
  follow every end of test mode.
* There are 16 scan chains: chains 0 to 14 on ``core_clk``, chain 15 (the
  pass-through registers) on ``fs_clk``. Shift runs at 25 MHz with
  ``scan_en`` and ``test_mode`` high. Both revisions share one scan netlist
  and one pattern set.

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
  whose output is read, so a used spare must leave the ``spare_`` prefix or
  the check must be given its name.

Hand-off views
--------------

``make REV=a handoff`` (or ``REV=b``) writes the views of a revision to
``build/scr_a/handoff/`` from its final layout, and then reads them back.

=================  ==============================  ==================================================  ==================
View               File                            Made by                                             Corner
=================  ==============================  ==================================================  ==================
Layout             ``scr_top.gds``                 The final GDS, cells and SRAMs merged
Abstract           ``scr_top.lef``                 ``write_abstract_lef -bloat_occupied_layers``
Netlist            ``scr_top.v``                   ``write_verilog``, without fill cells and supply
                                                   connections
Parasitics         ``scr_top.spef``                ``extract_parasitics`` with the platform's RC       Nominal
                                                   rules
Timing, slow       ``scr_top_slow.lib``            ``write_timing_model``, function mode               1.08 V, 125 C
Timing, fast       ``scr_top_fast.lib``            ``write_timing_model``, function mode               1.32 V, -40 C
Constraints        ``scr_top_func.sdc``,           The mode constraints, and
                   ``scr_top_shift.sdc``           ``set_propagated_clock`` after the clocks
=================  ==============================  ==================================================  ==================

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip
can route across the block on TopMetal2 only. It has the 591 signal pins and
the supply pins VDD and VSS, the upright TopMetal1 straps, which end at the
north and south edges of the outline.

Each timing view is written in a session with only its own corner's
libraries loaded. With both corners loaded, the fast view would get the slow
corner's clock-to-output and hide hold misses at the chip. The clocks are
propagated, so the views carry the block's clock insertion delay. The views
are written from the function-mode constraints without ``set_driving_cell``,
which names a slow-corner cell and would be counted into every arc.

Note the following limits of the views:

* ``scan_en`` and ``test_mode`` are held low, so the views have no shift-mode
  arcs. To time shift mode at the chip, use the netlist with the SPEF and
  ``scr_top_shift.sdc``.
* ``scan_in`` and ``core_rst_n`` have setup checks but no hold checks, and
  the bound on ``scan_out`` is not carried into the views, so its arcs are
  plain clock-to-output arcs.
* The SPEF is one nominal extraction, used for both views. Sign-off extracts
  each corner on its own, so slack read from the views is close to the
  block's sign-off figures but not equal.
* Both SDC files source the sign-off command's procedures in
  ``/opt/signoff/sdc.tcl``, which measure the port budgets from the routed
  clock tree. In the layout tool, set ``::clock_tree_built`` to 1 before you
  read them.

The read-back check loads the netlist, the slow Liberty of the cells and
SRAMs and the SPEF in the open timer, reads ``scr_top_func.sdc`` and fails
unless the following hold:

=====================  ============================================================
Check                  Requirement
=====================  ============================================================
Link                   ``scr_top`` links, and every instance has a library cell
Parasitics             Every driver with a load is annotated in full, and at most
                       80 drivers without a load lack parasitics (the unused SRAM
                       outputs)
Constraints            ``scr_top_func.sdc`` reads without error
Abstract               Every netlist port is a pin, and VDD and VSS stand on
                       TopMetal1
Timing views           Each has exactly the netlist's ports
=====================  ============================================================

``make handoff-bad`` runs the same check on an abstract without
``m0_axis_tvalid`` and passes only if the check refuses it.
