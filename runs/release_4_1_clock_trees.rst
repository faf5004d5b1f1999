Release 4.1: clock trees of A and B on revision C's step (A41 to A47, B41 to B48, C41 to C46)
============================================================================================

Revisions A and B were laid out again on release 3.0's netlist, constraints,
outlines, pins, floorplans, macro placement, power grid and spare cells,
with revision C's clock-tree step, by ``make REV=x final`` at 8 threads from
the clock-tree stage (the placement stage's inputs are unchanged, so its
database is release 3.0's). Revision C was laid out again with each change
of the shared scripts. Skew is the slow corner's register skew on the
project's clock report. For A41 and A42 it comes from sign-off's
parasitics (``signoff run --only parasitics,clocks,slack,electrical``, A42
with ``power``); from A43 on it comes from the ECO stage's last corner
files, which ``make correlate`` found equal to sign-off's on A42 (every
figure to 0.0000 ns) and which equal sign-off's files on C8's layout but
for the date.

=======  ========  ==========================================  =====  ======  ==============  ==========================================
Run      Commit    Change                                      Skew   fs_clk  SRAM leads      Outcome
                                                               (ns)   (ns)    (ns)
=======  ========  ==========================================  =====  ======  ==============  ==========================================
A41      235d9f1   Tree step in A; SRAM chains in rounds,      0.160  0.067   1.155 to 1.237  ``fs_clk`` missed: one sizing step
                   judged against the window; ECO stage on                                    widened its tree. The ECO stage read
                   one nominal extraction                                                     0.152 ns where sign-off read 0.160
B41      c1acbf4   First layout of B with the step             -      -       -               Stopped after routing for the chain fix
A42      d067559   ECO stage extracts each corner as           0.127  0.027   1.093 to 1.196  Every target met, 66.82 mW; each of the
                   sign-off does and runs twice; a step that                                  ECO stage's tree steps widened the
                   widens the spread is taken back whole                                      spread and was taken back whole
B42      d067559   Same                                        -      -       -               Stopped in the ECO stage: spread 0.153
                                                                                              at its start, every step taken back
A43      58d810d   Only the changes above registers moved out  0.135  0.027   1.027 to 1.198  Met, but the ECO stage's pads came out
                   of range are taken back                                                    0.015 ns slower after routing
B43      58d810d   Same                                        0.156  0.014   1.086 to 1.388  Missed; three line-store leads of lane 1
                                                                                              over 1.30 ns
C42      58d810d   Same                                        0.138  0.019   1.141 to 1.574  Met
A44/B44  15561d9   ECO stage sizes only; SRAM chains change    -      -       -               Stopped: B's first ECO pass kept 0.153
                   once a pass                                                                ns, its early registers need pads
A45      bf5d761   ECO stage pads in its first pass only,      0.138  0.027   1.031 to 1.198  Met
                   sizes tree and pads in its second
B45      bf5d761   Same                                        0.172  0.014   1.092 to 1.380  Missed; latest registers behind gated
                                                                                              subtrees whose roots no step upsizes
C44      bf5d761   Same                                        0.133  0.019   1.135 to 1.568  Met
B46      c8ef9ad   Late buffers that drive buffers may take a  0.141  0.015   1.100 to 1.263  Met (built in a second checkout of the
                   larger size                                                                same scripts)
B47      c8ef9ad   Same, in the project's checkout             0.141  0.015   1.100 to 1.263  Met; final DEF equal to B46's
A46      c8ef9ad   Same                                        0.159  0.023   1.051 to 1.228  Missed: the upsized inner buffers moved
                                                                                              the early registers below them earlier
C45      c8ef9ad   Same                                        0.158  0.037   1.148 to 1.587  Missed, as A46
A47      c0a9997   Late inner buffers upsized in B alone       0.138  0.027   1.031 to 1.198  Kept; final DEF equal to A45's
B48      c0a9997   Same                                        0.141  0.015   1.100 to 1.263  Kept; final DEF equal to B46's
C46      c0a9997   Same                                        0.133  0.019   1.135 to 1.568  Kept; final DEF equal to C44's
=======  ========  ==========================================  =====  ======  ==============  ==========================================

C41 ran to detailed routing at f11c9a8 and was superseded by the change of
58d810d before its ECO stage. A47, B48 and C46 first stopped in the ECO
stage at a70dc3a, where the change put the inner buffers' condition on the
ECO stage's pads as well, on a variable not set there; c0a9997 mended it,
and the three layouts rebuilt from their global routes equal A45, B46 and
C44 to the byte.

SRAM chains
-----------

In A's first global route with the tree step six line-store SRAMs came out
with a lead of 1.30 to 1.35 ns. The chains were chosen one SRAM after
another while the trunk nets that they share kept the routes of before the
last change, so that the arrivals measured during the choice were up to
0.38 ns off those after rerouting. A probe on A's global routes then showed
that one buffer moves an SRAM by 0.10 ns on a short chain but by 0.16 to
0.30 ns as the first buffer on a long trunk branch, where the pin's slew was
slow (0.236 ns)::

   PROBE g_lane1...line_store2.u_second_store.u_macro count 0 at 0.829 aim 1.016 slew 0.235839
   PROBE g_lane1...line_store2.u_second_store.u_macro count 1 at 0.985 aim 1.016 slew 0.045819
   PROBE g_lane1...line_store2.u_second_store.u_macro count 2 at 1.083 aim 1.016 slew 0.038275

The chains are now set in rounds of one buffer each, with the changed nets
routed again between rounds, judged by their distance from the aim as a
fraction of the side of the macro's window that they fall on, and the
buffer that drives the SRAM is sized down where that brings the lead nearer
(c1acbf4, bb6500c, 235d9f1). The ECO stage sets them again after its own
tree step (c6954c4), once a pass, and in its last pass only where a lead
lies outside its window (15561d9): on B43's extracted routes two SRAMs of a
trunk branch whose other chains had changed came out 0.11 ns off their
estimate (leads 1.373 and 1.388 ns).

Extraction
----------

On C8's layout the ECO stage's extraction put the slow-corner ``core_clk``
mean insertion delay 0.108 ns early against sign-off's, and the registers
0.088 to 0.143 ns early each, so the tree step balanced arrivals that
sign-off spreads by up to 0.055 ns more. ``tests/clock_report/correlate.tcl``
on C8's layout, each cause alone (ns)::

   Parasitics                          core_clk mean  core_clk skew  fs_clk mean
   Sign-off, slow                      2.2726         0.1456         0.9338
   ECO stage before, slow              2.1644         0.1484         0.8751
   LEF cut resistance alone            2.2194         0.1512         0.8995
   Capacitance x1.12 alone             2.2254         0.1404         0.9092
   Both, with the router's extraction  2.2835         0.1468         0.9346
   extract_corners.tcl                 2.2726         0.1456         0.9338

The causes and the fix are in the specification (Clock-tree step in
revisions A and B): the database's 2-ohm via cuts, one nominal extraction
for both corners, and the router's own extraction, about 0.1 fF a pin over
OpenRCX. ``make correlate`` failed on the old extraction (``FAIL slow
core_clk mean: flow -0.1082 ns``, 5 of 8 lines) and passes on the new one.

Estimates in the ECO stage
--------------------------

With every corner extracted as sign-off does, the ECO stage's changes of
clock connectivity were still timed on estimates until the stage had
routed them, since a new pad's nets have no wire yet and the net above it
is estimated anew. The spread that each pass reached against the one after
its routing:

========  ==================  ==================
Run       First pass          Second pass
========  ==================  ==================
A43       0.116, then 0.131   0.124, then 0.135
B43       0.133, then 0.157   0.130, then 0.156
C42       0.125, then 0.128   0.120, then 0.138
========  ==================  ==================

Sizing alone keeps the connectivity and its extracted parasitics, but
could not give B's early registers (2.128 ns against an aim of 2.274 ns)
their delay (B44). The ECO stage now pads in its first pass only and sizes
the tree with its pads in the second, on the routes of the first (bf5d761).

Revision B's late registers
---------------------------

The latest registers of B43 and B45 sat behind gated subtrees, for example
six ``buf_1`` pads between the root buffer of one burst-loop gate and its
leaves (2.308 to 2.325 ns), while the earliest (2.152 ns) hung on the
``lane1_east2`` tap. Leaves could take a larger size, the buffers that drive
buffers only a smaller one, so no step could speed up a late gated
subtree's ``buf_4`` or ``buf_8`` root. With late inner buffers allowed a
larger size, B came to 0.141 ns (B46, and B47 with an equal final DEF),
but A and C missed their targets (A46 0.159 ns, C45 0.158 ns), since an
upsized inner buffer also moves the early registers below it earlier. The
setting ``CLOCK_NODE_UPSIZE`` therefore applies it to revision B alone
(a70dc3a).

``fs_clk``
----------

A41's ``fs_clk`` spread to 0.067 ns (target 0.04 ns) and B's first global
route widened it from 0.021 to 0.054 ns in one sizing step, since a step
judges each buffer at one register below it. A step that widens the
spread of its clock is now taken back, change by change above the
registers that it moved out of range and then whole (c6954c4, 58d810d),
and the spare flip-flops set neither the aim nor the spread. From A42 on
``fs_clk`` stays between 0.014 and 0.037 ns.

The kept layouts
----------------

A47, B48 and C46 were signed off by whole runs with ``--record`` at commit
d26920b (layouts of c0a9997; d26920b removes the pending rows). A47's first
whole run failed on its goals group alone, since its pending row of the
power goal had nothing under it::

   fail pending/power_mw: nothing fails under the pending row scr_a:goals:power_mw: remove the row

With the rows removed, all three passed::

   SIGNOFF PASS scr_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=65.66 period_ns=6.666 setup_slack_ns=0.18661 hold_slack_ns=0.097019 ...
   SIGNOFF PASS scr_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=67.323 period_ns=6.666 setup_slack_ns=0.2782 hold_slack_ns=0.10123 ...
   SIGNOFF PASS scr_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=68.165 period_ns=6.666 setup_slack_ns=0.39041 hold_slack_ns=0.093234 ...

The clock reports and ``make correlate`` on those runs' parasitics::

   A: core_clk register skew 0.138 ns, target 0.15 ns: met
      fs_clk register skew 0.027 ns, target 0.04 ns: met
      SRAM leads: 20 of 20 within their windows
   B: core_clk register skew 0.141 ns, target 0.15 ns: met
      fs_clk register skew 0.015 ns, target 0.04 ns: met
      SRAM leads: 20 of 20 within their windows
   C: core_clk register skew 0.133 ns, target 0.15 ns: met
      fs_clk register skew 0.019 ns, target 0.04 ns: met
      SRAM leads: 12 of 12 within their windows
   PASS slow core_clk mean: flow +0.0000 ns from sign-off, limit 0.010 ns
   PASS slow core_clk skew: flow +0.0000 ns from sign-off, limit 0.010 ns
   (and the same for fs_clk and the fast corner, in A, B and C)

The flow's slow-corner figures equal sign-off's in every revision: skew
0.138, 0.141 and 0.133 ns, mean insertion delay 2.267, 2.327 and 2.286 ns.
The spare flip-flops are reported apart: three of A47's 44 lie up to 0.046
ns before the registers' range, one of C46's 0.011 ns, none of B48's.
Sign-off's own clock skew figure counts them (0.184, 0.141 and 0.144 ns).

Outside the clock trees the placement stage did not run again, and
sign-off's equiv group proved each final netlist against release 3.0's
synthesized netlist. The repairs that follow the new trees changed other
cells: hold buffers went from 261 to 299 in A and 333 to 366 in B, from
the ECO stage's hold repair at minimum RC, and the setup repairs resized
logic on paths whose clocks moved (cell area 1,078,278 to 1,060,410 um2 in
A, 1,080,234 to 1,064,741 um2 in B, the clock cells' smaller sizes
included). Their reasons stand in the tables below: the fast-corner hold
slack rose from +0.068 to +0.097 ns (A) and +0.072 to +0.101 ns (B).

The first global route of B left 34 gcell edges over their adjusted
capacity by 46 tracks in all, and C 2 edges by 2 tracks; A none. The
router's incremental passes rerouted them, and detailed routing and the ECO
stage's routing ended with no violation in all three.

A34 against A47
~~~~~~~~~~~~~~~

Clock buffers count every cell of the clock trees (taps, trunk, the tree
builder's buffers, delay chains and the step's pads); the setup by class
comes from ``make timing-paths`` on each run's parasitics, the hold from
sign-off's slack group at the fast corner.

.. Generated by flow/scripts/release_table.py from the runs' reports: A34 against A47

=================================================  =========================  =========================
Figure                                             A34                        A47
=================================================  =========================  =========================
Cells (placed)                                     55,393                     55,724
Cell area (um2)                                    1,078,278                  1,060,410
Wire length (mm)                                   3,857                      3,850
Flip-flops                                         9,826                      9,826
Clock buffers                                      2,834                      3,073
Of which tree pads                                 0                          234
Hold buffers                                       261                        299
Clock gates                                        419                        419
core_clk skew (ns)                                 0.197                      0.138
core_clk insertion, min (ns)                       2.080                      2.191
core_clk insertion, mean (ns)                      2.185                      2.267
core_clk insertion, max (ns)                       2.276                      2.329
fs_clk skew (ns)                                   0.024                      0.027
SRAM clock arrivals (ns)                           1.016 to 1.143             1.058 to 1.244
SRAM leads (ns)                                    1.024 to 1.213 (20 SRAMs)  1.031 to 1.198 (20 SRAMs)
Die area (mm2)                                     4.382                      4.382
Macro area (mm2)                                   1.477                      1.477
Utilization, cells and macros                      58.3%                      57.9%
Power, total (mW)                                  69.20                      65.66
Power, clock (mW)                                  17.82                      14.29
Power, sequential (mW)                             28.54                      28.43
Power, combinational (mW)                          16.10                      16.19
Power, macro (mW)                                  6.74                       6.74
Setup at 6.666 ns, 512x32 read (ns)                +0.187 (0 failing)         +0.187 (0 failing)
Setup at 6.666 ns, 1024x32 read (ns)               -                          -
Setup at 6.666 ns, 64x64 read (ns)                 +0.778 (0 failing)         +0.739 (0 failing)
Setup at 6.666 ns, SRAM input (ns)                 +1.006 (0 failing)         +1.025 (0 failing)
Setup at 6.666 ns, ports (ns)                      +1.547 (0 failing)         +1.607 (0 failing)
Setup at 6.666 ns, clock gate enable (ns)          +0.918 (0 failing)         +0.905 (0 failing)
Setup at 6.666 ns, reset release (ns)              +1.481 (0 failing)         +1.100 (0 failing)
Setup at 6.666 ns, logic lane*.u_burst_pll (ns)    +0.193 (0 failing)         +0.326 (0 failing)
Setup at 6.666 ns, logic lane*.u_interp (ns)       +0.226 (0 failing)         +0.297 (0 failing)
Setup at 6.666 ns, logic lane*.u_sync (ns)         +0.280 (0 failing)         +0.317 (0 failing)
Setup at 6.666 ns, logic lane*.u_sch_monitor (ns)  +0.294 (0 failing)         +0.308 (0 failing)
Setup at 6.666 ns, logic lane*.u_comb (ns)         +0.355 (0 failing)         +0.370 (0 failing)
Setup at 6.666 ns, logic lane*.u_output (ns)       +0.795 (0 failing)         +0.811 (0 failing)
Setup at 6.666 ns, logic lane*.u_regs (ns)         +0.872 (0 failing)         +0.848 (0 failing)
Setup at 6.666 ns, logic lane*.u_input (ns)        +1.460 (0 failing)         +1.363 (0 failing)
Setup at 6.666 ns, logic u_reset_sync (ns)         +4.989 (0 failing)         +5.019 (0 failing)
Setup at 6.666 ns, logic u_fsb (ns)                +5.545 (0 failing)         +5.577 (0 failing)
Hold, removal, func mode, fast (ns)                +0.329                     +0.340
Hold, hold, func mode, fast (ns)                   +0.068                     +0.097
Hold, output hold, func mode, fast (ns)            +0.157                     +0.161
Hold, hold, shift mode, fast (ns)                  +0.108                     +0.102
=================================================  =========================  =========================


B34 against B48
~~~~~~~~~~~~~~~

.. Generated by flow/scripts/release_table.py from the runs' reports: B34 against B48

=================================================  =========================  =========================
Figure                                             B34                        B48
=================================================  =========================  =========================
Cells (placed)                                     55,537                     56,027
Cell area (um2)                                    1,080,234                  1,064,741
Wire length (mm)                                   4,020                      4,021
Flip-flops                                         9,826                      9,826
Clock buffers                                      2,902                      3,361
Of which tree pads                                 0                          441
Hold buffers                                       333                        366
Clock gates                                        444                        444
core_clk skew (ns)                                 0.189                      0.141
core_clk insertion, min (ns)                       2.084                      2.248
core_clk insertion, mean (ns)                      2.159                      2.327
core_clk insertion, max (ns)                       2.273                      2.389
fs_clk skew (ns)                                   0.019                      0.015
SRAM clock arrivals (ns)                           0.939 to 1.104             1.077 to 1.213
SRAM leads (ns)                                    1.048 to 1.228 (20 SRAMs)  1.100 to 1.263 (20 SRAMs)
Die area (mm2)                                     4.075                      4.075
Macro area (mm2)                                   1.477                      1.477
Utilization, cells and macros                      62.8%                      62.4%
Power, total (mW)                                  70.27                      67.32
Power, clock (mW)                                  18.21                      15.30
Power, sequential (mW)                             28.76                      28.65
Power, combinational (mW)                          16.56                      16.63
Power, macro (mW)                                  6.74                       6.74
Setup at 6.666 ns, 512x32 read (ns)                +0.246 (0 failing)         +0.282 (0 failing)
Setup at 6.666 ns, 1024x32 read (ns)               -                          -
Setup at 6.666 ns, 64x64 read (ns)                 +0.924 (0 failing)         +0.751 (0 failing)
Setup at 6.666 ns, SRAM input (ns)                 +1.211 (0 failing)         +1.064 (0 failing)
Setup at 6.666 ns, ports (ns)                      +1.554 (0 failing)         +1.639 (0 failing)
Setup at 6.666 ns, clock gate enable (ns)          +1.260 (0 failing)         +0.920 (0 failing)
Setup at 6.666 ns, reset release (ns)              +1.100 (0 failing)         +0.690 (0 failing)
Setup at 6.666 ns, logic lane*.u_burst_pll (ns)    +0.216 (0 failing)         +0.305 (0 failing)
Setup at 6.666 ns, logic lane*.u_interp (ns)       +0.235 (0 failing)         +0.280 (0 failing)
Setup at 6.666 ns, logic lane*.u_comb (ns)         +0.299 (0 failing)         +0.306 (0 failing)
Setup at 6.666 ns, logic lane*.u_sch_monitor (ns)  +0.331 (0 failing)         +0.278 (0 failing)
Setup at 6.666 ns, logic lane*.u_sync (ns)         +0.404 (0 failing)         +0.368 (0 failing)
Setup at 6.666 ns, logic lane*.u_output (ns)       +0.844 (0 failing)         +0.691 (0 failing)
Setup at 6.666 ns, logic lane*.u_regs (ns)         +0.894 (0 failing)         +0.878 (0 failing)
Setup at 6.666 ns, logic lane*.u_input (ns)        +1.530 (0 failing)         +1.213 (0 failing)
Setup at 6.666 ns, logic u_reset_sync (ns)         +4.908 (0 failing)         +5.107 (0 failing)
Setup at 6.666 ns, logic u_fsb (ns)                +5.545 (0 failing)         +5.561 (0 failing)
Hold, removal, func mode, fast (ns)                +0.372                     +0.408
Hold, hold, func mode, fast (ns)                   +0.072                     +0.101
Hold, output hold, func mode, fast (ns)            +0.140                     +0.164
Hold, hold, shift mode, fast (ns)                  +0.095                     +0.105
=================================================  =========================  =========================


C8 against C46
~~~~~~~~~~~~~~

.. Generated by flow/scripts/release_table.py from the runs' reports: C8 against C46

=================================================  =========================  =========================
Figure                                             C8                         C46
=================================================  =========================  =========================
Cells (placed)                                     57,308                     57,337
Cell area (um2)                                    1,135,711                  1,132,380
Wire length (mm)                                   3,532                      3,534
Flip-flops                                         10,730                     10,730
Clock buffers                                      3,588                      3,524
Of which tree pads                                 327                        279
Hold buffers                                       260                        338
Clock gates                                        544                        544
core_clk skew (ns)                                 0.146                      0.133
core_clk insertion, min (ns)                       2.206                      2.211
core_clk insertion, mean (ns)                      2.273                      2.286
core_clk insertion, max (ns)                       2.352                      2.344
fs_clk skew (ns)                                   0.021                      0.019
SRAM clock arrivals (ns)                           0.784 to 1.074             0.742 to 1.153
SRAM leads (ns)                                    1.172 to 1.491 (12 SRAMs)  1.135 to 1.568 (12 SRAMs)
Die area (mm2)                                     4.260                      4.260
Macro area (mm2)                                   1.323                      1.323
Utilization, cells and macros                      57.7%                      57.6%
Power, total (mW)                                  69.14                      68.17
Power, clock (mW)                                  16.53                      15.84
Power, sequential (mW)                             28.95                      28.88
Power, combinational (mW)                          16.63                      16.41
Power, macro (mW)                                  7.04                       7.03
Setup at 6.666 ns, 512x32 read (ns)                -                          -
Setup at 6.666 ns, 1024x32 read (ns)               +5.610 (0 failing)         +5.762 (0 failing)
Setup at 6.666 ns, 64x64 read (ns)                 +0.940 (0 failing)         +0.937 (0 failing)
Setup at 6.666 ns, SRAM input (ns)                 +1.149 (0 failing)         +1.115 (0 failing)
Setup at 6.666 ns, ports (ns)                      +1.644 (0 failing)         +1.576 (0 failing)
Setup at 6.666 ns, clock gate enable (ns)          +0.883 (0 failing)         +0.890 (0 failing)
Setup at 6.666 ns, reset release (ns)              +1.850 (0 failing)         +1.420 (0 failing)
Setup at 6.666 ns, logic lane*.u_burst_pll (ns)    +0.514 (0 failing)         +0.390 (0 failing)
Setup at 6.666 ns, logic lane*.u_regs (ns)         +0.580 (0 failing)         +0.954 (0 failing)
Setup at 6.666 ns, logic lane*.u_interp (ns)       +0.607 (0 failing)         +0.428 (0 failing)
Setup at 6.666 ns, logic lane*.u_sch_monitor (ns)  +0.621 (0 failing)         +0.790 (0 failing)
Setup at 6.666 ns, logic lane*.u_comb (ns)         +0.679 (0 failing)         +0.502 (0 failing)
Setup at 6.666 ns, logic lane*.u_sync (ns)         +0.803 (0 failing)         +0.654 (0 failing)
Setup at 6.666 ns, logic lane*.u_output (ns)       +0.947 (0 failing)         +0.953 (0 failing)
Setup at 6.666 ns, logic lane*.u_input (ns)        +1.320 (0 failing)         +1.386 (0 failing)
Setup at 6.666 ns, logic u_reset_sync (ns)         +5.439 (0 failing)         +5.434 (0 failing)
Setup at 6.666 ns, logic u_fsb (ns)                +5.514 (0 failing)         +5.555 (0 failing)
Hold, removal, func mode, fast (ns)                +0.435                     +0.527
Hold, hold, func mode, fast (ns)                   +0.091                     +0.093
Hold, output hold, func mode, fast (ns)            +0.162                     +0.201
Hold, hold, shift mode, fast (ns)                  +0.099                     +0.103
=================================================  =========================  =========================


SRAM leads
~~~~~~~~~~

The registers' column is the mean clock arrival at each SRAM's read-data
registers, and the lead its difference from the SRAM's own clock. The step
moved the read-data registers later by 0.03 to 0.12 ns in A and 0.07 to
0.22 ns in B, and the chains followed to within the window.

.. Generated by flow/scripts/lead_table.py from the clock reports of A34 and A47 (ns, slow corner)

=====================  =============  ========  =============  =========  ========  ===============  ===========
SRAM                   A34 registers  A34 lead  A47 registers  A47 clock  A47 lead  Registers moved  Clock moved
=====================  =============  ========  =============  =========  ========  ===============  ===========
lane 1 store 0 first   2.204          1.070     2.284          1.089      1.194     +0.080           -0.045
lane 1 store 0 second  2.187          1.064     2.278          1.080      1.198     +0.091           -0.044
lane 1 store 1 first   2.249          1.120     2.282          1.170      1.111     +0.033           +0.040
lane 1 store 1 second  2.227          1.193     2.256          1.058      1.198     +0.029           +0.025
lane 1 store 2 first   2.166          1.024     2.267          1.085      1.182     +0.101           -0.058
lane 1 store 2 second  2.176          1.048     2.271          1.073      1.197     +0.095           -0.055
lane 1 store 3 first   2.244          1.120     2.295          1.181      1.114     +0.051           +0.056
lane 1 store 3 second  2.215          1.184     2.264          1.164      1.100     +0.049           +0.133
lane 1 high taps       2.194          1.139     2.248          1.094      1.154     +0.054           +0.040
lane 1 low taps        2.187          1.171     2.271          1.107      1.163     +0.084           +0.091
lane 0 store 0 first   2.202          1.084     2.254          1.153      1.101     +0.052           +0.035
lane 0 store 0 second  2.184          1.055     2.251          1.141      1.110     +0.067           +0.012
lane 0 store 1 first   2.189          1.164     2.254          1.092      1.162     +0.065           +0.067
lane 0 store 1 second  2.200          1.177     2.296          1.186      1.110     +0.096           +0.163
lane 0 store 2 first   2.213          1.111     2.275          1.244      1.031     +0.062           +0.142
lane 0 store 2 second  2.204          1.092     2.267          1.161      1.106     +0.063           +0.049
lane 0 store 3 first   2.168          1.141     2.284          1.089      1.195     +0.116           +0.063
lane 0 store 3 second  2.240          1.213     2.309          1.178      1.131     +0.069           +0.151
lane 0 high taps       2.178          1.140     2.241          1.093      1.148     +0.063           +0.054
lane 0 low taps        2.192          1.166     2.255          1.071      1.183     +0.063           +0.045
=====================  =============  ========  =============  =========  ========  ===============  ===========


.. Generated by flow/scripts/lead_table.py from the clock reports of B34 and B48 (ns, slow corner)

=====================  =============  ========  =============  =========  ========  ===============  ===========
SRAM                   B34 registers  B34 lead  B48 registers  B48 clock  B48 lead  Registers moved  Clock moved
=====================  =============  ========  =============  =========  ========  ===============  ===========
lane 1 store 0 first   2.188          1.113     2.340          1.094      1.246     +0.152           +0.018
lane 1 store 0 second  2.158          1.095     2.324          1.077      1.247     +0.166           +0.014
lane 1 store 1 first   2.171          1.161     2.383          1.187      1.197     +0.212           +0.176
lane 1 store 1 second  2.218          1.208     2.296          1.188      1.108     +0.078           +0.178
lane 1 store 2 first   2.197          1.131     2.302          1.120      1.182     +0.105           +0.054
lane 1 store 2 second  2.199          1.146     2.366          1.194      1.173     +0.167           +0.140
lane 1 store 3 first   2.162          1.153     2.316          1.186      1.130     +0.154           +0.178
lane 1 store 3 second  2.216          1.112     2.289          1.156      1.134     +0.073           +0.052
lane 1 high taps       2.144          1.108     2.337          1.185      1.152     +0.193           +0.148
lane 1 low taps        2.145          1.191     2.308          1.196      1.112     +0.163           +0.243
lane 0 store 0 first   2.215          1.136     2.344          1.204      1.140     +0.129           +0.124
lane 0 store 0 second  2.239          1.142     2.336          1.170      1.166     +0.097           +0.074
lane 0 store 1 first   2.139          1.112     2.338          1.173      1.164     +0.199           +0.146
lane 0 store 1 second  2.202          1.176     2.380          1.195      1.186     +0.178           +0.168
lane 0 store 2 first   2.119          1.055     2.341          1.163      1.177     +0.222           +0.099
lane 0 store 2 second  2.120          1.048     2.344          1.175      1.169     +0.224           +0.103
lane 0 store 3 first   2.143          1.120     2.294          1.195      1.100     +0.151           +0.171
lane 0 store 3 second  2.209          1.185     2.352          1.192      1.160     +0.143           +0.168
lane 0 high taps       2.139          1.082     2.350          1.213      1.137     +0.211           +0.155
lane 0 low taps        2.167          1.228     2.346          1.083      1.263     +0.179           +0.144
=====================  =============  ========  =============  =========  ========  ===============  ===========


Power by part
~~~~~~~~~~~~~

``flow/scripts/power_breakdown.py`` on each whole run's power (mW; the
register clock pins are part of the sequential power):

============================  ======  ======  ======  ======  ======  ======
``core_clk`` part             A34     A47     B34     B48     C8      C46
============================  ======  ======  ======  ======  ======  ======
Trunk buffers                 1.70    1.64    1.68    1.62    1.50    1.50
Tap delay buffers             0.23    0.24    0.16    0.18    0.18    0.18
Tree buffers and pads         6.44    5.10    6.46    5.58    6.81    6.39
Leaf buffers                  6.62    4.49    6.54    4.59    4.96    4.69
Clock gates                   1.38    1.35    1.42    1.40    1.74    1.73
Register clock pins           13.62   13.52   14.40   14.37   15.05   14.88
============================  ======  ======  ======  ======  ======  ======

The plan estimated A's clock network at 15.4 mW and its total at about
66.8 mW; A47 draws 14.29 and 65.66 mW, with the tree buffers 1.1 mW under
the estimate. The leaves fell by 2.1 mW in A and 2.0 mW in B as most took
a smaller size.

Not run
-------

The kit's whole DRC deck ran to its end on A47's and B48's GDS files
(``kit_drc_a47_b48.rst``): no marker in the extra rules, and in the rule
tables only the kit SRAMs' off-grid pins and the density rules of a block
without fill. Revision C's new GDS (C46) was not run with the kit's whole
deck; sign-off's DRC passed it.
