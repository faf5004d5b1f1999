Release 5.0: function repairs and new layouts (A51 to C53)
==========================================================

Release 5.0 mends five faults of the function and lays out revisions A, B
and C again from the new RTL. This record gives the testbench runs that
show each fault and its mend, and every layout run of the release.

Faults and their runs
---------------------

Each fault has a check of its own in one of three new testbench runs. The
checks judge the ports directly, since the reference model of release 4.1
agreed with the RTL of release 4.1 on every fault, and each new run also
compares every beat with the corrected model. The new testbench was run
on the RTL of commit c46ee29 (release 4.1's RTL, new testbench files in a
checkout of their own) and on the RTL of commit a8c3714.

====  ==========================  =========  =============================================  ==========================================
Case  Fault                       Run        On c46ee29                                     On a8c3714
====  ==========================  =========  =============================================  ==========================================
1     No pull-in beyond about 80  pullin     ``LOCK did not rise within the pull-in time    NTSC lock after 5 to 8 lines, PAL after
      degrees; PAL false lock                of 12 lines`` on all four NTSC and all four    5 to 7; VSW alternates under lock
      on one swing                           PAL channels; ``VSW alternated 0 times
                                             under lock``
2     PAL comb chroma of another  palcomb    ``comb and notch differ by more than 4 in      At most 3 codes apart over 1,873 pairs a
      line and quadrant                      C``, by up to 115 codes                        channel pair
3     Console lines never         palcomb    ``STATUS reads NONSTD 0 in line 9`` on both    NONSTD set at line 8, every later beat
      flagged                                console channels                               NONSTD 1 and NOTCH 1; the 1716-sample
                                                                                            channels never NONSTD
4     VSW 1 in NTSC               palcomb    ``STATUS reads VSW 1 in line 9, in NTSC``      978 beats a channel, all VSW 0
                                             and ``VSW 1 on a line that started in NTSC``
5     Asynchronous reset moves    coefreset  The checked coefficient SRAM model reports     No change off the edge; 3,092 beats a
      the coefficient SRAM                   ``control change off the clock edge (A_MEN     lane after the resets match the model
      controls off the edge                  A_WEN A_ADDR)`` in every round on all four
                                             macros; BENCH FAIL
====  ==========================  =========  =============================================  ==========================================

The pull-in time of the specification ("Pull-in") comes from a sweep of
the model and of the RTL over the same points, which agreed at every
point: 73 NTSC phases (every 5 degrees and 180), worst 8 lines at 165 to
190 degrees; 144 PAL points (means every 5 degrees at 0 and 15 ppm),
worst 69 lines at a mean of 195 degrees and 0 ppm.

With the twelve runs the sign-off bench check passed (16 of 16) on A and
on C; the runs take 28.4 s in the project's build and 30.5 s (A) and
34.5 s (C) in sign-off's, against its 40 s for all runs together.

Two changes besides the new runs:

* The ``stores`` run changes its stimulus and keeps every check. Four of
  its eight sources ended on lines whose length matched L on the grid
  but whose subcarrier stepped 16 to 32 SCH units off L / 4 cycles a
  line, which the SCH test now flags as nonstandard, so its check that
  the comb returns once the lines match L failed on the model and the
  RTL alike. Each channel now ends on a line length whose SCH step is
  standard.
* The coefficient SRAM of the testbench is a model of the project's own
  (``tb/RM_IHPSG13_1P_64x64_c2_bm_bist.v``, with the kit's pins), which
  fails a run when ``A_MEN``, ``A_WEN``, ``A_REN`` or ``A_ADDR`` changes
  at a time without a rising ``A_CLK`` edge. Sign-off's bench and
  gate-level runs use it through ``[[macro]] model``. On c46ee29 the
  ``reset`` run fails with it as well.

Layout runs
-----------

Synthesis of the new RTL gave 41,395 cells with 9,896 registers for A and
B (release 4.1's netlist: 40,458 and 9,826). Every run was built by
``make REV=x final`` at 8 threads from the floorplan (C53 from the ECO
stage), and judged by sign-off's slack and electrical groups and the
project's clock report on their parasitics; A52, B52, C52 and C53 also by
whole sign-off runs with ``--record`` (SIGNOFF PASS, 29 passed each) and
the hand-off check.

=======  ========  ======================================  =====  ======  ==============  ==========================================
Run      Commit    Change                                  Skew   fs_clk  SRAM leads      Outcome
                                                           (ns)   (ns)    (ns)
=======  ========  ======================================  =====  ======  ==============  ==========================================
A51      a8c3714   New netlist, release 4.1's scripts      0.128  0.021   1.077 to 1.203  Failed shift-mode recovery by 0.419 ns
                                                                                          (91 endpoints)
B51      a8c3714   Same                                    0.165  0.032   1.092 to 1.246  Skew missed; slack passed
C51      a8c3714   Same                                    0.190  0.034   1.156 to 1.674  Skew missed; slack passed (shift
                                                                                          recovery +1.312 ns)
A52      61d4445   The flow leaves test_mode free          0.145  0.027   1.062 to 1.248  Every target met; shift recovery
                                                                                          +1.330 ns
B52      61d4445   Same                                    0.124  0.029   1.093 to 1.193  Every target met
C52      61d4445   Same                                    0.140  0.026   1.158 to 1.604  Every target met; hand-off check failed
                                                                                          on four lane 0 inputs (20.6 to 27.2 ps)
C53      b9466e4   ECO stage moves an input's first cell   0.135  0.026   1.157 to 1.600  Every target met; hand-off check passed
                   to its pin beyond 300 um
=======  ========  ======================================  =====  ======  ==============  ==========================================

A51, shift-mode recovery
~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``core_rst_n`` reaches every reset pin through the
synchronizers' test bypass, bounded at 6.666 ns from the pin. A51's worst
path took 6.804 ns::

    fail recovery/shift/slow_1p08V_125C: -0.41863 ns (at least 0), core_rst_n to
      g_lane1.u_lane1.u_burst_pll.g_acc[0].acc_i_q[22]$_DFF_PP0_/RESET_B; 91 of 4684 endpoints miss

Placement had drawn both synchronizers into the spine (x = 1,000 to
1,050 um, y = 911 to 919 um), 1,440 um of wire from the pin at the west
edge, which repair had buffered for slew alone: 13 buffers from
``sg13g2_buf_1`` to ``sg13g2_buf_8``, 1.90 ns to the bypass multiplexer,
then 4.90 ns of reset tree. The flow times function mode with
``test_mode`` held at 0, where the bypass is cut, so no repair saw the
path. C51's placement kept the synchronizers 170 to 220 um from the west
edge and passed with 1.312 ns to spare. From A52 on the flow leaves
``test_mode`` free, as it does ``scan_en``, so that repair works to the
pin's bound; A52 passed with 1.330 ns.

B51 and C51, skew
~~~~~~~~~~~~~~~~~

Both met their skew target at global route (flow figures 0.124 and
0.140 ns with the spares) and missed it after the ECO stage, whose second
pass took back every sizing step as widening the spread. C51's early
tail was 21 registers below 2.30 ns behind the comb's stage 2 gate and
two line-store gates of lane 1, its late tail 86 registers above 2.44 ns,
most of them behind copies of lane 0's loop integrator gates on the
``lane1_east2`` tap. No setting of the tree step was changed: A52, B52
and C52, with the reset repair of the first item and new trees, met every
target. The step's outcome still depends on the layout that it starts
from (README, "Open").

C52, hand-off views
~~~~~~~~~~~~~~~~~~~

``make REV=c handoff`` failed on C52: the function-mode timing view of the
slow corner differed from the flat block on four lane 0 inputs::

    FAIL boundary func slow: s0_axis_tdata[38] setup slack 1.9590 ns in flat.slacks, 1.9360 ns in view.slacks
    FAIL boundary func slow: s0_axis_tdata[15] setup slack 1.9252 ns in flat.slacks, 1.8980 ns in view.slacks
    FAIL boundary func slow: 5 slacks differ by more than 20.0 ps or are timed in one session only

Each of them, and eight more of lane 0's inputs, had as its first cell a
buffer that timing-driven global placement had inserted at the loads
(``rebuffer*``), 302 to 754 um from the pin, before the port buffers went
in, so the port net itself was long (a pin capacitance of 155 fF on
``s0_axis_tdata[15]``); the writer's tables then follow the flat timing
less closely. In A52 and B52 every input has its own port buffer within
240 um of the pin. From b9466e4 the first ECO pass moves such a cell and
its diode to the pin (``PORT_CELL_REACH``, 300 um), and the repairs drive
the long net behind it. A52 and B52 rebuilt with it to the byte. C53
moved the twelve cells and kept C52's clock trees (2.198 to 2.353 ns with
the spares in the flow's figure, as C52); its views follow the flat block
within 5.9 ps.

Release run
-----------

Release 5.0 is commit b9466e4. In a clean clone of it, with an empty HOME
and a ``build/`` of its own, ``make signoff`` ran with status 0 in 112 min
52 s, beside a CI run in another clone from 04:00 on. It built the two
netlists and the three revisions through the whole flow to GDS at 8
threads, ran the floorplan checks, the early and layout groups of the
sign-off command, the whole sign-off of each revision at the release bars,
the project's own checks and hand-off views, and the clock reports of all
three revisions, each judging its targets.

The final DEF files equal those of the record runs: A 31475596 (A52),
B cc15b3a8 (B52), C 662f56d6 (C53).

Sign-off at the release bars::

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

C's record check compared the run with C52's rows of
``runs/signoff.csv``, which b9466e4 holds, since C53's were recorded after
it; the run's figures equal C53's rows, which later commits hold.

The clock reports, on the release run's parasitics::

   A: core_clk register skew 0.145 ns, target 0.15 ns: met
      fs_clk register skew 0.027 ns, target 0.04 ns: met
      SRAM leads: 20 of 20 within their windows
   B: core_clk register skew 0.124 ns, target 0.15 ns: met
      fs_clk register skew 0.029 ns, target 0.04 ns: met
      SRAM leads: 20 of 20 within their windows
   C: core_clk register skew 0.135 ns, target 0.15 ns: met
      fs_clk register skew 0.026 ns, target 0.04 ns: met
      SRAM leads: 12 of 12 within their windows

The own checks passed, each bad-input counterpart seen to fail where it
should: ``make correlate`` in A, B and C and ``correlate-bad``,
``clock-report-bad``, the proofs of the three layouts against the RTL
(EQUIVALENT), the scan shift simulations, TopMetal2, the pins against
release 1.1 (A, B) and by edge and order (C), A against B (``make pins``),
the floorplan checks with their bad pin and chained spare, the four-state
simulation of the reset, the colour killer mutants (and their survival on
the weak bench), and the hand-off views of A, B and C with their eight bad
inputs refused. The 19 ``FAIL`` lines in the log are those of the bad
inputs, for example::

   FAIL slow core_clk mean: flow -0.1296 ns from sign-off, limit 0.010 ns
   FAIL abstract: 592 pins, 1 netlist ports missing m0_axis_tvalid
   FAIL: 3 colour killer mutants survived, unchanged design passes

Commits after b9466e4 change only records and documents.

