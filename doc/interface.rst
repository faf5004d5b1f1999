Sandstone-SCR interface
=======================

Sandstone-SCR is seen from outside through two input streams on the west
edge, two output streams on the east edge, the frame-store bus that passes
from north to south and back, and the clock, reset and test pins. This page
gives every port, every beat format and every register, and the outcome
wherever two requests can meet on one address or resource. It is written so
that you can verify the block from it alone. The algorithm behind the video
fields is in the specification, section "Channel algorithm".

Ports
-----

Lane 0 uses the ``s0_`` and ``m0_`` ports, lane 1 the ``s1_`` and ``m1_``
ports. Every ``core_clk`` port is sampled or driven on the rising edge.

=========================  =====  =========  ==========  ===========================================
Port                       Width  Direction  Clock       Use
=========================  =====  =========  ==========  ===========================================
``core_clk``               1      in                     Lane clock, up to 150 MHz
``core_rst_n``             1      in         async       Lane reset, active low
``fs_clk``                 1      in                     Frame-store bus clock, 133 MHz
``scan_en``                1      in         async       Scan shift enable, low in function
``test_mode``              1      in         async       Test mode, low in function
``scan_in``                16     in         by chain    Scan chain inputs (chain 15 on ``fs_clk``)
``scan_out``               16     out        by chain    Scan chain outputs
``s0_axis_tdata``          40     in         core_clk    Lane 0 input beat
``s0_axis_tvalid``         1      in         core_clk    Lane 0 beat valid
``s0_axis_tuser``          1      in         core_clk    Lane 0 configuration beat
``s1_axis_tdata``          40     in         core_clk    Lane 1 input beat
``s1_axis_tvalid``         1      in         core_clk    Lane 1 beat valid
``s1_axis_tuser``          1      in         core_clk    Lane 1 configuration beat
``m0_axis_tdata``          32     out        core_clk    Lane 0 output beat
``m0_axis_tvalid``         1      out        core_clk    Lane 0 output valid
``m0_axis_tdest``          2      out        core_clk    Lane 0 channel of the beat
``m1_axis_tdata``          32     out        core_clk    Lane 1 output beat
``m1_axis_tvalid``         1      out        core_clk    Lane 1 output valid
``m1_axis_tdest``          2      out        core_clk    Lane 1 channel of the beat
``fsb_n2s_in``             100    in         fs_clk      Frame-store bus from the north neighbour
``fsb_n2s_out``            100    out        fs_clk      Frame-store bus to the south neighbour
``fsb_s2n_in``             100    in         fs_clk      Frame-store bus from the south neighbour
``fsb_s2n_out``            100    out        fs_clk      Frame-store bus to the north neighbour
=========================  =====  =========  ==========  ===========================================

The block is built with two lanes. With the ``LANES`` parameter at 1 (see
the specification, "Structure") the ``s1_`` inputs are ignored and
``m1_axis_tvalid``, ``m1_axis_tdata`` and ``m1_axis_tdest`` are held at 0.

Neither stream has TREADY. The block takes every beat that its input FIFO
has room for, and the east neighbour must take every beat offered.

Frame-store bus
---------------

``fsb_n2s_out`` equals ``fsb_n2s_in`` exactly two rising edges of ``fs_clk``
earlier, and ``fsb_s2n_out`` equals ``fsb_s2n_in`` two edges earlier. The
pass-through registers have no reset, so the latency holds through a core
reset, before the first core reset and in test mode with ``scan_en`` low.
After power-up the outputs are valid from the second ``fs_clk`` edge on.

West input beats
----------------

A beat is taken on a rising edge of ``core_clk`` at which ``sN_axis_tvalid``
is high. ``sN_axis_tuser`` low marks a sample beat, high a configuration beat.

Sample beat
    ``tdata[10k+9:10k]`` is the sample of channel k (k = 0 to 3) of the
    lane, unsigned, 0 to 1023. Sync tip is the low end of the range.

Configuration beat
    ``tdata[39:38]`` is the operation:

    ======  ===================  ==================================================
    Code    Operation            Fields
    ======  ===================  ==================================================
    ``00``  Register write       ``[37:32]`` address, ``[31:0]`` data
    ``01``  Coefficient write    ``[37:32]`` phase p, ``[30:28]`` tap t, ``[11:0]``
                                 coefficient, two's complement
    ``10``  Register read        ``[37:32]`` address, ``[0]`` half (0 for data
                                 bits 15:0, 1 for bits 31:16)
    ``11``  None                 Ignored; the beat still takes a group slot
    ======  ===================  ==================================================

    Bits that no field names are ignored. A register address is
    ``{channel[1:0], index[3:0]}``.

Input FIFO and group timing
---------------------------

Each lane has an eight-beat input FIFO. At each rising edge the FIFO first
decides on the arriving beat, then on the departing one:

* A beat presented at an edge is written if the FIFO held fewer than eight
  beats before that edge. Otherwise it is dropped, the lane's dropped-beat
  count (register ``OVERFLOW``) is incremented, saturating at 65535, and its
  sticky bit is set.
* A group starts at an edge if the FIFO held at least one beat before that
  edge and no group is in its first three cycles, so groups start at least
  four cycles apart. The group takes the oldest beat.

A sample group lets channels 0 to 3 take one turn each, in that order, in its
four cycles. A configuration group advances no channel. Each lane therefore
absorbs at most one beat every four cycles, 37.5 M beats/s at 150 MHz and
31.25 M beats/s at 125 MHz, against 27 M beats/s of video.

The FIFO absorbs the following load without dropping a beat:

* sample beats at 27 MHz on average, with any two consecutive beats at least
  3 cycles apart, and at most one cycle of jitter around the 27 MHz grid;
* configuration packets of at most 4 beats, which may come in consecutive
  cycles, with at least 128 cycles from the start of one packet to the start
  of the next.

A longer packet or a closer spacing can overflow the FIFO. Outside video, for
example for the first coefficient load, configuration beats may come as fast
as one every four cycles, with no limit on their number.

East output beats
-----------------

An east beat is offered for one cycle with ``mN_axis_tvalid`` high.
Between beats ``mN_axis_tdata`` carries no beat, and its value is not part
of this interface.
``mN_axis_tdest`` carries the channel. Between beats it holds the channel of
the lane's last beat, and it is 0 from a core reset until the first beat.
Beats of one lane leave in the order of the input beats that caused them:
within a sample group in channel order, and a read response in the place of
its configuration beat. At most one beat leaves a lane in a cycle. A video
beat of channel k is driven from the (12 + k)th rising edge after the edge
at which the group of its input sample starts, and a read response from the
12th rising edge after the edge at which its configuration group starts.

Video beat (``tdata[31]`` = 0)

===========  ======  ===========================================================
Bits         Name    Meaning
===========  ======  ===========================================================
``[10:0]``   Y       Luma, unsigned, twice the scale of an input sample
``[21:11]``  C       Chroma, two's complement, the scale of an input sample;
                     0 when LOCK is 0 (colour killer, from release 1.1)
``[22]``     LINE    First grid sample of a line
``[23]``     FIELD   Field of the line
``[24]``     LOCK    Burst lock of the line
``[25]``     NONSTD  Nonstandard source, at the time the beat is formed
``[26]``     NOTCH   Y and C come from the notch and not from the comb
``[28:27]``  QUAD    Subcarrier quadrant of the grid sample
``[29]``     VSW     PAL V-switch state of the line (0 in NTSC, and on every
                     line that starts after a write of STANDARD = 0)
``[30]``             0
``[31]``             0
===========  ======  ===========================================================

The colour killer (release 1.1) sets C to 0 on every video beat whose LOCK
is 0, so that a monochrome or unlocked source reaches the east neighbour with
no chroma. Y, the other fields, ``tdest`` and read responses are the same as
in release 1.0, and so is every beat with LOCK = 1.

QUAD counts in steps of 90 degrees of the recovered subcarrier and rises by
one from each grid sample of a channel to the next. It already allows for the
line-store delay L, so it gives the quadrant of the output sample itself.

NONSTD rises after four mismatching line starts running and falls after
eight matching ones. A line start mismatches when the line is more than 2
grid samples off L or, under lock, when its SCH step is more than 72 units
off ``64 (L mod 4)`` or the steps of its last four lines sum to more than
80 units off (specification, "Grid sample", step 1). A standard source
whose line start moves by one input sample from line to line, which moves
the SCH phase by about 34 units (NTSC) or 42 (PAL) and back, therefore
keeps NONSTD at 0 and the comb, while console lines of 227.37 and 228
subcarrier cycles, whose phase drifts by 34 or 128 units a line, raise it
and take the notch.

Read response (``tdata[31]`` = 1)

===========  =========================================
Bits         Meaning
===========  =========================================
``[15:0]``   The requested half of the register
``[23:16]``  0
``[29:24]``  Register address
``[30]``     Half, as requested
===========  =========================================

``tdest`` of a response is the channel field of its address.

Registers
---------

Each channel has the registers below at index 0 to 15 of its address range.
Registers marked lane are the same for every channel of the lane. Reserved
indexes read 0 and ignore writes.

=====  ===========  ======  ==============  ======================================================
Index  Name         Access  Reset           Fields
=====  ===========  ======  ==============  ======================================================
0      CTRL         rw      ``0x00000006``  ``[0]`` STANDARD (0 NTSC, 1 PAL), ``[1]`` COMB_EN,
                                            ``[2]`` LOOP_EN
1      LINE_LEN     rw      910             ``[10:0]`` L, line length in grid samples
2      STEP         rw      ``0x21F07C1F``  ``[31:0]`` nominal NCO step
3      LOOP         rw      ``0x00000826``  ``[3:0]`` KP, ``[7:4]`` KI, ``[11:8]`` ERR_SHIFT
4      SYNC_LEVEL   rw      128             ``[9:0]`` sync slicing level
5      BLANK_LEVEL  rw      240             ``[9:0]`` blanking level
6      BURST        rw      ``0x00380096``  ``[10:0]`` BSTART (150), ``[22:16]`` BLEN (56)
7      THRESH       rw      ``0x01000040``  ``[10:0]`` COMB_THRESH (64), ``[31:16]`` LOCK_AMP (256)
8      STATUS       ro      0               ``[0]`` LOCK, ``[1]`` NONSTD, ``[3]`` FIELD and ``[4]``
                                            VSW, the channel's present state; ``[2]`` NOTCH of
                                            the channel's last video beat; ``[8]`` lane
                                            overflow (sticky)
9      SCH          ro      0               ``[7:0]`` NCO phase bits 31:24 at the last line start
10     MEASURE      ro      0               ``[10:0]`` last measured line length in grid samples
11     STEP_CUR     ro      ``0x21F07C1F``  ``[31:0]`` NCO step in use
12     INTEG        ro      0               ``[31:0]`` loop integrator, two's complement
13     OVERFLOW     lane    0               ``[15:0]`` dropped beats, ``[31]`` sticky; a write of
                                            any value clears both
=====  ===========  ======  ==============  ======================================================

Writes are clamped, and the clamped value is what reads back:
L to 16 to 1137, STEP to 2^28 to 2^30 - 1. Unnamed bits of a rw register read
0.

A write has these side effects in its channel:

* LINE_LEN: both line stores restart empty at word 0, the video-valid and
  comb counts clear, and the line flag queue empties. The line flags last
  popped are kept, so the video beats before the first line flag of the
  restarted store, up to a line of them, carry the FIELD, LOCK and VSW of an
  earlier line.
* CTRL with a new STANDARD: the comb count clears.
* STEP: the loop integrator clears and a step change to the new value is
  requested (specification, "Step changes").

Ordering
--------

Every configuration beat takes effect between the input beats before and after
it. A sample beat that entered the FIFO before it is processed with the old
state, and one that entered after it with the new state. In particular:

* A coefficient write and the interpolator's reads use the same coefficient
  SRAMs. The write happens in the configuration group's read slot, so it meets
  no read. A grid sample formed in a later group uses the new coefficient.
* A register write and a bank write-back of a channel never meet: the write
  happens in the configuration group's write-back slot. A sample processed
  after the write sees the written value.
* A register read returns the value after every earlier beat has been fully
  processed and before any later beat. Its response leaves in the
  configuration group's output slot, so it never meets a video beat.
* OVERFLOW, and the lane overflow bit STATUS[8], are read, and OVERFLOW is
  cleared, at the edge where the configuration group starts, not later in
  the pipeline. A read returns the count before any drop
  decided at that edge. A write clears it at that edge, and a drop decided at
  the same edge counts after the clear, so the count reads 1 and the sticky bit
  is set.

Reset
-----

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``core_clk``. It resets both lanes: every register to its reset
value, every counter, flag, loop and NCO state, the FIFO and the pipelines,
the line-store pointers and the video-valid counts. It does not clear SRAM
contents, so the coefficients survive a reset. It does not touch the
frame-store bus, which runs on through it.

* Minimum length: ``core_rst_n`` must be held low for at least 4 rising edges
  of ``core_clk``, with ``core_clk`` running.
* While the reset is asserted and for the first two edges after it is
  released, the lanes ignore ``tvalid``, drop nothing and count nothing, and
  both ``mN_axis_tvalid`` are low.
* The first beat that is taken is one presented at the third rising edge of
  ``core_clk`` after ``core_rst_n`` rises.
* After reset the coefficient table must be loaded before video is sent, unless
  it was loaded before the reset. A coefficient write whose beat is in the
  FIFO, or whose group has started, when the reset is asserted may be lost,
  and no other coefficient changes. A register read's response that
  follows the last coefficient write shows that every earlier write is done
  (Ordering), so the host can tell when a load is complete.
* The coefficient SRAMs' enables, write enables and address come from
  registers whose reset is synchronized to ``core_clk`` as well, so they
  change only at a clock edge even when ``core_rst_n`` falls in the middle of
  a cycle.
* In test mode both synchronizers are bypassed and ``core_rst_n`` acts directly.
  A core reset must follow every end of test mode, because scan leaves
  arbitrary data in every register.

There is no reset of ``fs_clk``'s domain.
