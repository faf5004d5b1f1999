Sandstone-SCR release 1.0
=========================

Release 1.0 of Sandstone-SCR, the eight-channel burst-locked subcarrier
resampler and comb filter, is commit 930086b. It holds both revisions of
the block: A (2476.8 x 1769.04 um) for the present east neighbour and B
(2303.4 x 1769.04 um) for the grown one. Both are built from the RTL frozen
at commit a4ac742 and give SIGNOFF PASS at the sign-off command's release
bars from a clean checkout. The layouts were built from commit 1913dc8;
930086b adds only the recorded sign-off figures and a comment.

What is in the release
----------------------

* The RTL of every unit at full size (two lanes, 16 line-store and 4
  coefficient SRAMs), the reference model and the self-checking testbench.
* The layout flow of both revisions to GDS: floorplan, pins, power grid,
  scan, placement, spare cells, the designed clock distribution, antenna
  diodes on the input ports, routing and an ECO stage on the extracted
  routes.
* The hand-off views of each revision, made and checked by
  ``make REV=a handoff`` (or ``REV=b``): GDS, an abstract with antenna data,
  the netlist, a SPEF and a Liberty view for each corner and mode, and
  stand-alone SDCs for each mode and corner. The integration notes describe
  them.

Figures against the specification
---------------------------------

All figures come from the whole sign-off runs of A16 and B11, slow corner
unless stated.

==============================  ==================  ==============  ==============
Item                            Specification       Revision A      Revision B
==============================  ==================  ==============  ==============
Sign-off, release bars          SIGNOFF PASS        SIGNOFF PASS    SIGNOFF PASS
``core_clk`` setup, 8.0 ns      >= 0                +0.789 ns       +0.732 ns
Hold, fast corner               >= 0                +0.082 ns       +0.081 ns
``fs_clk`` setup, 7.518 ns      >= 0                +2.322 ns       +2.225 ns
Shift mode setup, 40 ns         >= 0                +2.345 ns       +1.354 ns
Rate a channel                  >= 27 MS/s          27.0 MS/s       27.0 MS/s
Static drop a rail              <= 2.5%             0.084%          0.092%
Power, bench workload           not specified       73.7 mW         74.9 mW
Utilization of the outline      58% / about 65%     58.6%           63.1%
``core_clk`` register skew      0.15 ns (plan)      0.241 ns        0.168 ns
Coverage, lines and branches    >= 90%              100%, 100%      same RTL
Mutants, all and control        >= 85%, >= 70%      90%, 90%        same RTL
==============================  ==================  ==============  ==============

Open at this release
--------------------

* The register skew of ``core_clk`` misses the plan's 0.15 ns in both
  revisions. The designed distribution balances its 12 taps to within
  0.05 ns on the nominal extraction; the rest comes from the interpolator's
  clock gates, whose registers spread over each lane band, and from the
  tap balance moving at sign-off's maximum RC. Hold is no worse than with
  the tree builder's own tree, and revision A's setup slack rose, but
  revision B's fell from +0.796 to +0.732 ns, on the read path of a line
  store whose clock pin did not get its 0.4 ns lead.
* Revision B's utilization is 63.1% against the specification's "about
  65%", which the same netlist cannot reach in its outline.
* The block has no metal fill, so the kit's global density rules are not
  met inside its outline. Fill is left to the chip.
* Sign-off's wells table reports 1,040 NW.b1 markers inside the centre-row
  line-store macros, which its drc check does not count. Their cause is not
  known.
* The kit's whole DRC deck, its extra rules included, finds on both release
  layouts only the off-grid Metal1 pins inside the kit's SRAM layouts and
  the global density rules.

Known weaknesses
----------------

* Five mutant survivors in the default draw, each shown by simulation to
  make no difference at the ports.
* The hand-off corner SPEFs scale resistance as well as capacitance, so the
  slow views are slightly slower and the fast views faster than sign-off's
  timing. The views carry full arcs on ``scan_in``, ``scan_out`` and
  ``core_rst_n``; time those pins with the chip's own exceptions.
* A used spare cell must leave the ``spare_`` prefix, or the floorplan
  check must be given its name.

Rebuilding
----------

From a clean checkout, with the installed sign-off command, the tools named
in ``tools/README.rst`` and the IHP SG13G2 kit at ``$PDK_ROOT``::

    make ci                          # function checks, both layouts, checks, views
    make signoff                     # also the whole sign-off at the release bars
    make REV=b handoff               # the views of revision B alone

The layouts repeat exactly at the default thread count of 8. Revision B
takes revision A's scan order, so ``make REV=b final`` builds revision A's
placement first. The views of each revision land in
``build/scr_a/handoff`` and ``build/scr_b/handoff``.
