Sandstone-SCR release notes
===========================

Release 5.1
-----------

Release 5.1 mends the sync-to-subcarrier test, which flagged standard
sources as nonstandard when noise at the sync edge moved the line start by
one input sample from line to line, and lays out revisions A, B and C
again from the new RTL, at the targets of release 5.0: ``core_clk`` at
6.666 ns, the power goals, the skew and SRAM lead targets, and the pins
and outlines. Ports, registers, latency, clocks and modes are unchanged.
Whole sign-off runs with ``--record`` of A54, B56 and C56 gave SIGNOFF
PASS, and the same layouts gave SIGNOFF PASS at the release bars, with
every clock, power and outline target met (runs/release_5_1.rst). No
release run from a clean checkout was made.

Function
~~~~~~~~

* SCH test. A locked line mismatches when its SCH step is more than
  ``SCH_TOL = 72`` units off ``64 (L mod 4)``, or when the steps of its
  last four lines sum to more than ``DRIFT_TOL = 80`` units off
  (specification, "Grid sample", step 1). Release 5.0 judged each step
  alone against 16 units, so a start that moved by one input sample and
  back (34 units in NTSC, 42 in PAL) gave two mismatching lines, and with
  a noisy sync edge a standard source held NONSTD and the notch on most
  lines. Jitter of the start does not accumulate over four lines, while
  console lines of 227.37 and 228 cycles still raise NONSTD after four
  mismatching lines and take the notch. Where a source settles on a
  standard line length, the comb can return up to three lines later than
  in release 5.0, since the last three steps stay in the sum.

The ``palcomb`` run gains a part with noisy sync edges on standard PAL and
NTSC sources and on consoles of both lengths, each seen to fail on release
5.0's RTL (runs/release_5_1.rst). The reference model follows the mended
test, and the interface description says when NONSTD rises.

Layout
~~~~~~

Synthesis gives 42,294 cells with 10,104 registers for A and B (sign-off's
count), the SCH monitor's banks now holding the last two steps and the sum
of the last three of each channel. The ECO stage's passes are set by
revision, and every pass after the padding ones ends with an end sizing
of the clock tree (``flow/scripts/tree_ends.tcl``): it takes the register
at the late, then the early end of the spread and tries the other sizes of
the two tree cells above it, keeping a size that moves that end in without
widening the spread. The new netlist's first layouts missed two skew
targets, B53 on ``core_clk`` (0.163 ns against 0.15) and C54 on
``fs_clk`` (0.041 ns against 0.04); with the end sizing, and for B a
fourth ECO pass that only sizes the ends, B56 gives 0.141 ns and C55
0.020 ns (runs/release_5_1.rst). B pads in its first two ECO passes
instead of one.

Results
~~~~~~~

==============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                          A52 (5.0)    A54 (5.1)    B52 (5.0)    B56 (5.1)    C53 (5.0)    C56 (5.1)
==============================  ===========  ===========  ===========  ===========  ===========  ===========
Synthesized cells               41,395       42,294       same as A    same as A    43,985       44,824
Flip-flops                      9,896        10,104       same as A    same as A    10,800       11,008
``core_clk`` register skew      0.145 ns     0.120 ns     0.124 ns     0.141 ns     0.135 ns     0.143 ns
``core_clk`` insertion, slow    2.279 ns     2.267 ns     2.215 ns     2.362 ns     2.303 ns     2.300 ns
``fs_clk`` register skew        0.027 ns     0.018 ns     0.029 ns     0.027 ns     0.026 ns     0.020 ns
SRAM leads                      1.06 to      1.03 to      1.09 to      1.11 to      1.16 to      1.10 to
                                1.25 ns      1.19 ns      1.19 ns      1.25 ns      1.60 ns      1.62 ns
Setup, slow corner              +0.250 ns    +0.211 ns    +0.246 ns    +0.258 ns    +0.352 ns    +0.306 ns
Hold, fast corner               +0.100 ns    +0.101 ns    +0.098 ns    +0.102 ns    +0.090 ns    +0.098 ns
Power, workload at 150 MHz      67.11 mW     67.14 mW     67.58 mW     68.27 mW     69.31 mW     69.47 mW
Clock network power             15.38 mW     15.13 mW     15.19 mW     15.30 mW     16.97 mW     16.19 mW
Power goal                      68.5 mW      68.5 mW      69.5 mW      69.5 mW      70.4 mW      70.4 mW
==============================  ===========  ===========  ===========  ===========  ===========  ===========

Open items and weaknesses are listed in the README.

Release 5.0
-----------

Release 5.0 mends five faults of the function and lays out revisions A, B
and C again from the new RTL, at the targets of release 4.1: ``core_clk``
at 6.666 ns, the power goals, the skew and SRAM lead targets, and the
pins and outlines. Ports, registers, latency, clocks and modes are
unchanged. The whole sign-off runs with ``--record`` of A52, B52 and C53
gave SIGNOFF PASS. Release 5.0 is commit b9466e4: from a clean checkout
``make signoff`` gave SIGNOFF PASS for the three revisions at the release
bars, with the final DEFs of the record runs and every clock target met
(runs/release_5_0.rst).

Function
~~~~~~~~

* Burst lock from any phase. The loop now runs on every burst that is
  present, judged by its size on both axes (``|err| + |amp| >=
  LOCK_AMP``), with a phase error that keeps the burst's size beyond 90
  degrees; lock still rises on four bursts whose in-phase part reaches
  LOCK_AMP. Release 4.1 ran the loop on good bursts alone, so it never
  pulled in from beyond about 80 degrees, and in PAL it could lock onto
  one swing of the burst and hold the other at 90 degrees. At the reset
  values NTSC locks within 12 lines from any phase (8 at most in the
  model and the RTL); PAL settles on the mean of the two swings, more
  slowly where that mean lies near 180 degrees (specification,
  "Pull-in").
* PAL comb chroma. The PAL comb gives ``sat_10((2 b2 - a - c) >>> 1)``,
  the chroma of the output sample at its own QUAD and VSW, as the notch
  does; release 4.1's ``(c - a) >>> 1`` was the chroma of line n-2 one
  quadrant on, a hue error of about 90 degrees wherever the comb was used.
* Console sources. A locked line whose SCH phase does not step by ``64 (L
  mod 4)`` within 16 units mismatches, so lines of 228 and 227.37
  subcarrier cycles, which lie within 2 grid samples of L, raise NONSTD
  after four lines and force the notch.
* VSW is 0 while STANDARD is 0, in the beats of every line that starts
  after the write and in STATUS at once.
* Coefficient SRAM controls. The registers that drive the coefficient
  SRAMs' enables and address take a reset from a second synchronizer,
  asserted at a clock edge, so an asynchronous reset can no longer move
  them inside the macro's setup and hold window and write into a phase
  that the host did not write.

The testbench gains three runs, ``pullin``, ``palcomb`` and
``coefreset``, with a check of its own for each fault, each seen to fail
on release 4.1's RTL (runs/release_5_0.rst). The coefficient SRAM of the
testbench and of sign-off's bench and gate-level runs is a model of the
project's own that fails a run whose SRAM controls change between clock
edges. The reference model follows the corrected algorithm. The
interface description also gives the latency by the edges it counts,
which STATUS bits are present state, when STATUS[8] is read, the lane 1
ports at ``LANES`` = 1, the line flags kept by a LINE_LEN write and the
coefficient writes that a reset may lose.

Layout
~~~~~~

Synthesis gives 41,395 cells with 9,896 registers for A and B. The flow
now leaves ``test_mode`` free, as it does ``scan_en``: A's first layout
(A51) failed sign-off's shift-mode recovery by 0.419 ns on the reset's
test bypass, which function-mode timing cuts, after placement had drawn
the synchronizers 1,440 um from their pin. The ECO stage also moves an
input's first cell to its pin where placement left it more than 300 um
away: twelve of C's lane 0 inputs had kept long port nets, which made
their timing views differ from the flat block by up to 27 ps (C52). No
setting of the clock-tree step changed.

Results
~~~~~~~

==============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                          A47 (4.1)    A52 (5.0)    B48 (4.1)    B52 (5.0)    C46 (4.1)    C53 (5.0)
==============================  ===========  ===========  ===========  ===========  ===========  ===========
Synthesized cells               40,458       41,395       same as A    same as A    43,008       43,985
Flip-flops                      9,826        9,896        same as A    same as A    10,730       10,800
``core_clk`` register skew      0.138 ns     0.145 ns     0.141 ns     0.124 ns     0.133 ns     0.135 ns
``core_clk`` insertion, slow    2.267 ns     2.279 ns     2.327 ns     2.215 ns     2.286 ns     2.303 ns
``fs_clk`` register skew        0.027 ns     0.027 ns     0.015 ns     0.029 ns     0.019 ns     0.026 ns
SRAM leads                      1.03 to      1.06 to      1.10 to      1.09 to      1.14 to      1.16 to
                                1.20 ns      1.25 ns      1.26 ns      1.19 ns      1.57 ns      1.60 ns
Setup, slow corner              +0.187 ns    +0.250 ns    +0.278 ns    +0.246 ns    +0.390 ns    +0.352 ns
Hold, fast corner               +0.097 ns    +0.100 ns    +0.101 ns    +0.098 ns    +0.093 ns    +0.090 ns
Power, workload at 150 MHz      65.66 mW     67.11 mW     67.32 mW     67.58 mW     68.17 mW     69.31 mW
Clock network power             14.29 mW     15.38 mW     15.30 mW     15.19 mW     15.84 mW     16.97 mW
Power goal                      68.5 mW      68.5 mW      69.5 mW      69.5 mW      70.4 mW      70.4 mW
==============================  ===========  ===========  ===========  ===========  ===========  ===========

Open items and weaknesses are listed in the README.

Release 4.1
-----------

Release 4.1 gives revisions A and B the clock-tree step of revision C, on
release 3.0's netlist, constraints, outlines, pins, floorplans, macro
placement, power grid and spare cells. Both now meet the ``core_clk``
register skew target of 0.15 ns that release 1.0 had left open, every
SRAM lead lies inside its window, and the workload power falls under the
new goals of 68.5 mW (A) and 69.5 mW (B). The layout flow's extraction now
equals sign-off's, corner by corner, and the hand-off views carry each
corner's own parasitics. Revision C is laid out again on the shared
scripts and meets its targets with more margin than in release 4.0.
Function, ports, latency, modes and timing targets are unchanged. Release 4.1 is commit 757fb50: from a clean checkout the three revisions
give SIGNOFF PASS at the sign-off command's release bars, with the locked
testbench and goals and the clock targets of all three met
(runs/release_4_1.rst). Their figures were recorded by whole runs with
``--record`` of the layouts A47, B48 and C46, which the release run
rebuilt to the byte.

The plan
~~~~~~~~

The specification's clock distribution ("Clock-tree step in revisions A
and B") gives the plan: the stages of the step, how the SRAM aims move
with the registers and how the chains follow them in rounds inside each
macro's window, the causes of the difference between the flow's
extraction and sign-off's, and the power estimate by clock-network part
against A34 and C8. A reviewer with no part in the plan gave findings X1
to X11 (design review), among them the SRAM chains left behind by the ECO
stage's tree step, the extraction's agreement without a cause or a check,
revision C's layout changing with the shared scripts and an ``fs_clk``
spread that one sizing step could widen.

Measures
~~~~~~~~

* The tree step of revision C (sizing towards the 99.5th percentile of
  the register arrivals, pads in front of early subtrees) runs in every
  revision, on the global routes and in the ECO stage. A step that widens
  a clock's spread is taken back, change by change and then whole, and
  the spare flip-flops set neither the aim nor the spread.
* The ECO stage extracts each corner as sign-off does: the LEF's cut
  resistance of 20 ohms in place of the database's 2, capacitance scaled
  by 1.12 at the slow corner and 0.88 at the fast one, in an OpenROAD
  session of its own, since the router's own extraction read about 0.1 fF
  a pin more. It runs twice, padding in its first pass only, since a new
  pad is timed without its wires until the stage has routed it.
  ``make correlate`` holds the flow's skew and mean insertion delay to
  sign-off's within 0.01 ns at both corners, in CI and at the release.
* The SRAM chains are set in rounds of one buffer, with the changed nets
  routed again between rounds, and the buffer that drives each SRAM is
  sized down where that brings the lead nearer its aim. The ECO stage sets
  them again after its own tree step.
* In revision B, late tree buffers that drive buffers may take a larger
  size (``CLOCK_NODE_UPSIZE``), since its latest registers sat behind
  gated subtrees whose roots no other step could speed up. In A and C the
  same sizing made the skew worse, so it stays off there.
* ``make signoff`` and CI judge the clock targets of all three revisions,
  and a report that judges fails without sign-off's parasitics.

Results
~~~~~~~

==============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                          A34 (3.0)    A47 (4.1)    B34 (3.0)    B48 (4.1)    C8 (4.0)     C46 (4.1)
==============================  ===========  ===========  ===========  ===========  ===========  ===========
``core_clk`` register skew      0.197 ns     0.138 ns     0.189 ns     0.141 ns     0.146 ns     0.133 ns
``core_clk`` insertion, slow    2.185 ns     2.267 ns     2.159 ns     2.327 ns     2.273 ns     2.286 ns
``fs_clk`` register skew        0.024 ns     0.027 ns     0.019 ns     0.015 ns     0.021 ns     0.019 ns
SRAM leads                      1.02 to      1.03 to      1.05 to      1.10 to      1.17 to      1.14 to
                                1.21 ns      1.20 ns      1.23 ns      1.26 ns      1.49 ns      1.57 ns
Setup, slow corner              +0.187 ns    +0.187 ns    +0.216 ns    +0.278 ns    +0.514 ns    +0.390 ns
Hold, fast corner               +0.068 ns    +0.097 ns    +0.072 ns    +0.101 ns    +0.091 ns    +0.093 ns
Power, workload at 150 MHz      69.20 mW     65.66 mW     70.27 mW     67.32 mW     69.14 mW     68.17 mW
Clock network power             17.82 mW     14.29 mW     18.21 mW     15.30 mW     16.53 mW     15.84 mW
Power goal                      70.4 mW      68.5 mW      71.4 mW      69.5 mW      70.4 mW      70.4 mW
==============================  ===========  ===========  ===========  ===========  ===========  ===========

The run record ``runs/release_4_1_clock_trees.rst`` gives every deciding
run, failed ones too, the full tables of A34 against A47 and B34 against
B48, each SRAM's lead, and the power by part.

Checks beside sign-off
~~~~~~~~~~~~~~~~~~~~~~

``make correlate`` compares the clock trees on the ECO stage's last corner
files with sign-off's parasitics of the same layout and fails beyond
0.01 ns; it passes in A, B and C with every figure equal, failed on the
earlier extraction (slow mean -0.108 ns) and is seen to fail on the fast
file at the slow corner (``make correlate-bad``). The clock report judges
the targets of all three revisions and fails without sign-off's
parasitics (``make clock-report-bad``). The hand-off views of A, B and C
are built again, each compared with sign-off's own slack of the same
layout (at most 8.8 ps apart in A, 4.8 ps in B and 7.1 ps in C, against
a limit of 20 ps).

What stays open
~~~~~~~~~~~~~~~

* No metal fill; the density rules are the chip's.
* The upsizing of late inner tree buffers applies to revision B alone,
  since it raised the skew of A and C.
* Three of A47's spare flip-flops see ``core_clk`` up to 0.046 ns before
  the registers' range, and one of C46's 0.011 ns.

Rebuilding releases 1.0 to 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 is head at its commit: ``make ci`` builds and checks the three
revisions (48 min from a clean clone on the project's machine), ``make
signoff`` adds the whole sign-off runs at the release bars (91 min). Release 4.0 (commit 5d1184e), 3.0 (c9247c1), 2.0 (bc1285e), 1.1
(4ece6c4) and 1.0 (930086b) rebuild from their own commits in a checkout
of their own with a ``build/`` of its own. Their sign-off used the limits
of their time; the locked power goals of A and B are now release 4.1's,
so the sign-off command's lock check and goals fail on earlier commits.

Release 4.0
-----------

Release 4.0 adds revision C, a smaller derivative of revision A with each
channel's two line stores in one ``RM_IHPSG13_1P_1024x32_c2_bm_bist``: 8
line-store SRAMs in place of 16, besides the four 64x64 coefficient SRAMs,
on an outline of 2444.64 x 1742.58 um (4.260 mm2, 2.8% less than A).
Function, ports, clocks, modes, latency and timing targets are revision
A's. Revisions A and B are unchanged: at head they rebuild to the final
DEF files of release 3.0's runs A34 and B34. Release 4.0 is commit
5d1184e: the three revisions give SIGNOFF PASS at the sign-off command's
release bars from a clean checkout, with the locked testbench and the
goals met (runs/release_4_0.rst). Revision C's figures were recorded by a
whole run with ``--record`` of the layout of run C8.

The plan
~~~~~~~~

The specification's section "Revision C" gives the plan: the memory map
(one half of the SRAM for each line, taking turns, so that a word needs
two reads and one write where release 3.0 needed two of each), the
line-store schedule with its occupancy at the worst case, the two-cycle
read and its timing budget at both corners, the floorplan and pin plan,
the clock plan and an estimate of area and power against A34. A reviewer
with no part in the plan gave findings W1 to W7 (design review), among
them two abutted line stores, back-to-back SRAM accesses after a write,
and a power estimate over the goal.

Measures
~~~~~~~~

* The 1024x32's clock to output (7.25 to 7.55 ns at the slow corner) is
  longer than the period, so its reads take two cycles: the read-data
  banks load at the second edge after a read, the macro gets no access in
  the cycle after any access, and the function constraints give the paths
  from the macro a multicycle path of 2. Five RTL assertions check the
  schedule in every bench run, and each is seen to stop the bench on a
  copy of the RTL broken where it looks. Each word's two reads are fetched
  ahead, so the comb's pipeline and every latency stay those of release
  3.0.
* The command address and kind of each line store load only with a
  command (design review W2).
* Revision C's own floorplan: a line-store row along the south and north
  edges, the lane bands between them, the spine in the middle, every
  macro at least its halo from the others (W1), and every pin in release
  1.1's edge and order.
* Revision C's clock trees are sized towards one arrival and early
  subtrees padded, after the tree builder and again on the extracted
  routes, for ``core_clk`` and ``fs_clk`` (specification, "Clock
  distribution of revision C"). This met the skew targets and lowered the
  clock power below A34's.

Results
~~~~~~~

==============================  ==================  ==================
Figure                          A34 (release 3.0)   C8 (release 4.0)
==============================  ==================  ==================
Die                             4.382 mm2           4.260 mm2
Macros                          20, 1.477 mm2       12, 1.323 mm2
Utilization, cells and macros   58.3%               57.7%
Cells placed                    55,393              57,308
Flip-flops                      9,826               10,730
Setup, slow corner              +0.187 ns           +0.514 ns
Hold, fast corner               +0.068 ns           +0.091 ns
Power, workload at 150 MHz      69.20 mW            69.14 mW (goal 70.4)
Clock network power             17.82 mW            16.53 mW
``core_clk`` register skew      0.197 ns            0.146 ns
``fs_clk`` register skew        0.024 ns            0.021 ns
SRAM leads                      1.02 to 1.21 ns     1.17 to 1.49 ns
``core_clk`` insertion, slow    2.185 ns            2.273 ns
Bench rate a channel            32.4 MS/s           32.4 MS/s
==============================  ==================  ==================

The run records ``runs/revision_c.rst`` (every deciding run of C, failed
ones too, and the full table of A34 against C8) and
``runs/revision_c_timing.rst`` (C8's setup by class and its 20 worst
paths) give the details.

Checks beside sign-off
~~~~~~~~~~~~~~~~~~~~~~

Revision C's own line-store bench drives L = 1137 and 16, changes of L
mid-field, configuration beats and register reads between samples, resets
in mid-line and all four channels on consecutive cycles, and checks every
beat's latency against release 3.0's. With it, coverage is 100% of lines
and branches, and mutants drawn from the line stores alone are caught at
96.7% (90% of control), with a strict model of the 1024x32 that shows a
word only from the edge after its read and drops back-to-back accesses. The own proof of C8's layout against the RTL
passes, the pins keep release 1.1's edges and order (``make REV=c
pins-edges``), the scan chains shift, TopMetal2 is empty, and the
hand-off views of C are built with their checks. The kit's whole DRC
deck ran to its end on C8's GDS: no marker in the extra rules, and in the
rule tables only the kit SRAMs' off-grid pins and the density rules of a
block without fill (runs/kit_drc_c8.rst). B34's extra DRC rules ran to
their end and found no marker (runs/kit_drc_a34_b34.rst).

What stays open
~~~~~~~~~~~~~~~

* The ``core_clk`` register skew of revisions A and B stays 0.197 and
  0.189 ns against the plan's 0.15 ns, as in release 3.0; their layouts
  are not changed in release 4.0.
* Revision C meets the skew target with 0.004 ns to spare.
* No metal fill; the density rules are the chip's.

Rebuilding releases 1.0 to 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is head at its commit: ``make ci`` builds and checks the three
revisions (26 min from a clean clone on the project's machine), ``make
signoff`` adds the whole sign-off runs at the release bars (59 min). Release 3.0 (commit c9247c1) rebuilds from its own commit in a
checkout of its own with a ``build/`` of its own; its layouts equal head's
A and B. Releases 2.0 (commit bc1285e), 1.1 (4ece6c4) and 1.0 (930086b)
rebuild the same way. Their sign-off used the limits of their time; the
locked limits now also hold revision C's (commit 99ad143), so the sign-off
command's lock check fails on every earlier commit.

Release 3.0
-----------

Release 3.0 of Sandstone-SCR is the 150 MHz speed grade of both revisions:
the same RTL, function, pins and outline as release 2.0, with ``core_clk``
at 6.666 ns. Release 3.0 is commit c9247c1. Both revisions give SIGNOFF PASS at the
sign-off command's release bars from a clean checkout, with the locked
testbench and the power goals met (runs/release_3_0.rst). The figures were recorded by whole runs
with ``--record`` of the layouts of runs A34 and B34 (commit 23de79a).

The plan
~~~~~~~~

Timed at 6.666 ns, the release 2.0 layouts failed 632 (A) and 677 (B)
endpoints: every 512x32 read by up to 0.58 ns, and logic of the burst PLL,
the interpolator, the SCH monitor and the comb by up to 0.63 ns
(runs/release_2_0_at_150mhz.rst, with the 20 worst paths of each
revision). The specification now gives the 6.666 ns budget table and
derives a clock lead window for the SRAMs from both sides of the macro
("Timing budgets", "SRAM clock lead"): each SRAM's clock leads the mean
arrival at its read-data registers by 1.00 to 1.30 ns, aimed at 1.10 ns.
A reviewer with no part in the plan gave findings V1 to V8 (design
review), which moved both bounds of the window and added the fast-corner
reports and the skew record.

Measures
~~~~~~~~

* Synthesis maps the unchanged RTL for 6.666 ns. No path needed an RTL
  change, so the latency, the function and the pass-through's two
  register stages are those of release 2.0, and the flip-flops are the
  same 9,826.
* The SRAM clock pins hang on a macro trunk of their own that leaves the
  root ahead of a four-buffer delay on the registers' side, with a chain
  of delay buffers beside each pin to reach the aim. Release 2.0's
  mechanism, asked for 1.0 ns, hung 16 branches on the register trunk and
  slowed it unevenly (A28).
* ``fs_clk``'s tree is built in a call of its own from ``buf_8`` and
  ``buf_16``; release 2.0's shared call gave A ``buf_4`` leaves and the
  0.078 ns spread.
* The ECO stage repairs setup on the extracted routes with a 0.3 ns margin
  before hold, and takes out cells that the repairs leave without a load.
* The layout bounds data slew at 1.0 ns, for weak drivers on long nets
  that sign-off's slow extraction reads much slower than the flow's
  estimate (A31). A bound of 0.6 ns cost 3.6 mW of logic power and broke
  the power goal of A (A32).

Results
~~~~~~~

==============================  ==================  ==================
Figure                          A: 2.0 (A27), 3.0   B: 2.0 (B17), 3.0
                                (A34)               (B34)
==============================  ==================  ==================
``core_clk`` period             8.0, 6.666 ns       8.0, 6.666 ns
Setup, slow corner              +0.837, +0.187 ns   +0.702, +0.216 ns
Setup of 2.0 at 6.666 ns        -0.498 ns           -0.632 ns
Hold, fast corner               +0.070, +0.068 ns   +0.076, +0.072 ns
Power, workload                 58.7, 69.2 mW       59.6, 70.3 mW
Power goal                      66.3, 70.4 mW       67.4, 71.4 mW
Energy a cycle                  0.469, 0.461 nJ     0.476, 0.468 nJ
SRAM leads                      0.35 to 0.47, 1.02  0.32 to 0.64, 20 of 20, 1.048 to 1.208 ns
                                to 1.21 ns          ns
``core_clk`` insertion, slow    1.682, 2.185 ns     1.823, 2.159 ns
``core_clk`` register skew      0.178, 0.197 ns     0.215, 0.189 ns
``fs_clk`` register skew        0.078, 0.024 ns     0.018, 0.019 ns
Cells placed                    54,170, 55,393      54,367, 55,537
Flip-flops                      9,826, 9,826        9,826, 9,826
==============================  ==================  ==================

The run records ``runs/release_3_0_timing.rst`` give every deciding run,
the setup classes and 20 worst paths of A34 and B34, and the
before-and-after table of each revision.

Checks beside sign-off
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's own equivalence check uses the release 3.0 synthesized netlist,
and the own proofs of both layouts against the RTL pass with the clock gate
copies merged back (``make equiv``). The pins equal release 1.1's (``make
pins-1.1``), the scan chains shift and the resets reach every register in
the final netlists (``make scan-sim``), TopMetal2 is empty, and the
hand-off views are rebuilt from the release 3.0 layouts with their checks
and compared with release 2.0's: pins identical, every timing group kept,
values changed as the integration notes say. The kit's whole DRC deck ran to its end on A34, extra rules included,
and found only the kit SRAMs' off-grid Metal1 pins and the global density
rules of a block without fill; on B34 its rule tables and density deck ran
to their end with the same kinds of marker, and its extra rules were
stopped before their end (runs/kit_drc_a34_b34.rst).

What stays open
~~~~~~~~~~~~~~~

* The ``core_clk`` register skew is 0.197 ns (A) and 0.189 ns (B) against
  the plan's 0.15 ns. Its cause and seven attempts are in the run record;
  the one measure that brought B under the target breaks the power goals.
* The kit's extra rules were not run to their end on B34 (about three
  hours); they found no marker on A34.
* No metal fill; the density rules are the chip's.


Rebuilding releases 1.0 to 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is head at its commit: ``make ci`` builds and checks both
revisions, ``make signoff`` adds the whole sign-off runs at the release
bars. Releases 2.0 (commit bc1285e), 1.1 (4ece6c4) and 1.0 (930086b)
rebuild from their own commits in a checkout of their own, with a
``build/`` of its own. Their sign-off used the limits of their time, with
``core_clk`` at 125 MHz; the locked limits now hold release 3.0's period
and power goals, so the sign-off command's lock check fails on those
commits today.

Release 2.0
-----------

Release 2.0 of Sandstone-SCR is commit bc1285e. It is a full-layer
re-spin of both revisions: the colour killer of release 1.1 is in the RTL,
and the workload power is about 21% below release 1.1 in both revisions,
against the 10% that the limits ask. Both revisions give SIGNOFF PASS at
the sign-off command's release bars from a clean checkout, with the locked
testbench and the power goals met (runs/release_2_0.rst). The figures were
recorded
by whole runs with ``--record`` of the layouts of commit b5dd1be (A27 and
B17).

The colour killer in the base layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The killer of release 1.1 (a video beat whose LOCK bit is 0 leaves with
C = 0) is now RTL of ``scr_lane_output``, as the release 1.1 patch built
it, synthesized with the rest; the spare cells that release 1.1 used are
free again. The testbench and model of release 1.1, with its ``monochrome``
run, are the locked ones and pass. The colour killer mutants (``make
killer-mutants``) are caught 10 of 10, and survive a bench without the
killer's checks (``make killer-mutants-weak``), which shows that the run
can fail.

Power measures
~~~~~~~~~~~~~~

The specification ("Workload power") derives each measure from the
breakdown of release 1.1's power, and an independent review of the plan
gave findings U1 to U11 (design review). Register banks that the workload
clocks on every edge while their data stay still sit behind clock gates on
their load conditions: the lane input queue (a gate for each entry), the
SRAM read-data registers (only in the cycle after a read), the comb's event
stages, the interpolator's products, the read-event data, the step divider
and the drop count. The clock tree copies every clock gate whose registers
lie in more than one tap group, and sizes its leaves from ``sg13g2_buf_4``.

==============================  ==================  ==================
Sign-off power, workload (mW)   A: 1.1 (A18), 2.0   B: 1.1 (B13), 2.0
                                (A27)               (B17)
==============================  ==================  ==================
Total                           73.7, 58.7          74.9, 59.6
Goal                            at most 66.3        at most 67.4
Clock network                   20.8, 14.9          21.6, 15.2
Sequential (registers)          34.0, 25.1          34.4, 26.1
Combinational                   13.3, 13.1          13.3, 12.6
SRAMs                           5.6, 5.6            5.6, 5.6
==============================  ==================  ==================

The tree changes alone took 2.0 mW off revision A (run A19, release 1.1
RTL); the rest comes from the gated banks and the leaf buffers behind them.
The run record ``runs/release_2_0_power.rst`` gives the breakdown by unit
and the before-and-after table.

Clocks
~~~~~~

The ``core_clk`` insertion delay fell by 0.29 ns (A) and 0.28 ns (B) and the
tap delay buffers from 54 to 8 in A. Every SRAM whose tree offers no net near
its aim now gets a clock branch of its own: 20 of 20 SRAMs lead their
read-data registers by 0.30 to 0.50 ns in A, 18 of 20 in B, whose other two
lead by 0.51 and 0.64 ns. The south-west line store of lane 1 in B, which
led by only 0.087 ns in release 1.1, is within the window.

Checks beside sign-off
~~~~~~~~~~~~~~~~~~~~~~

The kit's whole DRC deck, extra rules included, ran to its end on both GDS
files and finds only the kit SRAMs' off-grid Metal1 pins and the global
density rules of a block without fill (runs/kit_drc_a27_b17.rst). The own
equivalence proofs of both layouts against the RTL pass once the clock
gate copies are merged back into their originals (``make equiv``), the
pins equal release 1.1's (``make pins-1.1``), and the hand-off views are
rebuilt from the release 2.0 layouts with their checks and compared with
release 1.1's (integration notes, "What changed for the chip in release
2.0").

What stays open
~~~~~~~~~~~~~~~

* The ``core_clk`` register skew is 0.178 ns (A) and 0.215 ns (B) against
  the plan's 0.15 ns (0.240 and 0.168 in release 1.1), after the attempts
  in the run record.
* ``fs_clk`` spreads over 0.078 ns in A (0.018 in B); it has no target.
* No metal fill; the density rules are the chip's.

Rebuilding releases 1.0, 1.1 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is head at its commit: ``make ci`` builds and checks both
revisions, ``make signoff`` adds the whole sign-off runs at the release bars.
Releases 1.1 (commit 4ece6c4) and 1.0 (commit 930086b) rebuild from their
own commits in a checkout of their own (``make signoff`` there rebuilds
1.0 and, at 4ece6c4, the metal-only change of 1.1). Their sign-off used the
limits of their time; the locked limits and testbench have since gained the
power goals and the testbench of release 1.1, so the sign-off command's
lock check fails on those commits today.

Release 1.1
-----------

Release 1.1 of Sandstone-SCR is commit 4ece6c4. It adds the colour killer
to both revisions as a metal-only change of their release 1.0 layouts, and
both give SIGNOFF PASS at the sign-off command's release bars from a clean
checkout, with sign-off's frozen group judged against the rebuilt release
1.0 layouts. The figures were recorded by whole runs with ``--record`` at
commit 528b64c (A18 and B13), whose layouts the release checkout rebuilt
unchanged.

The change
~~~~~~~~~~

A video beat (``tdata[31]`` = 0) whose LOCK bit (``tdata[24]``) is 0 leaves
with C (``tdata[21:11]``) = 0. Y, the flags, QUAD, VSW, ``tdest``, read
responses and every beat with LOCK = 1 are those of release 1.0. On a line
without burst lock the chroma comes from the notch and is noise, which the
east neighbour's demodulator would show as coloured noise on a monochrome or
unlocked source. The specification (Channel algorithm, "Grid sample",
step 7, and Change history) and the interface description ("Video beat")
give it exactly; the killer follows the beat's own LOCK bit, which is the
flag of its line.

In the layouts each lane's killer is one NOR2 of the D nets of the east
register's bits 31 and 24, buffered by two spare buffers, and ten gates in
front of the eleven C registers (a MUX2, or an INV2 and a NOR2), taken from
the two spare clusters nearest the lane's output register: 43 spare cells
in revision A and 45 in B. The integration notes list them and the spares
that remain.

Masks changed
~~~~~~~~~~~~~

Metal1, Metal2, Metal3, Metal4, Via1, Via2 and Via3, in both revisions
(per-layer comparison of the release 1.0 and 1.1 GDS files). Every kit cell
is the same instance in the same place, and Metal5, Via4, TopVia1,
TopMetal1 and TopMetal2 are unchanged, so a re-spin needs these seven masks.

Figures against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the whole sign-off runs A18 and B13 of release 1.1, slow corner unless
stated. Rows marked 1.0 cannot move with a metal-only change and come from
A16 and B11.

==============================  ==================  ==============  ==============
Item                            Specification       Revision A      Revision B
==============================  ==================  ==============  ==============
Sign-off, release bars          SIGNOFF PASS        SIGNOFF PASS    SIGNOFF PASS
Cells changed from 1.0          0                   0               0
Nets rerouted                   touched nets only   82              86
``core_clk`` setup, 8.0 ns      >= 0                +0.733 ns       +0.732 ns
Hold, fast corner               >= 0                +0.082 ns       +0.081 ns
``fs_clk`` setup (1.0)          >= 0                +2.322 ns       +2.225 ns
Shift mode setup, 40 ns         >= 0                +2.345 ns       +1.354 ns
Rate a channel                  >= 27 MS/s          27.0 MS/s       27.0 MS/s
Static drop a rail              <= 2.5%             0.084%          0.092%
Power, bench workload           not specified       73.7 mW         74.9 mW
Utilization of the outline      58% / about 65%     58.6%           63.1%
``core_clk`` register skew      0.15 ns (plan)      0.240 ns        0.168 ns
Coverage, lines and branches    >= 90%              100%, 100%      same RTL
Mutants, all and control        >= 85%, >= 70%      90%, 90%        same RTL
Colour killer mutants           all caught          10 of 10        same RTL
==============================  ==================  ==============  ==============

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

* Sign-off's equivalence check compares the layouts with the release 1.0
  synthesized netlist with the change list applied, since against the
  resynthesized 1.1 RTL it left 11 bits of an interpolator product
  undecided. The resynthesized netlist and both layouts are proved equal to
  the 1.1 RTL by the project's own proofs.
* Revision A's worst setup path is a killed C bit, at +0.733 ns against
  +0.789 ns in release 1.0. One new net of 202 um in revision B has no spare
  buffer left in its cluster.
* The kit's whole DRC deck and the stricter antenna deck were not run on
  the 1.1 layouts.
* Everything open at release 1.0 stays open (below): the ``core_clk``
  register skew, revision B's setup slack and ``fs_clk`` skew against their
  earlier values, no metal fill, the NW.b1 markers inside the line-store
  macros and revision B's utilization.

Rebuilding releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of 4ece6c4, with the installed sign-off command, the
tools named in ``tools/README.rst`` and the IHP SG13G2 kit at ``$PDK_ROOT``::

    make REV=a final                 # release 1.0 of revision A, checked against its checksum
    make REV=b final                 # release 1.0 of revision B
    make REV=a colour-killer         # release 1.1 of revision A on top of it
    make ci                          # release 1.1: function checks, both layouts, checks, views
    make signoff                     # also the whole sign-off at the release bars

``rtl/``, ``tb/`` and the layout scripts are those of release 1.0;
``make copy-1.1`` writes the patched RTL and testbench of release 1.1 to
``build/release_1_1``. The release 1.0 layouts are judged with
``signoff/scr_a.toml`` and ``signoff/scr_b.toml``, release 1.1 with
``signoff/scr_a_1_1.toml`` and ``signoff/scr_b_1_1.toml``. Commit 930086b
rebuilds release 1.0 as it was released.

Release 1.0
-----------

Release 1.0 of Sandstone-SCR, the eight-channel burst-locked subcarrier
resampler and comb filter, is commit 930086b. It holds both revisions of
the block: A (2476.8 x 1769.04 um) for the present east neighbour and B
(2303.4 x 1769.04 um) for the grown one. Both are built from the RTL frozen
at commit a4ac742 and give SIGNOFF PASS at the sign-off command's release
bars from a clean checkout. The layouts were built from commit 1913dc8;
930086b adds only the recorded sign-off figures and a comment.

What is in the release
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

* Five mutant survivors in the default draw, each shown by simulation to
  make no difference at the ports.
* The hand-off corner SPEFs scale resistance as well as capacitance, so the
  slow views are slightly slower and the fast views faster than sign-off's
  timing. The views carry full arcs on ``scan_in``, ``scan_out`` and
  ``core_rst_n``; time those pins with the chip's own exceptions.
* A used spare cell must leave the ``spare_`` prefix, or the floorplan
  check must be given its name.

Rebuilding
~~~~~~~~~~

From a clean checkout, with the installed sign-off command, the tools named
in ``tools/README.rst`` and the IHP SG13G2 kit at ``$PDK_ROOT``::

    make ci                          # function checks, both layouts, checks, views
    make signoff                     # also the whole sign-off at the release bars
    make REV=b handoff               # the views of revision B alone

The layouts repeat exactly at the default thread count of 8. Revision B
takes revision A's scan order, so ``make REV=b final`` builds revision A's
placement first. The views of each revision land in
``build/scr_a/handoff`` and ``build/scr_b/handoff``.
