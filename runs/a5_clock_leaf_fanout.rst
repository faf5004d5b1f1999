A5: clock leaf fanout
=====================

With the repair margins of A4 in, timing, placement, macros, grid, routing
and antenna passed (setup +0.608 ns, hold +0.014 ns), and the reset slew was
gone. Electrical failed again:

::

    2 clock leaf buffers drive 9 pins, limit 8

The kit's fanout limit of 8 binds clock nets too. The step that hangs each
SRAM clock pin on a leaf net ahead of its registers had added a ninth load to
two full leaves.

Fix for A6: a leaf net takes an SRAM clock pin only while it has fewer than
8 loads. A6 then passed every timing group (setup +0.572 ns, hold +0.023 ns),
and power and static drop passed on the workload (70.7 mW, 0.16% drop).

A side finding of this run: the platform's copy of the 64x64 SRAM Liberty
writes the ``A_DOUT`` capacitance limit as the string "6.4e-14", which the
layout tool read as far less than the 64 fF that sign-off reads. It gave 110
false capacitance violations and buffers on the read-data pins, which also hid
the read registers from the SRAM clock step. The flow reads the kit's copy of
the view, which has the same tables and 0.064 pF.
