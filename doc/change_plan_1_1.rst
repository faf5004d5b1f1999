Change plan for release 1.1
===========================

Release 1.1 adds the colour killer of the specification (Change history) to
both revisions as a metal-only change of their release 1.0 layouts. The base
layers of release 1.0 stay as they are: no cell is added, moved, resized or
removed, and the change uses only spare cells, metal and vias.

The function
------------

On a video beat (``tdata[31]`` = 0) whose LOCK bit (``tdata[24]``) is 0, C
(``tdata[21:11]``) is 0. In each lane the output unit ``scr_lane_output``
registers the east beat ``m_tdata`` from ``in_data`` on every cycle, with
neither enable nor reset. The change is made at that register's input:

* ``kill = ~(in_data[31] | in_data[24])``, one NOR2 a lane;
* each of the eleven C registers takes ``in_data[k] & ~kill`` in place of
  ``in_data[k]`` (k = 11 to 21).

``in_data[31]`` and ``in_data[24]`` are the nets at the D pins of the
registers ``m_tdata[31]`` and ``m_tdata[24]``, so the killer sees exactly the
beat that the register takes, video or read response, valid or not. Between
beats (``tvalid`` low) ``tdata`` carries no beat, and the killer acts on it as
on any other value. The RTL is changed in the same place, so that the
resynthesized 1.1 netlist and the changed layout have the same registers with
the same next-state functions.

The start
---------

* rtl/, tb/ and the flow scripts stay as frozen for release 1.0, so that
  make rebuilds the release 1.0 layouts from them with the same DEF as at
  commit 930086b. The checksums of the release 1.0 synthesized netlist and
  of both final DEF files are committed in eco/release_1_0.sha256, and the
  build stops on a difference.
* The RTL and testbench change of release 1.1 is the patch
  eco/colour_killer.patch. Make applies it to a copy of rtl/ and tb/ under
  build/release_1_1, synthesizes that copy for the equivalence checks
  (build/synth_1_1) and runs the bench on it. The project commits no
  netlist.
* Release 1.1 has sign-off configurations of its own,
  signoff/scr_a_1_1.toml and signoff/scr_b_1_1.toml, with the same limits
  as release 1.0, the design file eco/design_1_1.json (the patched copy and
  the new bench run), the ECO layouts and a ``[frozen]`` table. The release
  1.0 configurations stay as they are.

The change list
---------------

A readable change list, ``flow/eco/colour_killer.eco``, names the functions,
the registers they feed and their inputs, by register name and pin. It is the
same for both revisions; the stage finds the cells for each revision by
query:

* Each function has one or more forms from the spare cell kinds: the NOR2
  is ``sg13g2_nor2_1``; ``x & ~kill`` is an ``sg13g2_mux2_1`` (A0 = x, A1
  left on its tie-low net, S = kill) or an ``sg13g2_inv_2`` and an
  ``sg13g2_nor2_1`` (``~(~x | kill)``).
* Each function takes the nearest free spares of its form to the registers
  that it feeds (the mean of their places; for ``kill``, of all eleven C
  registers of the lane). The two cells of the INV2 and NOR2 form come from
  one cluster. A form of one cell wins over a form of two at the same
  distance. Registers whose D pins share one net in release 1.0 share one
  gate (bits 20 and 21, where C's sign is repeated), so a lane needs ten
  gates and the kill gate. The functions are taken in the order of the
  change list.
* A new net whose farthest load lies more than 200 um from its driver is
  driven by a free spare ``sg13g2_buf_8`` (else ``sg13g2_buf_2``) of the
  driver's own cluster, never by a new cell. A long net whose cluster has no
  free buffer left is listed. The release 1.0 nets that gain a load (the C
  data nets, bits 31 and 24) keep their drivers.
* The stage writes the cells it chose (cluster, cell, function, distance to
  the registers it joins) and stops if a function finds no free spare.

The stage
---------

``make REV=a colour-killer`` (and ``REV=b``) reads the revision's release
1.0 final database, applies the change list and writes the 1.1 layout in a
folder of its own, next to the release 1.0 one:

1. Each chosen spare and the tie-low nets it leaves lose their dont_touch
   for the edit and get it back after. The used inputs leave their tie-low
   nets, the inputs and output are connected as listed, and the C
   registers' D pins leave their release 1.0 nets for the new ones.
2. Only the touched nets are routed again: the new nets, the release 1.0
   nets that lost or gained a pin (the C data nets, ``in_data[31]`` and
   ``in_data[24]``, and the tie-low nets) lose their wires and are routed by
   an incremental global route on Metal2 to Metal4 and the detailed router,
   with Metal1 for the ways into pins. Every other net is held as a special
   net while the router runs, and is a plain net again before the layout is
   written. A trial on revision A showed the need: without the hold, the
   router moved two untouched nets to make way for one new wire, one of
   them 2 mm away; with it, only the touched nets changed. The router
   mends antenna faults on the touched nets by their layers and adds no
   diode, since no cell may be added.
3. The stage checks that no cell was added, removed, moved or resized, and
   the DEF comparison that every net but the touched ones has the wires of
   release 1.0, and stops on a difference.
4. It writes the DEF, the database and the GDS, with the same fill cells,
   and a spare list as the change leaves it, against which the flow's spare
   check holds every spare.

Pins, the power grid (Metal5 straps, TopMetal1) and all other nets stay as
routed. Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2 are frozen;
none of the touched nets has a shape on them in release 1.0.

Sign-off
--------

* Sign-off's ``[frozen]`` group judges each 1.1 layout against its
  revision's rebuilt release 1.0 DEF: ``keep`` holds ports, placement,
  base_layers, pins, pin_order, outline and clock_tree (no spare flip-flop
  is used); ``layers`` holds Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and
  TopVia2. No ``except`` entry is planned. Cells added, removed, resized and
  moved must be 0, and nets rerouted equal to the stage's touched nets.
* The floorplan check is given the list of used spares, so that a used spare
  is judged as logic and the unused ones still as spares.
* Equivalence: the 1.1 layout's netlist against the patched RTL (own proof,
  and sign-off's equiv, with the synthesized copy as ``files.synth``, and
  rtl checks). As built, sign-off's equiv left 11 product bits of the
  interpolator undecided against the synthesized copy, whose multiplier
  logic differs from release 1.0's, so ``files.synth`` is the release 1.0
  synthesized netlist with the change list applied
  (flow/scripts/patch_netlist.tcl), and the synthesized copy is proved
  equal to the patched RTL by the own proof (``make equiv-synth-1.1``).
* Difference from 1.0: a proof that the 1.1 netlist equals the release 1.0
  final netlist at every output and every register next state, except the
  22 C registers (``u_lane0.u_output.m_tdata[21:11]`` and
  ``g_lane1.u_lane1.u_output.m_tdata[21:11]``), whose D inputs are cut to a
  free input shared by both netlists; the cut stops unless it finds exactly
  22. Scan ports and modes stay free, so the chains are compared too. The
  same proof on an ECO that also clears bit 10 (Y) must fail.
* Timing in every mode at every corner on the extracted layout, with no
  resizing. The C registers of release 1.0 have 1.6 to 2.0 ns of setup
  slack at the slow corner (nominal extraction), which the added gates and
  up to 250 um of wire must not use up. If a path cannot be met with the
  spares in reach, other spares or a spare buffer are tried; after three
  well-founded attempts the miss is listed with its figure and cause.

Records
-------

For each revision the runs record the spares used (cluster, cell, function,
distance), the wire length added, the frozen figures (cells added, removed,
resized, moved; nets rerouted), the slack of the touched paths before and
after, and the layers of the GDS whose shapes changed between 1.0 and 1.1,
from a per-layer comparison of the two GDS files.

Tests
-----

* The model and the testbench check C = 0 on every video beat with LOCK = 0,
  and C against the model on every beat.
* A run removes one channel's burst for a stretch of lines (a monochrome
  source) and restores it, while the other channels of the lane stay locked,
  so that both the kill and its release are seen, with the first killed and
  the first kept line checked against the model.
* The mutants of the new logic are caught (the bit 31 term among them,
  which only a read response with bit 24 low and bits 15 to 11 set shows);
  coverage and mutant figures stay at or above their bars.
* The bench compares ``tdata`` on beats only, since between beats it is not
  part of the interface.
