Runs
====

Every run of the layout flow that decided something is listed here, failed
ones too. Runs A1 to A34 are revision A, B1 to B34 revision B and C1 to
C8 revision C (release 4.0), A41 to A47, B41 to B48 and C41 to C46 are
release 4.1 (the clock trees of every revision on revision C's step), and
A51, A52, B51, B52 and C51 to C53 are release 5.0 (the new RTL), A53,
A54, B53 to B56 and C54 to C56 release 5.1; A17, A18,
B12 and B13 are release 1.1's metal-only change of A16 and B11, and A19 to
A27 and B14 to B17 are release 2.0, and A28 to A34 and B28 to B34 (B18 to
B27 are not used, so that a release 3.0 run of B carries the number of its
A run) are release 3.0. A record of
each deciding run follows the table. Slack is the slow corner's unless a
column says otherwise, in ns, with OCV derates and clock uncertainty in.
Hold is at the fast corner from the clock tree on, and under ideal clocks
before it. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core_clk
     - TNS core_clk
     - WNS fs_clk
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - A1
     - placement (lane stand-in)
     - +0.416
     - 0
     - +2.05
     - -0.79 (ideal)
     - n/a
     - n/a
     - 37,061
     - 43.4%
   * - A2
     - placement
     - +0.259
     - 0
     - +1.54
     - -0.54 (ideal)
     - n/a
     - n/a
     - 51,927
     - 51.1%
   * - A3
     - placement
     - +0.543
     - 0
     - +1.56
     - -0.53 (ideal)
     - n/a
     - n/a
     - about 52,000
     - 51.4%
   * - B1
     - placement
     - -0.139
     - -0.191
     - +1.63
     - -0.53 (ideal)
     - n/a
     - n/a
     - 51,889
     - 55.0%
   * - A4
     - final, electrical fails
     - +0.541
     - 0
     - +2.19
     - +0.062
     - 1 edge, 1 track
     - 0
     - n/a
     - n/a
   * - A5
     - final, electrical fails
     - +0.608
     - 0
     - n/a
     - +0.014
     - none
     - 0
     - n/a
     - n/a
   * - B2
     - final
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - n/a
   * - A6
     - final
     - +0.572
     - 0
     - n/a
     - +0.023
     - none
     - 0
     - 54,318
     - 52.8%
   * - B3
     - final
     - +0.722
     - 0
     - n/a
     - +0.069
     - none
     - 0
     - 54,619
     - 56.8%
   * - A7
     - final, whole sign-off
     - +0.808
     - 0
     - n/a
     - +0.036
     - none
     - 0
     - 54,212
     - 52.7%
   * - B4
     - final, whole sign-off
     - +0.695
     - 0
     - n/a
     - +0.100
     - none
     - 0
     - n/a
     - n/a
   * - A8
     - final, frozen outline
     - +0.752
     - 0
     - n/a
     - +0.099
     - none
     - 0
     - 53,783
     - 57.9%
   * - B5
     - final, frozen outline
     - +0.698
     - 0
     - n/a
     - +0.097
     - none
     - 0
     - 54,765
     - 62.5%
   * - A9
     - final, whole sign-off, electrical fails
     - +0.674
     - 0
     - n/a
     - +0.061
     - none
     - 0
     - 54,980
     - 58.1%
   * - B6
     - final
     - +0.878
     - 0
     - n/a
     - +0.098
     - none
     - 0
     - n/a
     - 62.3%
   * - A10
     - final, ECO hold margin 0.1
     - +0.678
     - 0
     - n/a
     - +0.112
     - none
     - 0
     - n/a
     - n/a
   * - B7
     - final, ECO hold margin 0.1
     - +0.794
     - 0
     - n/a
     - +0.110
     - none
     - 0
     - n/a
     - n/a
   * - A11
     - final, ECO, whole sign-off
     - +0.674
     - 0
     - n/a
     - +0.081
     - none
     - 0
     - 55,107
     - 58.2%
   * - B8
     - final, ECO, whole sign-off
     - +0.796
     - 0
     - n/a
     - +0.068
     - none
     - 0
     - 54,075
     - 62.3%
   * - A12
     - final, ECO, spare cells, sign-off groups
     - +0.831
     - 0
     - n/a
     - +0.073
     - not read
     - 0 (router)
     - 55,247
     - 58.3%
   * - B9
     - final, ECO, spare cells, sign-off groups
     - +0.575
     - 0
     - n/a
     - +0.079
     - not read
     - 0 (router)
     - 55,207
     - 62.7%
   * - A13
     - clock tree (trunk, listed local trees)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - A14
     - final, designed clock trunk, sign-off groups
     - +0.641
     - 0
     - n/a
     - +0.088
     - none
     - 0 (router)
     - not kept
     - not kept
   * - B10
     - final, designed clock trunk, sign-off groups
     - +0.754
     - 0
     - n/a
     - +0.074
     - none
     - 0 (router)
     - 54,315
     - 62.5%
   * - A15
     - global route and ECO, leaf moves (rejected)
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - n/a
   * - A16
     - final, ECO, whole sign-off and release
     - +0.789
     - 0
     - +2.322
     - +0.082
     - none
     - 0
     - 55,377
     - 58.6%
   * - B11
     - final, ECO, whole sign-off and release
     - +0.732
     - 0
     - +2.225
     - +0.081
     - none
     - 0
     - 55,462
     - 63.1%
   * - A17
     - release 1.1 metal-only change, first build (rejected: fanout 10 on
       the kill buffers; equiv undecided against the resynthesized netlist)
     - +0.725
     - 0
     - n/a
     - +0.082
     - none
     - 0
     - 55,377
     - 58.6%
   * - B12
     - release 1.1 metal-only change, first build (rejected with A17)
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 55,462
     - 63.1%
   * - A18
     - release 1.1, whole sign-off and release
     - +0.733
     - 0
     - n/a
     - +0.082
     - none
     - 0
     - 55,377
     - 58.6%
   * - B13
     - release 1.1, whole sign-off and release
     - +0.732
     - 0
     - n/a
     - +0.081
     - none
     - 0
     - 55,462
     - 63.1%
   * - A19
     - release 1.1 RTL with the release 2.0 clock tree, final (power 71.7 mW)
     - +0.537
     - 0
     - n/a
     - +0.087
     - none
     - 0
     - 55,439
     - n/a
   * - A20
     - release 2.0 RTL, final (power 58.3 mW); 4 of 20 SRAM leads
     - +0.523
     - 0
     - +2.518
     - +0.094
     - none
     - 0
     - 54,130
     - 58.2%
   * - B14
     - release 2.0 RTL, final (power 58.9 mW)
     - +0.609
     - 0
     - +2.504
     - +0.088
     - none
     - 0
     - 53,781
     - n/a
   * - A21
     - SRAM branches from the tap trees; 14 of 20 leads
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - n/a
   * - A22
     - SRAM branches from the trunk too; 18 of 20 leads
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - n/a
   * - A23
     - leaf resizing on the extracted routes (rejected, skew 0.270)
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - n/a
   * - A24
     - guarded leaf resizing (rejected, skew 0.221)
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - n/a
   * - A25
     - SRAM branch margins; sign-off stopped on a buffer and net of one name
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - n/a
   * - B15
     - as A25
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - n/a
   * - A26
     - branch buffers renamed; sign-off rtl and electrical failed
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - n/a
   * - B16
     - as A26
     - n/a
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - n/a
   * - A27
     - release 2.0, whole sign-off with --record
     - +0.837
     - 0
     - +2.347 (flow)
     - +0.070
     - none
     - 0
     - 54,170
     - 58.4%
   * - B17
     - release 2.0, whole sign-off with --record
     - +0.702
     - 0
     - +2.441 (flow)
     - +0.076
     - none
     - 0
     - 54,367
     - 62.8%
   * - A28
     - release 3.0, lead 1.0 ns from the trunk
     - -0.565
     - -4.303
     - n/r
     - +0.095
     - none
     - 0
     - about 55,000
     - 58.3% (flow)
   * - B28
     - release 3.0, lead 1.0 ns from the trunk
     - +0.025
     - 0
     - n/r
     - +0.096
     - none
     - 0
     - about 54,100
     - 62.5% (flow)
   * - A29
     - release 3.0, macro trunk
     - -0.126
     - -0.504
     - +2.323 (flow)
     - +0.101
     - none
     - 0
     - 54,473
     - 58.2%
   * - B29
     - release 3.0, macro trunk
     - +0.048
     - 0
     - +2.221 (flow)
     - +0.091
     - none
     - 0
     - 54,387
     - 62.6%
   * - A30
     - release 3.0, ECO setup repair 0.15 ns
     - -0.042
     - -0.042
     - +2.323 (flow)
     - +0.101
     - none
     - 0
     - 54,473
     - 58.2%
   * - B30
     - release 3.0, ECO setup repair 0.15 ns
     - +0.086
     - 0
     - +2.221 (flow)
     - +0.091
     - none
     - 0
     - 54,387
     - 62.6%
   * - A31
     - release 3.0, ECO setup repair 0.3 ns
     - -0.042
     - -0.042
     - +2.323 (flow)
     - +0.101
     - none
     - 0
     - 54,473
     - 58.2%
   * - B31
     - release 3.0, ECO setup repair 0.3 ns
     - +0.124
     - 0
     - +2.221 (flow)
     - +0.091
     - none
     - 0
     - 54,387
     - 62.6%
   * - A32
     - release 3.0, slew bound 0.6 ns
     - +0.194
     - 0
     - +2.643 (flow)
     - +0.074
     - none
     - 0
     - 57,571
     - 59.0%
   * - B32
     - release 3.0, slew bound 0.6 ns
     - +0.170
     - 0
     - +2.663 (flow)
     - +0.080
     - none
     - 0
     - 57,559
     - 63.4%
   * - A33
     - release 3.0, slew bound 1.0 ns
     - +0.188
     - 0
     - +2.203 (flow)
     - +0.068
     - none
     - 0
     - 55,395
     - 58.3%
   * - B33
     - release 3.0, slew bound 1.0 ns
     - +0.216
     - 0
     - +2.063 (flow)
     - +0.072
     - none
     - 0
     - 55,540
     - 62.8%
   * - A34
     - release 3.0, whole sign-off with --record
     - +0.187
     - 0
     - +2.203 (flow)
     - +0.068
     - none
     - 0
     - 55,393
     - 58.6%
   * - B34
     - release 3.0, whole sign-off with --record
     - +0.216
     - 0
     - +2.063 (flow)
     - +0.072
     - none
     - 0
     - 55,537
     - 63.0%
   * - C1
     - revision C, first layout of ce50764
     - +0.597
     - 0
     - n/r
     - +0.085
     - n/r
     - n/r
     - 56,840
     - 58.0%
   * - C2
     - clock leaf sizing, stopped at global route
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/a
     - n/r
     - n/r
   * - C3
     - RTL after review, channel 3 moved, tree pads
     - +0.434
     - 0
     - n/r
     - +0.086
     - n/r
     - n/r
     - n/r
     - n/r
   * - C4
     - tree sized from the taps, pads
     - +0.594
     - 0
     - n/r
     - +0.082
     - n/r
     - n/r
     - n/r
     - n/r
   * - C5
     - C4 and sizing in the ECO stage
     - +0.527
     - 0
     - n/r
     - +0.091
     - n/r
     - n/r
     - n/r
     - n/r
   * - C6
     - smallest sizes bounded
     - +0.601
     - 0
     - n/r
     - +0.074
     - n/r
     - n/r
     - n/r
     - n/r
   * - C7
     - pads in the ECO stage
     - +0.562
     - 0
     - n/r
     - +0.080
     - n/r
     - n/r
     - n/r
     - n/r
   * - C8
     - release 4.0, whole sign-off with --record
     - +0.514
     - 0
     - n/r
     - +0.091
     - 1 edge, 1 track (global route)
     - 0
     - 57,308
     - 57.7%
   * - A41
     - release 4.1, tree step in A, ECO stage on one nominal extraction
     - +0.131
     - 0
     - +2.114 (flow)
     - +0.087
     - none
     - 0
     - 55,655
     - 57.9%
   * - B41
     - release 4.1, first layout of B with the step, stopped after routing
     - -0.005 (flow)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - A42
     - ECO stage extracts each corner as sign-off does, twice
     - +0.285
     - 0
     - +2.060 (flow)
     - +0.079
     - none
     - 0
     - 55,534
     - 58.1%
   * - B42
     - same, stopped in the ECO stage
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/a
     - n/r
     - n/r
   * - C41
     - revision C on the shared scripts, stopped after routing
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
   * - A43
     - changes taken back above registers moved out of range
     - +0.180 (flow)
     - 0
     - +2.002 (flow)
     - +0.094 (flow)
     - none
     - 0
     - 55,976
     - 58.0%
   * - B43
     - same
     - +0.274 (flow)
     - 0
     - +1.941 (flow)
     - +0.076 (flow)
     - 34 edges, 46 tracks (first global route)
     - 0
     - 56,319
     - 62.5%
   * - C42
     - same
     - +0.378 (flow)
     - 0
     - +2.083 (flow)
     - +0.103 (flow)
     - 2 edges, 2 tracks (first global route)
     - 0
     - 57,587
     - 57.7%
   * - A44/B44
     - ECO stage sizes only, stopped in the ECO stage
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/a
     - n/r
     - n/r
   * - A45
     - ECO stage pads in its first pass only
     - +0.186 (flow)
     - 0
     - +2.002 (flow)
     - +0.085 (flow)
     - none
     - 0
     - 55,724
     - 57.9%
   * - B45
     - same
     - +0.247 (flow)
     - 0
     - +1.940 (flow)
     - +0.100 (flow)
     - 34 edges, 46 tracks (first global route)
     - 0
     - 56,001
     - 62.4%
   * - C44
     - same
     - +0.390 (flow)
     - 0
     - +2.083 (flow)
     - +0.103 (flow)
     - 2 edges, 2 tracks (first global route)
     - 0
     - 57,337
     - 57.6%
   * - B46/B47
     - late inner tree buffers upsized
     - +0.278 (flow)
     - 0
     - +1.870 (flow)
     - +0.097 (flow)
     - 34 edges, 46 tracks (first global route)
     - 0
     - 56,027
     - 62.4%
   * - A46
     - same
     - +0.215 (flow)
     - 0
     - +2.064 (flow)
     - +0.102 (flow)
     - none
     - 0
     - 55,713
     - 57.9%
   * - C45
     - same
     - +0.357 (flow)
     - 0
     - +2.258 (flow)
     - +0.094 (flow)
     - 2 edges, 2 tracks (first global route)
     - 0
     - 57,349
     - 57.6%
   * - A47
     - release 4.1, whole sign-off with --record
     - +0.187
     - 0
     - +2.002 (flow)
     - +0.097
     - none
     - 0
     - 55,724
     - 57.9%
   * - B48
     - release 4.1, whole sign-off with --record
     - +0.278
     - 0
     - +1.870 (flow)
     - +0.101
     - 34 edges, 46 tracks (first global route)
     - 0
     - 56,027
     - 62.4%
   * - C46
     - release 4.1, whole sign-off with --record
     - +0.390
     - 0
     - +2.083 (flow)
     - +0.093
     - 2 edges, 2 tracks (first global route)
     - 0
     - 57,337
     - 57.6%
   * - A51
     - release 5.0 first layout; slack and electrical
     - -0.419 (shift recovery); +0.267 (flow)
     - n/r
     - n/r
     - +0.098
     - n/r
     - 0
     - n/r
     - 58.8%
   * - B51
     - release 5.0 first layout; slack and electrical
     - +0.236
     - 0
     - n/r
     - +0.102
     - n/r
     - 0
     - n/r
     - n/r
   * - C51
     - release 5.0 first layout; slack and electrical
     - +0.328
     - 0
     - n/r
     - +0.092
     - n/r
     - 0
     - n/r
     - 58.5%
   * - A52
     - release 5.0, whole sign-off with --record
     - +0.250
     - 0
     - n/r
     - +0.100
     - n/r
     - 0
     - 57,193
     - 58.6%
   * - B52
     - release 5.0, whole sign-off with --record
     - +0.246
     - 0
     - n/r
     - +0.098
     - n/r
     - 0
     - 56,708
     - 63.0%
   * - C52
     - release 5.0, whole sign-off with --record; hand-off check failed
     - +0.352
     - 0
     - n/r
     - +0.090
     - n/r
     - 0
     - 58,653
     - 58.4%
   * - C53
     - release 5.0, whole sign-off with --record
     - +0.352
     - 0
     - n/r
     - +0.090
     - n/r
     - 0
     - 58,658
     - 58.4%
   * - A53
     - release 5.1 first layout; slack, clocks and electrical
     - +0.211
     - 0
     - n/r
     - +0.101
     - n/r
     - n/r
     - n/r
     - n/r
   * - B53
     - release 5.1 first layout; slack, clocks and electrical; skew missed
     - +0.209
     - 0
     - n/r
     - +0.100
     - n/r
     - n/r
     - n/r
     - n/r
   * - C54
     - release 5.1 first layout; slack, clocks and electrical; fs_clk skew missed
     - +0.312
     - 0
     - n/r
     - +0.098
     - n/r
     - n/r
     - n/r
     - n/r
   * - B54
     - release 5.1, pads in two ECO passes; slack, clocks and electrical; skew missed
     - +0.259
     - 0
     - n/r
     - +0.102
     - n/r
     - n/r
     - n/r
     - 63.3%
   * - A54
     - release 5.1, end sizing; whole sign-off with --record
     - +0.211
     - 0
     - n/r
     - +0.101
     - n/r
     - 0
     - 57,808
     - 58.9%
   * - B55
     - release 5.1, end sizing in the third pass; slack, clocks and electrical; skew missed
     - +0.259
     - 0
     - n/r
     - +0.102
     - n/r
     - n/r
     - n/r
     - 63.3%
   * - C55
     - release 5.1, end sizing; whole sign-off with --record; routing check failed
     - +0.306
     - 0
     - n/r
     - +0.098
     - n/r
     - 0
     - 60,960
     - 58.7%
   * - B56
     - release 5.1, fourth ECO pass sizes the ends; whole sign-off with --record
     - +0.258
     - 0
     - n/r
     - +0.102
     - n/r
     - 0
     - 58,483
     - 63.3%
   * - C56
     - release 5.1, one cell turned; whole sign-off with --record
     - +0.306
     - 0
     - n/r
     - +0.098
     - n/r
     - 0
     - 60,960
     - 58.7%

Runs A4 to B3 were judged with the sign-off command's timing and layout
groups (``--only``) on the final database, and A7 and B4 by its whole run.

Their utilization counts standard cells and macros over the core, fill left
out, and the core was the whole die. From A8 on the die is the frozen
outline (2476.8 x 1769.04 um for A, 2303.4 x 1769.04 um for B), utilization
is counted over the outline, and the slack of A8, B5 and B6 is the flow's
own, on estimated wires. A9, A11 and B8 were judged by whole sign-off runs,
A10 and B7 by the slack and electrical groups, A12 and B9 (with spare
cells) by the structure, equiv, rtl, crossings, placement, electrical and
slack groups. A13 to A15 were judged on the flow's own clock figures after
the tree and at global route; A14 and B10 by the slack, clocks, electrical
and parasitics groups (their fs_clk slack was not read). A16 and B11, at
commit 1913dc8, by whole sign-off runs with ``--record`` and then at the
release bars. A17 was judged by the frozen, slack, electrical, routing,
antenna, placement, structure, equiv and rtl groups, B12 by the placement,
structure and antenna groups before it was replaced, and A18 and B13 by
whole sign-off runs of release 1.1 with ``--record`` and then at the
release bars; their ``fs_clk`` slack was not read, since the change leaves
that domain as it was. A19, A20 and B14 were judged by sign-off's power
group, A21 to A26 and B15, B16 by the clock report on a nominal extraction
(A25 and A26 also by whole sign-off runs that stopped or failed), and A27
and B17 by whole sign-off runs of release 2.0 with ``--record`` and then at
the release bars. A28 to A33 and B28 to B33 were judged by sign-off's
slack group (with electrical, clocks and power where the record says so)
and the clock report on their parasitics, A34 and B34 by whole sign-off
runs of release 3.0 with ``--record`` and then at the release bars; "n/r"
marks a figure that was not read. Their slack is sign-off's where a whole
run was made or the slack group ran, else the flow's own on its
extraction. C1 and C3 to C7 were judged by sign-off's slack, electrical,
power, clocks and parasitics groups and the clock report on their
parasitics, C2 by the flow's estimate at global route, and C8 by a whole
sign-off run of release 4.0 with ``--record`` and then at the release
bars. Their utilization counts cells and macros over the outline of
revision C (2444.64 x 1742.58 um). A41 and A42 were judged by sign-off's
parasitics, clocks, slack and electrical groups (A42 also power), the
release 4.1 runs from A43 on by the clock report on the ECO stage's corner
files, which equal sign-off's parasitics (``make correlate``), with the
flow's own slack on them ("(flow)"), and A47, B48 and C46 by whole sign-off
runs of release 4.1 with ``--record``. A51, B51 and C51 were judged by
sign-off's slack and electrical groups and the clock report on their
parasitics (A51's shift-mode recovery failed), A52, B52, C52 and C53 by whole
sign-off runs of release 5.0 with ``--record``. A53, B53, C54, B54 and B55
were judged by sign-off's parasitics, slack, clocks and electrical groups
and the clock report on their parasitics, A54, B56, C55 and C56 by whole
sign-off runs of release 5.1 with ``--record`` and the clock report.

The records: ``a2_first_placement.rst``, ``b1_narrow_outline.rst``,
``a4_reset_slew.rst``, ``a5_clock_leaf_fanout.rst``, ``a6_centre_row_drc.rst``,
``signoff_a7_b4.rst``, ``a8_frozen_outline.rst``, ``signoff_a11_b8.rst``,
``spares_a12_b9.rst``, ``a13_clock_distribution.rst``, ``release_1_0.rst``,
``kit_drc_a16_b11.rst``, ``release_1_1_colour_killer.rst``,
``release_1_1.rst``, ``nwell_centre_rows.rst``, ``release_2_0_power.rst``,
``release_2_0.rst``, ``kit_drc_a27_b17.rst``, ``release_2_0_at_150mhz.rst``,
``release_3_0_timing.rst``, ``release_3_0.rst``, ``kit_drc_a34_b34.rst``,
``revision_c.rst``, ``revision_c_timing.rst``, ``release_4_0.rst``,
``kit_drc_c8.rst``, ``release_4_1_clock_trees.rst``, ``kit_drc_a47_b48.rst``, ``release_4_1.rst``,
``release_5_0.rst``, ``kit_drc_c53.rst``, ``release_5_1.rst``.
