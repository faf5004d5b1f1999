Sandstone-SCR specification
===========================

Sandstone-SCR is the subcarrier resampler and comb filter of an NTSC/PAL
decoder. It takes composite video from eight ADC channels at 27 MS/s, locks a
subcarrier NCO to each channel's colour burst, resamples each channel onto its
own 4fsc grid (14.318 MS/s in NTSC, 17.734 MS/s in PAL) and separates luma
from chroma with an adaptive line comb. It also carries the 200-signal
frame-store bus between its north and south neighbours through exactly two
register stages each way. It is one flat level in IHP SG13G2 at 150 MHz
(release 3.0; 125 MHz up to release 2.0), built
in two revisions that differ only in the position of the east edge. Release
4.0 adds revision C, which keeps each channel's line stores in one larger
SRAM on a smaller die (Revision C).

Ports, beat formats and registers are in the interface description. This page
gives the structure, the algorithm to the bit, the memories, the clocks and
modes, and the floorplan with its derived sizes.

Structure
---------

The top module ``scr_top`` has the parameter ``LANES`` (1 or 2; 2 is built).
Each lane serves four channels and is a time-division multiplexed datapath that
processes one channel sample a cycle, so a channel's turn recurs every four
cycles.

=====================  ==========================  ===============================================
Module                 Instances                   Function
=====================  ==========================  ===============================================
``scr_lane``           ``u_lane0``, ``u_lane1``    One lane, four channels
``scr_lane_input``     one a lane                  Input register, eight-beat FIFO, group
                                                   scheduler, configuration decoder
``scr_regs``           one a lane                  Control and status registers
``scr_sync``           one a lane                  Sync detection, line and field timing, burst
                                                   gate
``scr_burst_pll``      one a lane                  NCO, burst demodulator, PI loop, step
                                                   reciprocal
``scr_interp``         one a lane                  8-tap, 64-phase interpolator and its
                                                   coefficient table
``scr_sch_monitor``    one a lane                  SCH phase, line length on the grid,
                                                   nonstandard flag
``scr_line_store``     four a lane                 The two line stores of one channel
``scr_comb``           one a lane                  Adaptive comb and notch
``scr_lane_output``    one a lane                  East stream formatter, read responses
``scr_fsb_pipe``       ``u_fsb``                   Frame-store bus pass-through
``scr_sram_512x32``    16 (revisions A and B)      Line-store SRAM wrapper
``scr_sram_1024x32``   8 (revision C)              Line-store SRAM wrapper with a two-cycle
                                                   read
``scr_sram_64x64``     4                           Coefficient SRAM wrapper
``scr_clock_gate``     per register bank           Clock gate, test enable from ``scan_en``
``scr_reset_sync``     1                           ``core_rst_n`` synchronizers with test bypass:
                                                   asynchronous assertion for the logic, assertion at
                                                   an edge for the coefficient SRAM controls
=====================  ==========================  ===============================================

Per-channel state sits in banks of four entries, read in the channel's turn
and written back before its next turn. The multipliers, the interpolator, the
comb and the SRAM ports are shared by the four channels of a lane.

Synthesized at ``LANES`` = 2, the largest value, the design of release 2.0
has 40,013 cells and 9,826 flip-flops (9,426 on ``core_clk`` and 400 on
``fs_clk``) and 296 clock gates. Release 1.0 had 41,692 cells and 9,802
flip-flops. The first
estimate of about 95,000 cells assumed a datapath for each channel. Because
four channels share one pipeline per lane, the planned size is the measured
one, and nothing is added to reach the estimate.

Data flow
---------

A sample group gives each channel one turn. In its turn a channel passes
through these stages, which the next section defines exactly:

1. ``scr_sync`` updates the line counter, the field and the burst window.
2. ``scr_burst_pll`` adds the step to the NCO phase, demodulates the burst,
   and once a line, at the end of the burst, runs the PI loop and the lock
   detector.
3. A grid point lies in the input interval when the phase crosses a multiple
   of 2^30. The remainder times the step reciprocal gives its phase index.
4. The crossing waits three more input samples, so that the grid point lies
   between taps 3 and 4 of the eight-sample window, and ``scr_interp`` then
   forms the grid sample.
5. ``scr_sch_monitor`` measures the line on the grid, the line stores delay
   the grid samples by one and two lines, and ``scr_comb`` forms Y and C for
   line n-1, from the comb or from the notch.
6. ``scr_lane_output`` sends Y, C and the flags east, tagged with the channel.

The phase accumulate, the crossing decision and the phase select form the only
recurrence that must close within a channel's four cycles. Every other stage
is feed-forward and is pipelined for 150 MHz.

A configuration beat becomes an empty group that travels down the same
pipeline. A coefficient write reaches the coefficient SRAM in the group's read
slot, a register write reaches its bank in the write-back slot, and a read
response leaves in the output slot. Configuration therefore never meets a read,
a write-back or a video beat on one memory, register or stream.

Channel algorithm
-----------------

This section is the reference for the model and the RTL. Widths are in bits.
``>>>`` is an arithmetic shift right (rounding towards minus infinity),
``sat_n`` clamps a signed value to n bits, ``min`` and ``max`` act on integers.
Each step below acts on the state left by the step before it.

State of one channel
~~~~~~~~~~~~~~~~~~~~

==================  =====  ======================================  =========
Name                Width  Meaning                                 Reset
==================  =====  ======================================  =========
``h_count``         11     input samples since the line start      0
``prev_below``      1      previous sample was below sync level    0
``sync_run``        9      consecutive samples below sync level    0
``lines_since_v``   4      line starts since the last field flip   0
``field``           1      field                                   0
``phase``           32     NCO phase                               0
``acc_i, acc_q``    26     burst products, signed                  0
``good_run``        5      consecutive good bursts                 0
``bad_run``         5      consecutive bad bursts                  0
``lock``            1      burst lock                              0
``vsw``             1      PAL V-switch state                      0
``integ``           32     loop integrator, signed                 0
``step_cur``        32     step in use                             STEP reset
``recip_cur``       17     ``floor(2^44 / step_cur)``              30895
``step_pend``       32     requested step                          STEP reset
``apply_count``     6      samples until the request applies       0
``sch``             8      SCH phase                               0
``x_hist[0..7]``    10     last eight samples, 0 the newest        0
``delay[1..3]``     10     waiting crossings: valid, index,        0
                           quadrant, line flag
``ls_pend``         1      line start not yet given to a grid      0
                           sample
==================  =====  ======================================  =========

The grid side adds ``grid_count`` (11, reset 0), ``mismatch_run`` (3),
``match_run`` (4), ``nonstd`` (1), ``measure`` (11), ``sch_last`` (8), the
last three SCH steps ``sch_d[1..3]`` (8 each, signed), the
store pointer ``ptr``
(11), the counts ``V`` (11) and ``F`` (12), the flag queue, the last five line
n-1 samples, and the output flags, all reset to 0.

Sine table
~~~~~~~~~~

``SIN64[k]`` for k = 0 to 63 is ``Q[k]`` for k < 16, ``Q[31-k]`` for k < 32,
``-Q[k-32]`` for k < 48 and ``-Q[63-k]`` otherwise, with the quarter table
``Q`` = 6, 19, 31, 43, 54, 65, 76, 85, 94, 102, 109, 115, 120, 123, 126, 127
(``round(127 sin(2 pi (k + 0.5) / 64))``). The cosine is
``SIN64[(k + 16) mod 64]``.

Input sample
~~~~~~~~~~~~

For each sample x (10 bits, unsigned) of the channel, in order:

1. Sync. ``below = x < SYNC_LEVEL``. A line start ``ls`` is
   ``below and not prev_below and h_count >= 1200``. On a line start
   ``h_count = 0`` and ``lines_since_v = min(lines_since_v + 1, 15)``,
   otherwise ``h_count = min(h_count + 1, 2047)``. Then
   ``sync_run = below ? min(sync_run + 1, 511) : 0``. If ``below``,
   ``sync_run == 256`` and ``lines_since_v >= 8``, the field flips and
   ``lines_since_v = 0``. Finally ``prev_below = below``.
2. Burst window. ``gate = BSTART <= h_count < BSTART + BLEN`` and
   ``burst_end = h_count == BSTART + BLEN``, with the sum taken on integers.
   Since ``h_count`` stops at 2047, a window with ``BSTART + BLEN > 2047``
   never ends, and the loop and the lock detector then never run.
3. NCO. ``phase_new = phase + step_cur`` modulo 2^32, ``k =
   phase_new[31:26]``, ``s = SIN64[k]``, ``c = SIN64[(k + 16) mod 64]``,
   ``xs = x - BLANK_LEVEL`` (11 bits, signed).
4. Burst. If ``h_count == BSTART`` both accumulators clear first. If
   ``gate``, ``acc_i += xs * c`` and ``acc_q += xs * s``, modulo 2^26.
5. Burst end. If ``burst_end``: ``err = sat_16(acc_i >>> ERR_SHIFT)``,
   ``amp = sat_16(acc_q >>> ERR_SHIFT)`` and ``size = |err| + |amp|`` (on
   integers). The burst is present if ``size >= LOCK_AMP``, and good if
   ``amp >= LOCK_AMP`` (``amp`` signed, LOCK_AMP unsigned); a good burst is
   always present.

   * Lock. A good burst sets ``good_run = min(good_run + 1, 31)`` and
     ``bad_run = 0``; any other sets ``bad_run = min(bad_run + 1, 31)`` and
     ``good_run = 0``. Then lock rises if ``good_run == 4`` and falls if
     ``bad_run == 16``. On a good burst ``vsw`` becomes ``STANDARD ? err[15]
     : 0``.
   * Phase error. ``pe = err`` if ``amp >= 0``. Otherwise the burst lies more
     than 90 degrees from the NCO's sine, and ``pe = sat_16(size)`` if
     ``err >= 0`` and ``pe = sat_16(-size)`` if ``err < 0``. ``err`` alone
     follows the sine of the phase difference and falls to 0 at 180 degrees;
     ``pe`` equals it up to 90 degrees, keeps a magnitude of at least the
     burst's beyond, and so pulls the loop in from any phase.
   * Loop. On a present burst, if LOOP_EN is set, ``integ = sat_32(integ +
     (pe << KI))`` and a step change is requested to ``clamp(STEP + integ +
     (pe << KP), 2^28, 2^30 - 1)``, computed without overflow (the new
     ``integ`` is used). A burst that is not present leaves the loop as it
     is.

   The loop runs on every present burst and the lock detector judges the
   in-phase part alone, so the loop can pull in from a phase where no burst
   is good. A PAL burst, whose phase swings by 45 degrees either way from
   line to line, makes the loop settle on the mean of the two swings, where
   both are good and ``err`` takes the sign of the swing.
6. SCH. On a line start ``sch = phase_new[31:24]``.
7. Crossing. ``cross = phase_new[31:30] != phase[31:30]``, ``q =
   phase_new[31:30]``, ``r = phase_new[29:0]`` and ``idx = min(63,
   (r[29:14] * recip_cur) >> 24)``. Then ``phase = phase_new``. On a
   crossing r is below ``step_cur``, and ``recip_cur`` always belongs to
   ``step_cur``, so the index never exceeds 63 and the limit costs no logic.
8. Window. ``x_hist`` shifts, with x entering at 0.
9. Interpolation. If ``delay[3]`` holds a crossing with index p, the grid
   sample is ``g = clamp((sum over t of COEF[p][t] * x_hist[t] + 512) >>> 10,
   0, 1023)`` and the grid step below runs with g, the quadrant and the line
   flag of ``delay[3]``.
10. Delay. ``ls_pend |= ls``. ``delay`` shifts by one, and ``delay[1]`` takes
    the crossing of step 7 with ``idx``, ``q`` and ``ls_pend``; if ``cross``,
    ``ls_pend = 0``.
11. Step changes. If step 5 requested a change, ``step_pend`` takes it and
    ``apply_count = 32``. Otherwise, if ``apply_count > 0`` it counts down,
    and on reaching 0 ``step_cur = step_pend`` and ``recip_cur =
    floor(2^44 / step_pend)``.

COEF[p][t] is the 12-bit signed coefficient of phase p and tap t, where tap 0
multiplies the newest sample and a coefficient of 1024 is a gain of one. Phase
p means a grid point p/64 of an input interval before the newer of the two
samples around it, which is tap 3. Phase 0 puts the grid point on tap 3.

With a Hann-windowed sinc table whose taps sum to 1024 in every phase, a sine
of 300 codes amplitude up to 5 MHz is resampled with a peak error of at most
10 codes and an RMS error of at most 4 codes against the ideal sine at the
grid point. Most of that error is the rounding of the grid position down to
1/64 of an input interval, which alone reaches 5.4 codes at 5 MHz.

Step changes
~~~~~~~~~~~~

A loop update or a write of STEP requests a new step. The step and its
reciprocal change together, 32 of the channel's samples after the request, so
that the shared divider has finished. A new request restarts the count. A
write of STEP requests the clamped value and clears ``integ``. The request
is counted from the first sample after the configuration beat.

Pull-in
~~~~~~~

At the reset values of LOOP, BURST and THRESH, a burst of 40 IRE (+-110
codes) gives ``err`` and ``amp`` of about 1,500 in size. The loop then
pulls in and raises lock within 12 lines of the first burst in NTSC, from
any phase of the burst against the NCO and with no offset of the
subcarrier: the reference model and the RTL agree at every 5 degrees and
at exactly 180 degrees, with at most 8 lines, at 165 to 190 degrees. The
``pullin`` run holds the design to the 12 lines.

In PAL the swings of the burst pull against each other while their mean
lies near 180 degrees from the NCO, since their phase errors then nearly
cancel, and the loop leaves that point slowly. Over means at every 5
degrees, at 0 and 15 ppm of subcarrier offset, lock rose within 69 lines
(at a mean of 195 degrees, 0 ppm), and within 12 lines for means outside
150 to 225 degrees.

Grid sample
~~~~~~~~~~~

For each grid sample g of the channel, with its quadrant q and line flag lf:

1. Measure. If lf: ``measure = grid_count`` and ``d = (sch - sch_last - 64 (L
   mod 4)) mod 256``, taken as a signed 8-bit value (-128 to 127). The
   line's step ``dl`` is d if ``lock`` was set before this input sample,
   and 0 otherwise. The drift of the last four lines is ``s = dl + sch_d[1]
   + sch_d[2] + sch_d[3]``, on integers. Then ``sch_d[3] = sch_d[2]``,
   ``sch_d[2] = sch_d[1]``, ``sch_d[1] = dl`` and ``sch_last = sch``. The
   line mismatches if ``|grid_count - L| > 2``, or if ``lock`` was set
   before this input sample and ``|d| > SCH_TOL`` or ``|s| > DRIFT_TOL``,
   with ``SCH_TOL = 72`` and ``DRIFT_TOL = 80``. A mismatch sets
   ``mismatch_run = min(mismatch_run + 1, 7)`` and ``match_run = 0``, a
   match sets
   ``match_run = min(match_run + 1, 15)`` and ``mismatch_run = 0``;
   ``nonstd`` rises when ``mismatch_run == 4`` and falls when
   ``match_run == 8``; ``grid_count = 1``. Otherwise ``grid_count =
   min(grid_count + 1, 2047)``.
2. Store reads. ``b`` is the sample at ``ptr`` of the first store, with its
   line flag ``mb``, and ``c`` the sample at ``ptr`` of the second store. Both
   are the values written L grid samples earlier. ``mb`` is counted only if
   ``V >= L``.
3. Store writes. The first store takes g and lf at ``ptr``, the second store
   takes b and mb. ``ptr = (ptr + 1) mod L``.
4. Flag queue. If lf, the flags FIELD, LOCK, NONSTD and VSW (as they are now)
   are pushed, unless four are already queued. VSW is ``vsw`` while STANDARD
   is 1 and 0 while it is 0, here and in STATUS. If ``mb`` counts, one entry is
   popped, if any, into the line flags of the line n-1 history.
5. Counts. ``V = min(V + 1, 2047)``. If ``lock`` is low or ``nonstd``
   changed in step 1, ``F = 0``, otherwise ``F = min(F + 1, 4095)``.
6. History. The last five line n-1 samples ``b0`` (newest) to ``b4`` shift,
   each with its line flag (``mb`` if it counts, else 0), the line flags last
   popped up to and including its own read, and the quadrant ``q - L``
   (mod 4). The samples a = g and c are delayed by two grid samples to match
   ``b2``.
7. Output. If ``V >= L + 5`` a video beat leaves for position ``b2``:

   * Notch: ``Yn = (b4 + 2 b2 + b0) >> 1``, ``Cn = (2 b2 - b4 - b0) >>> 2``.
   * NTSC comb: ``Yc = (a + 2 b2 + c) >> 1``, ``Cc = (2 b2 - a - c) >>> 2``.
   * PAL comb: ``Yc = a + c``, ``Cc = sat_10((2 b2 - a - c) >>> 1)``.
   * The comb is used if COMB_EN is set, ``nonstd`` is low,
     ``F >= 2 L + 3`` and ``|Yc - Yn| <= COMB_THRESH``; otherwise the notch,
     with NOTCH set.
   * LINE is the line flag of ``b2``, QUAD its quadrant; FIELD, LOCK and VSW
     come from the line flags last popped at or before ``b2``; NONSTD is
     ``nonstd`` now.
   * Colour killer (release 1.1). If the beat's LOCK is 0, its C is 0,
     whether it comes from the comb or the notch. Y, the flags, QUAD, VSW
     and ``tdest`` are those of the steps above, and a beat with LOCK = 1 is
     unchanged. The output unit applies it as the beat enters the east
     register, from the beat's own bits 31 and 24, so read responses
     (bit 31 = 1) pass unchanged.
   * The LOCK of a beat is the flag of its line, pushed in step 4 at the
     line's start, so the killer starts with the first line whose flag is 0
     and ends with the first line whose flag is 1 again, with no delay of
     its own. Lock itself falls only after 16 bad bursts and rises after 4
     good ones (step 5 of "Input sample"), so the first lines of a lost
     burst still carry LOCK = 1, and a line formed by the notch around a
     change of lock can carry LOCK = 1 and keep its C.

A write of LINE_LEN sets ``ptr``, V and F to 0 and empties the flag queue. It
keeps the line flags last popped, so the beats before the first line flag of
the restarted store, up to a line of them, carry the FIELD, LOCK and VSW of
an earlier line. A write of CTRL that changes STANDARD sets F to 0. A reset
clears all of them.

The combs take line n-1's chroma from ``b2`` and the luma of lines n and
n-2 from a and c. In NTSC, L = 910 is 2 mod 4, so a and c lie two quadrants
from ``b2`` and carry the opposite chroma: ``a + c`` is twice the luma and
``2 b2 - a - c`` four times the chroma of ``b2``. In PAL, L = 1135 is 3 mod
4, so a and c lie one quadrant either side of ``b2``, with the V-switch of
line n: their U parts and their V parts cancel in ``a + c``, which is twice
the luma, and ``2 b2 - a - c`` is twice the chroma of ``b2``. Both combs
therefore give the chroma of the output sample itself, at its QUAD and VSW,
as the notch does.

The SCH test asks a locked line to advance the NCO's phase by ``L / 4``
subcarrier cycles, modulo one cycle: a line of L grid samples is L / 4
cycles long, and ``sch`` counts 256 to a cycle, so the expected step is
``64 (L mod 4)``: 128 for NTSC's 227.5 cycles, 192 for PAL's 283.75. A line
start is found to the input sample, 34 units of ``sch`` in NTSC and 42 in
PAL at 27 MS/s. Where the line does not hold a whole number of input
samples, or where noise at the sync edge moves the start by one sample
from line to line, single lines of a standard source step up to one input
sample off, and the loop's own noise and PAL's alternating burst add a few
units. Such jitter does not accumulate: the four steps ``s`` sums are the
movement of the line start over four lines, which stays within one input
sample and the loop's noise. A console's lines step off the same way on
every line, so their drift grows. A line of 227.37 cycles (1,715 samples
in NTSC) steps 34 units off, which no single line shows beside the
jitter, and four of them drift by 136, at least 102 with a moving start.
A line of 228 cycles steps 128 units off, at least 94 with a moving start,
and is judged by its single step: a step of 128 is one of -128, so such
steps can cancel in the sum. ``SCH_TOL`` lies between the largest single
step of a standard source, one PAL input sample with PAL's alternating
loop step, and the smallest step of a 228-cycle line; ``DRIFT_TOL``
between the drift of a standard source and the smallest drift of a
227.37-cycle line. A 228-cycle console therefore mismatches from its first
line and a 227.37-cycle one from its third (a drift of 102), and four
mismatching lines running raise ``nonstd``. The line length alone (within
2 grid samples of L) shows neither. The test runs only under lock, since
``sch`` means nothing while the NCO is free, and lines taken without lock
enter the sum as 0.

The thresholds follow from the store delays. The oldest notch sample ``b4``
was written L + 4 grid samples before the newest write, so V must have counted
L + 5 writes since the store restarted for all five to hold data written
since.
The comb's line n-2 sample was written 2L + 2 samples before the newest, so F
needs 2L + 3 locked writes. F holds at 0 while lock is low, so only lines
written under lock are ever combed, and the notch covers an unlocked or
changing source. After a write of LINE_LEN, TVALID of the channel stays low
until L + 5 new grid samples have been written, so no unwritten or stale store
word leaves as video.

Reference model
~~~~~~~~~~~~~~~

``tb/scr_model.sv`` implements this section for one lane as a SystemVerilog
class, beat by beat, and is the testbench's reference. It models the FIFO
cycle by cycle as the interface description states, so that dropped beats are
predicted too.

Memories
--------

=================  =====  ====================================  =====================================
Memory             Count  Macro                                 Use
=================  =====  ====================================  =====================================
Line store (A, B)  16     ``RM_IHPSG13_1P_512x32_c2_bm_bist``   Delay of L grid samples, three
                                                                samples a word
Line store (C)     8      ``RM_IHPSG13_1P_1024x32_c2_bm_bist``  Delay of one and two lines, one
                                                                half of the macro for each
Coefficient table  4      ``RM_IHPSG13_1P_64x64_c2_bm_bist``    Phase-addressed, taps 0 to 3 in one
                                                                macro, 4 to 7 in the other
=================  =====  ====================================  =====================================

A line-store word holds samples at ``[9:0]``, ``[19:10]`` and ``[29:20]`` and
in ``[31:30]`` the slot of a line start plus one (0 for none). L is at most
1137, which needs 379 words. Each store reads and writes one word for every
three grid samples, so a single port serves it. Read data of every SRAM is
registered at once beside the macro's pins, with no logic between pin and
register. The register loads only in the cycle after a read, through a
clock gate that the wrapper's registered read enable opens, because the
macro's output changes only at the end of a read and holds through idle and
write cycles. A coefficient write uses the macro's bit mask to write one 12-bit
field (taps 0 to 3 at bits ``[12t+11:12t]``). ``A_DLY`` is tied high and the
BIST port is held inactive.

Revision C keeps both lines of a channel in one 1024x32 macro with the same
word format. Its store reads two words and writes one for every three grid
samples, and its read-data registers load at the second edge after a read
(Revision C).

Clocks, resets and modes
------------------------

============  ==============  =================================================
Clock         Period          Drives
============  ==============  =================================================
``core_clk``  6.666 ns        Both lanes, all SRAMs, west and east ports
``fs_clk``    7.518 ns        The frame-store bus registers only
============  ==============  =================================================

The two clocks are asynchronous and no signal crosses between them.
``core_rst_n`` is asserted asynchronously and released through
``scr_reset_sync``, which is bypassed in test mode. The pass-through registers
have no reset.

The registers that drive the coefficient SRAMs' ``A_MEN``, ``A_WEN``,
``A_REN`` and ``A_ADDR`` (each lane's stage 1 valid bits and the four
channels' waiting crossings in ``scr_interp``) take a second reset,
``mem_rst_n``, which ``scr_reset_sync`` forms from ``core_rst_n`` in a
two-stage synchronizer of its own, so that it is asserted as well as
released just after a ``core_clk`` edge. An asynchronous assertion of
``core_rst_n`` therefore never moves those pins between the macro's clock
edges, where its setup and hold windows lie, and no write lands in a phase
that the host did not write. The reset reaches them at the second edge, and
their inputs, which the first reset clears, already hold them idle from the
first. Both resets are released at the second edge after ``core_rst_n``
rises; a release that meets an edge inside the flip-flops' window can part
them by one edge, while no beat is in the pipeline. Test mode bypasses both
synchronizers.

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
40 ns and ``scan_en`` and ``test_mode`` are high. Every flip-flop becomes a
scan flip-flop after the floorplan. There are 16 chains: chains 0 to 14 on
``core_clk`` and chain 15, the pass-through registers, on ``fs_clk``. Chains
are stitched once, by placement, after the first global placement of
revision A, and revision B applies the same order. Clock gates sit on the
per-channel register banks, the configuration registers and, from release
2.0, on the banks that load only on an event (Workload power), with
``scan_en`` as their test enable, so every register shifts in ``shift``.

Timing budgets
--------------

All figures are for the slow corner (1.08 V, 125 C) with 5% derates on
cells and nets and sign-off's parasitics.

============================  ======  =========  =========================
Item                          Period  Budget     Left for logic (setup)
============================  ======  =========  =========================
``core_clk``                  6.666   0.25 unc.  6.416 ns less OCV
``fs_clk``                    7.518   0.23 unc.  7.29 ns less OCV
West input to first register  6.666   3.2 in     3.22 ns
Last register to east output  6.666   3.6 out    2.82 ns
``fsb_`` input or output      7.518   3.75       3.54 ns
============================  ======  =========  =========================

Port budgets count from the mean clock arrival at the registers, so the
registers at ports stand beside their pins. The pass-through's middle segment
is a register-to-register path of about 590 um over the SRAM rows, in the
spine. The port budgets are the neighbours' own delays in ns and stay the
same at 150 MHz.

SRAM clock lead
~~~~~~~~~~~~~~~

The 512x32 read path binds. Clock to data out is 6.4 to 6.6 ns, 6.73 to
6.77 ns with the derate, and the read-data register needs its setup time
and the 0.25 ns uncertainty on top. With balanced clocks the release 2.0
layouts missed 6.666 ns by up to 0.58 ns on these paths. Each SRAM's clock
therefore leads the mean clock arrival at its read-data registers. A lead
of L leaves a read slack of L - 0.70 ns to L - 0.94 ns on a 512x32 SRAM
(release 2.0 layouts at 6.666 ns and the first release 3.0 layouts), the
spread coming from the registers' own arrivals and the derate on the clock
paths that the SRAM and its registers do not share. A 64x64 read closes at
a lead of 0.5 ns.

The lead is paid by every path into the SRAM. The macro's data and
address setup is negative, but its enable setup reaches 0.97 ns, and the
worst input path (into a coefficient SRAM) had 1.48 ns of slack at zero
lead in A27 and about 2.0 ns in the first release 3.0 layouts. The macro's
input hold of 0.85 to 1.03 ns, on the other hand, is taken off the data
paths by the lead, so that the SRAM inputs need few hold buffers. At the
fast corner the lead is about 0.45 ns and the input hold up to 0.64 ns,
so hold repair still pads some input paths there.

===================================  =========================================
Side of the window                   Reason
===================================  =========================================
Lead at least 1.00 ns                Read setup slack of 0.06 ns or more
                                     on every SRAM, with the macro trunk's
                                     own clock paths
Lead at most 1.30 ns                 At least 0.18 ns left on the worst
                                     SRAM input path seen (A27's placement)
Aim 1.10 ns                          One delay buffer (about 0.1 ns) sets
                                     the step
===================================  =========================================

The lead is measured at the slow corner with sign-off's parasitics, as the
difference between the mean clock arrival at the SRAM's read-data registers
and its own clock pin, by the project's clock report. Sign-off's setup and
hold checks judge the paths themselves on both sides. A multicycle path on the read was the other
structure considered. It would have needed the read issued a cycle earlier
in every line store, a change of the comb's pipeline, and a proof that no
read follows another on one SRAM, for no gain over the lead.

Floorplan
---------

The die is 2476.8 x 1769.04 um (4.382 mm2) in revision A and
2303.4 x 1769.04 um (4.075 mm2) in revision B, whose east edge lies 173.4 um
(7%) further in. The height is 468 rows of 3.78 um.

The outline was set from the measured area at RTL freeze. The first floorplan
took the estimated 4.8 mm2 at 1.4 to 1 (2600 x 1852.2 um). Its final layout
held 1.062 mm2 of standard cells besides the macros' 1.477 mm2
(16 x 0.0797 and 4 x 0.0505), so 58% utilization needs a core of 4.379 mm2.
At 1.4 to 1 that is 2476 x 1769 um, which rounds to 468 rows and a width of
1.4 times their height. Revision A at 2476.8 um wide keeps the row
arrangement below, since it needs at least 2450 um, and revision B keeps
130 um for the output logic east of the last line stores.

The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so no signal
crosses a macro north to south. A macro-free column, the spine, runs the full
height at x = 1000 to 1300 um. All north and south pins and both pass-through
register banks stand in it, and no north or south pin lies east of
0.93 W - 100 um, where W is revision A's width.

=========================  ====================  ===============================================
Row, south to north        y (um)                Contents
=========================  ====================  ===============================================
South line-store row       0 to 191.34           Lane 1, channels 0 and 1, MX (pins face north)
Lane 1 band                211.7 to 672.82       Lane 1 logic and coefficient SRAMs
Centre rows                692.22 to 1076.9      Lane 1 channels 2 and 3 (R0, to 883.56) and
                                                 lane 0 channels 2 and 3 (MX, from 885.56)
Lane 0 band                1096.22 to 1557.34    Lane 0 logic and coefficient SRAMs
North line-store row       1577.7 to 1769.04     Lane 0, channels 0 and 1, R0 (pins face south)
=========================  ====================  ===============================================

The standard-cell rows leave one row free at the north and south edges, so
that the outermost supply rails and their vias stay inside the outline,
while the line-store macros reach both edges. The two centre rows stand
2 um apart about y = 884.56. The 512x32 macro has
NWell and Metal2 up to its edge, and two copies back to back break the kit's
NW.b1 and M2.b rules. The innermost standard-cell row of each lane band falls
inside a 20 um halo and is left empty.

In each row one channel's two stores stand west of the spine (x = 60 to 913)
and the other channel's east of it (x = 1320 to 2173), 20 um apart. Each
lane's coefficient SRAMs face each other across the interpolator in the west
half of the lane band, at least 100 um from the line-store pins. The
pass-through registers stand at y = 589.7 and 1179.4 um, so each of the three
segments is about 590 um long. In revision B the SRAMs, the spine and every
west, north and south pin keep their coordinates, and the east pins keep their
order and offsets on the new edge.

Every input port but ``fs_clk`` has an ``sg13g2_antennanp`` diode beside
its first cell, so that a chip wire into the pin cannot break the antenna
rule at a gate inside the block.

Clock distribution
------------------

``core_clk`` enters on the west edge at y = 889.56 um, between the line
stores of the centre rows, and reaches 9,402 registers, 240 clock gates and
20 SRAM clock pins. Its registers lie mostly in the two lane bands (4,477 in
lane 1 and 4,370 in lane 0, their spine parts included), with 473 in the
spine's centre, north and south rows and 82 beside the line stores. The
distribution is a buffered trunk, designed from this floorplan, that ends
in 12 tap buffers, with a local tree below each tap.

The coefficient macros cut the west part of each lane band into three
strips that no clock wire crosses north to south. Each lane therefore has
one tap for each strip west of the macros and three taps for the sinks east
of them, which are split into three groups of equal count from west to
east. A tap stands at the middle of its group.

================  =====================================  ===================
Level             Position                               Drives
================  =====================================  ===================
Root              Beside the pin, west edge              Trunk delay, macro
                                                         centre buffer
Trunk delay       Beside the root                        Centre buffer
Centre            x = W/2 in the spine, centre rows      Two lane buffers
Lane              x = W/2, on each lane band's centre    West and east
                  line                                   buffers
West              East end of the coefficient macros     Three strip taps
East              Middle of the lane's east sinks        Three taps
Tap               Middle of its group of sinks           Local tree
Macro centre      Beside the centre buffer               Two macro lane
                                                         buffers
Macro lane        Beside each lane buffer                Macro side buffers
Macro side        Lane centre line, middle of the        The SRAMs of one
                  side's SRAM clock pins                 side of the spine
================  =====================================  ===================

W is the die width of the revision, so both revisions have mirror-equal
trunk wire down to the lane buffers. Trunk buffers are ``sg13g2_buf_16``,
placed by script, and every sink is assigned to its group by query from the
clock's sinks. The tree builder then builds the local trees with a clock
defined at each tap, so that it balances the clock gates' own trees below
each tap. A clock gate and its tree add 0.15 to 0.25 ns at the slow corner,
which the builder matches by the depth of the free branches. Before the
taps are assigned, every clock gate whose registers fall in more than one
tap group is copied, one copy for each further group, so that no gated tree
leaves its tap's area (Workload power). The tree builder sizes its buffers
by load from ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``.

The local trees differ in size, so the taps differ in delay. Each tap's
mean register arrival is measured at the slow corner on a sample of 40 of
its registers, and ``sg13g2_buf_8`` delay buffers are added at the input of
a tap while it is more than half a buffer's delay (0.05 ns) ahead of the
latest tap. The buffer next to each delayed tap is then sized down where
that brings the tap nearer. This is done after the tree on the placement,
again on the global routes, and once more on the extracted routes in the
ECO stage, where a tap that the routes moved by more than half a buffer
gains or loses one. A tree net that the tree builder leaves with more than
8 loads gives its extra buffers to the nearest net of the same tree.

The SRAM clock pins are not sinks of the taps. They hang on a macro trunk
that leaves the root ahead of the trunk delay, four ``sg13g2_buf_8`` on the
registers' side, so that every SRAM is clocked before its registers without
a long branch on a register trunk net. Each SRAM then gets a chain of
``sg13g2_buf_8`` delay buffers beside its clock pin, as many as bring the
pin nearest the mean arrival at its read-data registers less the aim of
1.10 ns (Timing budgets, "SRAM clock lead"). The chain is set after the
tree on the placement and again on the global routes, in rounds (Clock-tree
step in revisions A and B). Each SRAM's lead
must end between 1.00 and 1.30 ns at the slow corner with sign-off's
parasitics.

The target is a register skew of at most 0.15 ns for ``core_clk`` at the
slow corner, in both revisions, measured as the spread of insertion delay
over all register clock pins with sign-off's parasitics. The spare
flip-flops are reported apart, with their spread against the registers'.
The run records give the figures reached.

``fs_clk`` enters in the spine at the north edge and reaches only the two
pass-through banks, 400 registers in two groups, through a tree that the
tree builder balances by itself. It is built on its own, before the
``core_clk`` taps, from ``sg13g2_buf_8`` and ``buf_16`` with a skew bound
of 0.02 ns. Built with the ``core_clk`` buffer list and bound in release
2.0, its leaves in revision A came out as ``buf_4`` and spread the
registers over 0.078 ns (0.020 ns in release 1.0). Its register skew
must stay within 0.04 ns at the slow corner.

Clock-tree step in revisions A and B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 lays out revisions A and B again with revision C's clock-tree
step (Revision C, "Clock distribution of revision C", steps 1 to 3). The
synthesized netlist, constraints, outlines, pins, macro placement, power
grid and spare cells stay those of release 3.0. The clock trees change,
and with them the routing and the timing repairs that follow. The targets
are a ``core_clk`` register skew of at most 0.15 ns, an ``fs_clk`` register
skew of at most 0.04 ns, every SRAM lead inside its window and the power
goals of 68.5 mW (A) and 69.5 mW (B), all at the figures of sign-off's
parasitics.

The stages run as follows in every revision:

=================  ==========================================================
Stage              Clock steps
=================  ==========================================================
Clock tree         Tree builder below the taps, tap balance, SRAM chains on
                   the placement
Global route       Tap balance and SRAM chains on the global routes, the
                   tree step for ``core_clk`` and then ``fs_clk``, the SRAM
                   chains again, then hold and setup repair
ECO, twice         Each corner extracted as sign-off extracts it, tap
                   centring, the tree step (pads in the first pass only)
                   and the SRAM chains on those parasitics, then the
                   repairs and the routing of the changed nets
=================  ==========================================================

A sizing or padding step that widens the spread of a clock's registers is
taken back, first the changes above the registers that it moved out of
the range before it and then whole, since each buffer is judged at one
register below it and a change can move registers that it was not judged
at (``fs_clk`` of B's first layout spread from 0.021 to 0.054 ns in one
sizing step). The spare flip-flops set neither the aim nor the spread. A
new pad is timed without its wires until the ECO stage has routed it,
which made the pads chosen on the extracted routes 0.02 to 0.03 ns slower
after routing, so the ECO stage pads only in its first pass and sizes the
tree and its pads in the second. In revision B the late buffers that drive
buffers may also take a larger size, since B's latest registers sit behind
gated subtrees whose roots no other step speeds up; in A and C the same
sizing moved the early registers below those buffers earlier and raised
the skew, so there only the leaves take a larger size.

The tree step aims every register at the 99.5th percentile of the register
arrivals, so the mean arrival moves later and towards the aim. In A34 the
mean lies 0.09 ns below the maximum (2.185 against 2.276 ns). An SRAM's
aim is the mean arrival at its own read-data registers less 1.10 ns, so
every aim moves with the registers, by 0.01 to 0.11 ns at global route in
A's first layout with the step. The SRAM chains are therefore set again
after the tree step, on the global routes, and again in the ECO stage
after its own tree step, since one pad there moves a subtree of read-data
registers by 0.09 to 0.17 ns.

The 512x32 and 64x64 window of 1.00 to 1.30 ns is narrower below the aim
(0.10 ns) than above it (0.20 ns). A chain buffer moves a pin by about
0.10 ns, but the first buffer on a long trunk branch, where the pin's slew
was slow, moves it by up to 0.3 ns. The 16 line stores of the outer and
centre rows and the four coefficient SRAMs hang on the four side buffers
of the macro trunk (six SRAMs on each west side, four on each east side),
so a change of one chain loads the branch of its neighbours. The chains are therefore set in rounds. Each
round measures every SRAM's distance from its aim as a fraction of the
window's side that it falls on, changes by one buffer each chain that lies
more than half a side away, routes the changed nets again and measures
again. A chain that would return to the length of the round before keeps
the nearer of the two. The buffer that drives the SRAM is then sized from
``sg13g2_buf_8`` down to ``buf_1`` where that brings the lead nearer the
aim, within a slow-corner slew of 0.2 ns at the pin. Every smaller buffer
is slower there than ``buf_8``, so the sizing can only lower a lead. Each
lead should then lie within half a side of the aim (1.05 to 1.20 ns), and
the clock report judges the leads on sign-off's parasitics. The 1024x32
of revision C is judged against its own window of 0.85 to 3.10 ns.

The flow's figures must agree with sign-off's, because the ECO stage sizes
and pads the tree on its own extraction and a difference between the two
lands directly in the skew. On C8's layout the ECO stage's extraction put
the slow-corner ``core_clk`` mean insertion delay 0.108 ns early, and each
register 0.088 to 0.143 ns early, so that a tree balanced on it spreads by
up to 0.055 ns more at sign-off. Three causes add up:

* The layout database holds the platform's estimate of 2 ohms a via cut,
  and the router's extraction takes it. The technology LEF and sign-off's
  extraction give 20 ohms on Via1 to Via4. Summed over the nets, the
  flow's resistance was 0.24 of sign-off's.
* One nominal extraction served both corners. Sign-off's corner files hold
  its nominal extraction with capacitance scaled by 1.12 at the slow corner
  (maximum RC) and 0.88 at the fast corner (minimum RC), and resistance
  unscaled.
* The router's own extraction reads about 0.1 fF a pin more than OpenRCX,
  which sign-off runs (slow mean still 0.011 ns late with the other two
  causes mended).

The ECO stage therefore extracts the routed layout in an OpenROAD session
of its own with the LEF's cut resistances, once for each corner, and times
each corner on its own file. On C8's layout these files equal sign-off's
but for their date. ``make correlate`` compares the clock trees on the ECO
stage's last extraction with sign-off's on the final layout and fails where
the mean insertion delay or the skew of a clock differs by more than
0.01 ns at either corner. Each run record gives both figures.

The hold repair of the ECO stage now sees the fast corner at minimum RC,
as sign-off does. The later register arrivals move the port budgets, which
count from the registers' mean arrival, and the SRAM input hold, which the
lead covers. Sign-off's slack group judges both corners in both modes, and
the run records give the hold buffers against A34's and B34's.

The hand-off views are written again from the new layouts. Their corner
parasitics come from the same per-corner extraction, and the integration
notes give the new insertion delays at each corner.

Runs A47, B48 and C46 reach a ``core_clk`` register skew of 0.138, 0.141
and 0.133 ns and an ``fs_clk`` skew of 0.027, 0.015 and 0.019 ns, every SRAM
lead inside its window (1.031 to 1.198 ns in A, 1.100 to 1.263 ns in B),
the flow's figures equal to sign-off's, and workload power of 65.66,
67.32 and 68.17 mW, with clock networks of 14.29, 15.30 and 15.84 mW
(release 4.1's run record).

The step gave revision C's clock network 16.53 mW (C8) against A34's
17.82 mW, with 904 more registers. By part, C8's leaf buffers drew 2.2 uW
each against A34's 3.3 uW, since most leaves take a smaller size, and its
tree buffers above the leaves, the pads included, about the same per
register. Applied to A34's parts this gives the estimate below, and B34's
clock network (18.21 mW) falls by about the same amount.

=========================  =========  ================  ==============
``core_clk`` part (mW)     A34        Estimate, step    C8
=========================  =========  ================  ==============
Trunk buffers              1.70       1.70              1.50
Tap delay buffers          0.23       0.23              0.18
Tree buffers and pads      6.44       6.2               6.81
Leaf buffers               6.62       4.4               4.96
Clock gates                1.38       1.38              1.74
=========================  =========  ================  ==============

The clock network of A would fall by about 2.4 mW to 15.4 mW and the total
to about 66.8 mW against the goal of 68.5 mW, B's to about 67.9 mW against
69.5 mW.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the block's supply pins. Metal5 straps cross every SRAM's
Metal4 supply pins. TopMetal2 carries no shape of this block. Static drop is
at most 2.5% on each rail.

Workload power
--------------

Sign-off computes the block's power at the typical corner (1.2 V, 25 C) with
the extracted parasitics and the activity of the testbench's ``workload``
run at the clock of the release, over the whole run. Release 1.1 drew
73.7 mW in revision A (run A18) and 74.9 mW in revision B (run B13) at
125 MHz, and release 2.0 had to draw at least 10% less: at most 66.3 mW
(A) and 67.4 mW (B). It drew 58.7 and 59.6 mW (A27, B17). Release 3.0 runs
the workload at 150 MHz and may draw release 2.0's energy a cycle: at most
70.4 mW (A) and 71.4 mW (B). The bench keeps its sample spacing in clock
cycles, so at 150 MHz each channel takes 32.4 MS/s and the power scales
with the clock. The release 3.0 layouts draw 69.2 mW (A34) and 70.3 mW
(B34). Against A27 scaled to 150 MHz, A34's clock network is the same
(17.8 mW), its registers draw 1.5 mW less and its logic 0.4 mW more. The
layout's slew bound stands at 1.0 ns, since 0.6 ns added 1.8 mW in A (runs
A32, A33).

Where release 1.1's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/power_breakdown.py`` splits sign-off's power of every
instance by kind, unit, clock domain and part of the clock network. The
registers' clock-pin power is estimated from the registers clocked at the
full rate whose output never moves: their whole power is that of the clock
toggles, 21.6 fJ a toggle or 5.4 uW at 125 MHz for ``sg13g2_sdfrbpq_1``.

==========================  =======  =======  ==========================================
Part (mW)                   A18      B13      Notes
==========================  =======  =======  ==========================================
Registers                   34.0     34.4     9,850 flip-flops with the spares
of which clock pins         23.8     23.8     ``core_clk`` 21.4, ``fs_clk`` 2.3
Clock network               20.8     21.6     Buffers and gates, below
Logic and repair buffers    13.1     13.1     38,146 and 38,005 cells
SRAMs                       5.6      5.6      Coefficient stores 5.0, line stores 0.6
Hold buffers                0.12     0.14     1,112 and 1,292 cells
Total                       73.7     74.9
==========================  =======  =======  ==========================================

=============================  =========  ======  =========  ======
``core_clk`` clock network     A18 cells  A18 mW  B13 cells  B13 mW
=============================  =========  ======  =========  ======
Trunk buffers                  22         0.95    20         0.85
Tap delay buffers              54         0.59    61         0.66
Tree buffers above the leaves  585        6.74    664        7.33
Leaf buffers                   1,835      10.62   1,796      10.73
Clock gates                    240        0.60    240        0.60
=============================  =========  ======  =========  ======

``fs_clk`` adds 1.3 mW (A) and 1.4 mW (B) of tree buffers. By domain,
``core_clk`` takes 66.3 and 67.3 mW and ``fs_clk`` 7.4 and 7.6 mW; the
pass-through's 400 registers carry data that move on every other clock, so
their power belongs to the function. The largest units are the
interpolators (7.6 to 8.8 mW each, of which 2.0 to 3.0 mW in the coefficient
stores), the pass-through (6.1 mW), the combs (5.0 to 5.3 mW), the burst
loops (4.4 to 4.6 mW) and the lane inputs (3.0 mW).

Of the 9,446 ``core_clk`` registers, 3,846 are clocked on every edge, 5,104
sit behind gates that open on part of the workload, and 496 behind gates
that stay shut. Among those clocked on every edge, 1,583 registers in 163
banks change on fewer than 2% of their clocks, and their clock pins draw
7.3 mW. The leaf
buffers are ``sg13g2_buf_8``, whose internal energy is twice that of
``sg13g2_buf_4`` (0.039 against 0.019 pJ an edge), although a leaf net of
at most 8 clock pins within 100 um needs no more than a ``buf_4``.

Power measures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 10% (7.4 mW in A, 7.5 mW in B) comes from the register banks that are
clocked while still and from the leaf buffers. Each bank below gets a clock
gate through ``scr_clock_gate``, with ``scan_en`` as its test enable, and
an enable taken from registers. A gated register loads only when its bank
is written, which the function allows because every reader of the bank
looks at it only after such a write. The saving is the clock-pin power
times the share of clocks on which the gate stays shut, less 2.5 uW for
each new gate.

=============================================  =====  ==========  ======================================
Measure                                        Regs   Saving A    Enable and share of clocks open
=============================================  =====  ==========  ======================================
Lane input queue, a gate for each entry        656    2.7 mW      Entry written, 3% of clocks
Group registers and overflow read value        116    0.4 mW      Group start
SRAM read-data registers of the line stores    496    2.0 mW      Cycle after a read, 4% of clocks
Comb stage fields and stage-4 samples          482    1.2 mW      Event in the stage, about 46%
Interpolator products                          352    1.0 mW      Grid sample in stage 3, about 46%
SRAM read-data registers of the coefficients   192    0.5 mW      Cycle after a read, about 46%
Read-event data, step divider, drop count      264    1.4 mW      Read, division running, drop
Tree: gate copies, ``buf_4`` leaves            --     2.0 mW      Measured alone (run A19)
=============================================  =====  ==========  ======================================

The savings of the register banks are their clock-pin power in the
breakdown (4.3 to 5.4 uW a register) times the share of clocks on which the
gate is shut, less 2.5 uW for each of the 56 new gates and 5.4 uW for each
of the 24 new enable registers (the read strobes of the SRAM wrappers and
the grid valid of stages 2 and 3 in each interpolator). The leaf buffers
behind the new gates, which are shut as often, come on top and were not
estimated. The TDATA register of the east ports keeps loading on every
clock: a gate there would save 0.18 mW, and TDATA between beats is not part
of the interface, so no test could tell its enable from a constant.

These add up to about 11 mW in revision A against the 7.4 mW needed.

Measured on the release 2.0 layouts (runs A27 and B17, sign-off's power on
the workload), revision A draws 58.7 mW, 20.4% below release 1.1: the
registers 25.1 mW (34.0), the clock network 14.9 mW (20.8), logic and repair
buffers 13.1 mW (13.3), the SRAMs 5.6 mW (5.6). The run records give
revision B and the breakdown by unit.

The breakdown showed nothing to gain in these candidates, which were not
taken:

* The SRAM enables are asserted only on an access already. The macros draw
  5.6 mW for their reads, and the coefficient stores are read once for
  every grid sample.
* Hold buffers draw 0.12 to 0.14 mW. Fewer of them save area, not power.
* The pass-through's registers and its tree (7.4 mW) carry data that change
  on every other clock.
* Downsizing logic cells with slack after routing acts on the 13.1 mW of
  logic and repair buffers. It is held in reserve, since it moves the setup
  and hold margins that the measures above leave untouched.

The clock tree changes serve skew first. The tree builder balances long
gated trees against the free branches of their tap to about 0.17 ns only,
and each interpolator channel gate drives 101 registers spread over the
lane band, which gave revision A its 0.240 ns. From release 2.0 the flow
copies every clock gate whose registers lie in more than one tap group of
the trunk (Clock distribution), so that each copy drives the registers of
one group and stands at their middle. Built alone on the release 1.1 RTL,
the copies and the ``buf_4`` leaves took 2.0 mW off the clock network
(run A19).

Spare cells
-----------

Spare cells allow a logic fix in the metal layers once the base layers are
fixed. Both revisions carry the same 24 clusters. Each cluster holds the 24
cells below, side by side in two rows, and 6 ``sg13g2_tielo`` and 1
``sg13g2_tiehi`` cells that tie their inputs, at most 8 inputs on each tie
cell. That gives 744 spare cells (168 of them tie cells), 1.4% of the placed
cells.

================================  =====  ==========================================
Cell                              Count  Inputs
================================  =====  ==========================================
``sg13g2_sdfrbpq_1``              2      D, SCD and SCE low, RESET_B high, CLK on
                                         ``core_clk`` (one on ``fs_clk`` in the
                                         spine clusters)
``sg13g2_nand2_1``                4      Low
``sg13g2_nor2_1``                 4      Low
``sg13g2_inv_2``                  4      Low
``sg13g2_mux2_1``                 2      Low
``sg13g2_xor2_1``                 2      Low
``sg13g2_a21oi_1``                2      Low
``sg13g2_buf_2``                  2      Low
``sg13g2_buf_8``                  2      Low
================================  =====  ==========================================

Nothing reads a spare output. Every spare instance and net is named
``spare_c<cluster>_...``, and the scan stitch, revision B's chain-order
check, the floorplan check and the scan simulation leave out that prefix,
so the spare flip-flops stay out of the scan chains. Their clock pins are
sinks of the clock trees, so that a fix finds a balanced clock at hand. The
spine clusters stand next to the pass-through banks and give one flip-flop to
``fs_clk`` for a fix there. The reset is held inactive, and a fix that needs
it connects the spare to a reset net in metal.

The clusters are placed after the scan stitch and before detailed
placement, at positions found from the floorplan of each revision:

* In each lane band, the two widest strips clear of the macro halos hold a
  row of clusters each. A row has two clusters west of the spine, at 1/4 and
  3/4 of the width from the west edge to the spine, two east of it, at 1/4
  and 3/4 of the width from the spine to 150 um short of the east edge, and
  one in the output logic 75 um from the east edge.
* The spine holds four clusters at the centre of the pass-through bank
  regions in x: one in each lane band, in its widest part clear of the
  banks, and one in each centre row.

Every spare cell is FIRM, so that detailed placement and the repair steps
leave it in place. The gates and tie cells are also dont_touch. The
flip-flops are not, since the tree builder must connect their clock pins.
After the clock tree, global routing, the ECO stage and the final views the
flow compares every spare's cell, place and input nets with the list that
placement wrote, and stops on a difference.

RTL freeze
----------

The RTL was frozen at commit a4ac742 for release 1.0, the last change to
rtl/ before it. The outline above was set from the area measured on that RTL.
A later change to rtl/ needs a reason from a sign-off report, a review
finding, a failing test or a change of this specification, and that reason
is given in its commit message and in the design review table.

rtl/ and the flow scripts stayed frozen for release 1.1, which was the RTL
and testbench patch of the colour killer on a copy and a metal-only change
of the release 1.0 layouts (see the change plan for release 1.1). Release
2.0 is a full-layer re-spin: the colour killer is in rtl/, and the power
measures of "Workload power" changed it, each with its reason in the
change history and the design review (findings U1 to U11).

Release 4.0 adds revision C in two files of its own under ``rtl/rev_c/``,
which only its file list ``design_c.json`` reads, so the RTL of revisions
A and B is unchanged.

Revision C
----------

Revision C, new in release 4.0, has revision A's function, ports, clocks,
modes and timing targets. Each channel's two line stores share one
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` instead of two 512x32 macros, so the
block has 8 line-store SRAMs besides the 4 coefficient SRAMs, 12 macros in
all. The RTL differs from revision A's in two files,
``rtl/rev_c/scr_line_store.sv`` and ``rtl/rev_c/scr_sram_1024x32.sv``,
which ``design_c.json`` lists in place of ``rtl/scr_line_store.sv`` and
``rtl/scr_sram_512x32.sv``. The function constraints hold its two-cycle
read, which they match only on the 1024x32 macro.

==================  ==========================================
Limit               Revision C
==================  ==========================================
Timing              Revision A's at 150 MHz (6.666 ns)
Die area            At most 4.30 mm2
Workload power      At most 70.4 mW
Bench rate          At least 27 MS/s a channel
==================  ==========================================

Memory map
~~~~~~~~~~

Address bit 9 selects a half of the SRAM, and bits 8 to 0 the word. Word w
of a half holds samples 3w, 3w + 1 and 3w + 2 of the circle at ``[9:0]``,
``[19:10]`` and ``[29:20]``, and the line-start code at ``[31:30]``, as the
release 3.0 word does (Memories). L is clamped to 16 to 1137, so a half
needs at most 379 words.

The halves take turns. During a circle of L grid samples one half holds
line n-1, which is read for b and mb. The other half holds line n-2, which
is read for c, and each of its words is then overwritten with line n. The
halves swap at the end of every circle, after the grid sample at which
``ptr`` returns to 0, so the line just written becomes line n-1. A restart,
which is a write of LINE_LEN (the store's clear) or a reset, makes half 0
the written half. Each word therefore takes two reads and one write.
Release 3.0 needed two reads and two writes, because its second store took
the first store's old word on every write.

The outputs are those of release 3.0, and the reference model does not
change. While L stays constant, as it does from one restart to the next,
every circle writes every word once. Counting circles from 1 after a
restart, the b read in circle k >= 2 is the word written in circle k - 1,
and the c read in circle k >= 3 is the word written in circle k - 2, in
both structures. They can differ only in b read during circle 1 and in c
read during circles 1 and 2, and those values never reach an output:

* V and F restart with the pointer, and F never exceeds V.
* mb counts only if V >= L at its read, and a video beat needs
  V >= L + 5, so every b that reaches the flag queue or a beat (``b4``
  included) was read with V >= L, in circle 2 or later.
* The comb needs F >= 2L + 3 and takes c two grid samples after its read,
  so every c that reaches the comb was read with F >= 2L, in circle 3 or
  later.

Line-store schedule
~~~~~~~~~~~~~~~~~~~

A word's two reads are fetched ahead of its first grid sample. When a word
ends with its last grid sample, in cycle t, or the pointer restarts, the
store requests the next word's first-line read (from the line n-1 half)
and second-line read (from the line n-2 half). Reset requests word 0. The
command registers (``sram_enable_q``, ``sram_write_q``, ``sram_second_q``,
``sram_buffer_q`` and ``sram_address_q``) give the SRAM at most one
command in two cycles:

1. No command in the cycle after a read or a write.
2. Otherwise the first-line read, if requested.
3. Otherwise the second-line read, if requested.
4. Otherwise a buffered write.

Edges below are numbered so that edge t + 1 ends cycle t. The command
registers load at edge t + 1 at the earliest, and the SRAM carries out the
command at the next edge. The first read is thus carried out at edge t + 2
and the second at t + 4. A command already in the command registers, a
read of an earlier fetch when a restart closely follows a fetch or a
buffered write, holds the port for one more edge, and only one such command
can stand ahead of a fetch, since a write goes out only while no read is
requested. The reads therefore come at t + 3 and t + 5 at the latest, and the second read's data is
registered at edge t + 7 at the latest. The channel's next grid sample
comes in cycle t + 4 or later, and the comb registers its stage 3 at edge
k + 3 and takes b and c at edge k + 4 for a grid sample in cycle k. Both
banks therefore hold the word in time. The next word's fetch loads them
no earlier than the edge at which the comb takes this word's last sample,
and the comb takes the old value at that edge. After a restart the first
grid samples can come sooner, which does no harm, since no read of the
first circle reaches an output. ``fetched_in_time`` leaves out the four
cycles after a restart or reset for that reason.

The ended word's write waits in one of two buffers, each holding the word
address, the half and the 32 data bits (42 bits). The buffer loads at edge
t + 2, and the write goes out when no read is pending, normally at edge
t + 6. Two buffers are needed when a circle ends with a one-sample word,
which happens when L mod 3 = 1 (NTSC at 910 and PAL at 1135, for
example). That word's only sample comes at t + 4 at the earliest and
requests word 0 of the next circle, so the two fetches' four reads and
their idle edges fill edges t + 2 to t + 9, and the two writes follow at
t + 10 and t + 12. Word 0 ends at t + 16 or later. A restart drops the
buffered writes. A word that misses its write is written again in the
first circle after the restart, and only reads of the first circle (b) or
of the first two circles (c) can see it before that, which never reach an
output.

A channel's grid samples come at least four cycles apart, since groups
start at least four cycles apart and each gives a channel at most one grid
sample. A configuration group advances no channel, so it only lengthens
the spacing. Each channel has its own SRAM, so the four channels of a lane
never share a port, even when all four advance on consecutive cycles. The
worst case for the port is therefore a grid sample every four cycles.

=========  ===================================  ===================================
SRAM edge  Word of three samples ending at t    One-sample word ending at t + 4
=========  ===================================  ===================================
t + 2      Read, next word, line n-1 half       Read, short word, line n-1 half
t + 3      Idle                                 Idle
t + 4      Read, next word, line n-2 half       Read, short word, line n-2 half
t + 5      Idle                                 Idle
t + 6      Write, ended word                    Read, word 0, line n-1 half
t + 7      Idle                                 Idle
t + 8      Free                                 Read, word 0, line n-2 half
t + 9      Free                                 Idle
t + 10     Free                                 Write, word ended at t
t + 11     Free                                 Idle
t + 12     Free                                 Write, short word
t + 13     Free                                 Idle
=========  ===================================  ===================================

An idle edge must stay free after an access, and a free edge is one that
these words do not need. The macro is never accessed on two consecutive
edges: after a read the two-cycle read needs it, and after a write the
kit's characterization gives no figure for accesses closer than its
access time. At PAL with L = 1137 (379 words, none short) every word
looks like the first column. A word period of at least 12 cycles uses 2
reads, 1 write and their 3 idle edges, 6 of 12 edges (50%), and the next
word's reads start at t + 14 at the earliest. At L = 1135 or 910 the
one-sample word of the second column comes once a circle and fills edges
t + 2 to t + 13.

Read path and timing budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scr_sram_1024x32`` registers the read data beside the macro pins in two
banks, ``first_data`` (the first line's word with its code, 32 bits) and
``second_data`` (the second line's samples, 30 bits). The macro's clock to
output is longer than the period, so a bank loads only at the second edge
after a read of its line, through a clock gate that two stages of read
tracking open, and the port is idle at the first edge. The function
constraints make the paths from the 1024x32 macro a multicycle path of 2
for setup, with hold checked at the launch edge (hold multiplier 1).
Release 3.0 set this structure aside (Timing budgets, "SRAM clock lead").
In revision C the fetch ahead issues the reads early enough without a
change of the comb's pipeline, and RTL assertions check the schedule that
the multicycle path rests on.

================================  ======================  ==========================================
Assertion                         Module                  Checks
================================  ======================  ==========================================
``no_access_after_read``          ``scr_sram_1024x32``    No access in the cycle after a read, on
                                                          which the multicycle path rests
``bank_load_after_two_edges``     ``scr_sram_1024x32``    A bank loads only at the second edge
                                                          after a read of its line, on which the
                                                          multicycle path also rests
``no_access_after_write``         ``scr_sram_1024x32``    No access in the cycle after a write
``fetched_in_time``               ``scr_line_store``      At each grid sample the word's two reads
                                                          have left the command registers, for its
                                                          own word and half, unless a restart or
                                                          reset came within the four cycles before
``buffer_in_time``                ``scr_line_store``      An ended word always finds a free write
                                                          buffer
================================  ======================  ==========================================

Every bench run evaluates these assertions.

The Liberty files of the kit give the macros' figures below, read at a
clock slew of 0.11 ns and data slews of 0.06 to 0.11 ns. The two macros
have the same input tables at the slow and fast corners, so only the read
is slower, by 0.86 to 0.87 ns at the slow corner and 0.32 ns at the fast
corner.

=========================================  ======  ===============  ===============
Figure (ns)                                Corner  1024x32          512x32
=========================================  ======  ===============  ===============
``A_CLK`` to ``A_DOUT``                    slow    7.14 to 7.55     6.27 to 6.69
``A_CLK`` to ``A_DOUT``                    fast    2.63 to 2.79     2.30 to 2.46
Setup, ``A_MEN`` and ``A_WEN``             slow    0.40 to 0.45     the same
Setup, ``A_REN``                           slow    0.08 to 0.12     the same
Setup, ``A_ADDR`` and ``A_DIN``            slow    -0.72 to -0.60   the same
Hold, ``A_ADDR``                           fast    0.34 to 0.38     the same
Hold, ``A_DIN``                            fast    0.29 to 0.33     the same
Hold, ``A_MEN``, ``A_WEN`` and ``A_REN``   fast    0.17 to 0.22     the same
=========================================  ======  ===============  ===============

At the slowest slews of the tables the enable setup reaches 0.97 ns and
the address hold 0.64 ns at the fast corner (1.38 ns at the slow corner).
The budgets below take L as the lead of the SRAM's clock over the mean
clock of its read-data registers at the slow corner. At the fast corner
the lead is about 0.40 L (A34: 0.442 ns against 1.108 ns on the mean of
its SRAMs). The read-data and command registers are ``sg13g2_sdfrbpq_1``,
whose setup is 0.33 ns at the slow corner, whose hold is at most 0.10 ns
at the fast corner, and whose clock to output is about 0.15 ns at the fast
corner with the load of a macro pin.

Read setup, slow corner, over two cycles with the 5% derate on the
macro's delay and the 0.25 ns uncertainty::

    slack = 2 x 6.666 - 1.05 x 7.55 - 0.33 - 0.25 + L = L + 4.82 ns

The same sum for the 512x32 over one cycle gives L - 0.94 ns, the worst
end of the range measured on the release 2.0 and 3.0 layouts, so it
covers the spread of the registers' clocks.

Read hold, fast corner, checked at the launch edge. The macro's output
moves no earlier than 0.95 x 2.63 = 2.50 ns after its clock::

    slack = 2.50 - 0.40 L - 0.10 - 0.05 = 2.35 - 0.40 L ns

Input side. The SRAM takes its inputs L before the registers' mean
clock, so a command path has one cycle less the lead for setup, and the
lead for hold::

    setup slack = 6.666 - 0.25 - L - (SRAM setup) - (path delay)
    hold slack  = (path delay) + 0.40 L - (SRAM hold) - 0.05

The window of the 1024x32's lead follows from the input side, since the
read side has several ns of slack anywhere in it:

======  =========  ================================================
Side    Lead (ns)  Reason
======  =========  ================================================
Lower   0.85       A command register beside the pins, with no hold
                   buffer and clocked up to 0.15 ns (the skew target)
                   earlier than the read-data registers on which the
                   lead is measured, keeps 0.15 + 0.40 x (0.85 - 0.15)
                   - 0.38 - 0.05 = 0.00 ns of hold slack at the fast
                   address hold
Upper   3.10       A34's slowest line-store input path (a second
                   store's data, driven from the first store's
                   read-data registers a macro width away) left
                   3.28 ns at zero lead, less release 3.0's margin
                   of 0.18 ns
Aim     1.10       As in release 3.0
======  =========  ================================================

Revision C's command registers drive the pins directly, or through one
2:1 multiplexer from the write buffers (``A_DIN``) and one gate
(``A_REN``), so its input paths are expected to be no longer than that
path of A34. At the table's largest address hold (0.64 ns) hold repair
pads the path, as it does in release 3.0. Across the window the read setup
slack is 5.67 to 7.92 ns and the read hold slack 2.01 to 1.11 ns, and at
the aim 5.92 and 1.91 ns.

The 1024x32 macros hang on the same macro trunk as in release 3.0, each
with its chain of ``sg13g2_buf_8`` delay buffers beside its clock pin,
aimed at the same 1.10 ns lead, which lies inside the new window. The
64x64 coefficient SRAMs keep release 3.0's window of 1.00 to 1.30 ns with
the same aim (Timing budgets, "SRAM clock lead").

Latency and rate
~~~~~~~~~~~~~~~~

No pipeline stage changed. The comb still takes b and c from the store
three cycles after the grid sample, so every port's latency is that of
release 3.0 (interface description): a video beat of channel k leaves
12 + k cycles after the group that carries its input sample starts, and a
read response 12 cycles after its group. Revision C's line-store bench
checks both figures on every beat; it measured them on release 3.0's RTL. On revision C's RTL the locked
testbench measures 32.4 MS/s a channel at 150 MHz, release 3.0's rate.

Floorplan of revision C
~~~~~~~~~~~~~~~~~~~~~~~

The die is 2444.64 x 1742.58 um (4.260 mm2), 461 rows of 3.78 um at 1.403
to 1. Utilization here is all cell and macro area over the die area, and
the outline follows from A34 and the synthesis of revision C:

1. A34 held 1.078 mm2 of standard cells and 1.477 mm2 of macros on
   4.382 mm2, a utilization of 58.3%.
2. Synthesis gives revision C 2,156,494 um2 with its macros against
   revision A's 2,252,729 um2. The macros take 8 x 140,182.7 +
   4 x 50,489.1 = 1,323,418 um2 against 16 x 79,719.9 + 4 x 50,489.1 =
   1,477,475 um2, which leaves 833,076 against 775,254 um2 of standard
   cells, 7.5% more.
3. A34's standard cells grown by 7.5% take 1.159 mm2. With 1.323 mm2 of
   macros at A34's 58.3%, revision C needs 4.257 mm2, which at 1.4 to 1
   is 1743.7 um high and rounds to 461 rows (1742.58 um).
4. The macro rows set the width. The plan put channels 1 and 3 side by
   side with no gap, ending at x = 2141.12 um, and added revision A's
   303.52 um east of them for the output logic, which gave 2444.64 um.
   The outline was frozen at that width. The 1024x32 carries Metal3 and
   NWell to its side edges, so channel 3 now stands 20 um east of channel
   1, as channel 0 does from channel 2, and the output logic keeps
   283.52 um (design review, W1).

The die is 2.8% smaller than revision A's and within the limit of
4.30 mm2. The 1024x32 macro is 416.64 x 336.46 um.

=========================  ===================  ===============================================
Row, south to north        y (um)               Contents
=========================  ===================  ===============================================
South line-store row       0 to 336.46          Lane 1, MX (pins face north)
Lane 1 band                336.46 to 871.29     Lane 1 logic, coefficient SRAMs at
                                                y = 468.72 (MX) and 672.84 (R0)
Lane 0 band                871.29 to 1406.12    Lane 0 logic, coefficient SRAMs at
                                                y = 1005.48 (MX) and 1209.6 (R0)
North line-store row       1406.12 to 1742.58   Lane 0, R0 (pins face south)
=========================  ===================  ===============================================

=====================  ===================  ===================================================
Column, west to east   x (um)               Contents
=====================  ===================  ===================================================
Channel 2              60 to 476.64         Line store of each lane
Channel 0              496.64 to 913.28     Line store of each lane
Spine                  913.28 to 1307.84    North and south pins, pass-through banks
Channel 1              1307.84 to 1724.48   Line store of each lane
Channel 3              1744.48 to 2161.12   Line store of each lane
Output logic           2161.12 to 2444.64   283.52 um
=====================  ===================  ===================================================

Each line store faces its own lane band. There are no centre rows, so the
two lane bands meet at the middle of the die, y = 871.29 um, and no two
macro rows stand back to back. The 2 um gap that revisions A and B keep
between their centre rows for the kit's NW.b1 and M2.b rules therefore
does not arise. Each lane's coefficient SRAMs stand at x = 60 um and face
each other across the interpolator, 139.76 um apart as in revision A,
centred in their band. The spine is 394.56 um wide. The pass-through
banks stand in it at one third and two thirds of the height (y = 580.86
and 1161.72 um) from x = 970.56 to 1250.56 um, so each of the three
segments is about 581 um long.

Every pin keeps revision A's edge, layer (Metal3 on the west and east
edges, Metal2 on the north and south edges) and order. Each group is
spread evenly over its stretch of edge:

================================================  =====  ===================
Pins                                              Edge   Stretch (um)
================================================  =====  ===================
Lane 1 input stream, scan chains 0 to 7           West   366.82 to 826.29
Clock, reset, test pins and scan chain 15         West   841.29 to 901.29
Lane 0 input stream, scan chains 8 to 14          West   916.29 to 1375.76
Lane 1 output stream                              East   366.82 to 826.29
Lane 0 output stream                              East   916.29 to 1375.76
Frame-store bus, ``fs_clk`` in the middle         North  965.56 to 1255.56
Frame-store bus                                   South  965.56 to 1255.56
================================================  =====  ===================

The lane stretches lie 30.36 um inside the macro rows, and the north and
south stretches cover 290 um centred on the spine (x = 1110.56 um).

Revision C carries the same 24 spare clusters (744 cells) as revisions A
and B. Without centre rows, the spine holds two clusters in each lane
band. Its scan chains are stitched on its own first global placement,
since its registers differ from revision A's.

Clock distribution of revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge at y = 876.12 um, between the lane
bands, and reaches 10,330 registers, 320 clock gates and 12 SRAM clock
pins, against 9,426, 296 and 20 in revision A. The trunk of "Clock
distribution" takes its positions from the line-store rows. Its spine lies
at x = 1110.56 um, its lane buffers on the bands' centre lines at
y = 603.88 and 1138.71 um, and its centre at y = 871.29 um. ``fs_clk``
enters at the north edge in the spine and is built as in revisions A
and B.

===========================  =====  ================  ========
SRAM                         Count  Lead window (ns)  Aim (ns)
===========================  =====  ================  ========
1024x32 line stores          8      0.85 to 3.10      1.10
64x64 coefficient tables     4      1.00 to 1.30      1.10
===========================  =====  ================  ========

All 12 SRAM clock pins hang on the macro trunk with their delay chains.
The register skew targets are 0.15 ns on ``core_clk`` and 0.04 ns on
``fs_clk``, at the slow corner with sign-off's parasitics, as in revisions
A and B.

Release 3.0 missed the ``core_clk`` target (0.197 ns in A34 and 0.189 ns
in B34) for two reasons. Within a tap the tree builder balances the number
of levels, not their delay, so a clock gate or a small buffer driving a
large one stands level with faster buffers and whole branches come early
or late. Between taps the means are trimmed only in whole delay buffers,
which leaves smaller offsets. Revision C treats the skew at these causes
with a step of its own after the tap balance. It aims every register of a
clock at one arrival, the 99.5th percentile of the register arrivals
rather than their maximum, which a few late leaves set:

1. Each tree buffer below the taps is sized towards the aim, from the
   taps down, measured at the latest register below it. An early buffer
   takes a smaller size and a late leaf a larger one, so that level-mates
   of unequal delay come together. Leaves keep at least ``sg13g2_buf_2``
   and the other tree buffers at least ``sg13g2_buf_4``, since a weak
   driver moves most between the flow's extraction and sign-off's, and the
   slow-corner clock slew at a register stays under 0.2 ns (sign-off holds
   it to 0.15 ns at the typical corner).
2. A subtree still early by at least 0.03 ns gets one or two small buffers
   (``sg13g2_buf_1`` to ``sg13g2_buf_4``, 0.09 to 0.19 ns each, chosen
   from delays measured on the layout) in front of its root, as high in
   the tree as its gap allows, so that one pad moves many registers. This
   also trims the taps by less than a whole delay buffer.
3. The tree buffers are sized again.

The same steps then balance ``fs_clk``. They run on the global routes
before the hold repair, and again in the ECO stage on the extracted routes
before its repairs, where the ECO stage places and routes the changed
cells. Most moves give the tree smaller buffers, so the step lowers the
clock power. Run C8 has a ``core_clk`` skew of 0.146 ns and an ``fs_clk``
skew of 0.021 ns on sign-off's parasitics, with 327 pads and a clock
power of 16.53 mW against 19.41 mW in C1 (runs of revision C).

Area and power against A34
~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ========  ============  ============  ================================
Figure                      A34       Plan          C8            Basis of the plan
==========================  ========  ============  ============  ================================
Die (mm2)                   4.382     4.260         4.260         2.8% less
Macros (mm2)                1.477     1.323         1.323         8 line stores instead of 16
Standard cells (mm2)        1.078     about 1.159   1.136         7.5% more, from synthesis
Utilization                 58.3%     about 58.3%   57.7%         Floorplan of revision C
Registers                   9,826     10,730        10,730        Synthesis, 113 more a channel
Clock gates                 296       320           328           Synthesis, 3 more a channel
Workload power (mW)         69.20     about 70.9    69.14         Estimate, below
==========================  ========  ============  ============  ================================

The 113 added registers of a channel are the fetch registers (12), the new
command registers (the 10-bit address, ``sram_second_q`` and
``sram_buffer_q``), the two write buffers of 42 bits, the half bits of the
pointer and access registers (2), the wrapper's read tracking (2 more than
release 3.0's read strobes) and the word-done and buffer-valid flags (3),
less release 3.0's write delay (2).

The plan's power figure was an estimate made before any layout. It starts from A34's sign-off power by
instance (69.20 mW, of which clock 17.82, sequential 28.54, combinational
16.10 and macros 6.74 mW) and changes only what revision C changes. Hold
buffers, wire length and the rest of the clock network are taken as in
A34.

================================================  =====  ===========================================
Change against A34                                mW     Basis
================================================  =====  ===========================================
Line-store SRAM accesses                          -0.01  0.76 mW in A34, 155.5 pJ a word against
                                                         156.7 pJ
Line-store registers and clock gates              +1.26  2.51 against 1.24 mW, each register
                                                         priced as its like in A34
Leaf buffers of the added free-running sinks      +0.46  144 sinks at 3.2 uW
SRAM clock delay chains                           -0.16  8 line-store chains instead of 16
                                                         (0.33 mW)
Logic of the fetch and the write buffers          +0.10  Multiplexers and compares, estimated
Total                                             +1.65  About 70.9 mW
================================================  =====  ===========================================

The line-store macros draw the same power. The kit's typical-corner
Liberty files give a read and a write of the 1024x32 48.27 and 58.92 pJ,
and of the 512x32 36.01 and 42.32 pJ, so a word costs 2 x 48.27 + 58.92 =
155.5 pJ on one large macro against 2 x 36.01 + 2 x 42.32 = 156.7 pJ on two
small ones. Fewer accesses on a larger macro save less than 1%.

Most of the added registers are clock-gated. The write buffers load once
a word, the fetch registers while a fetch is pending and the read-data
banks once a read, as release 3.0's did. The increase comes from the 21
registers a channel that load on every clock, against 6 in release 3.0:
the command registers (``sram_enable_q``, ``sram_write_q``,
``sram_second_q``, ``sram_buffer_q`` and the 10-bit ``sram_address_q``),
the wrapper's four read-tracking registers, ``word_done_q`` and the two
buffer-valid flags. A34's free-running line-store registers draw 7.2 to
7.6 uW each. Each added free-running sink (15 registers and 3 clock gates
a channel) is priced at A34's 6.34 mW of tap leaf buffers over its about
1,980 free-running sinks, 3.2 uW.

The estimate lay 0.5 mW above the goal of 70.4 mW, and the first layout
(C1) measured 72.20 mW on sign-off's power group, with 19.41 mW in the
clock network. The command address, ``sram_second_q`` and
``sram_buffer_q`` are used only with a command, so they now load through a
clock gate that a command opens (12 registers a channel, the eighth clock
gate of a line store), and the clock tree's sizing towards one arrival
(Clock distribution of revision C) gives most leaves smaller buffers. C8
measures 69.14 mW: clock 16.53, sequential 28.95, combinational 16.63 and
macros 7.04 mW. The macros draw 0.30 mW more than A34's, which the
estimate of equal access energy did not foresee, and the clock network
1.29 mW less.

Change history
--------------

===========  ==============================================================
Release      Change and reason
===========  ==============================================================
1.0          First release.
1.1          Colour killer: a video beat whose LOCK is 0 carries C = 0
             (Channel algorithm, "Grid sample", step 7; interface description,
             "Video beat"). On a line without burst lock the chroma comes
             from the notch and is noise, which the east neighbour's
             demodulator would show as coloured noise on a monochrome or
             unlocked source. Y, the flags, QUAD, VSW, ``tdest``, read
             responses and every beat with LOCK = 1 are unchanged. Built as
             a metal-only change of the release 1.0 layouts with spare cells.
2.0          Colour killer in the RTL of ``scr_lane_output``, as release 1.1
             built it. Workload power at least 10% below release 1.1
             (Workload power): each bank that the release 1.1 breakdown
             shows clocked on every edge while still gets a clock gate on
             its load condition. The lane input queue gets a gate for each
             entry, on its write, and the group registers one on the group
             start. The SRAM read-data registers load only in the cycle
             after a read. The comb's event stages load on the kind of the
             event entering them, the interpolator's products on a grid
             sample, the read-event data on a read, the step divider while
             it runs, and the drop count on a drop or clear. Function,
             ports, clocks and constraints are unchanged. Clock gates are
             copied by tap group in layout, for the 0.15 ns skew target.
3.0          The 150 MHz speed grade: ``core_clk`` at 6.666 ns, every other
             target as before. Synthesis maps the unchanged RTL for the
             shorter period, and the layout gives each SRAM a clock lead of
             1.00 to 1.30 ns on its read-data registers from a macro trunk
             that leaves the root ahead of a trunk delay on the registers'
             side (Timing budgets, Clock distribution). The ECO stage
             repairs setup on the extracted routes before hold, and the
             layout bounds data slew at 0.6 ns. No path needed a change of
             the RTL, so function, latency, ports and the pass-through's
             two register stages are those of release 2.0.
4.0          Revision C: each channel's two line stores in one
             ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, 8 line-store SRAMs
             instead of 16, on a die of 2444.64 x 1742.58 um (4.260 mm2),
             2.8% smaller than revision A's, with 0.154 mm2 less macro
             area. The halves of the SRAM take turns as lines n-1 and n-2,
             a word's reads are fetched ahead and its write is buffered,
             and the read takes two cycles on a multicycle path that RTL
             assertions guard (Revision C). Function, latency, ports,
             clocks, modes and timing targets are revision A's, and
             revisions A and B are unchanged.
4.1          Revision C's clock-tree step in revisions A and B, on
             release 3.0's netlist, outlines, pins and floorplans: the
             ``core_clk`` register skew target of 0.15 ns met in both and
             workload power under 68.5 mW (A) and 69.5 mW (B). The ECO
             stage extracts each corner as sign-off does. Function,
             latency, ports, clocks, modes and timing targets are
             unchanged.
5.0          Function repairs, with new synthesis and layouts of A, B and
             C. The burst loop runs on every present burst with a phase
             error that keeps the burst's size beyond 90 degrees, so it
             pulls in from any phase and settles on the mean of PAL's two
             swings; the lock test is unchanged ("Input sample", step 5).
             The PAL comb's chroma is that of ``b2`` at its own quadrant
             and V-switch ("Grid sample", step 7). A locked line whose SCH
             phase does not step by ``64 (L mod 4)`` within 16 units
             mismatches, so console lines are flagged ("Grid sample",
             step 1). VSW is 0 while STANDARD is 0. The coefficient SRAMs'
             controls take a reset that is asserted at a clock edge
             (Clocks, resets and modes). Latency, ports, clocks, modes and
             timing targets are unchanged.
5.1          SCH test: a standard source whose line start moves by one
             input sample from line to line keeps ``nonstd`` low. A line
             mismatches if its SCH step is more than ``SCH_TOL = 72`` units
             off, or the steps of its last four lines sum to more than
             ``DRIFT_TOL = 80`` units off ("Grid sample", step 1), in
             place of a single step more than 16 units off. New synthesis
             and layouts of A, B and C; latency, ports, clocks, modes and
             timing targets are unchanged.
===========  ==============================================================
