Release 2.0: power measures and clock tree (runs A19 to A27, B14 to B17)
========================================================================

Release 2.0 rebuilds both revisions from the RTL with the colour killer in
it and with the power measures of the specification ("Workload power"). The
goal is a workload power at least 10% below release 1.1: at most 66.3 mW
in A (A18: 73.7 mW) and 67.4 mW in B (B13: 74.9 mW). Power is sign-off's
figure at the typical corner on the testbench's workload run at 125 MHz.

Tree changes alone (A19)
------------------------

To know what the clock tree changes cost or save apart from the RTL
measures (design review U1), revision A was first built with the release
1.1 RTL and only the tree changes: clock gates copied by tap group (116
copies), ``sg13g2_buf_4`` allowed in the tree, and the tree builder's skew
bound of 0.08 ns. Sign-off's power group on its final layout::

    A19: power_mw=71.701  clock 18.894  sequential 33.848  combinational 13.338  macro 5.620

Against A18 (73.697 mW, clock 20.838 mW) the tree changes save 2.0 mW, all
of it in the clock network. 708 of 1,899 leaves came out as ``buf_4``.

Trials of the tree after the clock tree stage, release 1.1 RTL, revision A,
register skew on the placement estimate:

=======================================  =============  ==========================
Tree builder                             Skew (ns)      Outcome
=======================================  =============  ==========================
Gate copies, buf_4 allowed               0.300          SRAM read-data registers
                                                        of the west taps 0.1 ns
                                                        late
With ``-max_skew 0.08``                  0.237          Kept
With the tool's tree repair on each tap  0.243          Rejected, no gain
With ``-max_slew 0.13`` (smaller         0.332          Rejected: 969 buf_4 leaves,
leaves)                                                 but the taps drift apart
=======================================  =============  ==========================

The RTL measures (A20, B14)
---------------------------

With the release 2.0 RTL (296 clock gates, about 8,160 registers behind a
gate) and the same tree, sign-off's power group gave::

    A20: power_mw=58.325  clock 14.637  sequential 25.770  combinational 12.302  macro 5.616
    B14: power_mw=58.853  clock 14.693  sequential 26.112  combinational 12.431  macro 5.617

that is 20.9% (A) and 21.4% (B) below release 1.1, against the 10% asked.
The breakdown of A20 (``flow/scripts/power_breakdown.py``) puts the saving
in the units that the measures touch:

======================  ========  ========
Unit (mW)               A18       A20
======================  ========  ========
Lane inputs             6.11      4.28
Combs                   10.25     5.89
Interpolators           16.25     14.76
Burst loops             8.94      8.52
SCH monitors            2.24      1.59
Register blocks         1.15      0.79
Sync                    0.64      0.66
Lane outputs            0.51      0.46
Pass-through            6.07      6.08
Top level               0.68      0.65
Clock network           20.84     14.64
Total                   73.70     58.33
======================  ========  ========

The clock network saves 6.2 mW, of which 2.0 mW come from the tree
changes (A19) and the rest from the leaf buffers behind the new gates,
which are shut on most clocks. The pass-through, whose data move on every
other clock, is unchanged, as planned.

SRAM leads (A21 to A26, B15, B16)
---------------------------------

With the read-data registers behind their gates, A20's SRAM clock pins
came out late: 4 of 20 SRAMs led their read-data registers by 0.30 to 0.50
ns at the slow corner (clock report, nominal extraction); the tree builder
had hung the SRAM pins deep in their taps' trees, and no tree net within
300 um of a pin came near the aim. The clock balance step now gives such an
SRAM a branch of its own (specification, "Clock distribution").

====  ===========================================================  ==============
Run   Change                                                       Leads in window
====  ===========================================================  ==============
A20   none                                                         4 of 20
A21   branch from the earliest tree net of the tap with room       14 of 20
A22   branch from the trunk above the tap's delay buffers where     18 of 20
      no tree net is early enough
A25   a branch that ends far from the aim starts from a net 0.2     18 of 20
      or 0.3 ns ahead
A26   the same, branch buffers renamed (A25's buffer and net        19 of 20
      shared a name, which stopped sign-off's netlist reader)
B15   as A25                                                       20 of 20
B16   as A26                                                       20 of 20
====  ===========================================================  ==============

Revision B's south-west line store of lane 1, which led by 0.087 ns in
release 1.1, leads by 0.30 to 0.50 ns from B15 on. Revision A's lane 0
coefficient store ``u_lane0.u_interp.u_low_taps`` stays outside the window
in A26 (see the clock report of the release runs below).

Register skew (A23, A24)
------------------------

The register spread of A22 on the nominal extraction was 0.218 ns; 99% of
the registers lay within 0.134 ns and 99.9% within 0.173 ns, so the spread
comes from a tail of about 90 registers: late ones under clock gates with
trees three levels deep in the lane 0 west taps and the comb's access and
pointer gates of lane 1, early ones under the interpolator channel gates of
lane 0's first east tap. The tap means on the extracted routes were within
0.05 ns of each other (ECO stage: 1.754 to 1.804 ns). Two further trials
resized leaf buffers on the extracted routes:

====  ===============================================================  ==========  ========
Run   Leaf step                                                        Skew (ns)   Outcome
====  ===============================================================  ==========  ========
A23   a leaf buffer one size up where its registers are 0.04 ns late,   0.270       Rejected
      one down where early, three rounds
A24   the same, a step kept only where it brings the leaf nearer the    0.221       Rejected,
      mean (224 resized)                                                            no gain
====  ===============================================================  ==========  ========

A24's step brought the leaf means together but not the extremes, which sit
under clock gates that drive registers directly or under buffers already at
the largest size. The step was dropped. The tool's own tree repair on the
routed A21 (all core_clk sinks, SRAMs included, as one tree) moved 3,220
clock cells in two rounds and left its own skew figure at 0.55 ns, with
setup slack down from 0.615 to 0.526 ns; it was rejected as well.

Before and after
----------------

Release 1.1 (runs A18 and B13) against release 2.0 (runs A27 and B17).
Power is sign-off's on the workload at the typical corner; slack, skew and
insertion delay are at the slow corner (hold at the fast corner) with
sign-off's parasitics, skew and insertion from the clock report over the
``core_clk`` registers (release 1.1's A figure counts the spare flip-flops,
which lay within the registers' range in B13). Clock buffers are the
instances of the trunk, taps, SRAM branches and trees (``clock_*`` and
``clkbuf_*``); hold buffers the repair's ``hold*`` instances.

=================================  ===========  ===========  ===========  ===========
Figure                             A18          A27          B13          B17
=================================  ===========  ===========  ===========  ===========
Total power (mW)                   73.70        58.68        74.88        59.55
Clock network power (mW)           20.84        14.89        21.59        15.19
Sequential power (mW)              33.98        25.06        34.37        26.15
Combinational power (mW)           13.26        13.10        13.30        12.60
SRAM power (mW)                    5.62         5.62         5.62         5.62
Clock buffers                      2,564        2,892        2,610        2,938
Clock gates (with copies)          240          431          240          437
Hold buffers                       996          609          1,166        592
Placed cells                       55,377       54,170       55,462       54,367
``core_clk`` skew (ns)             0.240        0.178        0.168        0.215
``core_clk`` insertion, mean (ns)  1.969        1.682        2.103        1.823
SRAM leads within 0.30 to 0.50     n/a          20 of 20     13 of 20     18 of 20
``core_clk`` setup slack (ns)      +0.733       +0.836       +0.732       +0.702
Hold slack (ns)                    +0.082       +0.070       +0.081       +0.076
Wire length (m)                    3.856        3.856        4.088        4.153
=================================  ===========  ===========  ===========  ===========

Both revisions draw 20.4% (A) and 20.5% (B) less than release 1.1, against
the goal of 10%. The clock network has more buffers than before, because
the new gates each need a tree of their own, yet it draws 5.9 and 6.4 mW
less, since most of those trees stand still on the workload and the leaves
are smaller. Revision A's skew improved and revision B's got worse; both
miss 0.15 ns.

The first whole sign-off runs
-----------------------------

The whole sign-off run of A25 stopped in the netlist reader of the rtl,
structure, crossings, equiv and power checks: a branch buffer and its net
carried the same name (``clock_sram_..._1``). The branch buffers are named
``clock_branch_*`` from A26 on. The whole run of A26 then failed in two
groups:

* rtl: the RTL reader made the queue entries and the comb stages memories,
  since each element of ``fifo_q`` and ``stage_fields`` was written under a
  gated clock of its own, and a memory with several write clocks cannot be
  mapped (``Not mapping memory ... stage_fields (write clock 1 is
  incompatible with other clocks)``). Each entry and stage is now a
  register of its own and the arrays the readers index are wires;
* electrical: a copy of a tap buffer drove 11 loads
  (``clock_trunk_lane0_east0_clone/X 11 (at most 8)``), because the fanout
  step only looked below the tap nets themselves, and ``core_rst_n`` met
  the reset synchronizer beside its port buffer (``port_buffers``), put
  there by the repair after the tree. The fanout step now visits the copies
  as well, the tap balance moves every copy with its tap, and the signal
  port nets are dont_touch from detailed placement on.

A27 and B17 are the release 2.0 layouts. The whole run of A27 with
``--record`` passed every group but goals, whose only failure was the row
of ``signoff/pending`` for the power goal that was met
(``nothing fails under the pending row scr_a:goals:power_mw: remove the
row``); the row and the file were removed before B17's run.

Clock figures of A27 from the clock report on sign-off's parasitics::

    slow core_clk registers: 9426 pins, insertion delay min 1.612 mean 1.682 max 1.790 ns, skew 0.178 ns
    slow core_clk spare flip-flops: 44 pins, insertion delay min 1.617 mean 1.669 max 1.790 ns, 1 outside the registers' range, by at most 0.000 ns
    slow fs_clk registers: 400 pins, insertion delay min 0.874 mean 0.921 max 0.952 ns, skew 0.078 ns
    core_clk register skew 0.178 ns, target 0.15 ns: MISSED
    SRAM leads: 20 of 20 within 0.30 to 0.50 ns

Release 2.0 therefore misses the 0.15 ns skew target, with 0.178 ns in A
against 0.240 ns in release 1.1, after the attempts above: gate copies by
tap group with the tree builder's skew bound (A19 onward), leaf resizing on
the extracted routes (A23, A24, rejected) and the tool's routed tree repair
(rejected). The tap delay buffers fell from 54 to 8 in A. ``fs_clk``, which
has no skew target, spreads over 0.078 ns in A27 against 0.020 ns in
release 1.0; port skew and the ``fs_clk`` port budgets pass in sign-off.
