Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below gives the failing case,
its severity, the fix that the specification now carries (or the reason for
none), and the test or run that covers it. Findings S1 to S4 come from a
second review of the plan and were handled in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Beats arrive 4.63 cycles apart on average with a cycle of jitter, so
       two can come 3 cycles apart while a configuration group holds the
       lane. A lane without buffering loses samples and puts the NCO behind.
     - Eight-beat input FIFO, a group whenever it holds a beat and the last
       group has ended, dropped beats counted in OVERFLOW with a sticky bit.
       The interface description gives the longest packet, the packet
       spacing and the first cycle after reset.
     - Bench runs ``workload`` (jittered beats), ``config`` (longest packets
       at the closest spacing), ``overflow``, ``reset``.
   * - R2
     - serious
     - Channel 3's coefficient read of one group falls into the next group's
       cycles, so a coefficient load would meet it on the single port;
       likewise a register write against a write-back and a read response
       against a video beat.
     - A configuration beat travels the pipeline as an empty group and acts in
       its own read, write-back and output slots.
     - Bench run ``config``, every beat checked against the model.
   * - R3
     - serious
     - With the grid point between the two newest samples, the 8-tap window
       is applied between taps 6 and 7, with a noise gain of 2.8.
     - The crossing waits three more samples, so the point lies between
       taps 3 and 4.
     - Bench run ``interp``, interpolation error against the specification's bound.
   * - R4
     - serious
     - The comb output is centred on line n-1 while the notch filtered line
       n, so the picture jumps a line where the adaptive test switches.
     - Output centred on line n-1 in every mode, the notch on line n-1,
       line flags carried with the store words, TVALID low for the first line
       after reset.
     - Bench run ``workload`` (vertical colour edges in NTSC and PAL, with a direct check of the lines used), run ``reset``.
   * - R5
     - serious
     - After a switch from L = 910 to 1135 in mid-line, words 304 to 378 were
       never written and would be combed as line n-2; the same after lock
       loss or a change of the nonstandard flag.
     - Comb count F of grid samples written under lock since the last clear,
       comb only from 2L + 3; notch and NOTCH flag until then.
     - Bench run ``events``.
   * - R6
     - serious
     - A reset of the pass-through would hold its registers for a cycle or two
       after release and lose words, breaking the two-cycle latency.
     - The pass-through registers have no reset and ``fs_clk`` has no reset
       port.
     - Bench run ``reset``: every word checked through a core reset and from
       a random start state.
   * - R7
     - serious
     - Stitching revision B's chains after its own placement would give it a
       different netlist and pattern set.
     - Chains are stitched once on revision A's first global placement, and
       revision B applies the same order.
     - Scan shift simulation on both final netlists (``make scan-sim``),
       which trace the same 16 chains of the same lengths in both.
   * - R8
     - serious
     - SRAM address and data hold at the slow corner (0.85 to 1.03 ns)
       exceeds the registers' clock-to-output, so every SRAM input misses
       hold without about 1,700 delay cells.
     - SRAM clock pins are clocked about 0.4 ns early, the rest repaired
       with delay cells at the macro pins, read data registered at once.
     - Sign-off timing of runs A11 and B8 at both corners: SRAM clocks
       0.35 and 0.39 ns ahead of their registers, hold +0.081 and
       +0.068 ns; record of run A2.
   * - R9
     - minor
     - A step change used at once with a reciprocal that follows later gives
       phase indexes above 63, which wrap.
     - Step and reciprocal change together 32 samples after the request, and
       the index saturates at 63.
     - Bench run ``events`` (step writes at the clamps, loop updates).
   * - R10
     - minor
     - After scan shift, if ``test_mode`` falls without a reset, the lanes
       run on from pattern data.
     - A core reset must follow test mode (interface description, "Reset").
     - Scan shift simulation followed by a reset and a functional run, on
       both final netlists.
   * - R11
     - minor
     - A 191 um row for a 191.34 um macro put the north row outside the die.
     - Rows derived from 191.34 um and the 3.78 um row grid. The frozen die
       is 468 rows (1769.04 um) tall, with the north row from 1577.7 um.
     - Floorplan check in CI.
   * - R12
     - minor
     - The fixed pin rule and revision B's east margin hold only if the die
       stays at least about 2450 um wide.
     - The pin rule is stated against the outline (west of 0.93 W - 100 um),
       and rows are rearranged at freeze if the die is narrower. The frozen
       revision A is 2476.8 um wide, so the rows stand as planned.
     - Floorplan check and the pin comparison of both revisions
       (``make pins``).
   * - S1
     - serious
     - C leaves at 4fsc, but no field tells the chroma demodulator the
       subcarrier quadrant of a sample. Counting from LINE or from reset fails
       once L changes, since 225 samples is 1 mod 4.
     - QUAD carries the quadrant of the output sample itself, corrected for
       the store delay L, and VSW the PAL V-switch state of its line.
     - Bench runs ``workload`` and ``events``, QUAD and VSW checked against
       the model.
   * - S2
     - serious
     - The comb count restarted at loss of lock but counted unlocked lines,
       so a channel still pulling in was combed two lines later.
     - F holds at 0 while lock is low, so only lines written under lock are
       combed.
     - Bench run ``events`` (loss and return of lock).
   * - S3
     - serious
     - The direction of the coefficient phase and the tap order were not
       defined, and the natural readings are mirrored, so a host table could
       place every grid point up to a sample wrong.
     - Tap 0 multiplies the newest sample, and phase p is a grid point p/64
       of an interval before tap 3.
     - Bench run ``interp`` with a table computed from that definition.
   * - S4
     - serious
     - After a write of L, unwritten or stale store words would leave as
       valid video with false line flags.
     - After a write of LINE_LEN the video-valid count V restarts, and TVALID
       stays low until L + 5 new grid samples are written.
     - Bench run ``events`` (LINE_LEN write in mid-line).
