Revision C: timing of run C8 by class, and its 20 worst paths
==============================================================

``make REV=c timing-paths`` timed C8's final layout at the slow corner
(1.08 V, 125 C) with the parasitics of its whole sign-off run with
``--record`` (``build/signoff/scr_c/parasitics``), ``core_clk`` at
6.666 ns, 5% OCV and the specification's uncertainty. No endpoint fails.
The 1024x32 reads are timed over two cycles (the multicycle path of the
function constraints); their worst slack of +5.61 ns lies within the
plan's 5.67 to 7.92 ns for a lead of 0.85 to 3.10 ns less the spread of
the read-data registers' clocks (the plan takes their mean). The class
table, as the check printed it::

   class                            endpoints  failing   worst_ns
   512x32 read                              0        0          -
   1024x32 read                           496        0       5.61
   64x64 read                             192        0       0.94
   SRAM input                             780        0      1.149
   ports                                  606        0      1.644
   clock gate enable                      544        0      0.883
   reset release                         4842        0       1.85
   logic lane*.u_burst_pll               4676        0      0.514
   logic lane*.u_regs                    2096        0       0.58
   logic lane*.u_interp                  2807        0      0.607
   logic lane*.u_sch_monitor             1016        0      0.621
   logic lane*.u_comb                    6760        0      0.679
   logic lane*.u_sync                     460        0      0.803
   logic lane*.u_output                   140        0      0.947
   logic lane*.u_input                   1914        0       1.32
   logic u_reset_sync                       3        0      5.439
   logic u_fsb                            599        0      5.514

The 20 worst paths all end in the burst PLL of lane 0 (the step update
and the cosine table). They start at the input stage's channel registers
and run through 23 to 35 cells; cell delay is 5.17 to 5.28 ns of each and
wire delay under 0.08 ns, so logic depth sets them. In A34 the worst class
was the 512x32 read (+0.187 ns), which revision C replaces with the
two-cycle read, and the burst PLL came next (+0.193 ns). C's PLL class has
0.32 ns more slack than A34's with the same RTL; C is synthesized on its
own, and the cause of the difference was not traced.

.. list-table:: Worst setup paths of C8, slow corner, from ``build/checks/c/paths_slow.worst.tsv``
   :header-rows: 1

   * - Rank
     - Slack (ns)
     - Start
     - End
     - Cells
     - Cell, wire (ns)
   * - 1
     - +0.514
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[23]/D``
     - 24
     - 5.273, 0.037
   * - 2
     - +0.567
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[2]/D``
     - 26
     - 5.191, 0.045
   * - 3
     - +0.572
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[1].step_pend_q[3]/D``
     - 26
     - 5.209, 0.045
   * - 4
     - +0.574
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[3]/D``
     - 26
     - 5.209, 0.045
   * - 5
     - +0.578
     - ``u_lane0.u_input.channel_stage1_q[0]/Q``
     - ``u_lane0.u_burst_pll.cosine_q[3]/D``
     - 34
     - 5.282, 0.035
   * - 6
     - +0.580
     - ``u_lane0.u_input.group_data_q[32]/Q``
     - ``u_lane0.u_regs.event_data[23]/D``
     - 17
     - 5.185, 0.072
   * - 7
     - +0.581
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[18]/D``
     - 24
     - 5.186, 0.038
   * - 8
     - +0.582
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[15]/D``
     - 24
     - 5.230, 0.038
   * - 9
     - +0.583
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[1].step_pend_q[23]/D``
     - 24
     - 5.273, 0.037
   * - 10
     - +0.585
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[13]/D``
     - 26
     - 5.197, 0.039
   * - 11
     - +0.588
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[12]/D``
     - 26
     - 5.193, 0.039
   * - 12
     - +0.588
     - ``u_lane0.u_input.channel_stage1_q[0]/Q``
     - ``u_lane0.u_burst_pll.cosine_q[4]/D``
     - 35
     - 5.279, 0.037
   * - 13
     - +0.591
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[22]/D``
     - 26
     - 5.194, 0.039
   * - 14
     - +0.591
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[0].step_pend_q[23]/D``
     - 24
     - 5.273, 0.037
   * - 15
     - +0.591
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[3].step_pend_q[23]/D``
     - 24
     - 5.273, 0.037
   * - 16
     - +0.593
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[24]/D``
     - 26
     - 5.189, 0.039
   * - 17
     - +0.595
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[27]/D``
     - 23
     - 5.209, 0.036
   * - 18
     - +0.597
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[2].step_pend_q[10]/D``
     - 26
     - 5.173, 0.044
   * - 19
     - +0.599
     - ``u_lane0.u_input.channel_stage1_q[0]/Q``
     - ``u_lane0.u_burst_pll.cosine_q[1]/D``
     - 34
     - 5.275, 0.035
   * - 20
     - +0.599
     - ``u_lane0.u_input.channel_stage4_q[1]/Q``
     - ``u_lane0.u_burst_pll.g_step_pend[3].step_pend_q[2]/D``
     - 26
     - 5.191, 0.046
