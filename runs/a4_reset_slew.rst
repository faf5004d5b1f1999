A4: first final layout, reset slew
==================================

Revision A went through the clock tree, global and detailed routing to GDS
with no overflow beyond one edge by one track, no router violation and no
antenna violation. The sign-off command's timing groups passed every slack
item (setup +0.541 ns, hold +0.062 ns), the clocks and the constraints, but
electrical failed:

::

    9 RESET_B pins at 2.59 to 2.62 ns slew, limit 2.507 ns

The pins sat behind one repair inverter of the reset tree. Extraction reads
about 12% more load than the layout's estimates, so a net that the repair left
just inside the limit came out just over it.

Fix for A5: electrical repair with a slew margin of 20% and a load margin of
10%, at placement, after the clock tree and after the global-route repair.
