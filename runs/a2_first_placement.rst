A2: first placement of the full design
======================================

The full RTL (about 42,000 cells after synthesis, 9,516 registers) was placed
on the designed floorplan of revision A for the first time. After the scan
swap, port buffers and electrical repair it held 51,927 cells at 51.1%
utilization.

Setup closed at the slow corner with +0.259 ns on ``core_clk`` and +1.54 ns
on ``fs_clk``, under ideal clocks. The latest paths ran from the input
stage's channel pipeline into the interpolator's products
(``u_lane*.u_input.channel_stage3_q`` to ``u_interp.product_q``).

Hold missed by up to 0.54 ns, every miss at an SRAM address or data pin.
This is the SRAM input hold of 0.85 to 1.03 ns at the slow corner against the
registers' clock-to-output, which the plan answers by clocking the SRAMs early
(design review R8). Nothing was repaired at this stage: the clock tree of run
A4 hung the SRAM clock pins 0.25 to 0.45 ns ahead of their registers, after
which hold repair left +0.062 ns.

The sign-off command's early run on the placed DEF gave SIGNOFF PARTIAL with
lock, sdc, constrained and exceptions passed, and the floorplan check passed
and refused its bad input (a north pin moved out of the spine).
