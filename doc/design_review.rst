Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below gives the failing case,
its severity, the fix that the specification now carries (or the reason for
none), and the test or run that covers it. Findings S1 to S4 come from a
second review of the plan and were handled in the same way. Findings S5 to
S14 come from a review of the changed plan for the clock distribution and
the spare cells, before either was built. Findings T1 to T13 come from a
review of the colour killer of release 1.1 (specification and change plan),
by a reviewer with no part in either, before the change was built. The
colour killer is the one RTL change after the freeze of a4ac742 up to
release 1.1; its reason is the change of the specification (Change history).
Findings U1 to U11 come from a review of the release 2.0 power plan and the
changed specification, by a reviewer with no part in either, before the
layouts were built. Findings V1 to V8 come from a review of the release
3.0 timing plan (150 MHz) and the changed specification, by a reviewer
with no part in either, after the release 2.0 layouts had been timed at
6.666 ns and before the release 3.0 layouts were signed off. Findings W1
to W7 come from a review of revision C's plan and the changed
specification, by a reviewer with no part in either, before revision C's
layouts were signed off. Findings X1 to X11 come from a review of the
release 4.1 plan (revision C's clock-tree step in revisions A and B) and
the changed specification, by a reviewer with no part in either, after
the first layouts with the step had been built and before any was signed
off.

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
   * - S5
     - serious
     - The centre and lane buffers stood at x = 1150, not at the middle of
       revision A, so its east half-band legs were 33% longer, and a tap
       early by 20 ps would take a whole buffer (at least 74 ps) and end
       late. The balance held at the slow corner only.
     - Centre and lane buffers stand at x = W/2 in both revisions. A delay
       buffer is added only while a tap is more than half a buffer early,
       the buffer next to the tap is then sized down where that is nearer,
       and the balance runs again on the global routes and on the extracted
       routes.
     - Runs A14 and A16/B11 (tap means within 0.05 ns); fast-corner hold at
       sign-off.
   * - S6
     - serious
     - Taps at the eighths of a band and nearest-tap assignment put
       registers south of a coefficient macro on a tap north of it, about
       1,340 um of clock wire away.
     - Each lane has one tap for each strip west of the coefficient macros,
       found by query from the macro boxes, and three for the sinks east of
       them.
     - Run A14 (no west-strip tap spread over 0.09 ns).
   * - S7
     - serious
     - Moving 240 gate clock pins up a full tree breaks the fanout limit of
       8 and leaves no room for the SRAM lead; SRAM pins had no tap.
     - No gate is moved. The tree builder balances each tap's gated trees,
       with a clock defined at the tap. SRAM pins join their nearest tap and
       then take the lead within it. A net over 8 loads gets its driver
       cloned.
     - Sign-off electrical group (fanout); SRAM lead in the clock report.
   * - S8
     - serious
     - Spare flip-flops have SCD, so the stitch would chain them with SCE
       tied low and break shift, or the chain count would fail.
     - Spares are named ``spare_`` and placed after the stitch; the stitch,
       revision B's order check, the floorplan check and the scan simulation
       leave that prefix out, and the floorplan check fails a chained spare.
     - ``make check-spares-bad``, ``make scan-sim`` on both revisions.
   * - S9
     - serious
     - dont_touch on a spare flip-flop stops the tree builder.
     - dont_touch on the spare gates and tie cells only; every spare is
       FIRM, and a check after each stage compares the spares with their
       list.
     - Spare check in every stage log (744 of 744 unchanged).
   * - S10
     - serious
     - Cluster rows derived from the band bounds fall on the coefficient
       macros.
     - Cluster rows stand in the two widest strips clear of the macro halos,
       found by query.
     - Spare check (no spare in a macro halo).
   * - S11
     - minor
     - Skew over all registers at the slow corner does not show hold
       between taps at the fast corner.
     - The target stays as planned; fast-corner hold and insertion delay are
       reported per revision.
     - Whole sign-off runs (hold slack at the fast corner); clock report.
   * - S12
     - minor
     - The mix lacked an XOR and a complex gate, no spare flip-flop was on
       ``fs_clk``, and the tie cells make the set larger than 1%.
     - Two ``xor2`` and two ``a21oi`` in each cluster, one ``fs_clk`` flip-flop
       in each spine cluster; the count with tie cells (744, 1.35%) is
       stated.
     - Spare report of the final layouts.
   * - S13
     - minor
     - The root wire runs about 1,100 um over the line stores with no place
       for a repeater.
     - Left as is. It is routed on Metal4 and Metal5; sign-off's clock slew
       is 60 to 70 ps.
     - Clocks group of the whole sign-off runs.
   * - S14
     - minor
     - No run was planned to show the spares pass equivalence and the
       structure check, and the integration notes lacked the new insertion
       delays and cluster positions.
     - The equivalence proof and sign-off's structure, equiv and rtl groups
       run on the layouts with spares; the integration notes give both.
     - Runs A12 and B9; whole sign-off runs.
   * - T1
     - serious
     - The plan changed rtl/ and the synthesis script in place, with a
       parameter to rebuild release 1.0, while the frozen design's RTL
       and scripts must stay as they are so that make rebuilds its
       database.
     - rtl/, tb/ and the synthesis script are back at their release 1.0
       content. The change is the patch eco/colour_killer.patch, which
       make applies to a copy (build/release_1_1) for synthesis, bench
       and proofs.
     - ``git diff 930086b -- rtl tb tools/synth.tcl`` is empty; the committed
       checksums of the release 1.0 netlist and DEF files hold on every
       rebuild.
   * - T2
     - serious
     - Release 1.0's sign-off configurations would have judged the 1.0 layouts
       against the 1.1 RTL and netlist.
     - Release 1.1 has its own configurations (scr_a_1_1, scr_b_1_1) with the
       same limits, its own design file and ``[frozen]`` table; the
       release 1.0 ones are unchanged.
     - Whole sign-off runs A18 and B13 of scr_a_1_1 and scr_b_1_1.
   * - T3
     - serious
     - The difference proof named ``u_lane*.u_output.m_tdata[21:11]``, but lane
       1's registers are
       ``g_lane1.u_lane1.u_output.m_tdata[11]$_DFF_P_``, so its C
       registers would not have been cut.
     - The cut matches both lanes' names and stops unless it finds exactly 22
       registers.
     - ``make equiv-1.0`` (22 cut registers, EQUIVALENT on A18 and B13) and
       ``make equiv-1.0-bad`` (fails at both lanes' ``m_tdata[10]``).
   * - T4
     - serious
     - Holding the untouched nets as special nets was untried, Metal1 access
       and Via4 were unstated, and a touched net with Metal5 wire would
       change a frozen layer.
     - Tried on revision A before the stage was built: without the hold two
       untouched nets moved, with it none. Metal1 stays open for pin
       access; Via4, TopVia1 and TopVia2 are frozen; the GDS layer
       comparison fails on a frozen layer.
     - The stage's DEF comparison, sign-off's frozen group and ``make gds-
       layers`` / ``gds-layers-bad``.
   * - T5
     - moderate
     - Tie nets are dont_touch too, and the flow's spare comparison and the
       hand-off count would stop on used spares.
     - The stage clears and restores dont_touch on the nets it edits, writes
       the spare list as the change leaves it for the spare check, and
       the floorplan check takes the list of used spares.
     - Spare check of the stage; ``make check-floorplan`` on the 1.1 layouts;
       hand-off check.
   * - T6
     - moderate
     - The greedy choice could split an INV2 and NOR2 pair across clusters and
       waste cells; bits 20 and 21 share one D net.
     - A pair comes from one cluster, registers on one D net share one gate,
       and functions are taken in the change list's order, so the choice
       repeats. The used spares of each revision are recorded.
     - Used-spare lists in the release 1.1 record.
   * - T7
     - moderate
     - Existing nets that gain 150 to 250 um of wire are outside the buffer
       rule, and the plan gave no timing budget.
     - The release 1.0 slack of every touched register is recorded (1.6 to 2.0
       ns setup at the C registers) and compared with release 1.1; sign-
       off's slack and electrical groups judge every mode and corner.
     - Slack tables of the stage; whole sign-off runs.
   * - T8
     - moderate
     - No plan for antennas; a diode would be a new cell.
     - The router mends antenna faults on the touched nets by their layers; the
       stage stops on any new cell, and sign-off's antenna group judges
       the result.
     - Stage cell check; antenna group of the sign-off runs.
   * - T9
     - moderate
     - The kill follows the line's LOCK flag, which lock sets only after 16 bad
       bursts, so lines around a change of lock keep their C; the
       specification did not say so.
     - The specification states that the killer acts on the beat's own LOCK and
       has no delay of its own, and that lines around a change of lock
       may keep their C.
     - Bench run ``monochrome``: every beat against the model, with the first
       killed and kept lines counted.
   * - T10
     - moderate
     - A mutant that drops the bit 31 term from the kill is seen only on a read
       response with bit 24 low and bits 15 to 11 set, which few reset
       values give.
     - The bench reads such halves with lock low, so that the response must
       pass unchanged.
     - Sign-off's mutants group on the patched RTL.
   * - T11
     - minor
     - A difference proof with scan_en and test_mode held would miss a spare
       wired into a scan pin.
     - The difference proof leaves scan ports and modes free, since both
       netlists carry the same chains.
     - ``make equiv-1.0``.
   * - T12
     - minor
     - ``tdata`` between beats was unspecified, and the killer changes it on
       idle cycles.
     - The interface description states that ``tdata`` between beats is not
       part of the interface; the bench compares beats only.
     - Bench runs.
   * - T13
     - minor
     - The frozen figures had no expected values.
     - Expected: no cell added, removed, resized or moved, and nets rerouted
       equal to the stage's touched nets.
     - Frozen group of the whole sign-off runs against the stage's touched-net
       list.
   * - U1
     - serious
     - The clock tree was last changed for skew at a cost of 3 mW of clock
       power (17.9 to 20.8 mW in A), while the gating measures leave about
       1.2 mW of margin over the 7.4 mW needed, so tree work could use the
       margin up.
     - The tree changes are measured apart: revision A is built with the
       release 1.1 RTL and only the tree changes, and its power is taken by
       sign-off before the RTL measures are judged. Downsizing logic with
       slack stays in reserve.
     - Run A19 (tree changes alone) and runs A20 and B14 (release 2.0), each
       with sign-off power and the breakdown.
   * - U2
     - moderate
     - Savings were figured at 5.4 uW a register, where the wide banks draw
       4.3 to 4.6 uW; the gates open on 49 to 54% of clocks, not 46%; the
       smaller banks back about 1 mW, not 1 to 2; the leaf figures were not
       in the breakdown; new enable registers and gate copies were left out.
     - The measures table gives savings from the breakdown's own bank
       figures, with the new registers and gates as costs, and the run
       records give the measured figures by unit and kind.
     - Breakdown of the release 2.0 sign-off power against release 1.1's,
       in the run records.
   * - U3
     - serious
     - Skew has three causes (long gated trees, tap means apart on
       sign-off's extraction, the spare flip-flops at the east edge); gate
       copies address the first only, and the new product gate drives 176
       registers a lane.
     - Gate copies by tap group, a bound on the skew within each tap's
       tree, the tap balance on the extracted routes as before, and the
       spare flip-flops reported apart; the figures reached are recorded
       with each attempt.
     - Clock report with sign-off's parasitics at the slow corner, both
       revisions.
   * - U4
     - moderate
     - Leaving the spare flip-flops out of the register spread could report
       0.15 ns with an unchanged tree, while a later metal fix would use a
       spare at the spread's edge.
     - The clock report gives the spares a line of their own with how many
       lie outside the registers' range and by how much, and the
       specification says so.
     - Clock report, both revisions.
   * - U5
     - moderate
     - The read-data gate sits on the capture side of each SRAM's read
       path, so the lead that the SRAM clock pin is hung for changes, and
       one line store of B11 already led by only 0.09 ns.
     - The SRAM clock pin is hung for the arrival at its read-data
       registers behind their gate; the lead must end between 0.30 and
       0.50 ns, which the clock report checks for every SRAM.
     - Clock report's SRAM lines and sign-off's setup slack of the read
       paths, both revisions.
   * - U6
     - serious
     - A gate on TDATA of the east ports has an enable that the locked
       testbench cannot see (TDATA between beats is free), so its mutant
       would survive; the read-data gates give mutants that only the
       macros' behaviour makes harmless.
     - The TDATA gate is left out (it saved 0.18 mW). The mutant draw is
       run on the release 2.0 RTL before the layouts; its survivors are
       listed.
     - Sign-off's mutants on the release 2.0 RTL: at least 85% over all
       logic and 70% in control logic.
   * - U7
     - moderate
     - Putting ``sg13g2_buf_4`` in the tree builder's list could make it a
       root or a level above the leaves, slowing the trees and the
       ``fs_clk`` ports.
     - The builder sizes each cell by its load; the run record counts the
       tree's cells by kind and level, and the ``fs_clk`` port slack and
       skew are judged by sign-off.
     - Run A19's tree (buffers by kind), sign-off's slack and clocks groups.
   * - U8
     - minor
     - 90% of B13's 74.879 mW is 67.391 mW, so a figure of 67.395 mW would
       pass the 67.4 mW goal while being less than 10% below release 1.1.
     - The project holds revision B to 67.39 mW in its own reading of the
       power figure; the goal in the limits stays as locked.
     - Sign-off's power figure of revision B, compared in the run record.
   * - U9
     - minor
     - The breakdown's logic count (29,984 and 6,700) did not add up to
       its 38,146 cells, and the still banks included ``sync_run_q``,
       clocked at a fifth of the rate.
     - Counts corrected; the breakdown script keeps only banks clocked on
       every edge (1,583 registers in 163 banks, 7.3 mW).
     - The specification's tables against the script's output.
   * - U10
     - minor
     - The specification still gave release 1.0's cell and register counts,
       said gates sit only on channel and configuration banks, called rtl/
       frozen, had no release 2.0 row, and said no gate stands between an
       SRAM pin and its register.
     - Structure, Memories, Clocks, resets and modes, RTL freeze and Change
       history are updated for release 2.0.
     - Reading of the changed sections.
   * - U11
     - minor
     - Gate copies are new cells with no RTL counterpart, extending their
       enable and ``scan_en`` nets into other tap groups after placement.
     - The equivalence proofs run on the final netlist with the copies in;
       the gating checks and fanout limits are judged by sign-off.
     - make equiv on both revisions, sign-off's equiv, rtl, slack and
       electrical groups.
   * - V1
     - serious
     - The lead window's lower bound of 0.95 ns came from release 2.0,
       where each SRAM hung on its registers' tap. On the macro trunk the
       SRAM and its registers share only the root, so the derate on the
       unshared clock paths grows by about 0.09 ns and a read at 0.95 ns
       could miss.
     - The bound is 1.00 ns, derived from release 3.0 layouts with the
       macro trunk (read slack = lead - 0.84 to 0.94 ns), the aim 1.10 ns.
       Sign-off's setup check judges the read paths themselves.
     - Runs A29, B29 (SRAM table in the release 3.0 record), the clock
       report on the final layouts, sign-off's slack group.
   * - V2
     - moderate
     - The upper bound of 1.35 ns rested on "about 2.0 ns" of input slack
       at zero lead and on a negative input setup. A27's worst coefficient
       SRAM input had 1.48 ns, and the macro's enable setup is positive
       (0.97 ns), so 1.35 ns would leave about 0.04 ns there.
     - The bound is 1.30 ns and the text gives both figures and the enable
       setup. The SRAM input class is reported with its worst slack.
     - make timing-paths on the final layouts (class "SRAM input"),
       sign-off's slack group.
   * - V3
     - moderate
     - The ECO stage moves taps by whole buffers after the SRAM chains are
       set, so a lead can drift out of the window, as two release 2.0
       leads did.
     - No change of the ECO stage: its tap moves are logged, and the final
       clock report measures every lead against the window with sign-off's
       parasitics.
     - Clock report of each final layout (SRAM leads line); the ECO log's
       tap lines.
   * - V4
     - moderate
     - The clock report still checked the 0.30 to 0.50 ns window, and
       ``make signoff`` only reports its misses, so a lead or skew miss
       never fails a build. No measure was planned for the 0.15 ns skew.
     - The report checks 1.00 to 1.30 ns and an ``fs_clk`` skew of
       0.04 ns. Its misses stay reported, not failed, in ``make signoff``,
       and the README lists each miss with its figure. The skew measures
       and their runs are in the release 3.0 record.
     - make clock-report on both final layouts; the release 3.0 record.
   * - V5
     - serious
     - The bench's sample rate is fixed in cycles, so power scales with
       the clock: A27's 58.68 mW times 1.2 is 70.42 mW against 70.4 mW,
       before the macro trunk, the chains and the faster mapping add to
       it.
     - Power is measured on every candidate layout with the workload at
       6.666 ns. Measures ready if it misses: downsizing logic with slack,
       and fewer clock buffers where the skew allows.
     - Sign-off's power group on each candidate and at the release.
   * - V6
     - moderate
     - "No RTL change" was stated before a layout at 6.666 ns existed,
       while the burst PLL's reciprocal product (37 levels, -0.632 ns)
       and lock compare failed on the release 2.0 layouts.
     - The RTL was resynthesized at 6.666 ns and laid out before any RTL
       change was decided. Every logic class passed sign-off in both
       revisions, so no pipeline register was added.
     - Runs A29 to A32, B29 to B32 and their class tables.
   * - V7
     - moderate
     - The registers' trunk delay raises the ``core_clk`` insertion delay
       by about 0.4 ns at the slow corner, which a chip balanced to
       release 2.0's figures would not see, and the interface description
       still named 125 MHz.
     - The integration notes give the new insertion delays and say that
       the hand-off views serve a chip at 125 or 150 MHz. The interface
       description names 150 MHz.
     - make handoff and the comparison with release 2.0's views.
   * - V8
     - moderate
     - SRAM input hold at the fast corner was argued from slow-corner
       figures. A lead of 1.0 ns at slow is about 0.45 ns at fast, and the
       macro's fast input hold reaches 0.64 ns.
     - The fast corner's leads and SRAM input hold slack are reported, and
       hold repair pads the SRAM inputs that need it.
     - Clock report (fast corner), make timing-paths PATHS_CORNER=fast,
       sign-off's hold checks in both modes.
   * - W1
     - serious
     - Channels 1 and 3 stand side by side with no gap (x = 1307.84 to
       1724.48 um and 1724.48 to 2141.12 um), while channels 2 and 0 keep
       revision A's 20 um. The 1024x32 carries NWell and 528 Metal3 lines
       out to its west and east edges, each line running from the edge
       into the array, so the abutted pair joins Metal3 of two macros and
       leaves no room for the halo. The kit's DRC deck and LVS on the
       merged GDS would flag it in both line-store rows.
     - Channel 3 moved 20 um east (x = 1744.48 um), so every two line
       stores stand 20 um apart. The spine, the pins and the banks stay
       where the plan put them, and the output logic east of the macros
       keeps 283.52 um. The floorplan check now holds every two macros a
       halo apart (only the back-to-back centre rows of revisions A and B
       stand the centre gap apart).
     - ``make check-floorplan``: ``macros/apart`` failed on the placement
       of the abutted floorplan (2 pairs 0.00 um apart) and passes on
       every later one. Sign-off's DRC and LVS and the kit's whole deck on
       revision C's GDS.
   * - W2
     - serious
     - The plan's own estimate for revision C is about 70.9 mW against the
       limit of 70.4 mW, for the RTL as committed, which loads
       ``sram_address_q``, ``sram_second_q`` and ``sram_buffer_q`` on
       every edge. The clock gate that would bring it to about 70.0 mW is
       described but not adopted. The 0.4 mW then left is less than the
       spread of such an estimate and carries nothing for the skew work
       of W5.
     - The command address, ``sram_second_q`` and ``sram_buffer_q`` load
       through a clock gate that a command opens. The first layout
       measured 72.2 mW on sign-off's power group. The read tracking,
       ``word_done_q`` and the buffer-valid flags still load on every
       edge. The clock tree's sizing towards one arrival (W5) took most
       of the rest, since it moves early leaves to smaller buffers.
     - Sign-off's power group on every revision C layout (runs C1 to C8 in
       the run record of revision C's clock and power).
   * - W3
     - moderate
     - Only a read is followed by an idle edge. The schedule's own table
       puts two writes on consecutive edges (t + 10 and t + 11) when
       L mod 3 = 1, and a one-sample word at t + 5 puts its first read at
       t + 7, right after the write at t + 6. Release 3.0 never accessed a
       macro on consecutive edges. The 1024x32's read access is 7.14 to
       7.55 ns at the slow corner, longer than the period, and the kit's
       Liberty gives no minimum period, so no timing check sees an access
       one period after a write.
     - No command in the cycle after any access. The plan's worst case
       now has the two writes at t + 10 and t + 12, and a command already
       in the command registers delays a fetch's reads by one edge at
       most, as a read did before. ``no_access_after_write`` checks it
       beside ``no_access_after_read``.
     - Both assertions in every bench run of revision C; ``make
       store-assertions-bad`` shows each stopping the bench on a copy that
       issues a command right after an access.
   * - W4
     - moderate
     - The multicycle path also rests on the read-data banks never loading
       at the first edge after a read, and nothing checks it. The function
       constraints give every path from the macro two cycles, and the
       kit's model shows the new word on ``A_DOUT`` at the read edge. A
       wrapper that loads its banks from ``read_stage_q[1]`` therefore
       passes every bench run, the assertions and sign-off's timing, while
       the macro delivers the word up to 7.55 ns after the read edge and
       the bank samples it 6.666 ns after that edge.
     - ``bank_load_after_two_edges`` asserts that a bank loads only when
       a read of its line came two edges before. A strict model of the
       macro (``tests/store_schedule/strict_1024x32.sv``) shows the word
       inverted until the edge after the read and drops an access one edge
       after another; the line stores' own mutant draw uses it, while
       sign-off's bench and gate-level runs of revision C keep the kit's
       model.
     - Every bench run of revision C; ``make store-assertions-bad`` with the
       first bank loaded one edge after its read, which must fail; the
       mutant draw of ``signoff/scr_c_store.toml``, which catches a command
       issued right after an access only through the strict model.
   * - W5
     - moderate
     - The plan keeps the ``core_clk`` skew target of 0.15 ns but leaves
       the method to the first layout that uses it. Release 3.0's
       procedure (levels balanced by count within a tap, tap means trimmed
       in whole ``sg13g2_buf_8`` steps of about 0.1 ns) gave 0.197 ns in
       A34 and 0.189 ns in B34, and revision C adds 120 free-running sinks
       and 24 gates to the same taps. The method is not in the plan, and
       its power is not in the estimate.
     - The specification gives the method (Clock distribution of revision
       C): after the tap balance, the tree buffers are sized towards a
       common aim at a high percentile of the register arrivals, early
       subtrees still more than a pad's delay away get a small buffer in
       front of their root, and the ECO stage repeats both on the extracted
       routes. Its cells are in the measured power.
     - ``make clock-report`` on revision C's final layout with sign-off's
       parasitics, and sign-off's power group.
   * - W6
     - minor
     - The lower side of the 1024x32's lead window (0.70 ns) leaves exactly
       0.00 ns of fast-corner address hold for a command register beside
       the pins. The lead is measured against the read-data registers,
       which sit behind the wrapper's clock gates, while both sides of the
       window come from the free-running command registers. With 0.15 ns
       of skew between the two, a lead of 0.75 ns inside the window leaves
       0.15 + 0.40 x 0.60 - 0.38 - 0.05 = -0.04 ns. Clock distribution also
       still requires every SRAM's lead between 1.00 and 1.30 ns.
     - The lower side of the 1024x32's window is raised to 0.85 ns, which
       covers a skew of 0.15 ns between the command registers and the
       read-data registers. The window of 1.00 to 1.30 ns applies to the
       512x32 and 64x64 macros. The lead is still measured on the
       read-data registers, as for the other macros.
     - ``make clock-report`` with each macro's window, and sign-off's hold
       checks of the SRAM inputs at the fast corner in both modes.
   * - W7
     - minor
     - The plan says that every port's latency is release 3.0's and refers
       to the interface description, which calls the lane latency fixed
       but gives no figure. The locked testbench learns each beat kind's
       latency from its first beat and checks only that it stays fixed,
       so a revision C with another latency would pass.
     - The line-store bench checks every video beat's and read response's
       latency against the figures that the same bench measures on
       release 3.0's RTL (12 + k cycles for channel k, 12 cycles for a
       read response, from the group that carries the input).
     - Every run of revision C's line-store bench (``make store-bench``).
   * - X1
     - major
     - The ECO stage sizes and pads the register tree after the SRAM chains
       were set on the global routes, and never sets them again. One pad
       moves a subtree of read-data registers by 0.09 to 0.17 ns, so a lead
       of 1.20 to 1.27 ns (the choice left to some line stores of lane 1)
       passes 1.30 ns. The plan bounded the move by the pad threshold of
       0.03 ns, which is only the least gap that gets a pad.
     - The ECO stage sets the chains again after its tree step, on its
       own extraction, once in each of its two passes and in the last only
       where a lead lies outside its window, and routes again the trunk
       nets that a shorter chain changes. The plan's sentence is corrected.
     - The ECO logs of every layout (lead of each SRAM), the clock report's
       SRAM lines on sign-off's parasitics in CI and at the release, and
       sign-off's setup of the SRAM read paths.
   * - X2
     - moderate
     - The leads after the step were given as one range of aim moves
       (0.03 to 0.06 ns), where A's first layout showed 0.01 to 0.11 ns.
       Every size of the chain's last buffer below ``buf_8`` is slower at
       an SRAM pin (``buf_4`` 0.162 against 0.132 ns), so the sizing can
       only lower a lead, and the flow prints the leads without judging
       them.
     - The plan gives the measured moves and states that the sizing only
       lowers a lead. The leads are judged on sign-off's parasitics by the
       clock report, which fails a lead outside its window. The run records
       give each SRAM's lead; the read slack itself is sign-off's setup
       check, which times the earliest register.
     - The clock report of every CI and release run, and the SRAM read
       classes of ``make timing-paths``.
   * - X3
     - major
     - The agreement of 0.01 ns had no cause, method or report. The ECO
       stage extracted once at nominal RC for both corners, with the
       database's 2-ohm via cuts, so on C8 the slow mean insertion delay
       read 0.108 ns early. The new cells of the ECO stage are timed on
       estimates until the next extraction.
     - The causes and their figures are in the plan. The ECO stage extracts
       each corner as sign-off does (LEF cut resistance, capacitance x1.12
       and x0.88, OpenRCX in a session of its own) and runs twice, so that
       the second pass times the first pass's cells on extracted routes.
       ``make correlate`` compares the clock trees on the ECO stage's last
       extraction with sign-off's and fails beyond 0.01 ns.
     - ``make correlate`` for A, B and C in CI, ``make correlate-bad``
       (the fast file at the slow corner must fail), and its failure on the
       old extraction (slow mean -0.108 ns) in the run record.
   * - X4
     - major
     - The chain rounds and the new settings are inputs of revision C's
       clock-tree and global-route stages, so C's layout changes, and the
       single window of 1.00 to 1.30 ns would have judged C's 1024x32
       against the wrong limits (C8's leads reach 1.49 ns).
     - Each macro is judged against its own window in the flow, as in the
       clock report. Revision C is laid out again and signed off with
       ``--record``, with its skew, ``fs_clk`` and lead targets judged.
     - C's whole sign-off with ``--record``, its clock report and
       ``make correlate``, and the release run.
   * - X5
     - major
     - A sizing step judges each buffer at one register below it and never
       the spread of the clock. In B's first layout one sizing step spread
       ``fs_clk`` from 0.021 to 0.050 ns at global route, and A's first
       layout reached 0.067 ns at sign-off (target 0.04 ns). The spare
       flip-flops counted in the step but not in the report.
     - A sizing or padding step that widens the spread of the clock's
       registers is taken back, first the changes above the registers that
       it moved out of range, then whole. The spare flip-flops are left out
       of the aim and the spread, and the clock report gives their spread
       apart.
     - The clock report's ``fs_clk`` line for A, B and C, and the tree
       step's lines in the global-route and ECO logs.
   * - X6
     - moderate
     - ``make signoff`` left the targets of A and B at 'report', CI ran no
       clock report, and a report without sign-off's parasitics extracted
       at nominal RC and judged on that.
     - ``make signoff`` and CI judge the clock targets of all three
       revisions, CI on its layout groups' parasitics. A judging report
       fails without sign-off's parasitics newer than the layout.
     - ``make clock-report-bad``, which must fail without them, and the CI
       and release logs.
   * - X7
     - moderate
     - Later, padded arrivals change hold at the fast corner (scan links,
       SRAM inputs, port budgets from the registers' mean), and the ECO
       stage repaired hold on the nominal extraction.
     - The ECO stage's hold repair sees the fast corner at minimum RC, as
       sign-off does. The run records count hold buffers against A34 and
       B34 and give hold by corner and mode.
     - Sign-off's slack group at both corners in both modes, and the
       before-and-after tables.
   * - X8
     - moderate
     - Nothing showed that the new layouts keep release 3.0's netlist,
       placement of the logic, macros, pins, grid and spares.
     - The placement stage does not run again (its stamp holds the sums of
       its inputs, which are unchanged), and sign-off's equiv compares the
       final netlist with release 3.0's synthesized netlist. The run record
       counts the cells that the clock steps and the repairs added or
       resized, by kind.
     - Sign-off's equiv, macros, grid and placement groups, the pins check
       against release 1.1 in CI, and the before-and-after tables.
   * - X9
     - minor
     - The power estimate covered 16.4 of A34's 17.8 mW of clock network and
       gave B no parts, with margins of about the size of revision C's
       estimate error.
     - The measured power by part replaces the estimate in the run record,
       against A34 and B34.
     - Sign-off's power group with ``flow/scripts/power_breakdown.py``.
   * - X10
     - moderate
     - The plan left out the hand-off views, whose insertion delays change,
       and the per-corner parasitics that the release asks for.
     - The views are written again from the new layouts, their corner files
       from the per-corner extraction, and the integration notes give the
       new insertion delays at each corner.
     - ``make handoff handoff-bad`` for A, B and C.
   * - X11
     - minor
     - The plan counted 16 SRAMs on the macro trunk's side buffers where
       there are 20, showed no chain step in the ECO stage, and did not
       schedule the kit's whole DRC deck on the new GDS.
     - The count and the stage table are corrected, and the kit's deck runs
       on the new A and B files.
     - The kit DRC record of the new layouts.
