Revision C: clock trees, power and the floorplan fix (C1 to C8)
===============================================================

Revision C was laid out on its frozen outline (2444.64 x 1742.58 um) with
``make REV=c final`` at 8 threads and judged on sign-off's slack,
electrical, power, clocks and parasitics groups, and on the project's
clock report with the parasitics of that sign-off run. Skew is the slow
corner's ``core_clk`` register skew unless a column says otherwise.

==========  ======================================  =========  ==========  ==========  =========  =======  ========================================
Run         Change                                  Power      Clock       Skew (ns)   fs_clk     Setup    Outcome
                                                    (mW)       power (mW)              skew (ns)  (ns)
==========  ======================================  =========  ==========  ==========  =========  =======  ========================================
C1          First layout of the frozen RTL          72.20      19.41       0.195       -          +0.597   Power over the goal of 70.4 mW, skew
            (ce50764), release 3.0's clock steps                                                            over 0.15 ns
C2          Leaf buffers sized towards the 90th     -          -           0.256       -          -        Stopped at global route: upsized late
            percentile of leaf arrivals, any size                          (flow)                          leaves loaded their drivers and moved
                                                                                                           whole branches later
C3          RTL after review (command gate, one     71.25      18.73       0.141       -          +0.434   Sign-off clocks failed: register clock
            access in two cycles), channel 3                                                                slew 166 ps at the typical corner
            moved, pads and leaf sizing with                                                                (limit 150 ps) behind ``buf_1`` leaves
            ``buf_1`` allowed
C4          Tree sized from the taps down, pads,    68.85      16.19       0.167       0.033      +0.594   Skew grows by 0.05 ns from global
            leaves sized again, slew bound                                                                  route to sign-off
C5          C4, and sizing again in the ECO stage   67.77      15.17       0.196       -          +0.527   Worse: ``buf_1`` and ``buf_2`` inner
            on the extracted routes                                                                         buffers are slower at sign-off's RC
C6          Leaves no smaller than ``buf_2``,       69.02      16.42       0.170       -          +0.601   Late tail left: a late leaf could not
            inner buffers no smaller than                                                                   take a larger size that stayed late
            ``buf_4``
C7          ECO stage pads as well, late leaves     69.25      16.66       0.146       0.042      +0.562   ``core_clk`` met, ``fs_clk`` missed
            take any size that brings them nearer
C8          ``fs_clk`` balanced by the same steps   69.14      16.53       0.146       0.021      +0.514   Kept: both targets met, power 1.26 mW
                                                                                                           under the goal
==========  ======================================  =========  ==========  ==========  =========  =======  ========================================

Before C1, the trial of the plan synthesized revision C's RTL at 6.666 ns
(42,975 cells, 10,730 registers, 2,156,494 um2 with the macros against
revision A's 2,252,729 um2) and placed it on C's floorplan with scan
flip-flops, clock gates, OCV and uncertainty in. The placed timing at the
slow corner was -0.019 ns, within 5% of the period, so the RTL was frozen
at ce50764 and the outline at 2444.64 x 1742.58 um. The RTL changed once
after the freeze, for the reasons given under Power: the review's findings
W2 and W3 and C1's power over the goal, and the assertions' start after a
full reset for bench runs from random state; C3 to C8 share that netlist
(43,008 cells after the change).

C2 was judged on the flow's estimate at global route only. For C1, C5
and C6 the skew is sign-off's figure of the clocks group, which equals the
clock report's to the ps where both were run (C4, C7, C8).

Power
-----

C1 measured 72.20 mW on the workload at 150 MHz against the plan's
estimate of about 70.9 mW and the goal of 70.4 mW. Against A34 the clock
network drew 1.59 mW more, the registers 0.78 mW, the logic 0.33 mW and
the macros 0.29 mW. Two changes were made, each with its reason:

* The command address, ``sram_second_q`` and ``sram_buffer_q`` of each
  line store load through a clock gate that a command opens (design
  review W2). Sequential power fell from 29.32 to 28.91 mW in C3.
* The clock-tree step of revision C moves most leaves to smaller buffers,
  since it aims at a late arrival and sizes early buffers down. The clock
  network fell from 18.73 (C3) to 16.53 mW (C8), under A34's 17.82 mW,
  with 327 pads in it.

The RTL change went in with the review's change to the schedule (W3, no
access in the cycle after a write), before C3. The synthesized netlist
of C3 to C8 is the same (sha256 aaba4952); the assertions' own registers
have no load and leave it unchanged.

Skew
----

Release 3.0 found two causes: within a tap, level-mates of unequal delay
(a clock gate or a small buffer driving a large one stands level with
faster buffers), and tap means trimmed only in whole delay buffers. In C1
the registers of one leaf buffer lie within 3 ps, and the 0.195 ns lies
between leaf groups. C2 sized the leaves alone, towards the 90th
percentile, with larger sizes for late leaves; the larger leaves loaded
their drivers and moved every sibling later, so the spread grew. From C3
on the step works from the taps down: each buffer is sized towards the aim
at the latest register below it, so that a fast branch gets a slower
buffer, and a subtree still early gets a small buffer in front of its
root, which trims by 0.09 to 0.19 ns where a whole delay buffer gave 0.12
to 0.18 ns at the tap only.

Weak cells limited the first attempts. In C3 ``buf_1`` leaves on eight
registers gave a clock slew of 166 ps at the typical corner, over
sign-off's 150 ps. In C5 the inner buffers sized down to ``buf_1`` and
``buf_2`` came out slower at sign-off's maximum RC than on the ECO
stage's nominal extraction (skew 0.162 ns in the flow, 0.196 ns at
sign-off), and the latest registers (2.356 ns) sat below a ``buf_2``
driving ``buf_1`` leaves. C6 kept leaves at ``buf_2``
and inner buffers at ``buf_4`` or larger, and bounded the slow-corner
slew at a register to 0.2 ns (sign-off's worst clock slew fell to 104 ps).
The late tail of C6 (one ``buf_8`` branch of lane 0's east tap 0, leaves
at 2.325 ns) stayed because a late leaf could take a larger size only if
it then came within 0.015 ns of the aim; C7 accepts any nearer size and
lets the ECO stage pad as well, which met 0.146 ns.

C7's ``fs_clk`` spread grew from 0.033 ns (C4) to 0.042 ns. Its registers
under the north pass-through bank (0.903 to 0.911 ns) came earlier than
those under the south bank (up to 0.945 ns), all behind ``buf_8`` leaves,
so the spread lay above the leaves in the tree builder's own tree, which
no step had touched. C8 runs the same steps on ``fs_clk`` after
``core_clk``, which gave 0.021 ns.

The margin on ``core_clk`` is 0.004 ns, and from C3 to C8 the skew moved
by up to 0.05 ns between the flow's extraction and sign-off's, so a change
elsewhere in the layout can take it over the target again. The clock
report of every CI and release run judges it for revision C.

Floorplan
---------

The plan stood channels 1 and 3 side by side with no gap (design review
W1). The floorplan check gained ``macros/apart``, which failed on C1's
placement::

   too close: g_lane1.u_lane1.u_comb.u_line_store1.u_store.u_macro and g_lane1.u_lane1.u_comb.u_line_store3.u_store.u_macro 0.00 um apart
   too close: u_lane0.u_comb.u_line_store1.u_store.u_macro and u_lane0.u_comb.u_line_store3.u_store.u_macro 0.00 um apart
   FAIL macros/apart: 2 pairs of macros closer than the halo

From C3 channel 3 stands at x = 1744.48 um and the check passes.

C8's figures
------------

From sign-off's groups on C8 (``signoff run signoff/scr_c.toml --only
slack,electrical,power,clocks,parasitics``) and the clock report on its
parasitics::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       10 of 10 items passed
   figures: power_mw=69.14 period_ns=6.666 setup_slack_ns=0.51429 hold_slack_ns=0.090799
   slow core_clk registers: 10330 pins, insertion delay min 2.206 mean 2.273 max 2.352 ns, skew 0.146 ns
   slow fs_clk registers: 400 pins, insertion delay min 0.924 mean 0.934 max 0.945 ns, skew 0.021 ns
   core_clk register skew 0.146 ns, target 0.15 ns: met
   fs_clk register skew 0.021 ns, target 0.04 ns: met
   SRAM leads: 12 of 12 within their windows (1.00 to 1.30 ns; RM_IHPSG13_1P_1024x32_c2_bm_bist 0.85 to 3.10 ns)

The whole sign-off of C8 with ``--record`` is in the record of release
4.0.

A34 against C8
--------------

A34's figures come from sign-off's placement, routing, power, slack,
parasitics, clocks and electrical groups run on A34's layout, rebuilt at
head (final DEF equal to release 3.0's), C8's from its whole sign-off run
with ``--record``; skew, insertion delay, SRAM clocks, the areas and the
utilization from the clock report on each run's parasitics, and the setup
slack by class from ``make timing-paths`` on the same parasitics. Clock
buffers count every cell of the clock trees (taps, trunk, tree builder's
buffers, delay chains and, in C8, its 327 pads); clock gates count the
copies that the tree builder makes. Routing overflow at global route was
none in A34 and one gcell edge over its adjusted capacity by one track
(with free tracks) in C8; detailed routing left no violation in either.

.. Generated by flow/scripts/release_table.py from the runs' reports: A34 against C8

=================================================  =========================  =========================
Figure                                             A34                        C8
=================================================  =========================  =========================
Cells (placed)                                     55,393                     57,308
Cell area (um2)                                    1,078,278                  1,135,711
Wire length (mm)                                   3,857                      3,532
Flip-flops                                         9,826                      10,730
Clock buffers                                      2,834                      3,588
Hold buffers                                       261                        260
Clock gates                                        419                        544
core_clk skew (ns)                                 0.197                      0.146
core_clk insertion, mean (ns)                      2.185                      2.273
fs_clk skew (ns)                                   0.024                      0.021
SRAM clock arrivals (ns)                           1.016 to 1.143             0.784 to 1.074
SRAM leads (ns)                                    1.024 to 1.213 (20 SRAMs)  1.172 to 1.491 (12 SRAMs)
Die area (mm2)                                     4.382                      4.260
Macro area (mm2)                                   1.477                      1.323
Utilization, cells and macros                      58.3%                      57.7%
Power, total (mW)                                  69.20                      69.14
Power, clock (mW)                                  17.82                      16.53
Power, sequential (mW)                             28.54                      28.95
Power, combinational (mW)                          16.10                      16.63
Power, macro (mW)                                  6.74                       7.04
Setup at 6.666 ns, 512x32 read (ns)                +0.187 (0 failing)         -
Setup at 6.666 ns, 1024x32 read (ns)               -                          +5.610 (0 failing)
Setup at 6.666 ns, 64x64 read (ns)                 +0.778 (0 failing)         +0.940 (0 failing)
Setup at 6.666 ns, SRAM input (ns)                 +1.006 (0 failing)         +1.149 (0 failing)
Setup at 6.666 ns, ports (ns)                      +1.547 (0 failing)         +1.644 (0 failing)
Setup at 6.666 ns, clock gate enable (ns)          +0.918 (0 failing)         +0.883 (0 failing)
Setup at 6.666 ns, reset release (ns)              +1.481 (0 failing)         +1.850 (0 failing)
Setup at 6.666 ns, logic lane*.u_burst_pll (ns)    +0.193 (0 failing)         +0.514 (0 failing)
Setup at 6.666 ns, logic lane*.u_interp (ns)       +0.226 (0 failing)         +0.607 (0 failing)
Setup at 6.666 ns, logic lane*.u_sync (ns)         +0.280 (0 failing)         +0.803 (0 failing)
Setup at 6.666 ns, logic lane*.u_sch_monitor (ns)  +0.294 (0 failing)         +0.621 (0 failing)
Setup at 6.666 ns, logic lane*.u_comb (ns)         +0.355 (0 failing)         +0.679 (0 failing)
Setup at 6.666 ns, logic lane*.u_output (ns)       +0.795 (0 failing)         +0.947 (0 failing)
Setup at 6.666 ns, logic lane*.u_regs (ns)         +0.872 (0 failing)         +0.580 (0 failing)
Setup at 6.666 ns, logic lane*.u_input (ns)        +1.460 (0 failing)         +1.320 (0 failing)
Setup at 6.666 ns, logic u_reset_sync (ns)         +4.989 (0 failing)         +5.439 (0 failing)
Setup at 6.666 ns, logic u_fsb (ns)                +5.545 (0 failing)         +5.514 (0 failing)
=================================================  =========================  =========================

Mutants of the line stores
--------------------------

``signoff run signoff/scr_c_store.toml --only mutants`` draws sign-off's
30 + 20 mutants from the line stores and the units that hold them (the
other units are kept as written). With the kit's SRAM model it caught
96.7% and 85.0% of control: ``~command_busy`` stuck at 1 in one channel's
``issue_first``, which issues a read right after an access, changed no
port, and only ``no_access_after_write`` saw it in the store bench. With
the strict model of the 1024x32 (``tests/store_schedule/strict_1024x32.sv``,
a word shown inverted until the edge after its read, an access one edge
after another dropped) the same draw caught it, 96.7% and 90.0% of
control, while the unchanged design passed every run of both benches with
that model::

   note: all: 96.7% by the design's own bench alone, which is what binds at a release
   note: survivor 11 (all): rtl/rev_c/scr_line_store.sv:243: u_lane0.u_comb.u_line_store3.sram_second_q is never reset
   note: control: 90.0% by the design's own bench alone, which is what binds at a release
   note: survivor 102 (control): rtl/rev_c/scr_line_store.sv:113: g_lane1.u_lane1.u_comb.u_line_store2.slot_q is never reset
   note: survivor 107 (control): rtl/scr_comb.sv:358: g_lane1.u_lane1.u_comb.stage_load[4] stuck at 1

The three survivors change nothing at the ports, for the reasons the
README gives; no test was found that tells them apart.
