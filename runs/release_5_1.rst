Release 5.1: SCH test of the four-line drift and new layouts (A53 to C56)
=========================================================================

Release 5.1 mends the SCH test, which flagged standard sources as
nonstandard when noise at the sync edge moved the line start by one input
sample from line to line, and lays out revisions A, B and C again from the
new RTL. This record gives the testbench run that shows the fault and its
mend, and every layout run of the release.

The fault and its run
---------------------

Release 5.0 judged each locked line's SCH step alone against 16 units. A
line start is found to the input sample, 34 units of ``sch`` in NTSC and
42 in PAL, so a start that moves by one sample and back gives two steps
about 34 units off; with noise at the sync edge, runs of four mismatches
were common and runs of eight matches rare, and NONSTD stayed set. The
mended test (specification, "Grid sample", step 1) flags a locked line
whose step is more than ``SCH_TOL = 72`` units off, or whose last four
steps sum to more than ``DRIFT_TOL = 80`` units off.

The ``palcomb`` run gains a part after a core reset: flat fields with a
sync edge at 127, 128 or 129 codes by channel, below SYNC_LEVEL (128) on
some lines and not on others, with uniform noise of +-2 codes on every
sample. Lane 0 carries PAL on channels 0 to 2 and lines of 1,715 samples
(227.37 cycles, NTSC) on channel 3; lane 1 carries NTSC on channels 0 to 2
and lines of 1,720 samples (228 cycles) on channel 3. Its checks:
``SCH jitter NONSTD`` (no NONSTD on a standard source after lock, in the
beats and in STATUS), ``SCH jitter comb`` (the comb on the flat field from
the second line under lock), and ``SCH jitter console`` (NONSTD by a bound
line on the consoles, then NONSTD and NOTCH on every beat). The run also
fails when no PAL or no NTSC standard channel had its line start move on
four locked lines running, the case a single-step test flags.

The new testbench was run on the RTL of commit 7748d6c (release 5.0's RTL,
new testbench files in a checkout of their own) and on the RTL of commit
e117d04, which later commits keep.

==========================  ==================================================  ==============================================
Check                       On 7748d6c                                          On e117d04
==========================  ==================================================  ==============================================
SCH jitter NONSTD           9,672 errors: NONSTD on beats and in STATUS of      0 errors; every standard channel read NONSTD 0
                            standard PAL and NTSC channels after lock           in 8 STATUS reads after lock and on 8,871
                                                                                beats or more
SCH jitter comb             7,423 errors: notch in the flat field under lock    0 errors; 3,317 beats or more of flat field a
                                                                                channel, all from the comb
SCH jitter console          2 errors: the 1,715-sample console showed NONSTD    NONSTD in line 10 (1,715 samples) and line 7
                            on no beat and in no STATUS read up to its bound    (1,720), each its bound line, then NONSTD and
                            line 10; its moving start breaks the runs of        NOTCH on all 475 and 3,205 later beats
                            single-step mismatches
==========================  ==================================================  ==============================================

The run also compares every beat with the reference model, which follows
the mended test; on 7748d6c that comparison fails as well. On e117d04 the
model's largest figures under lock were, for the standard sources, a step
``|d|`` of 50 (PAL) and 36 (NTSC) against 72 and a drift ``|s|`` of 53 and
38 against 80; for the consoles, ``|d|`` 68 and ``|s|`` 167 (1,715
samples) and ``|d|`` 120 and ``|s|`` 325 (1,720 samples). The run's own
checks were each seen to fail on a bad input: with
``+sch_console_lengths=1716,1716``, which gives the consoles standard
lines, ``SCH jitter console`` failed 4 times; with sync edges at 70 on the
standard channels (a clean edge, in a scratch copy of the bench) the run
failed on ``the line start was found at the same sample on all 11 lines``
and ``no standard channel had its line start move on four locked lines
running``.

Two checks of earlier runs change their bounds and keep their tests:

* The older console check of ``palcomb`` allows NONSTD by line 11 for the
  227.37-cycle console (line 9 before, as still for the 228-cycle one): with a clean edge its drift
  passes 80 at the end of its third line (102 units), two lines after a
  228-cycle console fails its single step.
* The ``stores`` run waits up to 44,000 samples (40,000 before) for the
  comb to return, since the drift keeps the three line ends before the
  first line of the final length in its sum.

All twelve runs pass on e117d04 in the project's build (Verilator, 34.9 s
in all; ``palcomb`` 6.2 s) and in the four-state simulator.

Layout runs
-----------

Synthesis of the new RTL gave 42,294 cells for A and B in sign-off's
count (release 5.0: 41,395). Every run was built by ``make REV=x final`` at 8 threads and
judged by sign-off's parasitics, slack, clocks and electrical groups and
the project's clock report on their parasitics.

=======  ========  ======================================  =====  ======  ==============  ================  ==========================================
Run      Commit    Change                                  Skew   fs_clk  SRAM leads      Setup, hold (ns)  Outcome
                                                           (ns)   (ns)    (ns)
=======  ========  ======================================  =====  ======  ==============  ================  ==========================================
A53      e117d04   New netlist, release 5.0's scripts      0.126  0.019   20 of 20        +0.211, +0.101    Every target met
B53      e117d04   Same                                    0.163  0.033   20 of 20        +0.209, +0.100    ``core_clk`` skew missed
C54      e117d04   Same                                    0.145  0.041   12 of 12        +0.312, +0.098    ``fs_clk`` skew missed
B54      (none)    B's ECO stage pads in its second pass   0.151  0.027   1.112 to 1.300  +0.259, +0.102    ``core_clk`` skew missed by 1 ps
                   too and sizes in a third
A54      03f8ca6   End sizing in the last ECO pass         0.120  0.018   1.032 to 1.194  +0.211, +0.101    Every target met
B55      03f8ca6   Same, in B's third pass                 0.154  0.027   1.112 to 1.300  +0.259, +0.102    ``core_clk`` skew missed
C55      03f8ca6   Same                                    0.143  0.020   1.102 to 1.617  +0.306, +0.098    Clock targets met; sign-off's routing
                                                                                                            check failed on one fault
B56      03f8ca6   B's fourth ECO pass sizes the ends      0.141  0.027   1.112 to 1.252  +0.258, +0.102    Every target met
                   only
C56      ebd946f   C55 with one flip-flop turned in its    0.143  0.020   1.102 to 1.617  +0.306, +0.098    Every target met
                   row
=======  ========  ======================================  =====  ======  ==============  ================  ==========================================

Skew is the ``core_clk`` register skew of the clock report at the slow
corner, against 0.15 ns, and ``fs_clk`` the same against 0.04 ns; A53's,
B53's and C54's lead ranges were not kept, only the count within the
windows. B54 was built from scripts that were not committed: the passes of
commit 03f8ca6 without the end sizing. A54, B55 and C55 were built from
the scripts of 03f8ca6 before its shared clock-tree queries moved into a
file of their own; 03f8ca6 rebuilt A54 and C55 to the byte (final DEF
files ``22b380b1`` and ``79e4488f``) and its groute and route stages gave
B55's files again. C53 is release 5.0's run, so C's first run of this
release is C54.

B53 and B54, ``core_clk`` skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B53's ECO stage left the registers' spread at 0.132 ns before routing and
0.177 ns after it in its first pass, and its second pass, which only
sizes, took back the steps that widened the spread: the early subtrees, 88
registers below 2.245 ns behind lane 0's comb queue and line-store gates,
already stood on the smallest leaf and node sizes, and the late ones, 151
registers above 2.38 ns, lay behind lane 1's loop gates and behind pads of
the first pass that came out late once routed. B54 lets B's second pass
pad as well, and a third pass sizes the pads of the second on their
routes: 0.151 ns, the late end (2.434 ns) now behind pads of the first two
passes and leaves that the third pass had sized, which came out about
0.01 ns later than that pass had timed them before routing them.

C54, ``fs_clk`` skew
~~~~~~~~~~~~~~~~~~~~

C54's ``fs_clk`` registers spread from 0.827 to 0.868 ns. All of the
late end lay below one node of the tree (``clkbuf_3_3__f_fs_clk``) beside
its earliest registers: leaves 23 and 26, which drive one register and a
spare flip-flop 80 um away, at ``sg13g2_buf_2``, and leaf 27, seven
registers, at ``sg13g2_buf_4``, where the other 53 leaves stay at
``sg13g2_buf_8``. The first ECO pass had made them smaller towards an aim
of 0.841 ns; after routing they lay at 0.862 to 0.868 ns, and the aim of
the second pass, a high percentile of 400 registers, fell among them, so
no step took them back.

End sizing
~~~~~~~~~~

Both misses, and B54's, were set by a few leaves at one end of the
spread that the aim-based sizing leaves alone. The new step
(``flow/scripts/tree_ends.tcl``) takes the register at the late, then the
early end and tries every other size of the two tree cells above it,
timing the registers below the cell's input net again for each size; a
size is kept when the cell's own registers move that end in by 1 ps or
more and the spread of all registers does not widen. Tried on the final
layouts with sign-off's parasitics before a run, it took C54's ``fs_clk``
spread from 0.041 to 0.020 ns (leaves 27, 26 and 23 to ``sg13g2_buf_8``,
``sg13g2_buf_8`` and ``sg13g2_buf_16``) and B54's ``core_clk`` spread from
0.151 to 0.141 ns.

In B55 the step ran in the third pass, on the routes of the second, where
the registers that end up late had not yet become late: it changed one
cell, and the pass's own sizing and routing again left the late end at
2.437 ns (0.154 ns). B56 adds a fourth pass that only sizes the ends, on
the routes of the third: it resized nine cells (2.437 to 2.425 ns in its
own timing), and sign-off's parasitics gave 2.283 to 2.425 ns, 0.141 ns.
A and C keep two passes, the second with the end sizing.

C55, routing
~~~~~~~~~~~~

C55's whole sign-off failed one item, its routing check::

   FAIL  routing      5 of 6 items passed, 799 s
           fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt:
             u_lane0.u_sch_monitor.ev_read_data[4] at 2157.398 1068.900 um

The fault lies at the access of the Q pin of
``u_lane0.u_sch_monitor.ev_read_data[4]$_DFF_P_``, among the metal patches
that the router leaves there; the router's own count after the ECO stage
and a check-only run of it on C55 gave no violation. The net's wire is the
same in release 5.0's C53, whose sign-off routing check passed. With the
wire taken off, the router drew the same access with its seeds 0 to 3.
Turned by 180 degrees in its row, the cell has its Q pin on the west side,
and the router reached it without patches. From commit ebd946f the
ECO stage of C ends with that turn (``flow/scripts/cell_flip.tcl``, the
list in ``flow/cell_flips_c.txt``), which routes the cell's six nets
again and extracts the corners anew; C56 is C55 with it.
The message of commit 95eabb4 names that commit a798e72, its first hash
before its message was corrected; the two have the same tree.

Whole sign-off
--------------

Whole sign-off runs with ``--record``, of A54, B56, C55 and C56 in that
order::

   SIGNOFF PASS scr_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS scr_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL scr_c (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS scr_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===========  ===========  ===========
Figure                          A54          B56          C56
==============================  ===========  ===========  ===========
Setup, slow corner              +0.211 ns    +0.258 ns    +0.306 ns
Hold, fast corner               +0.101 ns    +0.102 ns    +0.098 ns
Shift mode, setup and recovery  +1.067 ns    +1.604 ns    +1.886 ns
Power, workload at 150 MHz      67.14 mW     68.27 mW     69.47 mW
Clock network power             15.13 mW     15.30 mW     16.19 mW
Static IR drop                  0.117%       0.122%       0.118%
Mutants caught, all / control   93.3 / 90%   93.3 / 90%   93.3 / 95%
Bench runs (sign-off's build)   29.3 s       29.9 s       45.0 s
Sign-off's clock skew (all      0.120 ns     0.273 ns     0.179 ns
register sinks, spares in)
==============================  ===========  ===========  ===========

In the mutant draws of A, B and C, ``sch_drift3_q`` never reset survives
besides the survivors of release 5.0's draws; it changes no port, since the
bank writes the register at every line end and the test reads it only
under lock, which needs four bursts after a reset (README, "Known
weaknesses").

The own checks on these layouts passed, each bad-input counterpart seen
to fail where it has one: the proofs of A, B and C against the RTL
(EQUIVALENT), the scan shift simulations, TopMetal2, the pins against
release 1.1 (A, B) and by edge and order (C), A against B (``make
pins``), the four-state simulation of the reset, the colour killer
mutants and their survival on the weak bench, the clock reports and
``make correlate`` (flow against sign-off: 0.000 ns on every figure) on
the record runs' parasitics, and the hand-off views of A (largest
difference 3.6 ps, ``scan_out[8]``), B (8.4 ps, ``fsb_n2s_out[10]``) and
C (5.0 ps, ``scan_out[5]``).

Release bars
------------

After the record runs, and with their rows committed (95eabb4), the same
layouts were judged at the release bars (``signoff run ... --release``,
one revision at a time, in the working tree at commit 95eabb4)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scr_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scr_c: 30 passed; not applicable: frozen, rebuilt, levels, faults

No release run from a clean checkout (``make signoff``) was made for this
release. ``.ci/run`` (``make ci``) from a clean clone of commit 679362a,
with an empty HOME, ended with status 0 in 66 min 29 s; it rebuilt the
final DEF files of A54 (``22b380b1``), B56 (``6b8200d8``) and C56
(``d4af680b``) to the byte and passed the function groups, the early and
layout groups of sign-off, the own checks, the clock reports and the
hand-off views of the three revisions.
