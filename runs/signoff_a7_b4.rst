A7 and B4: whole sign-off of both revisions
===========================================

The sign-off command ran whole on the final layouts of runs A7 and B4, one
after the other, from the files of commit 49122f3. Both passed every check
that applies. The first run of revision A failed only ``record``, because
``runs/signoff.csv`` did not exist yet. It was run again with ``--record``,
as revision B was, and then gave SIGNOFF PASS:

::

    SIGNOFF PASS scr_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    SIGNOFF PASS scr_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_channel_msps=27 synth_cells=41692 die_area_um2=4.4786e+06
      cell_area_um2=1.0655e+06 wire_length_um=3.9469e+06 power_mw=70.974
      setup_slack_ns=0.67698 hold_slack_ns=0.055262

    SIGNOFF FAIL scr_a (not signed off): 29 passed; failed: record
      error run: runs/signoff.csv has no row for scr_a: run once with --record, and commit it
    figures: bench_channel_msps=27 synth_cells=41692 die_area_um2=4.8157e+06
      cell_area_um2=1.0621e+06 wire_length_um=3.8205e+06 power_mw=70.765
      setup_slack_ns=0.80839 hold_slack_ns=0.03559

============================  ==============  ==============
Figure                        Revision A      Revision B
============================  ==============  ==============
Setup slack, func, slow       +0.808 ns       +0.677 ns
Setup slack, shift, slow      +1.506 ns       +2.442 ns
Hold slack, fast              +0.036 ns       +0.055 ns
Clock skew                    0.222 ns        0.269 ns
Port skew                     0.105 ns        0.075 ns
Power on the workload         70.8 mW         71.0 mW
Static drop                   0.09%           0.09%
Utilization                   52.7%           56.8%
Placed cells                  54,212          54,437
DRC markers, router markers   0, 0            0, 0
Mutants caught, all/control   86.7% / 85%     86.7% / 85%
============================  ==============  ==============

What these runs left out or estimated, from their notes:

* The kit's extra DRC rules were not run (``[decks] extra_rules = false``,
  as at a release over 10,000 cells), and density was not checked.
* The check of the final netlist against the RTL left 340 of 33,284 compare
  points, the phase index multiplier's outputs, to 20,000 random cycles. The
  project's own equivalence run (``make equiv``) proves both final netlists
  equal to the RTL in full.
* Static drop is computed with the supplies ideal at the 103 VDD and 96 VSS
  TopMetal1 pin shapes, and power leaves out glitches.
* The SRAMs are black boxes in LVS and DRC, as the kit ships them.
* Mutant survivors of the default draw: the divider's channel arithmetic,
  a coefficient SRAM read enable during writes, a crossing delay register
  and a line-store slot register without reset, the hold path of TDEST
  while TVALID is low, and the divider's abort compare.

The project's own checks ran on the same final layouts:

::

    equiv a   Verdict: EQUIVALENT (exit 0), 20 boxes compared at their pins, 98 s
    equiv b   Verdict: EQUIVALENT (exit 0), 20 boxes compared at their pins, 62 s
    pins      120 west, 201 north, 200 south, 70 east; north and south pins end
              at x = 1294.18 um, limit 2318.00 um; PINS PASS
    tm2 a, b  0 TopMetal2 shapes, 0 TM2.bR violations; TM2 PASS
    scan-sim  chains 0 to 14 of 626 or 627 flip-flops, chain 15 of 400, every
              bit checked at scan_out, then reset and register reads; SCAN SIM
              PASS on both revisions
    xprop     valid, channel, beat and frame-store bus never unknown after
              reset; XPROP PASS
