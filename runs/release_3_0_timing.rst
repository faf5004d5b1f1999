Release 3.0: closing 150 MHz (runs A28 to A33, B28 to B33)
==========================================================

Release 3.0 closes both revisions with ``core_clk`` at 6.666 ns. Its
starting point is the release 2.0 layouts timed at the new period
(release_2_0_at_150mhz.rst): the 512x32 reads missed by up to 0.58 ns and
some logic paths by up to 0.63 ns. Every run below is a whole flow from
synthesis at 6.666 ns or from the stage that changed, with 8 threads.
Slack is sign-off's (``--only slack``) on the run's final layout, at the
slow corner for setup and over all corners for hold; power is sign-off's
workload figure at 150 MHz; skew and SRAM leads are the project's clock
report on sign-off's parasitics.

Synthesis at 6.666 ns
---------------------

Synthesis of the unchanged release 2.0 RTL at the new period mapped the
logic for speed where the period asked for it: 40,478 cells against 40,013
at 8.0 ns, the same 9,826 registers, and an estimate that misses only the
SRAM read paths (by 0.02 ns, before any clock lead). No logic path needed
an RTL change in any run below.

A28, B28: the release 2.0 lead mechanism at 1.0 ns
--------------------------------------------------

The lead aim was raised from 0.4 to 1.0 ns with release 2.0's mechanism,
which moves each SRAM pin to a tree net near the aim or hangs a branch on
the earliest net with room. Tap-tree nets were no longer early enough, so
16 branches hung on the register trunk itself (root, centre and lane 0
nets). Their wires slowed the trunk: the centre buffer's output went from
0.386 to 0.847 ns and lane 0's from 0.568 to 1.193 ns, and lane 0, which
carried six branches against none on lane 1, ended about 0.15 ns later.
The ECO stage then moved 11 of 12 taps by a whole delay buffer and padded
the resulting hold misses with 515 buffers, some on setup paths::

    A28: fail setup/func/slow_1p08V_125C: -0.56532 ns, u_lane0.u_interp.history_q[7][8] to product_q[7][21]
    A28: fail recovery/func/slow_1p08V_125C: -0.042383 ns
    B28: setup and hold pass

Decision: give the SRAMs a trunk of their own.

A29, B29: macro trunk, registers' trunk delay, fs_clk alone
-----------------------------------------------------------

The SRAM pins leave the taps and hang on a macro trunk from the root, and
the registers' trunk waits behind three delay buffers; a chain of delay
buffers beside each SRAM pin brings it to the aim (specification, "Clock
distribution"). fs_clk's tree was built in a call of its own. Every read
path passed, with leads of 0.98 to 1.32 ns::

    A29: setup -0.12571 ns, lane1.u_input.channel_stage1_q[0] to u_burst_pll.cosine_q[1] (34 levels); 12 endpoints
    B29: setup +0.047635 ns, hold +0.090929 ns
    B29: power_mw=69.947

A read slack of L - 0.84 to L - 0.94 ns for a lead L on these layouts
set the window's lower bound (design review V1).

A30, A31: setup repair on the extracted routes
----------------------------------------------

The ECO stage gained a setup repair ahead of the hold repair, with a
margin of 0.15 ns (A30) and 0.3 ns (A31) for sign-off's slow-corner
extraction. A30 and A31 left one endpoint::

    A31: setup -0.042147 ns, u_lane0.u_comb.stage3_fields_q[53] to stage4_b[4]; 1 endpoint

The path has 11 levels but 5.6 ns of cells: a ``buf_1`` drives 187 fF
with 1.18 ns of slew, an ``and4_1`` and a ``nand3_1`` 75 and 63 fF, and the
register's setup grows to 0.57 ns with the slew. The flow's nominal
extraction read 0.27 ns more slack there, so no margin of the repair
reaches it.

A32, B32: a slew bound in the layout, lead aim 1.1 ns
-----------------------------------------------------

The layout bounded data slew at 0.6 ns, the trunk delay grew to four
buffers and the lead aim to 1.1 ns. Both revisions passed slack and
electrical, but the bound buffered about 3,100 more nets::

    A32: setup +0.19392 ns, hold +0.074445 ns, power_mw=71.015 (goal 70.4)
    B32: setup +0.17048 ns, hold +0.079553 ns, power_mw=71.347 (goal 71.4)

Logic power rose by 3.6 mW against B29. Leads ended at 1.003 to 1.226 ns
(A) and 1.038 to 1.226 ns (B), the ``fs_clk`` skew at 0.029 and 0.027 ns.

A33, B33: slew bound 1.0 ns
---------------------------

At 1.0 ns the bound still catches the weak drivers of A31 and adds about
2,100 fewer cells::

    A33: setup +0.18778 ns, hold +0.06837 ns, power_mw=69.205, 55,395 cells
    B33: setup +0.21551 ns, hold +0.072317 ns, power_mw=70.267, 55,540 cells

Every SRAM lead is within 1.00 to 1.30 ns and ``fs_clk`` spreads over
0.024 and 0.019 ns. The ``core_clk`` register skew is 0.197 ns (A) and
0.189 ns (B).

A34, B34: the release 3.0 layouts
---------------------------------

The setup repair of A33 and B33 left two inverters in A and three in B
driving nothing, which the hand-off check of unloaded drivers caught (658
against the 656 of the SRAMs' unused outputs and the spare cells). The ECO
stage now takes out cells that the repairs leave without a load, and
routes their input nets again. A34 and B34 differ from A33 and B33 only by
those cells, and are the layouts of release 3.0, recorded by whole
sign-off runs with ``--record``::

    A34: SIGNOFF PASS scr_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    A34: power_mw=69.203 setup_slack_ns=0.18674 hold_slack_ns=0.068293 bench_channel_msps=32.403
    B34: SIGNOFF PASS scr_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    B34: power_mw=70.269 setup_slack_ns=0.21556 hold_slack_ns=0.072415 bench_channel_msps=32.403

Setup by class and the 20 worst paths at the slow corner, with the record
runs' parasitics (``make timing-paths``):

Revision A (A34)
~~~~~~~~~~~~~~~~

.. Generated by tests/timing_paths/paths_table.py from make timing-paths: A34 at 6.666 ns, slow corner, record parasitics

=========================  =========  =======  ================
Class                      Endpoints  Failing  Worst slack (ns)
=========================  =========  =======  ================
512x32 read                496        0        0.187
64x64 read                 192        0        0.778
SRAM input                 1124       0        1.006
ports                      606        0        1.547
clock gate enable          419        0        0.918
reset release              4618       0        1.481
logic lane*.u_burst_pll    4676       0        0.193
logic lane*.u_interp       2807       0        0.226
logic lane*.u_sync         460        0        0.28
logic lane*.u_sch_monitor  1016       0        0.294
logic lane*.u_comb         4953       0        0.355
logic lane*.u_output       140        0        0.795
logic lane*.u_regs         2096       0        0.872
logic lane*.u_input        1913       0        1.46
logic u_reset_sync         3          0        4.989
logic u_fsb                599        0        5.545
=========================  =========  =======  ================

0 endpoints fail in all.

==  =====  =======================  ===========================================================  ===============================================================  =====  =====  =====  ==========  ===========
#   Slack  Class                    Start                                                        End                                                              Depth  Cell   Wire   Launch clk  Capture clk
==  =====  =======================  ===========================================================  ===============================================================  =====  =====  =====  ==========  ===========
1   0.187  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[30]  lane1.u_comb.u_line_store2.u_first_store.read_data[30]$DFF_P_/D  1      6.748  0.000  1.200       2.242
2   0.191  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[31]  lane1.u_comb.u_line_store2.u_first_store.read_data[31]$DFF_P_/D  1      6.745  0.000  1.200       2.242
3   0.191  512x32 read              lane1.u_comb.u_line_store0.u_first_store.u_macro/A_DOUT[30]  lane1.u_comb.u_line_store0.u_first_store.read_data[30]$DFF_P_/D  1      6.741  0.000  1.190       2.225
4   0.192  512x32 read              lane1.u_comb.u_line_store0.u_first_store.u_macro/A_DOUT[28]  lane1.u_comb.u_line_store0.u_first_store.read_data[28]$DFF_P_/D  1      6.739  0.000  1.190       2.225
5   0.193  logic lane*.u_burst_pll  lane0.u_input.channel_stage3_q[0]$DFF_P_/Q                   lane0.u_burst_pll.g_integ[3].integ_q[0]$DFF_PP0_/D               28     5.663  0.046  2.275       2.26
6   0.195  512x32 read              lane1.u_comb.u_line_store0.u_first_store.u_macro/A_DOUT[31]  lane1.u_comb.u_line_store0.u_first_store.read_data[31]$DFF_P_/D  1      6.737  0.000  1.190       2.225
7   0.196  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[28]  lane1.u_comb.u_line_store2.u_first_store.read_data[28]$DFF_P_/D  1      6.742  0.000  1.200       2.242
8   0.199  512x32 read              lane1.u_comb.u_line_store0.u_first_store.u_macro/A_DOUT[29]  lane1.u_comb.u_line_store0.u_first_store.read_data[29]$DFF_P_/D  1      6.733  0.000  1.190       2.225
9   0.203  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[27]  lane1.u_comb.u_line_store2.u_first_store.read_data[27]$DFF_P_/D  1      6.735  0.000  1.200       2.242
10  0.205  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[29]  lane1.u_comb.u_line_store2.u_first_store.read_data[29]$DFF_P_/D  1      6.733  0.000  1.200       2.242
11  0.215  logic lane*.u_burst_pll  lane0.u_input.channel_stage3_q[0]$DFF_P_/Q                   lane0.u_burst_pll.g_integ[3].integ_q[2]$DFF_PP0_/D               28     5.645  0.047  2.275       2.26
12  0.221  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[16]  lane1.u_comb.u_line_store2.u_first_store.read_data[16]$DFF_P_/D  1      6.747  0.000  1.200       2.28
13  0.223  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[12]  lane1.u_comb.u_line_store2.u_first_store.read_data[12]$DFF_P_/D  1      6.747  0.000  1.200       2.282
14  0.226  logic lane*.u_interp     lane0.u_input.sample_stage3_q[4]$DFF_P_/Q                    lane0.u_interp.product_q[0][21]$DFF_P_/D                         30     5.729  0.041  2.268       2.315
15  0.226  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[4]   lane1.u_comb.u_line_store2.u_first_store.read_data[4]$DFF_P_/D   1      6.744  0.000  1.200       2.281
16  0.227  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[0]   lane1.u_comb.u_line_store2.u_first_store.read_data[0]$DFF_P_/D   1      6.744  0.000  1.200       2.281
17  0.227  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[15]  lane1.u_comb.u_line_store2.u_first_store.read_data[15]$DFF_P_/D  1      6.744  0.000  1.200       2.281
18  0.228  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[25]  lane1.u_comb.u_line_store2.u_first_store.read_data[25]$DFF_P_/D  1      6.741  0.000  1.200       2.278
19  0.228  512x32 read              lane1.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[19]  lane1.u_comb.u_line_store2.u_first_store.read_data[19]$DFF_P_/D  1      6.742  0.000  1.200       2.28
20  0.228  logic lane*.u_burst_pll  lane0.u_input.channel_stage3_q[0]$DFF_P_/Q                   lane0.u_burst_pll.g_integ[0].integ_q[0]$DFF_PP0_/D               28     5.663  0.046  2.275       2.264
==  =====  =======================  ===========================================================  ===============================================================  =====  =====  =====  ==========  ===========

=========================================  ======  ==========  =====  ==========  =========  ===========  ==========
SRAM                                       Macro   Clock (ns)  Lead   Read setup  Read hold  Input setup  Input hold
=========================================  ======  ==========  =====  ==========  =========  ===========  ==========
lane1.u_comb.u_line_store0.u_first_store   512x32  1.190       1.123  0.191       4.929      3.12         0.866
lane1.u_comb.u_line_store0.u_second_store  512x32  1.180       1.117  0.259       4.949      2.483        0.634
lane1.u_comb.u_line_store1.u_first_store   512x32  1.186       1.176  0.243       4.857      4.108        0.395
lane1.u_comb.u_line_store1.u_second_store  512x32  1.085       1.253  0.385       4.779      4.039        0.718
lane1.u_comb.u_line_store2.u_first_store   512x32  1.200       1.075  0.187       4.984      3.076        0.827
lane1.u_comb.u_line_store2.u_second_store  512x32  1.184       1.1    0.239       4.967      3.222        0.684
lane1.u_comb.u_line_store3.u_first_store   512x32  1.181       1.176  0.25        4.866      3.94         0.367
lane1.u_comb.u_line_store3.u_second_store  512x32  1.083       1.243  0.36        4.784      3.882        0.687
lane1.u_interp.u_high_taps                 64x64   1.107       1.202  1.016       3.7        1.098        0.739
lane1.u_interp.u_low_taps                  64x64   1.067       1.251  0.778       3.666      1.006        0.78
lane0.u_comb.u_line_store0.u_first_store   512x32  1.174       1.138  0.278       4.929      3.372        0.751
lane0.u_comb.u_line_store0.u_second_store  512x32  1.185       1.108  0.251       4.959      2.174        0.851
lane0.u_comb.u_line_store1.u_first_store   512x32  1.076       1.222  0.373       4.848      3.596        0.465
lane0.u_comb.u_line_store1.u_second_store  512x32  1.074       1.236  0.324       4.831      3.593        0.672
lane0.u_comb.u_line_store2.u_first_store   512x32  1.157       1.167  0.276       4.9        2.888        0.654
lane0.u_comb.u_line_store2.u_second_store  512x32  1.167       1.147  0.284       4.919      2.945        0.719
lane0.u_comb.u_line_store3.u_first_store   512x32  1.078       1.199  0.35        4.872      3.855        0.458
lane0.u_comb.u_line_store3.u_second_store  512x32  1.078       1.274  0.347       4.794      3.858        0.716
lane0.u_interp.u_high_taps                 64x64   1.090       1.197  1.556       3.716      1.599        0.778
lane0.u_interp.u_low_taps                  64x64   1.077       1.226  0.799       3.692      1.529        0.794
=========================================  ======  ==========  =====  ==========  =========  ===========  ==========

Revision B (B34)
~~~~~~~~~~~~~~~~

.. Generated by tests/timing_paths/paths_table.py from make timing-paths: B34 at 6.666 ns, slow corner, record parasitics

=========================  =========  =======  ================
Class                      Endpoints  Failing  Worst slack (ns)
=========================  =========  =======  ================
512x32 read                496        0        0.246
64x64 read                 192        0        0.924
SRAM input                 1124       0        1.211
ports                      606        0        1.554
clock gate enable          444        0        1.26
reset release              4618       0        1.1
logic lane*.u_burst_pll    4676       0        0.216
logic lane*.u_interp       2807       0        0.235
logic lane*.u_comb         4953       0        0.299
logic lane*.u_sch_monitor  1016       0        0.331
logic lane*.u_sync         460        0        0.404
logic lane*.u_output       140        0        0.844
logic lane*.u_regs         2096       0        0.894
logic lane*.u_input        1913       0        1.53
logic u_reset_sync         3          0        4.908
logic u_fsb                599        0        5.545
=========================  =========  =======  ================

0 endpoints fail in all.

==  =====  =======================  ============================================================  ================================================================  =====  =====  =====  ==========  ===========
#   Slack  Class                    Start                                                         End                                                               Depth  Cell   Wire   Launch clk  Capture clk
==  =====  =======================  ============================================================  ================================================================  =====  =====  =====  ==========  ===========
1   0.216  logic lane*.u_burst_pll  lane1.u_input.channel_stage1_q[0]$DFF_P_/Q                    lane1.u_burst_pll.cosine_q[4]$DFF_P_/D                            35     5.718  0.053  2.255       2.229
2   0.235  logic lane*.u_interp     lane1.u_interp.history_q[2][0]$DFF_P_/Q                       lane1.u_interp.product_q[2][21]$DFF_P_/D                          28     5.729  0.023  2.275       2.251
3   0.237  logic lane*.u_burst_pll  lane1.u_input.channel_stage1_q[0]$DFF_P_/Q                    lane1.u_burst_pll.cosine_q[2]$DFF_P_/D                            35     5.683  0.053  2.255       2.229
4   0.238  logic lane*.u_burst_pll  lane1.u_input.channel_stage1_q[0]$DFF_P_/Q                    lane1.u_burst_pll.sine_q[2]$DFF_P_/D                              37     5.696  0.054  2.255       2.229
5   0.246  512x32 read              lane0.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[12]   lane0.u_comb.u_line_store2.u_first_store.read_data[12]$DFF_P_/D   1      6.748  0.000  1.117       2.218
6   0.248  512x32 read              lane0.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[16]   lane0.u_comb.u_line_store2.u_first_store.read_data[16]$DFF_P_/D   1      6.746  0.000  1.117       2.218
7   0.249  logic lane*.u_burst_pll  lane1.u_input.channel_stage1_q[0]$DFF_P_/Q                    lane1.u_burst_pll.sine_q[1]$DFF_P_/D                              37     5.675  0.054  2.255       2.227
8   0.250  512x32 read              lane0.u_comb.u_line_store2.u_second_store.u_macro/A_DOUT[29]  lane0.u_comb.u_line_store2.u_second_store.read_data[29]$DFF_P_/D  1      6.743  0.000  1.126       2.224
9   0.251  logic lane*.u_burst_pll  lane1.u_input.channel_stage1_q[0]$DFF_P_/Q                    lane1.u_burst_pll.cosine_q[1]$DFF_P_/D                            36     5.658  0.054  2.255       2.218
10  0.251  512x32 read              lane0.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[11]   lane0.u_comb.u_line_store2.u_first_store.read_data[11]$DFF_P_/D   1      6.747  0.001  1.117       2.224
11  0.252  512x32 read              lane0.u_comb.u_line_store2.u_second_store.u_macro/A_DOUT[28]  lane0.u_comb.u_line_store2.u_second_store.read_data[28]$DFF_P_/D  1      6.742  0.000  1.126       2.224
12  0.252  512x32 read              lane0.u_comb.u_line_store2.u_second_store.u_macro/A_DOUT[1]   lane0.u_comb.u_line_store2.u_second_store.read_data[1]$DFF_P_/D   1      6.742  0.000  1.126       2.227
13  0.254  512x32 read              lane0.u_comb.u_line_store2.u_second_store.u_macro/A_DOUT[22]  lane0.u_comb.u_line_store2.u_second_store.read_data[22]$DFF_P_/D  1      6.740  0.000  1.126       2.225
14  0.254  512x32 read              lane0.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[24]   lane0.u_comb.u_line_store2.u_first_store.read_data[24]$DFF_P_/D   1      6.742  0.000  1.117       2.219
15  0.255  512x32 read              lane0.u_comb.u_line_store2.u_second_store.u_macro/A_DOUT[24]  lane0.u_comb.u_line_store2.u_second_store.read_data[24]$DFF_P_/D  1      6.738  0.000  1.126       2.224
16  0.255  512x32 read              lane0.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[15]   lane0.u_comb.u_line_store2.u_first_store.read_data[15]$DFF_P_/D   1      6.741  0.000  1.117       2.218
17  0.255  512x32 read              lane0.u_comb.u_line_store2.u_second_store.u_macro/A_DOUT[4]   lane0.u_comb.u_line_store2.u_second_store.read_data[4]$DFF_P_/D   1      6.739  0.000  1.126       2.227
18  0.255  512x32 read              lane0.u_comb.u_line_store2.u_first_store.u_macro/A_DOUT[26]   lane0.u_comb.u_line_store2.u_first_store.read_data[26]$DFF_P_/D   1      6.741  0.000  1.117       2.219
19  0.256  512x32 read              lane0.u_comb.u_line_store2.u_second_store.u_macro/A_DOUT[3]   lane0.u_comb.u_line_store2.u_second_store.read_data[3]$DFF_P_/D   1      6.739  0.000  1.126       2.227
20  0.256  512x32 read              lane0.u_comb.u_line_store2.u_second_store.u_macro/A_DOUT[23]  lane0.u_comb.u_line_store2.u_second_store.read_data[23]$DFF_P_/D  1      6.738  0.000  1.126       2.225
==  =====  =======================  ============================================================  ================================================================  =====  =====  =====  ==========  ===========

=========================================  ======  ==========  =====  ==========  =========  ===========  ==========
SRAM                                       Macro   Clock (ns)  Lead   Read setup  Read hold  Input setup  Input hold
=========================================  ======  ==========  =====  ==========  =========  ===========  ==========
lane1.u_comb.u_line_store0.u_first_store   512x32  1.130       1.168  0.271       4.891      2.947        0.866
lane1.u_comb.u_line_store0.u_second_store  512x32  1.116       1.15   0.297       4.923      1.599        0.898
lane1.u_comb.u_line_store1.u_first_store   512x32  1.061       1.219  0.369       4.853      3.935        0.485
lane1.u_comb.u_line_store1.u_second_store  512x32  1.061       1.268  0.418       4.8        3.948        0.648
lane1.u_comb.u_line_store2.u_first_store   512x32  1.119       1.187  0.267       4.872      2.782        0.832
lane1.u_comb.u_line_store2.u_second_store  512x32  1.107       1.203  0.342       4.868      2.129        0.986
lane1.u_comb.u_line_store3.u_first_store   512x32  1.059       1.211  0.345       4.843      3.927        0.444
lane1.u_comb.u_line_store3.u_second_store  512x32  1.159       1.168  0.284       4.892      4.045        0.611
lane1.u_interp.u_high_taps                 64x64   1.089       1.142  0.924       3.77       1.212        0.692
lane1.u_interp.u_low_taps                  64x64   1.001       1.243  1.029       3.683      1.211        0.779
lane0.u_comb.u_line_store0.u_first_store   512x32  1.134       1.192  0.273       4.865      2.961        0.895
lane0.u_comb.u_line_store0.u_second_store  512x32  1.151       1.2    0.339       4.866      1.987        0.845
lane0.u_comb.u_line_store1.u_first_store   512x32  1.078       1.167  0.321       4.821      3.95         0.436
lane0.u_comb.u_line_store1.u_second_store  512x32  1.078       1.235  0.384       4.835      3.965        0.677
lane0.u_comb.u_line_store2.u_first_store   512x32  1.117       1.108  0.246       4.937      2.867        0.866
lane0.u_comb.u_line_store2.u_second_store  512x32  1.126       1.1    0.25        4.97       1.956        0.884
lane0.u_comb.u_line_store3.u_first_store   512x32  1.075       1.176  0.32        4.828      3.873        0.466
lane0.u_comb.u_line_store3.u_second_store  512x32  1.075       1.244  0.387       4.824      3.879        0.709
lane0.u_interp.u_high_taps                 64x64   1.111       1.136  1.374       3.777      1.548        0.739
lane0.u_interp.u_low_taps                  64x64   0.986       1.263  1.088       3.669      1.439        0.808
=========================================  ======  ==========  =====  ==========  =========  ===========  ==========

At the fast corner the SRAMs lead by 0.38 to 0.54 ns, and the SRAM inputs
keep a hold slack of at least 0.147 ns after hold repair (``make
timing-paths PATHS_CORNER=fast``), so the lead does not take the macro's
fast input hold of up to 0.64 ns off every path there (design review V8).

``fs_clk`` spread
-----------------

In A27 the ``fs_clk`` registers spread over 0.078 ns (0.020 ns in release
1.0, 0.018 ns in B17). The tree builder built ``fs_clk`` in the same call
as the ``core_clk`` taps, with their buffer list and skew bound, both new
in release 2.0. In A27, 55 of its 56 leaves came out as ``sg13g2_buf_4``,
which take 0.150 to 0.195 ns against 0.109 to 0.130 ns for the ``buf_8``
leaves of B17 and release 1.1, and one branch buffer was a ``buf_8`` on
462 um of wire. The earliest and latest registers share the path down to
the second level; the leaf buffers make 0.067 of the 0.078 ns. From A29
the flow builds ``fs_clk`` alone from ``buf_8`` and ``buf_16`` with a bound
of 0.02 ns, and the spread is 0.017 to 0.032 ns in every run since (A33:
0.024 ns, B33: 0.019 ns). The clock report now holds it to 0.04 ns.

``core_clk`` register skew
--------------------------

The target of 0.15 ns is still missed. The sinks of A27, B17, B13 (release
1.1) and A33, B33 were traced from each register up to the port, on
sign-off's slow-corner parasitics, with each pin's arrival midway between
early and late. The spread has two parts of about equal size:

* The taps' mean arrivals differ. The tap balance works in whole delay
  buffers within 0.05 ns and trims only taps that have a delay buffer,
  and the ECO stage's re-centring on the extracted routes moves a tap only
  by a whole buffer (0.14 to 0.18 ns), so it leaves offsets below that.
* Each tap's own tree is uneven. The tree builder balances the number of
  levels, not their delay. A clock gate (0.13 to 0.24 ns) or a ``buf_4``
  driving a ``buf_16`` (0.20 to 0.22 ns) stands level with buffers of 0.12
  to 0.14 ns, so whole branches come early or late.

=================  ==========  =================  ================  ==========
Layout             Skew (ns)   Spread of tap      Skew with taps    Widest tap
                               means (ns)         aligned (ns)      (ns)
=================  ==========  =================  ================  ==========
B13 (release 1.1)  0.168       0.050              0.137             0.133
A27                0.178       0.082              0.155             0.139
B17                0.215       0.100              0.185             0.185
A33                0.197       0.094              0.117             0.110
B33                0.189       0.080              0.189             0.189
=================  ==========  =================  ================  ==========

B got worse from release 1.1 to 2.0 because both parts doubled. Release
2.0 put 87% of the registers behind a gate (60% in 1.1), and let the tree
builder use ``buf_4`` at every level, which widened the taps; and the tree
builder's taps came out closer together, so that only 8 of 12 taps (11 in
1.1) kept a delay buffer that the trim could size. The suggested measures
do little here: every clock gate copy already stands at the middle of its
registers (83 um from them at the median), and moving each tap's free
registers to the mean of its gated ones gains 0.012 ns in B17 and 0.002 ns
in A27. In A33 the taps' spread is most of the skew (0.117 ns with the
taps aligned); in B33 one tap (lane 1, east 0) spreads over 0.189 ns by
itself.

Attempts, each a layout run from the clock tree on, judged by sign-off's
slack group and the clock report on its parasitics. S1 ran with 8 threads
on A32 and B32; the others ran with 4 threads on A33 and B33, which gives
the same scripts a slightly different layout:

==========================================  ===========  ===========  ===================================
Attempt                                     Skew A (ns)  Skew B (ns)  Outcome
==========================================  ===========  ===========  ===================================
SRAM pins off the taps, macro trunk (A32,   0.171,       0.163,       Kept: B from 0.215
B32; A33, B33)                              0.197        0.189
Every tap with a delay buffer, taps         0.154        0.165        On A32, B32: B no better
trimmed by two buffer sizes, tree buffers
resized branch by branch towards the tap
mean (S1)
The same on A33, B33 (E2)                   0.168        0.208        Rejected: B worse, 3 SRAM leads
                                                                      out of the window in A
Tree builder bound 0.04 ns (E1)             0.197        0.189        No change: the same layout
Taps trimmed only (T1)                      0.159        0.237        Rejected: B worse, 5 leads out
No ``buf_4`` in the tree (E3)               0.179        0.126        Rejected: power 71.4 mW (A) and
                                                                      73.0 mW (B), over both goals
No ``buf_4``, taps trimmed, power           0.132        0.194        Rejected: power 71.8 and 73.3 mW,
recovery (C1)                                                         setup +0.039 ns in A, 5 leads out
Power recovery alone (P1)                   -            -            69.1 and 70.3 mW: 0.1 mW saved
==========================================  ===========  ===========  ===================================

The runs show the skew moving by 0.03 to 0.05 ns from one layout to the
next with the same scripts, and the one measure that cut B's widest tap
(tree buffers from ``buf_8`` up) costs 2.2 to 2.7 mW, which the power
goals at 150 MHz do not leave. The miss stays open with the layouts of
A33 and B33; skew is not a sign-off limit, and the setup, hold and port
skew checks that it feeds pass in both revisions.

Before and after
----------------

Release 2.0's layouts (A27, B17, their record runs and the release run's
clock reports, setup classes timed at 6.666 ns) against release 3.0's (A34,
B34, their record runs). Power is the workload at each release's clock:
125 MHz for 2.0, 150 MHz for 3.0.

Revision A
~~~~~~~~~~

.. Generated by flow/scripts/release_table.py from the runs' reports: 2.0 (A27) against 3.0 (A34)

=================================================  ====================  ==================
Figure                                             2.0 (A27)             3.0 (A34)
=================================================  ====================  ==================
Cells (placed)                                     54,170                55,393
Cell area (um2)                                    1,068,511             1,078,278
Wire length (mm)                                   3,856                 3,857
Flip-flops                                         9,826                 9,826
Clock buffers                                      2,892                 2,834
Hold buffers                                       609                   261
Clock gates                                        431                   419
core_clk skew (ns)                                 0.178                 0.197
core_clk insertion, mean (ns)                      1.682                 2.185
fs_clk skew (ns)                                   0.078                 0.024
SRAM leads (ns)                                    0.350 to 0.465        1.024 to 1.213
Power, total (mW)                                  58.68                 69.20
Power, clock (mW)                                  14.89                 17.82
Power, sequential (mW)                             25.06                 28.54
Power, combinational (mW)                          13.10                 16.10
Power, macro (mW)                                  5.62                  6.74
Setup at 6.666 ns, 512x32 read (ns)                -0.498 (496 failing)  +0.187 (0 failing)
Setup at 6.666 ns, 64x64 read (ns)                 -0.074 (5 failing)    +0.778 (0 failing)
Setup at 6.666 ns, SRAM input (ns)                 +1.067 (0 failing)    +1.006 (0 failing)
Setup at 6.666 ns, ports (ns)                      +1.373 (0 failing)    +1.547 (0 failing)
Setup at 6.666 ns, clock gate enable (ns)          +0.442 (0 failing)    +0.918 (0 failing)
Setup at 6.666 ns, reset release (ns)              +1.101 (0 failing)    +1.481 (0 failing)
Setup at 6.666 ns, logic lane*.u_burst_pll (ns)    -0.427 (82 failing)   +0.193 (0 failing)
Setup at 6.666 ns, logic lane*.u_interp (ns)       -0.301 (26 failing)   +0.226 (0 failing)
Setup at 6.666 ns, logic lane*.u_sch_monitor (ns)  -0.212 (21 failing)   +0.294 (0 failing)
Setup at 6.666 ns, logic lane*.u_comb (ns)         -0.059 (2 failing)    +0.355 (0 failing)
Setup at 6.666 ns, logic lane*.u_sync (ns)         +0.065 (0 failing)    +0.280 (0 failing)
Setup at 6.666 ns, logic lane*.u_output (ns)       +0.489 (0 failing)    +0.795 (0 failing)
Setup at 6.666 ns, logic lane*.u_regs (ns)         +0.546 (0 failing)    +0.872 (0 failing)
Setup at 6.666 ns, logic lane*.u_input (ns)        +0.724 (0 failing)    +1.460 (0 failing)
Setup at 6.666 ns, logic u_reset_sync (ns)         +4.756 (0 failing)    +4.989 (0 failing)
Setup at 6.666 ns, logic u_fsb (ns)                +5.660 (0 failing)    +5.545 (0 failing)
=================================================  ====================  ==================

Revision B
~~~~~~~~~~

.. Generated by flow/scripts/release_table.py from the runs' reports: 2.0 (B17) against 3.0 (B34)

=================================================  ====================  ==================
Figure                                             2.0 (B17)             3.0 (B34)
=================================================  ====================  ==================
Cells (placed)                                     54,367                55,537
Cell area (um2)                                    1,071,456             1,080,234
Wire length (mm)                                   4,153                 4,020
Flip-flops                                         9,826                 9,826
Clock buffers                                      2,938                 2,902
Hold buffers                                       592                   333
Clock gates                                        437                   444
core_clk skew (ns)                                 0.215                 0.189
core_clk insertion, mean (ns)                      1.823                 2.159
fs_clk skew (ns)                                   0.018                 0.019
SRAM leads (ns)                                    0.317 to 0.643        1.048 to 1.208
Power, total (mW)                                  59.55                 70.27
Power, clock (mW)                                  15.19                 18.21
Power, sequential (mW)                             26.15                 28.76
Power, combinational (mW)                          12.60                 16.56
Power, macro (mW)                                  5.62                  6.74
Setup at 6.666 ns, 512x32 read (ns)                -0.580 (496 failing)  +0.246 (0 failing)
Setup at 6.666 ns, 64x64 read (ns)                 -0.076 (2 failing)    +0.924 (0 failing)
Setup at 6.666 ns, SRAM input (ns)                 +1.222 (0 failing)    +1.211 (0 failing)
Setup at 6.666 ns, ports (ns)                      +1.502 (0 failing)    +1.554 (0 failing)
Setup at 6.666 ns, clock gate enable (ns)          +0.152 (0 failing)    +1.260 (0 failing)
Setup at 6.666 ns, reset release (ns)              +0.594 (0 failing)    +1.100 (0 failing)
Setup at 6.666 ns, logic lane*.u_burst_pll (ns)    -0.632 (132 failing)  +0.216 (0 failing)
Setup at 6.666 ns, logic lane*.u_interp (ns)       -0.422 (33 failing)   +0.235 (0 failing)
Setup at 6.666 ns, logic lane*.u_comb (ns)         -0.162 (2 failing)    +0.299 (0 failing)
Setup at 6.666 ns, logic lane*.u_sch_monitor (ns)  -0.089 (12 failing)   +0.331 (0 failing)
Setup at 6.666 ns, logic lane*.u_regs (ns)         +0.066 (0 failing)    +0.894 (0 failing)
Setup at 6.666 ns, logic lane*.u_sync (ns)         +0.155 (0 failing)    +0.404 (0 failing)
Setup at 6.666 ns, logic lane*.u_output (ns)       +0.358 (0 failing)    +0.844 (0 failing)
Setup at 6.666 ns, logic lane*.u_input (ns)        +0.965 (0 failing)    +1.530 (0 failing)
Setup at 6.666 ns, logic u_reset_sync (ns)         +4.771 (0 failing)    +4.908 (0 failing)
Setup at 6.666 ns, logic u_fsb (ns)                +5.641 (0 failing)    +5.545 (0 failing)
=================================================  ====================  ==================

The lead took the SRAM inputs' hold off their data paths, so hold repair
added 261 buffers in A34 and 333 in B34 against 609 and 592 in release 2.0.
The clock gates count the copies by tap group (123 in A34 and 148 in B34,
against 135 and 141). The flip-flops are the same: no pipeline register
was added.
