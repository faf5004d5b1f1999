Release 1.1: the colour killer in metal (runs A17, A18, B12, B13)
=================================================================

Release 1.1 adds the colour killer of the specification (Change history) to
the release 1.0 layouts of both revisions, A16 and B11, as a metal-only
change. The release 1.0 layouts were rebuilt from the frozen RTL and scripts
first: the synthesized netlist and both final DEF files equal the committed
checksums in eco/release_1_0.sha256 (``build/scr_a/final/scr_top.def: OK``,
``build/scr_b/final/scr_top.def: OK``). The stage ``make REV=a colour-killer``
(and ``REV=b``) then reads the release 1.0 final database, takes the cells
that eco/colour_killer.eco asks for from the nearest free spares, routes the
touched nets alone and writes the 1.1 layout to build/scr_a/colour_killer.

Holding the other nets
----------------------

A trial on the A16 database connected one spare NOR2 input to the net at
the D pin of ``m_tdata[31]`` and routed the two changed nets with the
incremental global route and the detailed router. The router moved two
nets that the change did not touch to make way: ``net3361`` next to the
new wire and ``s1_axis_tdata[31]`` at the west edge, 2 mm away. With every
other net held as a special net while the router ran, only the two touched
nets differed from A16 in the DEF, and the route ended with 0 violations in
65 s. The stage holds the nets in this way, and its DEF comparison stops on
any other difference; on the trial without the hold it reports::

    NETS: 55570 in the start, 55570 now, 0 added, 0 removed, 4 changed
      not a touched net, but differs: net3361
      not a touched net, but differs: s1_axis_tdata[31]
    FAIL: 2 differences outside the touched nets

A17 and B12: the first change
-----------------------------

The first build of the change on both revisions passed the stage's own
checks, and sign-off's frozen, slack, placement, structure, routing and
antenna groups on A17 (run t1), but failed two checks:

* electrical: each lane's ``kill`` net reached ten gate inputs in two
  clusters through one spare ``sg13g2_buf_8``, over Liberty's fanout limit
  of 8 (``spare_c19_buf_8_1/X 10 (at most 8)``, and the same for
  ``spare_c08_buf_8_1``);
* equiv: against the 1.1 RTL resynthesized as a whole, 11 of 9,802
  registers' next states were left undecided, bits 8 to 18 of lane 1's
  interpolator product ``product_q[2]``. The resynthesis builds that
  multiplier's logic differently from release 1.0, and the check's SAT
  step stopped at its conflict limit. The same happened with the patience
  raised to 16, which leaves that limit as it is.

The stage now splits a new net that is long or over the fanout limit into
one spare buffer of its driver's cluster for each cluster of loads, at most
eight loads each (two buffers for each ``kill`` net, three in B's lane 0).
Sign-off's equivalence check compares the layout with the release 1.0
synthesized netlist with the change list applied by
flow/scripts/patch_netlist.tcl (42 gates, ``sg13g2_nor2_1`` and
``sg13g2_inv_1``); with it, equiv passed on A17 in 84 s (run t4). The
resynthesized 1.1 netlist is proved equal to the patched RTL by the own
proof ``make equiv-synth-1.1`` (EQUIVALENT, 92 s), and the 1.1 layouts
by ``make equiv`` and sign-off's rtl check, so the resynthesis and the
layout are both tied to the 1.1 RTL. This is a departure from the plan,
which named the resynthesized netlist as ``files.synth``.

A18 and B13: the spares used
----------------------------

The distance of a gate is from its cell to the mean place of the registers
that it feeds, and of a buffer to the gate that drives it. In each lane the
kill NOR2 and ten gates for the eleven C registers (bits 20 and 21 share
one D net, since C's sign is repeated) were found in the two clusters
nearest the lane's output register, and one more in B.

Revision A

====  =======  ============  ====================================================  ========
Lane  Cluster  Cell          Function                                              um      
====  =======  ============  ====================================================  ========
0     c19      nor2_1_0      kill = nor(m_tdata[31], m_tdata[24])                  160.3   
0     c19      mux2_1_0      m_tdata[11] takes D and not kill                      123.7   
0     c19      mux2_1_1      m_tdata[12] takes D and not kill                      153.4   
0     c19      inv_2_3       m_tdata[13] takes D and not kill (INV2)               134.3   
0     c19      nor2_1_1      m_tdata[13] takes D and not kill (NOR2)               181.3   
0     c19      inv_2_0       m_tdata[14] takes D and not kill (INV2)               183.3   
0     c19      nor2_1_2      m_tdata[14] takes D and not kill (NOR2)               179.5   
0     c14      inv_2_0       m_tdata[15] takes D and not kill (INV2)               181.9   
0     c14      nor2_1_3      m_tdata[15] takes D and not kill (NOR2)               183.8   
0     c14      inv_2_1       m_tdata[16] takes D and not kill (INV2)               167.6   
0     c14      nor2_1_2      m_tdata[16] takes D and not kill (NOR2)               173.4   
0     c14      inv_2_2       m_tdata[17] takes D and not kill (INV2)               163.4   
0     c14      nor2_1_1      m_tdata[17] takes D and not kill (NOR2)               173.0   
0     c19      inv_2_1       m_tdata[18] takes D and not kill (INV2)               173.5   
0     c19      nor2_1_3      m_tdata[18] takes D and not kill (NOR2)               169.6   
0     c14      mux2_1_1      m_tdata[19] takes D and not kill                      238.4   
0     c14      mux2_1_0      m_tdata[20], m_tdata[21] takes D and not kill         250.8   
1     c08      nor2_1_0      kill = nor(m_tdata[31], m_tdata[24])                  68.3    
1     c08      mux2_1_0      m_tdata[11] takes D and not kill                      91.9    
1     c08      mux2_1_1      m_tdata[12] takes D and not kill                      91.4    
1     c08      inv_2_3       m_tdata[13] takes D and not kill (INV2)               72.8    
1     c08      nor2_1_1      m_tdata[13] takes D and not kill (NOR2)               119.8   
1     c08      inv_2_0       m_tdata[14] takes D and not kill (INV2)               113.2   
1     c08      nor2_1_2      m_tdata[14] takes D and not kill (NOR2)               109.4   
1     c08      inv_2_1       m_tdata[15] takes D and not kill (INV2)               111.8   
1     c08      nor2_1_3      m_tdata[15] takes D and not kill (NOR2)               108.0   
1     c09      mux2_1_0      m_tdata[16] takes D and not kill                      248.1   
1     c09      mux2_1_1      m_tdata[17] takes D and not kill                      249.1   
1     c09      inv_2_3       m_tdata[18] takes D and not kill (INV2)               168.1   
1     c09      nor2_1_0      m_tdata[18] takes D and not kill (NOR2)               213.1   
1     c09      inv_2_0       m_tdata[19] takes D and not kill (INV2)               194.6   
1     c09      nor2_1_1      m_tdata[19] takes D and not kill (NOR2)               188.8   
1     c09      inv_2_1       m_tdata[20], m_tdata[21] takes D and not kill (INV2)  182.0   
1     c09      nor2_1_2      m_tdata[20], m_tdata[21] takes D and not kill (NOR2)  176.2   
0     c19      buf_8_1       buffer of kill, 376 um, 5 loads                       7.9     
0     c19      buf_8_0       buffer of kill, 376 um, 5 loads                       14.1    
0     c14      buf_8_0       buffer of m_tdata_19_kept, 238 um, 1 loads            22.8    
0     c14      buf_8_1       buffer of m_tdata_20_kept, 252 um, 2 loads            33.8    
1     c08      buf_8_1       buffer of kill, 227 um, 5 loads                       7.9     
1     c08      buf_8_0       buffer of kill, 227 um, 5 loads                       14.1    
1     c09      buf_8_0       buffer of m_tdata_16_kept, 248 um, 1 loads            27.6    
1     c09      buf_8_1       buffer of m_tdata_17_kept, 249 um, 1 loads            29.0    
1     c09      buf_2_1       buffer of m_tdata_18_kept, 213 um, 1 loads            18.4    
====  =======  ============  ====================================================  ========

Revision B

====  =======  ============  ====================================================  ========
Lane  Cluster  Cell          Function                                              um      
====  =======  ============  ====================================================  ========
0     c19      nor2_1_0      kill = nor(m_tdata[31], m_tdata[24])                  104.8   
0     c19      mux2_1_0      m_tdata[11] takes D and not kill                      72.1    
0     c19      mux2_1_1      m_tdata[12] takes D and not kill                      95.2    
0     c19      inv_2_3       m_tdata[13] takes D and not kill (INV2)               85.2    
0     c19      nor2_1_1      m_tdata[13] takes D and not kill (NOR2)               132.2   
0     c19      inv_2_0       m_tdata[14] takes D and not kill (INV2)               130.4   
0     c19      nor2_1_2      m_tdata[14] takes D and not kill (NOR2)               126.5   
0     c19      inv_2_1       m_tdata[15] takes D and not kill (INV2)               124.3   
0     c19      nor2_1_3      m_tdata[15] takes D and not kill (NOR2)               120.4   
0     c14      inv_2_0       m_tdata[16] takes D and not kill (INV2)               193.9   
0     c14      nor2_1_3      m_tdata[16] takes D and not kill (NOR2)               195.8   
0     c14      inv_2_1       m_tdata[17] takes D and not kill (INV2)               183.0   
0     c14      nor2_1_2      m_tdata[17] takes D and not kill (NOR2)               188.8   
0     c14      inv_2_2       m_tdata[18] takes D and not kill (INV2)               177.3   
0     c14      nor2_1_1      m_tdata[18] takes D and not kill (NOR2)               186.9   
0     c14      mux2_1_1      m_tdata[19] takes D and not kill                      229.0   
0     c20      mux2_1_0      m_tdata[20], m_tdata[21] takes D and not kill         203.9   
1     c08      nor2_1_0      kill = nor(m_tdata[31], m_tdata[24])                  68.2    
1     c08      mux2_1_0      m_tdata[11] takes D and not kill                      134.2   
1     c08      mux2_1_1      m_tdata[12] takes D and not kill                      130.7   
1     c08      inv_2_3       m_tdata[13] takes D and not kill (INV2)               48.2    
1     c08      nor2_1_1      m_tdata[13] takes D and not kill (NOR2)               95.2    
1     c08      inv_2_0       m_tdata[14] takes D and not kill (INV2)               96.7    
1     c08      nor2_1_2      m_tdata[14] takes D and not kill (NOR2)               92.9    
1     c08      inv_2_1       m_tdata[15] takes D and not kill (INV2)               91.5    
1     c08      nor2_1_3      m_tdata[15] takes D and not kill (NOR2)               87.7    
1     c09      mux2_1_0      m_tdata[16] takes D and not kill                      204.4   
1     c09      mux2_1_1      m_tdata[17] takes D and not kill                      210.8   
1     c09      inv_2_3       m_tdata[18] takes D and not kill (INV2)               190.4   
1     c09      nor2_1_0      m_tdata[18] takes D and not kill (NOR2)               202.4   
1     c09      inv_2_0       m_tdata[19] takes D and not kill (INV2)               225.4   
1     c09      nor2_1_1      m_tdata[19] takes D and not kill (NOR2)               219.6   
1     c09      inv_2_1       m_tdata[20], m_tdata[21] takes D and not kill (INV2)  202.2   
1     c09      nor2_1_2      m_tdata[20], m_tdata[21] takes D and not kill (NOR2)  196.5   
0     c19      buf_8_1       buffer of kill, 328 um, 5 loads                       7.9     
0     c19      buf_8_0       buffer of kill, 328 um, 4 loads                       14.1    
0     c19      buf_2_1       buffer of kill, 328 um, 1 loads                       18.4    
0     c14      buf_8_0       buffer of m_tdata_19_kept, 229 um, 1 loads            22.8    
0     c20      buf_8_0       buffer of m_tdata_20_kept, 206 um, 2 loads            27.6    
1     c08      buf_8_1       buffer of kill, 227 um, 5 loads                       7.9     
1     c08      buf_8_0       buffer of kill, 227 um, 5 loads                       14.1    
1     c09      buf_8_0       buffer of m_tdata_16_kept, 204 um, 1 loads            27.6    
1     c09      buf_8_1       buffer of m_tdata_17_kept, 211 um, 1 loads            29.0    
1     c09      buf_2_1       buffer of m_tdata_18_kept, 202 um, 1 loads            18.4    
1     c09      buf_2_0       buffer of m_tdata_19_kept, 220 um, 1 loads            22.7    
====  =======  ============  ====================================================  ========

In B, ``g_lane1.u_lane1.u_output.m_tdata_20_kept`` (202 um, two loads) had
no free buffer left in its driver's cluster and stays unbuffered; sign-off's
slew, capacitance and fanout checks pass with it.

Wires and the frozen group
--------------------------

==========================================  ===========  ===========
Figure                                      A18          B13
==========================================  ===========  ===========
Spares used (gates and buffers)             43           45
Nets touched and routed again (stage)       82           86
New nets                                    43           45
Wire of those nets in release 1.0 (um)      1,742.9      2,018.1
Wire of those nets in release 1.1 (um)      10,031.0     9,769.6
Wire added (um)                             8,288.1      7,751.4
Untouched nets that differ (stage)          0            0
Sign-off ``cells_added``                    0            0
Sign-off ``cells_removed``                  0            0
Sign-off ``cells_resized``                  0            0
Sign-off ``cells_moved``                    0            0
Sign-off ``nets_rerouted``                  82           86
==========================================  ===========  ===========

Sign-off's frozen group held ports, placement, base_layers, pins,
pin_order, outline, clock_tree and the layers Metal5, Via4, TopMetal1,
TopVia1, TopMetal2 and TopVia2 with "0 changes" on both revisions.

Slack of the touched paths
--------------------------

The stage times the D pins of the touched registers on its own nominal
extraction before and after the change (slow corner setup, fast corner
hold, ns). The C registers lost 0.4 to 1.0 ns of setup slack to the added
gates and wire and gained hold slack; the two registers whose D nets gained
a load (bits 24 and 31) lost under 0.3 ns.

====  ====  =========  =========  =========  =========  =========  =========  =========  =========
Lane  Bit   A setup               A hold                B setup               B hold              
            1.0        1.1        1.0        1.1        1.0        1.1        1.0        1.1      
====  ====  =========  =========  =========  =========  =========  =========  =========  =========
0     11    1.868      1.247      0.248      0.441      1.777      1.302      0.261      0.396    
0     12    1.863      1.139      0.254      0.475      1.789      1.317      0.256      0.404    
0     13    1.799      0.867      0.248      0.435      1.8        1.26       0.237      0.363    
0     14    1.828      0.83       0.239      0.44       1.753      1.143      0.237      0.386    
0     15    1.814      0.999      0.254      0.419      1.813      1.186      0.234      0.378    
0     16    1.99       1.233      0.254      0.421      1.91       1.121      0.253      0.401    
0     17    1.948      1.3        0.26       0.404      1.95       1.068      0.257      0.431    
0     18    1.931      1.392      0.257      0.383      1.948      1.189      0.251      0.402    
0     19    1.944      1.366      0.252      0.457      1.951      1.3        0.247      0.471    
0     20    1.869      1.344      0.276      0.462      1.877      1.353      0.269      0.449    
0     21    1.869      1.344      0.276      0.462      1.877      1.353      0.269      0.449    
0     24    6.261      5.999      0.25       0.311      6.123      5.867      0.238      0.301    
0     31    6.578      6.401      0.334      0.396      6.404      6.253      0.389      0.434    
1     11    1.755      1.361      0.24       0.391      1.861      1.468      0.244      0.395    
1     12    1.788      1.429      0.233      0.372      1.671      1.245      0.257      0.403    
1     13    1.813      1.289      0.248      0.369      1.784      1.348      0.271      0.389    
1     14    1.867      1.311      0.236      0.364      1.596      1.077      0.245      0.359    
1     15    1.891      1.442      0.246      0.358      1.579      1.169      0.245      0.337    
1     16    1.999      1.386      0.249      0.471      1.725      1.187      0.244      0.437    
1     17    1.914      1.328      0.255      0.47       1.599      1.055      0.266      0.47     
1     18    1.986      1.442      0.251      0.419      1.715      1.154      0.252      0.424    
1     19    1.964      1.4        0.259      0.38       1.738      1.185      0.231      0.396    
1     20    1.873      1.337      0.271      0.378      1.709      1.064      0.249      0.376    
1     21    1.873      1.337      0.271      0.378      1.709      1.064      0.25       0.376    
1     24    5.604      5.556      0.284      0.302      5.563      5.496      0.287      0.301    
1     31    5.73       5.647      0.604      0.629      5.634      5.563      0.636      0.656    
====  ====  =========  =========  =========  =========  =========  =========  =========  =========

At sign-off (maximum RC at the slow corner) the worst ``core_clk`` setup
path of A18 is one of these, ``u_lane0.u_comb.stage5_notch_luma[0]`` to
``u_lane0.u_output.m_tdata[14]``, at +0.733 ns, against +0.789 ns on a
release 1.0 line-store path. B13's worst path is the release 1.0 one, at
+0.732 ns. No cell was resized and no further attempt was needed.

Masks
-----

``make REV=a gds-layers`` compares the two GDS files layer by layer, the
kit cells as placed instances and the wiring (top cell and via cells) as
merged shapes:

Revision A::

    layer                     shapes before  shapes after  area changed um2
    Metal1.drawing                   274114        274115            19.613
    Metal2.drawing                   659076        659251            95.907
    Via1.drawing                     257238        257277             5.198
    Via2.drawing                     231989        232087            10.682
    Metal3.drawing                   372218        372694          1492.969
    Via3.drawing                      95410         95605             7.473
    Metal4.drawing                   119895        120191           649.823
    Via4.drawing                     450684        450684             0.000
    Metal5.drawing                    81604         81604             0.000
    TopVia1.drawing                   36279         36279             0.000
    TopMetal1.drawing                 12367         12367             0.000

Revision B::

    layer                     shapes before  shapes after  area changed um2
    Metal1.drawing                   273903        274000           220.548
    Metal2.drawing                   664476        664842           360.137
    Via1.drawing                     250814        250915             7.191
    Via2.drawing                     227813        227950            12.095
    Metal3.drawing                   380806        381139          1060.924
    Via3.drawing                      92240         92304             2.599
    Metal4.drawing                   126939        127043           493.980
    Via4.drawing                     445478        445478             0.000
    Metal5.drawing                    81487         81487             0.000
    TopVia1.drawing                   33477         33477             0.000
    TopMetal1.drawing                 11417         11417             0.000

The masks that a re-spin needs are the same in both revisions: Metal1 to
Metal4 and Via1 to Via3, seven masks. Metal1 changes where the touched nets
enter the spare pins and leave their tie nets. Metal5, Via4, TopVia1,
TopMetal1 and TopMetal2 (empty) are unchanged, and every kit cell is the
same instance in the same place, so the base layers are those of release
1.0. The comparison fails if a frozen layer changed; ``make REV=a
gds-layers-bad`` adds one TopMetal1 box outside the block's shapes and sees
it fail. A first version of that bad input put the box on a TopMetal1 strap,
where the merged shapes, and so the mask, did not change, and the
comparison rightly passed it.

Difference from release 1.0
---------------------------

``make REV=a equiv-1.0`` (and ``REV=b``) writes the netlists of the release
1.0 and 1.1 layouts, cuts the D inputs of the 22 C registers to ports in
both and proves them equal with scan ports and modes free: EQUIVALENT in
21 s on A. ``make REV=a equiv-1.0-bad`` builds the change once more from a
list that also clears Y bit 10, without routing, and the same proof fails
on it.

The failing run's diagnosis (A)::

    points that differ, with registers paired by name or behaviour (2):
      g_lane1.u_lane1.u_output.m_tdata[10]$_DFF_P_:data, u_lane0.u_output.m_tdata[10]$_DFF_P_:data
    suspect: spare_c08_mux2_1_0 (sg13g2_mux2_1) net g_lane1.u_lane1.u_output.m_tdata_10_kept

On B the proof was EQUIVALENT in 22 s.

Sign-off
--------

Whole runs with ``--record`` of ``signoff/scr_a_1_1.toml`` and
``signoff/scr_b_1_1.toml`` on the A18 and B13 layouts::

    PASS  frozen       13 of 13 items passed, 529 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  electrical   19 of 19 items passed, 237 s
    PASS  slack        36 of 36 items passed, 258 s
    SIGNOFF PASS scr_a_1_1: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       13 of 13 items passed, 445 s
    SIGNOFF PASS scr_b_1_1: 30 passed; not applicable: rebuilt, levels, faults, record

The floorplan check on the 1.1 layouts passes with the list of used spares
(``PASS spares/used: 43 of 43 used spares found``); without the list it
refuses them (``FAIL spares/ties: 111 spare pins off their ties or read``).

What was not run
----------------

* The kit's whole DRC deck (tables and extra rules) was not run on the 1.1
  GDS; sign-off's release deck was (drc group of the whole runs).
* The stricter antenna deck of the sign-off notes was not run; sign-off's
  antenna check and the router's own check passed.
* The killer mutants test is not shown failing on a weaker bench.
