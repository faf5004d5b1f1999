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
