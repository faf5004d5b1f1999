A6: DRC at the centre line-store rows
=====================================

The first run of the kit's decks on a final layout (A6, main and extra rules)
passed LVS (11 of 11 items, SRAMs compared at their pins) and failed DRC on
two rules:

::

    M2.b    2,594 markers, all at y = 926.115 to 926.165
    NW.b1     520 markers, spanning both centre rows

The centre line-store rows stood back to back at y = 926.14, as the first
floorplan table put them. The kit's 512x32 macro has NWell and Metal2 up to
its top edge, so two copies meeting edge to edge break the Metal2 spacing of
0.21 um and the NWell spacing of 1.8 um between NWells of different nets.

Fix for A7 and B4: the centre rows stand 2.0 um apart, centred on
y = 926.14 (lane 1's row from 733.80, lane 0's from 927.14). The pin-edge
halos stay 20 um. The innermost standard-cell row of each lane band now falls
inside the halo and is cut. A7 closed with +0.808 ns of setup and +0.036 ns
of hold, and the decks of the whole run found no marker.

The 1,040 NW.b1 markers that sign-off's wells table still reports inside
the centre-row macros are a different set, present before and after the
gap; the record of the kit's whole deck on A16 and B11 gives what is known
of them.
