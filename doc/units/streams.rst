.. ===========================================================================
.. streams.rst   internal streams between the RTL units
.. ===========================================================================

Internal Streams
================

Every unit of the signal path runs in the dsp domain (``clk_dsp``, reset
``rst_dsp``, active high, asserted asynchronously and released synchronously)
and passes one word per clock. The streams below connect the units. A unit
keeps these names for its ports, with the prefix of its own stream.

1. Timeline
-----------

The alignment controller (``align_ctrl``) drives the timeline of the
filterbank input. Sample ``32 * tl_frame + tl_slot`` of each band enters the
filterbank in the cycle in which the timeline shows it.

================  =====  ======================================================
Signal            Width  Meaning
================  =====  ======================================================
``tl_slot``       5      sample index within the frame (commutator)
``tl_frame``      32     frame counter
``tl_aligned``    1      the global alignment has taken place
``in_sample``     14     band sample, zero while the band is not released
``in_bad``        1      the sample is bad (section 3 of the specification)
================  =====  ======================================================

2. Bin stream
-------------

The filterbank of each band emits the 32 bins of a frame once each, in any
order, within 32 consecutive cycles and at a fixed latency from the last
sample of the frame.

================  =====  ======================================================
Signal            Width  Meaning
================  =====  ======================================================
``fb_valid``      1      a bin is present
``fb_bin``        5      bin number ``k``
``fb_i, fb_q``    18     ``c_k(m)``
``fb_frame``      32     frame number ``m``
``fb_bad``        1      frame ``m`` of the band is bad
================  =====  ======================================================

3. Lane stream
--------------

The crossbar, Farrow resampler, equalizer and requantizer each pass a lane
stream in slot order 0 to 31, one slot per cycle, 32 consecutive cycles per
frame. Slots ``L`` to 31 are present but idle (zero data, ``disabled``
set). The prefixes are ``xb_``, ``fr_``, ``eq_`` and ``rq_``.

===================  =====  ===================================================
Signal               Width  Meaning
===================  =====  ===================================================
``*_valid``          1      a slot is present
``*_slot``           5      lane slot ``t``
``*_frame``          32     frame number
``*_i, *_q``         18     lane sample (8 bits after the requantizer)
``*_bad``            1      band frame bad mark
``*_disabled``       1      lane disabled in the active crossbar bank
``*_untrained``      1      lane untrained
``rq_invalid``       1      requantizer output only: the channel's invalid
                            flag of the link frame
===================  =====  ===================================================

4. Coefficient port
-------------------

The distributor writes the shadow bank of a lane through the port below. The
Farrow resampler and the equalizer of each band keep a bank bit per lane and
write the port's data into the bank that is not active.

================  =====  ======================================================
Signal            Width  Meaning
================  =====  ======================================================
``coef_we``       1      write strobe
``coef_band``     1      band
``coef_slot``     5      lane slot
``coef_sel``      3      0 delay ``{D[2:0], f[15:0]}``, 1 to 4 tap 0 to 3
                         ``{I[17:0], Q[17:0]}``
``coef_data``     36     data
================  =====  ======================================================

The pending apply is held stable by the distributor until its frame has left
the equalizer. A unit flips the bank bit of each lane in ``apply_mask`` of
band ``b`` when it processes slot ``t`` of frame ``apply_frame``, so each
stage changes coefficients exactly at the frame boundary of the frame it is
working on.

===================  =====  ===================================================
Signal               Width  Meaning
===================  =====  ===================================================
``apply_valid``      1      a pending apply is present
``apply_frame``      32     target frame ``F``
``apply_mask``       2x32   lanes of each band that flip at ``F``
``untrained_mask``   2x32   lanes that use the default coefficients
===================  =====  ===================================================

5. Correlator tap
-----------------

The equalizer output of every slot is also offered to the correlator port
(``eq_`` stream), which forwards the lanes of the current training subset to
the comb domain through its own crossing FIFO. The engine also needs the bin
of every lane, so the crossbar of each band offers its active table to the
tap as ``lane_bin`` (32 x 5 bits, slot ``t`` in bits ``[5t+4:5t]``).
