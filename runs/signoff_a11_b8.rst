A11 and B8: whole sign-off at the frozen outline
=================================================

The sign-off command ran whole on the final layouts of runs A11 and B8, one
after the other, from the files of commit f9178da, with ``--record``. Both
passed every check that applies:

::

    SIGNOFF PASS scr_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_channel_msps=27 synth_cells=41692 die_area_um2=4.3816e+06
      core_area_um2=4.3628e+06 cell_area_um2=1.0705e+06 wire_length_um=3.8464e+06
      power_mw=70.552 period_ns=8 setup_slack_ns=0.67384 hold_slack_ns=0.080947

::

    SIGNOFF PASS scr_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_channel_msps=27 synth_cells=41692 die_area_um2=4.0748e+06
      core_area_um2=4.0568e+06 cell_area_um2=1.0618e+06 wire_length_um=4.0502e+06
      power_mw=70.915 period_ns=8 setup_slack_ns=0.79551 hold_slack_ns=0.068488

============================  ==================  ==================
Figure                        Revision A (A11)    Revision B (B8)
============================  ==================  ==================
Die                           2476.8 x 1769.04    2303.4 x 1769.04
Setup slack, func, slow       +0.674 ns           +0.796 ns
Setup slack, shift, slow      +2.430 ns           +2.391 ns
Hold slack, fast              +0.081 ns           +0.068 ns
Clock skew                    0.235 ns            0.217 ns
Port skew                     0.047 ns            0.078 ns
Power on the workload         70.6 mW             70.9 mW
Static drop                   0.09%               0.11%
Utilization of the core       58.4%               62.6%
Placed cells                  55,107              54,075
DRC markers, router markers   0, 0                0, 0
Mutants caught, all/control   86.7% / 85%         86.7% / 85%
============================  ==================  ==================

Sign-off counts utilization over the core, which leaves out one row at the
north and south edges. Over the whole outline it is 58.2% and 62.3%.

What these runs left out or estimated, from their notes:

* The kit's extra DRC rules were not run (``[decks] extra_rules = false``,
  as at a release over 10,000 cells), and density was not checked. The
  NWell table of the extra rules was run alone on both layouts and found no
  marker (see ``a8_frozen_outline.rst``).
* The check of the final netlist against the RTL left 340 of 33,284 compare
  points, the phase index multiplier's outputs, to 20,000 random cycles. The
  project's own equivalence run (``make equiv``) proves both final netlists
  equal to the RTL in full.
* Static drop is computed with the supplies ideal at the TopMetal1 pin
  shapes (103 of VDD and 99 of VSS in revision A), and power leaves out
  glitches.
* The SRAMs are black boxes in LVS and DRC, as the kit ships them.
* Mutant survivors of the default draw: the divider's channel arithmetic,
  a coefficient SRAM read enable during writes, a crossing delay register
  and a line-store slot register without reset, the hold path of TDEST
  while TVALID is low, and the divider's abort compare. The TDEST ones are
  caught since commit 28e3110 (see below).

The project's own checks ran on the same final layouts with ``make
ci-checks`` and ``make clock-report``, and passed:

* Equivalence of both final netlists to the RTL: proved (exit 0).
* Scan shift on both revisions: 9,408 bits through chains 0 to 14 and 400
  through chain 15, then a reset and a functional run. The broken chain was
  refused.
* Four-state reset simulation, pin comparison of the revisions and the
  TopMetal2 check passed, and each refused its bad input.
* Hand-off views of both revisions read back with no missing port or
  unannotated net, and the abstract without ``m0_axis_tvalid`` was refused.
* Floorplan check on both final layouts: all passed, with no supply or pin
  shape beyond the die, and the north pin moved out of the spine was
  refused.
* Clock report on sign-off's parasitics: at the slow corner the registers
  of ``core_clk`` see 0.235 ns of skew in revision A and 0.217 ns in B, and
  the SRAM clock pins are 0.352 ns and 0.393 ns ahead of the registers'
  mean arrival. ``fs_clk`` has 0.030 ns and 0.022 ns of skew.

Mutant survivors
----------------

Each survivor of the default draw was applied by hand to a copy of the RTL,
and also taken from sign-off's own mutated netlist, and run through all
eight runs of the testbench with a probe that records the east beats and how
often the fault fires. Two survivors changed TDEST only while TVALID was low,
which the interface left free. The interface now states that TDEST holds the
last beat's channel between beats and is 0 after a reset, and the testbench
checks it (commit 28e3110). Sign-off's bench, coverage, gatesim and mutants
groups then passed on revision A's final layout with mutants at 90% of all
and 90% of control, coverage still 100% of lines and branches.

The other five make no difference at the ports with TVALID high, in any run:

======  ==========================================================================
Mutant  Why the ports do not show it
======  ==========================================================================
0       Only the divider's offset-3 channel adder is faulted. It can start one
        spare division for a channel whose reciprocal is current, so a waiting
        channel is served at most about 73 cycles after its request, against
        the 127 cycles or more before a step change applies. Longest wait
        seen: 72 cycles.
13      The coefficient SRAM is read during a write too. A write never shares
        a cycle with a grid sample's read, so the read data of the write cycle
        is never used, and the stored contents do not change.
15      The drawn fault takes the reset off one bit of channel 2's second
        waiting crossing, its line flag. The entry's valid bit is still reset,
        and the flag is only used with a valid crossing.
92      Without the abort, an overtaken division runs to its end and writes a
        stale reciprocal, and the channel's division is repeated at most about
        90 cycles after the request, before the step applies.
106     A line store's slot pointer keeps its value through a reset. That only
        moves where the circle of L words starts. Each sample is still read
        back exactly L samples later, and the stale words are ones that the
        specification ignores until V reaches L + 5.
======  ==========================================================================

Broader faults on the same lines are caught by the present runs: all of
channel 2's waiting crossings without reset, and every channel adder of the
divider faulted. The divider's margin is adequate but not large: the
registers run waited 72 of the 127 cycles. Most resets in the runs are
followed by a LINE_LEN write, which restarts the stores, so a store's state
kept through a reset is exercised in one round of the reset run only.
