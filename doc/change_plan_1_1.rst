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

* The release 1.0 layouts rebuild from committed files with the same DEF as
  at commit 930086b. The project commits no netlist, so the release 1.0
  netlist is synthesized again from the 1.1 RTL with the top parameter
  ``COLOUR_KILLER`` at 0, which removes the killer and nothing else. That
  netlist must equal the one synthesized at 930086b byte for byte; its
  checksum is committed, and the build stops on a difference before any
  layout stage runs.
* The layout stages of both revisions read that release 1.0 netlist, so
  that their databases, and the release 1.0 DEF files, stay those of
  930086b. ``make synth`` synthesizes the 1.1 RTL (``COLOUR_KILLER`` = 1)
  for the equivalence checks and sign-off's ``files.synth``.
* The checksums of both release 1.0 DEF files are committed too and checked
  after each rebuild.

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
  that it feeds (the mean of their D pins; for ``kill``, of all eleven C
  registers). A form of one cell wins over a form of two at the same
  distance. Registers whose D pins share one net in release 1.0 share one
  gate.
* A new net whose farthest load lies more than 200 um from its driver is
  driven by a free spare ``sg13g2_buf_8`` (else ``sg13g2_buf_2``) nearest
  the driver, never by a new cell.
* The stage writes the cells it chose (cluster, cell, function, distance to
  the registers it joins) and stops if a function finds no free spare.

The stage
---------

``make REV=a colour-killer`` (and ``REV=b``) reads the revision's release
1.0 final database, applies the change list and writes the 1.1 layout in a
folder of its own, next to the release 1.0 one:

1. Each chosen spare loses its dont_touch, its used inputs leave their
   tie-low nets, and its inputs and output are connected as listed; the C
   registers' D pins leave their release 1.0 nets for the new ones.
2. Only the touched nets are routed again: the new nets, the release 1.0
   nets that lost or gained a pin (the C data nets, ``in_data[31]`` and
   ``in_data[24]``, and the tie-low nets) lose their wires and are routed by
   an incremental global route and the detailed router, on Metal2 to Metal4.
   Every other net is held as a special net while the router runs, so that
   its wires stay exactly as in release 1.0, and is a plain net again
   before the layout is written.
3. The stage checks that no cell was added, removed, moved or resized, and
   that every net but the touched ones has the wires of release 1.0,
   compares the DEF files net by net, and stops on a difference.
4. It writes the DEF, the database and the GDS, with the same fill cells.

Pins, the power grid (Metal5 straps, TopMetal1) and all other nets stay as
routed. Metal5, TopMetal1 and TopMetal2 with their vias are frozen.

Sign-off
--------

* Sign-off's ``[frozen]`` group judges each 1.1 layout against its
  revision's rebuilt release 1.0 DEF: ``keep`` holds ports, placement,
  base_layers, pins, pin_order, outline and clock_tree (no spare flip-flop
  is used); ``layers`` holds Metal5, TopMetal1 and TopMetal2. No ``except``
  entry is planned.
* The floorplan check is given the list of used spares, so that a used spare
  is judged as logic and the unused ones still as spares.
* Equivalence: the 1.1 layout's netlist against the 1.1 RTL (own proof, and
  sign-off's equiv, with the resynthesized 1.1 netlist as ``files.synth``,
  and rtl checks).
* Difference from 1.0: a proof that the 1.1 netlist equals the release 1.0
  final netlist at every output and every register next state, except the
  22 C registers ``u_lane*.u_output.m_tdata[21:11]``, whose D inputs are cut
  to a free input shared by both netlists. The same proof is run once on an
  ECO that also kills bit 10 (Y) and must fail there.
* Timing in every mode at every corner on the extracted layout, with no
  resizing. If a path cannot be met with the spares in reach, other spares or
  a spare buffer are tried; after three well-founded attempts the miss is
  listed with its figure and cause.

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
  so that both the kill and its release are seen.
* The mutants of the new logic are caught; coverage and mutant figures stay
  at or above their bars.
