Runs A13 to A16, B10 and B11: designed clock distribution
=========================================================

Runs A11 and B8 used the tree builder over the whole die. Their
``core_clk`` register skew at the slow corner was 0.235 ns (A) and 0.217 ns
(B) against the plan's 0.15 ns. The clock report of A11 was read sink by
sink with ``tests/clock_report/clock_sinks.tcl``:

* The root buffer stood at (144, 593) and the first branches near
  (1150, 650) in the spine, so the west half of the die was reached by going
  east first and back.
* 5,600 of the 9,402 registers sit behind 240 clock gates. Trees were 9 to
  11 levels deep, and the 11-level sinks (1,251, mostly gated) arrived on
  average 0.09 ns after the 9-level ones.
* Leaf nets added under 5 ps. All of the spread came from the buffer
  levels above them.

The attempts below were judged after the tree (placement estimate) and at
global route, and the last one on the extracted routes. Skew is the spread
of insertion delay over all register clock pins at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Skew after tree
     - Skew at global route
     - Skew extracted
     - Outcome
   * - A11 (before)
     - Tree builder over the die
     - 0.274
     - 0.283
     - 0.235 (sign-off)
     - Reference
   * - A13
     - Trunk to 8 band taps and a centre tap, local trees for the listed tap
       and gated nets
     - 1.756
     - not run
     - not run
     - Rejected. With listed nets the tree builder does not count a gated
       tree's delay; each interpolator gate drives 101 registers spread over
       1,600 um, and its tree reached 7 levels below the gate (depth 6 to 16).
   * - A14, B10
     - Trunk to 12 taps (3 strips west of the coefficient macros and 3 groups
       of equal count east of them in each lane), a clock defined at each tap
       while the local trees are built, delay buffers at early taps, balanced
       again on the global routes
     - 0.194 / 0.177
     - 0.187 / 0.186
     - 0.203 / 0.208 (sign-off)
     - Kept. Within a tap the builder balanced gated and free branches
       to 0.02 to 0.09 ns; the taps differed by up to 0.75 ns before delay
       buffers. Sign-off's slack, clocks, electrical and parasitics groups
       passed (setup +0.641 / +0.754 ns, hold +0.088 / +0.074 ns).
   * - A15
     - A14 with leaf buffers and gates moved between tree nets to meet
       their tap's mean
     - 0.194 to 0.255
     - 0.158 to 0.308
     - 0.137 to 0.384 (nominal)
     - Rejected. The best variant left a tap net with 10 loads (fanout limit
       8); with that fixed, or with moves on the extracted routes, moved
       leaves landed on nets whose routed delay differed and new outliers
       appeared. Results changed by up to 0.1 ns between variants.
   * - A16, B11
     - A14 with spare cells, port diodes, a cloned driver for a tap net over
       the fanout limit, and tap centring on the extracted routes
     - 0.194 / 0.177
     - 0.204 / 0.165
     - 0.241 / 0.168 (sign-off)
     - Signed off at commit 1913dc8 (see below)

The delay buffers are ``sg13g2_buf_8`` (0.10 to 0.11 ns each at the slow
corner); the buffer next to a tap is sized down to ``buf_4``, ``buf_2`` or
``buf_1`` where that brings the tap nearer. Balancing at the placement
estimate alone left taps up to 0.1 ns apart once routed, because the
placement estimate's clock wire resistance (2.49 ohm/um) is four times that
of the Metal4 and Metal5 that the trunk is routed on. The balance therefore
runs again on the global routes, and the ECO stage checks it on the
extracted routes.

What limits the skew
--------------------

Tap means end within 0.05 ns of each other, half a delay buffer. The rest
of the spread is inside the two taps east of the interpolator in each lane
(``lane0_east1``, ``lane1_east1``), which hold about 2,100 gated registers
each. The interpolator's per-channel clock gates each drive 101 registers
spread over most of the lane band, and the tree builder balances those
long gated trees against the tap's free branches only to about 0.17 ns.
Meeting 0.15 ns would need those gates cloned by region, which changes the
synthesized netlist, or a hand-built tree below each interpolator gate.
Neither was done.

Before and after
----------------

The before columns are runs A11 and B8 (commit f9178da), the after columns
runs A16 and B11 (release 1.0), all from the clock reports on sign-off's
parasitics and from the whole sign-off runs. Insertion delay is given as
least, mean and greatest over the register clock pins, spare flip-flops
included; skew is the spread. Clock buffers are the instances of the tree
and trunk (``clkbuf_*`` and ``clock_*``); hold buffers are the repair's
``hold*`` instances. Clock power is sign-off's, on the bench workload.

==================================  ===================  ===================  ===================  ===================
Figure                              A11                  A16                  B8                   B11
==================================  ===================  ===================  ===================  ===================
``core_clk`` insertion, slow (ns)   1.689, 1.780, 1.924  1.855, 1.969, 2.095  1.588, 1.679, 1.805  2.002, 2.103, 2.170
``core_clk`` insertion, fast (ns)   0.783, 0.824, 0.866  0.816, 0.866, 0.924  0.707, 0.745, 0.815  0.882, 0.918, 0.964
``core_clk`` skew, slow (ns)        0.235                0.241                0.217                0.168
``core_clk`` skew, fast (ns)        0.083                0.108                0.109                0.082
SRAM lead, slow (ns)                0.352                0.368                0.393                0.329
``fs_clk`` skew, slow (ns)          0.030                0.020                0.022                0.030
Clock buffers                       2,400                2,564                2,426                2,610
Hold buffers                        1,599                996                  1,087                1,166
Clock power (mW)                    17.9                 20.8                 17.9                 21.6
Setup slack, slow (ns)              +0.674               +0.789               +0.796               +0.732
Hold slack, fast (ns)               +0.081               +0.082               +0.068               +0.081
Port skew (ns)                      0.047                0.082                0.078                0.077
==================================  ===================  ===================  ===================  ===================

The designed tree took revision B's skew from 0.217 to 0.168 ns and left
revision A's at 0.241 ns, against 0.235. Both miss 0.15 ns. At sign-off's
slow corner, which reads 12% more wire capacitance than the nominal
extraction that the flow balances on, revision A's tap means spread over
0.12 ns (1.889 to 2.010 ns), where the ECO stage had them within 0.05 ns,
and the spare flip-flops of the east-edge clusters are among the earliest
sinks (1.854 ns). The tree adds 0.19 to 0.42 ns of insertion delay and 3 to
4 mW of clock power, mostly in the 54 (A) and 61 (B) delay buffers at the taps, and
revision A needs 600 fewer hold buffers.

``fs_clk`` kept its skew in revision A (0.030 to 0.020 ns) but not in
revision B (0.022 to 0.030 ns), where its tree now also reaches the four
spare flip-flops of the spine clusters; the tree builder builds that tree
by itself in both layouts. Revision B's setup slack fell by 0.064 ns: its
worst path is the read path of lane 1's second south-west line store,
whose clock pin arrives 0.11 ns after its read-data register at the slow
corner, with the derates, where the plan aims at 0.4 ns before. The SRAM
step chose the nearest net within 300 um on estimated wires, and none
nearer the aim was in reach.
