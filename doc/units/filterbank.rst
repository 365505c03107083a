.. ===========================================================================
.. filterbank.rst   polyphase filterbank unit of one band
.. ===========================================================================

Filterbank
==========

1. Design
---------

The filterbank turns the real sample stream of one band into the 32 complex
bins of section 2.2 of the specification, one sample in and one bin out per
dsp clock. It is built from four blocks in a single pipeline: the polyphase
branches (``pfb_branches``), the fold and pre-twiddle (``pfb_twiddle``), a
32-point delay-feedback FFT (``fft32_sdf`` with five ``fft_sdf_stage``
instances) and the bin mapping with the commutator correction in
``filterbank`` itself.

The branch pair ``u(31 - t)`` and ``u(63 - t)`` depends only on the samples
``x(n - 32q)``, ``q = 0..15``, where ``x(n)`` is the sample of slot ``t``.
Both branches are therefore computed in the cycle in which that sample
arrives, and the sample history is a plain tapped delay line of 480 samples
with taps every 32 samples. The fold ``v(s)`` then leaves in the order
``s = 31, 30, ..., 0``. The FFT works on that reversed order, so position
``p`` of its stream holds element ``31 - p``. In each butterfly the first
word of a pair is ``b`` and the second is ``a``, the twiddled difference
leaves first and the sum is fed back, and stage ``t`` uses the twiddle
``e = (d - 1 - (p mod d)) 2**t`` for span ``d = 16 >> t``. The arithmetic is
that of the specification, step for step, so the result is bit-exact.

2. Ports
--------

The ports are listed below. All of them are in the dsp clock domain.

==================  =====  ===  ====================================================
Port                Width  Dir  Function
==================  =====  ===  ====================================================
``clk``             1      in   dsp clock, 100 MHz
``rst``             1      in   reset, asserted asynchronously, released
                                synchronously
``rst_out``         1      in   copy of ``rst`` for the frame bookkeeping,
                                bin map and output registers
``tl_slot``         5      in   slot of the input sample
``tl_slot_next``    5      in   slot of the next cycle's input sample
``tl_frame``        32     in   frame of the input sample
``in_sample``       14     in   band sample, two's complement
``in_bad``          1      in   the sample is bad
``fb_valid``        1      out  a bin is present
``fb_bin``          5      out  bin number ``k``
``fb_i``            18     out  I of ``c_k(m)``
``fb_q``            18     out  Q of ``c_k(m)``
``fb_frame``        32     out  frame number ``m``
``fb_frame_next``   32     out  frame number that ``fb_frame`` takes next
``fb_bad``          1      out  frame ``m`` is bad
==================  =====  ===  ====================================================

The table file parameters ``PROTOTYPE_FILE``, ``PRETWIDDLE_FILE`` and
``TWIDDLE_FILE`` default to the images in ``rtl/gen`` written by
``model/coefficients.py``.

3. Pipeline and Latency
-----------------------

The pipeline is given below in clock cycles from the input of a slot to the
output of the word that carries its position.

====================  =======  ==================================================
Block                 Cycles   Registers
====================  =======  ==================================================
Branches              7        history and tables, multiplier operands,
                               products, three adder levels, rounding
Fold and pre-twiddle  4        operands, products, sums, rounding
FFT stage 0           16 + 6   feedback delay, then difference, operands,
                               products, partial sums, sum, rounding
FFT stage 1           8 + 6    as stage 0
FFT stage 2           4 + 6    as stage 0
FFT stage 3           2 + 3    feedback delay, difference, halving, rotation
FFT stage 4           1 + 3    as stage 3
Bin mapping           2        conjugate, commutator correction
====================  =======  ==================================================

The total is 68 cycles, of which 31 are the FFT's own reordering. If slot 31
of frame ``m`` is presented in cycle ``c``, the first bin of frame ``m`` is
presented in cycle ``c + 37`` and the 32 bins follow in cycles ``c + 37`` to
``c + 68``, one per cycle.

4. Bin Order
------------

Position ``p`` of the output frame carries ``Z(31 - bitrev5(p))``. A value
``Z(q)`` with ``q < 16`` is bin ``2q`` and is conjugated, and one with
``q >= 16`` is bin ``63 - 2q``. The order of the bins in the 32 cycles of a
frame is therefore fixed, as listed below.

=========  ===========================================
Positions  Bins
=========  ===========================================
0 to 7     1, 30, 17, 14, 9, 22, 25, 6
8 to 15    5, 26, 21, 10, 13, 18, 29, 2
16 to 23   3, 28, 19, 12, 11, 20, 27, 4
24 to 31   7, 24, 23, 8, 15, 16, 31, 0
=========  ===========================================

5. Frames, Bad Marks and Reset
------------------------------

A frame is emitted when its slots 0 to 31 arrive in 32 consecutive cycles.
``fb_frame`` is the ``tl_frame`` of its slot 31, and ``fb_bad`` is set if
``in_bad`` was set for any of its 32 samples. A frame that is entered only in
part (the timeline jumps into or out of it) is not emitted.

The history is kept in cycles, not in timeline indices. The two agree while
the timeline advances by one sample per cycle, which is the case after every
alignment. After a timeline jump the next 16 frames are computed from the
samples of the preceding 512 cycles, and the band is re-armed at such a jump,
so these frames are bad in any case.

The FFT finishes a frame with the slot tags of the 16 cycles that follow its
slot 31. If the timeline does not continue with slots 0 to 15 in those
cycles, the frame is still emitted at its normal time but with ``fb_bad``
set, because its bins are not valid.

Reset clears the frames in flight and the output. The FFT and its slot tags
carry no reset, because every word of an emitted frame and its tags enter
after the reset. After reset every sample older than the reset reads as
zero, because a count of the samples written since reset masks each tap of
the history. A frame is therefore computed as if the band had been zero
before the first sample after reset, in the same way as the model treats
samples before the first release.

6. Memories
-----------

The memories of one band are listed below.

=====================  =============  ======  ====================================
Memory                 Words x bits   Blocks  Content
=====================  =============  ======  ====================================
History line           32 x 210       6 EBR   word ``a`` holds the samples
                                              ``x(n - 32(q + 1))``, ``q = 0..14``,
                                              14 bits each, segment ``q`` in bits
                                              ``[14q + 13:14q]``
Prototype tables       8 x 512 x 18   8 EBR   ``h(n)`` at address ``n``, table
                                              ``b`` read at ``32(2b) + 31 - t``
                                              and ``32(2b + 1) + 31 - t``
Pre-twiddle            32 x 36        LUT     ``{T_I, T_Q}(s)`` at address ``s``
FFT twiddles           16 x 36        LUT     ``{W_I, W_Q}(e)``, one copy per
                                              multiplier stage
=====================  =============  ======  ====================================

The history line is read one address ahead of the running address ``a``,
and the word is held in a fabric register for a cycle before it is used.
The EBR output is too slow to drive the multiplier inputs directly, so this
register takes its place. Each word is written back to its address two
cycles after its read, with each segment moved one place on and the new
sample in segment 0. The read and write addresses are always two apart, so
the ports never collide and the memory carries ``no_rw_check``. The 16
samples of a slot are the new sample and the 15 segments of the word read.

7. Arithmetic
-------------

The multipliers are 18 x 18. Two operands of the specification need 19 bits
and are handled as follows.

* The fold ``v(s) = u(s) - j u(s + 32)`` is not formed. The pre-twiddle sums
  use ``u(s + 32)`` with the sign folded into the addition, so
  ``z_I = u(s) T_I + u(s + 32) T_Q`` and ``z_Q = u(s) T_Q - u(s + 32) T_I``.
* The butterfly difference ``d = a - b`` is split as ``2 d_h + d_l`` with
  ``d_l`` in ``{0, 1}``. The multiplier forms ``d_h W``, and ``d_l W`` is
  added with the rounding constant before the final shift.

For 14-bit input, no saturation in the filterbank can be reached. The branch
magnitude is at most 73,866 (all 64 branches reach it together when each
sample has the sign of its coefficient, a case the testbench drives), so the
pre-twiddle output is below 104,500 and every FFT stage stays below that
bound plus its rounding. The clamps are kept because the specification
defines them.

8. Resources and Timing
-----------------------

The unit alone was synthesized by ``tb/unit/filterbank/synth.sh`` with
``synth_ecp5`` and placed and routed out of context for the LFE5U-85F with
the static placer and a 133 MHz target, at commit ``f002432``. The results
are listed below.

=====================  ============================================
Item                   Result
=====================  ============================================
Logic cells (placed)   4,136
Flip-flops             4,742
DP16KD                 14
MULT18X18D             32 (16 branches, 4 pre-twiddle, 12 FFT)
Fmax, grade 8          188.54, 189.86 and 189.18 MHz (seeds 1 to 3)
Fmax, grade 7          158.91, 158.53 and 149.50 MHz (seeds 1 to 3)
=====================  ============================================

The prototype and pre-twiddle tables are read a cycle ahead with the next
slot (``tl_slot_next`` from the timeline copy) and their words registered in
the fabric, and the commutator selects are registered per output half, so
no table output or wide select reaches a multiplier or an output register in
the cycle of its read. These registers add 370 flip-flops and no cycle of
latency. Without the prototype table registers, one seed reached only
125.7 MHz at grade 8, on the 4.3 ns block RAM output into a multiplier in
another row.

Every multiplier is a ``mult18`` instance, so its operand and product
registers are the input and output registers of the MULT18X18D. The
synthesis script fails if any MULT18X18D is left without them. Compared with
the earlier netlist, in which ``synth_ecp5`` left these registers in the
fabric, this saves 1,943 flip-flops. The earlier netlist reached 148.6,
149.1 and 154.9 MHz at grade 8 and 126.2, 128.4 and 131.0 MHz at grade 7 on
the same seeds, so grade 8 gained and grade 7 is about the same.

The critical path of grade-8 seed 1 runs from a prototype table EBR into
its fabric register (4.26 ns EBR clock to output and 1.04 ns of routing),
so the unit's margin is set by the EBR output time. Hold time is
not reported by the out-of-context run and is left to the full-design
timing.

In the full design both filterbanks and the link framer take the same
timeline. After flattening, synthesis merges registers with equal inputs, so
the slot tags, the history line address and the frame bookkeeping of the two
bands would become one set of registers with loads on both sides of the die.
The registers that take ``tl_slot`` and ``tl_frame`` therefore carry the
``keep`` attribute, as do the line address and the slot tag line of
``pfb_branches``, and every register after them differs between the bands.
The frame bookkeeping works from these registered copies one cycle behind the
input, with a launch line one stage shorter, so the latency of section 3 is
unchanged.

9. Verification
---------------

``tb/unit/filterbank/run.sh`` builds the testbench with Verilator and runs
two seeds. Each run drives random full-scale input with scattered bad
samples starting in the middle of a frame and across the 32-bit frame
counter wrap, a full-scale tone at a bin centre, the saturating sign pattern
of section 7, a timeline jump without reset and a reset in the middle of a
frame. Every bin of every emitted frame is compared bit for bit with the
functions of ``model/filterbank.py``, applied to the sample history of each
frame, together with the bin set, the frame number, the bad mark and the
latency of section 3. The testbench stops if ``fb_frame`` differs from the
``fb_frame_next`` of the cycle before. The script also checks that the
tables in ``rtl/gen`` match their generator. ``MUTATE=branch_round`` or ``MUTATE=conj_order``
changes the reference and must make the test fail.
