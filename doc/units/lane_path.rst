.. ===========================================================================
.. lane_path.rst   lane path of one band
.. ===========================================================================

Lane Path
=========

1. Design
---------

``lane_path`` carries the bins of one band from the filterbank to the link
samples. It contains the crossbar (``crossbar``), the Farrow resampler
(``farrow``, ``farrow_path``, ``round_mult``), the equalizer (``equalizer``)
and the requantizer with the channel flags (``requantizer``), all in
``rtl/lanes``. Every stage handles one slot per dsp clock and has a fixed
latency, so slot ``t`` of frame ``m`` leaves the unit a fixed number of
cycles after the bins of frame ``m`` arrive. The arithmetic is that of
sections 2.3 to 2.6 and 3 of the specification. The unit is instantiated
once per band with the parameters below.

================  ============  ================================================
Parameter         Default       Meaning
================  ============  ================================================
``BAND``          0             band, selects the register addresses
``L``             24            lanes of the band, 26 from the top level
                                (24 in the former build)
``RESETS``        1             copies of the dsp reset on ``rst`` (10 in the
                                top level)
``DEFAULT_TAPS``  table entry   taps of an untrained lane, tap ``k`` in bits
                  at ``f = 0``  ``[36k+35:36k]`` as ``{I, Q}``
================  ============  ================================================

The default of ``DEFAULT_TAPS`` is entry 0 of ``rtl/gen/tap_table.mem``
(I = -5294, 37871, 37912, -5309, Q = 0), which is what ``default_taps()`` of
``model/loop.py`` returns.

2. Ports
--------

The ports are listed below. The stream ports follow the internal stream
document, and all ports are in the dsp domain.

=====================  =====  ======  ==============================================
Port                   Dir    Width   Function
=====================  =====  ======  ==============================================
``clk``                in     1       dsp clock
``rst``                in     RESETS  copies of the dsp reset (asynchronous
                                      assert)
``fb_*``               in             bin stream of the band, without
                                      ``fb_frame``
``fb_frame_next``      in     32      frame number that ``fb_frame`` takes in
                                      the next cycle
``rb_wr``, ``rb_rd``   in     1       register bus strobes
``rb_addr``            in     16      register address
``rb_wdata``           in     32      write data
``rb_rdata``           out    32      read data, zero except with a read ack
``rb_ack``             out    1       ack, two cycles after a write strobe
                                      and four after a read strobe
``flip_request``       in     1       ``BIN_FLIP`` bit of this band written 1
``flip_pending``       out    1       ``BIN_FLIP`` read value of this band
``sat_clear``          in     1       ``SAT_COUNT`` of this band written
``sat_count``          out    32      saturated components, saturating
``untrained_invalid``  in     1       ``CONTROL`` bit 3
``coef_*``             in             coefficient port
``apply_valid``        in     1       pending apply present
``apply_frame``        in     32      target frame ``F``
``apply_mask``         in     32      lanes of this band that flip at ``F``
``untrained_mask``     in     32      lanes of this band that are untrained
``xb_start``           out    1       crossbar emits slot 0 of a frame
``xb_frame``           out    32      frame number at the crossbar output
``xb_flip``            out    1       the crossbar bank flipped with this frame
``xb_flip_frame``      out    32      first frame of the new bank
``xb_changed_mask``    out    32      lanes whose bin changed or that became
                                      enabled at the flip, valid with ``xb_flip``
``eq_*``               out            equalizer stream for the correlator
``rq_*``               out            requantizer stream for the link framer
=====================  =====  ======  ==============================================

3. Registers
------------

The unit decodes the registers below. It acks a write two cycles after
``rb_wr`` and a read four cycles after ``rb_rd``, with every field of the
read sampled in the cycle after ``rb_rd``. It never acks another address
and never acks in reset. ``BIN_FLIP`` and ``SAT_COUNT`` are decoded by
``host_regs``, which drives ``flip_request`` and ``sat_clear``.

=============================  ======  ============================================
Address                        Access  Fields
=============================  ======  ============================================
``0100h + 20h*BAND + t``       RW      ``BIN_TABLE`` shadow entry of slot ``t``,
                                       [4:0] bin, [8] enable
``0200h + 20h*BAND + t``       RW      ``REQ_SHIFT`` of slot ``t``, [3:0]
``0300h + L*BAND + t``         RO      ``LANE_STATE`` of lane ``t < L``, [15:0]
                                       ``f`` and [18:16] ``D`` of the active
                                       Farrow bank, [24] ``untrained_mask[t]``,
                                       [25] Farrow bank bit
=============================  ======  ============================================

A write to ``LANE_STATE`` is acked and has no effect. ``REQ_SHIFT`` is not
banked. A new shift applies from the next slot that the requantizer reads
after the write.

4. Operation
------------

4.1 Crossbar
~~~~~~~~~~~~

Bins are written into a reorder buffer of four frames (one EBR), addressed
by a frame counter modulo 4 and the bin number. A frame is complete when 32
bins of one frame number have arrived, and read-out starts two cycles later
in slot order. Slot ``t`` reads the bin of entry ``t`` of the active table.
A disabled entry and every slot ``t >= L`` give zero data with ``disabled``
set. The bad mark of the frame is the OR of the ``fb_bad`` of its bins.

The table holds two banks of 32 entries in registers. The host writes and
reads the shadow bank. The read-out takes each entry from a copy of the
active bank that is loaded when the frame is complete and turns by one
entry per slot. A flip request is taken when a frame is complete, so
every slot of that frame and of the following frames uses the new bank. The
frame number of the first frame with the new bank and the changed lanes are
reported on ``xb_flip``.

The crossbar registers ``fb_frame_next`` itself, which gives it the frame
number of the bin in the same cycle as ``fb_*``. The compare with the frame
of the last bin then starts at registers next to it, instead of at the
filterbank output on the far side of the route.

4.2 Farrow resampler
~~~~~~~~~~~~~~~~~~~~

Each lane keeps its last 16 crossbar samples in four EBR banks. Sample ``n``
of lane ``t`` is stored in bank ``n mod 4`` at word ``{t, n[3:2]}``, where
``n`` counts the frames read out by the crossbar since reset. The four
samples ``x(m-D)`` to ``x(m-D-3)`` therefore lie in four different banks and
are read in one cycle. The sample ``x(m)`` itself (``D = 0``) is taken from
the stream. A sample older than the first frame after reset reads as zero,
which matches a model whose history starts at zero.

The terms ``q3`` to ``q0`` take three pipeline stages, each Horner step four
(operand, product, rounding add, saturation) and the gain step four. The
operand and product registers are those of the MULT18X18D (``mult18``). The
rounding half and the addend share one adder as ``product + {c, 8000h}``.
The I and Q paths use four multipliers each.

4.3 Equalizer
~~~~~~~~~~~~~

The last three Farrow outputs of each lane are kept as one 108-bit word per
lane (three EBRs). The word is read with the slot and rewritten two cycles
later with the new sample shifted in. The four taps of a lane are read from
four tap RAMs (one EBR each) addressed by ``{bank, lane}``. Each
multiplier operand is the OR of two registers. One holds the tap word, the
other the default taps of an untrained or idle lane or the word of a
bypassed read, and whichever is not used is cleared by its synchronous
reset. History older than the first frames of a lane is cleared in the same
way, so no select lies between these registers and the multipliers. The
sixteen products are registered in the fabric, because the multipliers lie
far apart, and then summed in two stages. The first stage also adds the
rounding half, and the second adds the two half sums and saturates, so the
latency is that of section 6. A tap read that meets a write to the same
word is replaced by the written word, so the tap RAMs are built without
read-during-write logic, and so are the Farrow history banks, whose only
such read is ``x(m)`` at ``D = 0``.

4.4 Requantizer and flags
~~~~~~~~~~~~~~~~~~~~~~~~~

The requantizer looks up the lane's shift, carries it with the sample
across one register stage to its adders, and then adds the rounding half,
shifts and saturates in three stages. The band counts frames since its last bad frame, updated with slot
0, and a channel is invalid while that count is below 32, while its lane is
disabled, or while it is untrained and ``untrained_invalid`` is set. After
reset the count starts at zero, so the first 32 frames are invalid. A
``sat_clear`` restarts the saturation counter from the saturations of its
own cycle, so no saturation between a read and the clear is lost.

5. Coefficients and Applies
---------------------------

The Farrow and the equalizer each keep one bank bit per lane. A write on the
coefficient port with ``coef_band = BAND`` goes, one cycle later, to the
bank of the lane that is not active in that stage. ``coef_sel`` 0 writes
``{D, f}`` and 1 to 4 write taps 0 to 3.

The apply is sampled once per slot, when the crossbar reads slot ``t``, and
travels with the slot. Lane ``t`` flips in the Farrow and in the equalizer
exactly with slot ``t`` of frame ``apply_frame`` when ``apply_valid`` is set
and ``apply_mask[t]`` is set at that sample. ``untrained_mask[t]`` is
sampled at the same point and travels with the slot too, so the Farrow, the
equalizer and the flags of one frame always agree. Within that frame:

* a lane in the apply counts as trained, so it runs on its new bank,
* a lane that changed at a flip with this frame counts as untrained, also
  when it is in the apply.

The distributor must respect the rules below. The testbench checks them
with a stand-in distributor.

* The apply must be present when the crossbar reads the slot
  (``READ`` in section 6) and may change only after frame ``F`` has passed
  that point.
* The ``untrained_mask`` bits of the lanes applied or changed in frame ``m``
  must be updated after ``xb_start`` of frame ``m`` and before ``xb_start``
  of frame ``m + 1``.
* Lane ``t`` must not be written in the cycles from ``READ + t`` of frame
  ``F`` to ``EQ_FLIP + t`` of frame ``F``, because its two stages are on
  different banks then.

A reset returns every bank bit to 0 but does not clear the coefficient RAMs.
The distributor must treat every lane as untrained after a reset until it
has written and applied the lane. Slots ``L`` to 31 always use the default
coefficients.

6. Latency
----------

The latencies below count dsp cycles from the cycle in which the first bin
of frame ``m`` is on the ``fb_*`` port. The bins of a frame take 32
consecutive cycles, so the last bin is at cycle 31.

============  =====  ===========================================================
Point         Cycle  Event
============  =====  ===========================================================
``DONE``      33     frame complete, a pending flip is taken
``READ``      34     crossbar reads slot 0, apply and untrained mask sampled
``XB``        38     slot 0 at the crossbar output, ``xb_start``, ``xb_flip``
``FR_FLIP``   38     Farrow bank of slot 0 flips
``FR``        61     slot 0 at the Farrow output
``EQ_FLIP``   61     equalizer bank of slot 0 flips
``EQ``        70     slot 0 on ``eq_*``
``RQ``        75     slot 0 on ``rq_*``
============  =====  ===========================================================

Slot ``t`` follows slot 0 by ``t`` cycles at every point. From the last bin
of frame ``m`` to slot 0 of frame ``m`` on ``rq_*`` the latency is 44
cycles, and slot 31 leaves 75 cycles after it.

7. Resources and Timing
-----------------------

The figures below are for ``BAND = 0``, ``L = 24`` and were produced by
``tb/unit/lanes/synth.sh`` while 24 was the default of ``L``. The script
now passes ``L`` to the crossbar and the whole unit from ``LANES``, which
is 26 unless set. The script runs
``synth_ecp5`` on each stage as its own top and on the whole unit, then
places and routes the unit out of context with the static placer and a
133 MHz target. The breakdown by stage is listed below.

=============  ======  =====  ====  ======  ======
Stage          LUT4    CCU2C  EBR   MULT    FF
=============  ======  =====  ====  ======  ======
crossbar       1222    9      1     0       1516
farrow         1174    374    4     8       3294
equalizer      1181    114    7     16      2025
requantizer    387     50     0     0       333
lane_path      4183    577    12    24      7667
=============  ======  =====  ====  ======  ======

The Farrow also uses 40 ``TRELLIS_DPR16X4`` for its ``{D, f}`` banks, which
are duplicated for the ``LANE_STATE`` read port. Placed, the unit takes 5799
``TRELLIS_COMB`` cells.

Every multiplier is a ``mult18`` instance, and the synthesis script fails if
any MULT18X18D is left without its input and output registers. The equalizer
registers its products once more in the fabric (576 flip-flops) and keeps a
select flag and a bypass word for each tap, and the update loop ports, the
coefficient writes and the register reads have registers of their own,
because the routes between these points and their consumers are long in the
full design.

The requantizer takes two of the reset copies, the fifth for its first two
tag stages and counters and the tenth for tag stages 3 to 5, which lie
towards the link framer. The crossbar takes five of the reset copies. The first resets its input
register, the frame collection and the read-out sequencer, the second the
lane tables, the third the read ring and ``read_hot``, the fourth the tags
and the fifth the event outputs and ``lane_bin``, which the placer puts by
the update loop.

The maximum frequencies of three placement seeds are listed below.

======  ==================  ==================
Seed    Grade 8 Fmax (MHz)  Grade 7 Fmax (MHz)
======  ==================  ==================
1       168.78              152.53
2       179.95              150.44
3       168.72              154.11
======  ==================  ==================

At grade 8 the worst path is the saturation of a Farrow term in
``farrow_path`` (seeds 1 and 3) or the EBR output of the equalizer history
through its read-during-write select into ``history_reg`` (seed 2). At
grade 7 it is the Farrow term saturation (seeds 1 and 2) or the same
history read (seed 3).

8. Verification
---------------

``tb/unit/lanes/run.sh`` builds the testbench with Verilator for
``BAND = 0`` and ``BAND = 1``, both at ``L = 26``. ``lanes_vectors.py`` writes a
cycle-by-cycle stimulus, and computes the expected Farrow, equalizer and
requantizer streams with the functions of ``model/lanes.py``, driven frame by
frame with the table, banks and masks that the stimulus sets. Every slot of
the ``fr``, ``eq`` and ``rq`` streams, every flip event, every bus ack and
the saturation counter at probe points are compared bit for bit. With each
busy slot on ``eq_*``, ``lane_bin`` must give the bin of the table active
in that slot's frame, and the script fails if no compared slot has a new
bin. A frame before a flip that already carries the new table fails it,
which happens when ``xb_lane_bin`` loads a cycle early or the equalizer
takes a cycle more. Four of the
clears are placed in cycles that saturate and read back one cycle later.
Each flip request in traffic is followed by a table write while the flip is
pending, and the script fails unless some table reads return an entry older
than the last write to it (the table of the flip before). The stimulus covers random bins with full-scale values, random tables and
flips, shifts, applies every 12 frames with their coefficient writes,
writes for the other band, untrained lanes, bad frames with the 32-frame
flush, frame numbers that wrap, a gap in the bin stream and a reset in
mid-traffic with bus and coefficient accesses during it and a read in the
first cycle after it. The script is then run against a reference with a
wrong rounding in the Farrow gain step and must fail.
