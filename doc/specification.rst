.. ===========================================================================
.. specification.rst   Javelina PFB functional specification
.. ===========================================================================

==========================================
Javelina PFB Channelizer Specification
==========================================

1. Design
=========

The channelizer samples two real IF bands at 100 Msps with 14-bit ADCs and
delivers ``2L`` complex channels at 3.125 Msps with 8-bit I and Q on one
source-synchronous LVDS link. ``L`` is 26 lanes per band, so the link
carries 52 channels. The 24-lane design (48 channels) is the former release
1.2 build, for which later RTL is not closed. It stays a parameter value that
simulates bit-exact, and its figures are given where they differ. Each band
has its own capture, odd-stacked
64-bin polyphase filterbank, Farrow resampler and four-tap equalizer. A
crossbar assigns bins to lanes. A comb of calibration tones played by the DAC
is correlated against the equalizer outputs, and the update engine writes
per-lane delays and equalizer taps so that every channel has the same group
delay.

The following terms are used throughout this document.

==================  =====================================================
Term                Value
==================  =====================================================
Sample              one ADC sample, 10 ns
Frame               32 samples, 320 ns, one channel sample of every lane
Comb period         ``2**P`` frames, ``P = 13`` in operation (8192 frames,
                    2.62144 ms), ``P`` from 8 to 13 through a register
Strobe period       a whole number of 256-frame blocks, at most 2048 frames
Lane                one channel slot of a band, ``0 <= lane < L``
Channel             ``c = lane`` for band 0 and ``c = L + lane`` for band 1
==================  =====================================================

Every lane-multiplexed unit runs 32 slots per frame at one slot per dsp
clock. Slot ``t`` carries lane ``t`` for ``t < L`` and is idle otherwise
(slots 26 to 31), so the growth from 24 to 26 lanes changes no clock, rate,
pin or output format.

1.1 Arithmetic conventions
--------------------------

All data words are two's complement. The following operators are used in the
word formats of this document and in the bit-exact model.

=================  ==========================================================
Operator           Definition
=================  ==========================================================
``rnd(a, s)``      ``(a + 2**(s-1)) >> s`` for ``s > 0`` (round half up,
                   arithmetic shift), ``a`` for ``s = 0``
``sat(a, w)``      ``a`` clamped to ``[-2**(w-1), 2**(w-1) - 1]``
``wrap(a, w)``     ``a`` reduced modulo ``2**w`` into the signed range
=================  ==========================================================

A complex word of width ``w`` holds I and Q as two ``w``-bit fields. Where a
complex value is rounded or saturated, I and Q are treated separately.

2. Signal Path
==============

2.1 ADC capture and alignment
-----------------------------

Each ADC delivers one 14-bit sample per ADC clock on seven DDR pairs. Pair
``i`` carries bit ``2i`` on the rising edge and bit ``2i + 1`` on the falling
edge of the ADC clock, both centered in the data eye. The sample is two's
complement. Each pair and each strobe copy passes through its own input delay
(``DELAYF``, 128 steps, set by the host) into an ``IDDRX1F``.

Each strobe ``IDDRX1F`` samples its copy at the rising and at the falling
capture edge, and the copy's ``PHASE`` selects one of the two samples. The
host chooses the phase and the delay of each copy once for the board, and
only a host write changes them (Javelina PFB Interface, section 3.5). The
sample captured in the ADC clock cycle in which the selected sample of that
bank's strobe copy is first seen high carries a marker bit. Sample and
marker enter a 16-deep asynchronous FIFO with Gray-coded pointers that
crosses to the dsp domain.

In the dsp domain the dsp strobe copy defines the strobe cycle ``t_s`` (the
first dsp cycle in which its selected sample is seen high). Alignment is
defined on the filterbank input timeline as follows.

1. At the first strobe after the dsp domain leaves reset with alignment
   enabled, the *global alignment* takes place. At cycle ``t_s + R`` the
   commutator (sample index within the frame, 0 to 31), the 32-bit frame
   counter and the comb-period counter are set to zero. ``R`` is 12 dsp
   cycles.
2. A band is *released* at a strobe at which it is armed. Its FIFO read side
   drops words until the marked word is at its head, holds it, and starts
   reading one word per cycle so that the marked word enters the filterbank
   at exactly ``t_s + R``, as sample 0 of a frame.
3. Every later strobe is checked. For each released band the marked word
   must enter the filterbank at exactly ``t_s + R``. The commutator must read
   0 and the frame counter must read 0 modulo 256 at that cycle.
4. A failed band check, a FIFO underflow or overflow, or a marker at any
   other cycle flags the band in the same cycle and re-arms that band alone.
   It is released again at the next strobe. The frame counter, the commutator
   and the comb-period counter are not touched, because both bands and the
   comb share them.
5. A failed commutator or frame-counter check repeats the global alignment at
   that strobe. The comb play-out restarts at the same strobe, every open
   training window and every apply not yet resolved is cancelled, and both
   bands are re-armed. An apply that the distributor resolved before the
   realignment reached it completes at its frame F in every stage and slot
   (Coefficient Update Protocol, section 5.1). For a strobe on the frame
   grid at timeline frame ``F + k`` the apply completes for ``k >= 3`` and
   is cancelled for ``k <= 2``.

2.1.1 Loss and return
~~~~~~~~~~~~~~~~~~~~~

Times in this section are pin times in samples, counted like the sample
index of the ADC files, and ``S`` is the alignment strobe. An asynchronous
event at pin time ``tau`` acts on the frame that holds timeline sample
``tau - S - 8``, because capture, synchronizer and FIFO latency put the
affected sample between ``tau - S - 16`` and ``tau - S``. The rules below
state when a band is bad and when it returns. A band that is not released
delivers zero samples, and every one of them is bad.

================================  ==============================================  ===========================================
Event (start ``tau``, length n)   Band state                                      Status
================================  ==============================================  ===========================================
ADC clock gap, ``n < 96``         band bad from the frame of ``tau``, released    none
                                  at the first strobe at or after ``tau + n``
ADC clock gap, ``n >= 100``       band bad from the frame of ``tau``, released    ADC lost from the frame of ``tau + 100``
                                  at the first strobe at or after                 up to the frame before the frame of
                                  ``tau + n + 100000``                            ``tau + n + 100000``
ADC domain reset                  as a clock gap with ``n < 96``, without a band  none
                                  fault event
``REF_LOS`` asserted              both bands bad from the frame of ``tau`` up to  reference lost over the same frames
                                  the second of two consecutive passing strobe
                                  checks at or after ``tau + n + 100000``
================================  ==============================================  ===========================================

A clock gap of any length flags a released band about 6 samples after the
clock stops, before the first missing sample leaves the band FIFO (Clock and
Reset Plan, section 4.1). A gap of 100 samples (1 us)
or more declares the clock lost, and its return is qualified for 100,000
samples (1 ms) before the band can be released. A gap of 96 to 99 samples
takes either row, because the loss is found after 100 dsp cycles without a
toggle of the ADC clock divided by 8, which toggles every 4 samples. After a
reference loss the ADC clocks keep running on the held-over reference, so
the strobe checks pass. The flags clear at the second of two consecutive
passing checks after the 1 ms qualification, and a failed check re-arms
alignment at that strobe. With the strobe period limited to 2048 frames
(0.655 ms) this takes at most 1 ms plus three strobe periods (2.97 ms) after
the reference returns.

Both ADC clocks count as lost from the dsp reset until their first
qualification, 1 ms after the reset ends, so a band is first released at a
strobe after that.

2.2 Filterbank
--------------

The filterbank of each band computes 32 complex bins per frame from the real
input ``x``. Bin ``k`` is centred at ``(k + 1/2) x 1.5625`` MHz, so all 32
bins of a real input are complex channels. The prototype ``h(n)``,
``0 <= n < 512``, has 18-bit coefficients (section 2.2.1). Frame ``m``
contains the samples ``x(32m)`` to ``x(32m + 31)`` counted from the global
alignment. Samples before the first release of a band are zero.

The channel value of bin ``k`` in frame ``m`` is the mixed-down, filtered and
decimated input

.. math::

   c_k(m) = \sum_{n=0}^{511} h(n)\, x(32m + 31 - n)\,
            e^{-j 2\pi (k + 1/2)(32m - n)/64}

up to the scaling and rounding below. It is computed in four steps.

1. Polyphase filter, ``0 <= r < 64``:
   ``acc(r) = sum over p = 0..7 of (-1)**p * h(64p + r) * x(32m + 31 - 64p - r)``
   (36-bit exact), ``u(r) = sat(rnd(acc(r), 14), 18)``.
2. Fold and pre-twiddle, ``0 <= s < 32``: ``v(s) = u(s) - j u(s + 32)``
   (exact, 19 bits), ``z(s) = v(s) * T(s)`` with
   ``T(s) = round(131071 * exp(-j pi s / 64))``, rounded as
   ``sat(rnd(., 17), 18)``.
3. A 32-point FFT ``Z(q) = sum over s of z(s) exp(-j 2 pi q s / 32) / 32``
   in five radix-2 decimation-in-frequency stages (section 2.2.2).
4. Bin mapping and commutator correction. With ``Y(k) = conj(Z(k/2))`` for
   even ``k`` and ``Y(k) = Z(31 - (k - 1)/2)`` for odd ``k``, the output is
   ``c_k(m) = (-1)**(k m) * (-j)**m * Y(k)``. The correction is exact (a
   rotation by a multiple of 90 degrees with sign changes), except that a
   negated value of ``-2**17`` saturates to ``2**17 - 1``.

The output word is 18-bit complex. A full-scale real tone at a bin centre
gives an output amplitude of about 32,700.

2.2.1 Prototype
~~~~~~~~~~~~~~~

The prototype is a Kaiser-windowed sinc of 512 taps, ``beta = 8``, with its
6 dB point at one bin spacing (cutoff ``1/64`` cycle per sample):
``g(n) = sinc(2 (n - 255.5) / 64) * kaiser(512, 8)(n)``. The coefficients are
``h(n) = round(131071 * g(n) / max(g))``. The generator is
``model/coefficients.py``, and the table is read from its output by both the
model and the RTL.

2.2.2 FFT stages
~~~~~~~~~~~~~~~~

The FFT runs five radix-2 decimation-in-frequency stages on a vector in
natural order. Stage ``t`` (``t = 0..4``) has span ``d = 16 >> t``. For each
pair of positions ``i`` and ``i + d`` with ``(i mod 2d) < d`` and
``e = (i mod d) * 2**t`` it computes

* ``a' = rnd(a + b, 1)``,
* ``b' = rnd((a - b) * W(e), 18)`` with ``W(e) = round(131071 * exp(-j 2 pi e / 32))``,
  both components ``sat(., 18)``.

Two twiddles are exact: for ``e = 0`` the second output is
``sat(rnd(a - b, 1), 18)``, and for ``e = 8`` it is ``-j`` times that value.
After the last stage the element at position ``i`` holds ``Z(bitrev5(i))``.

2.3 Crossbar
------------

Each band has a double-banked table of 32 entries, one per lane slot, that
holds a 5-bit bin number and an enable bit. The host writes the shadow bank.
A flip request swaps the banks at the next frame boundary of the filterbank
output. Slot ``t`` of frame ``m`` then carries ``c_bin(t)(m)``. A disabled
lane carries zero and is flagged invalid.

When a flip changes the bin of an enabled lane (or enables it), that lane
becomes *untrained*: its open training window and any pending apply for it
are cancelled, its Farrow and equalizer use the default coefficients of
section 2.5, and the engine restarts its loop state from the default at the
next window that starts after the flip.

2.4 Farrow resampler
--------------------

The resampler delays lane ``l`` by ``1 + D + mu`` frames, with the integer
part ``D`` (0 to 7) and the fraction ``mu = f / 65536`` (``f``, 16 bits
unsigned). It interpolates with a cubic Lagrange polynomial over the four
lane samples ``s0 = x(m - D)``, ``s1 = x(m - D - 1)``,
``s2 = x(m - D - 2)`` and ``s3 = x(m - D - 3)``, all 18-bit complex.

The Horner form below is exact up to the stated roundings.

==========  =================================================================
Step        Definition
==========  =================================================================
``q3``      ``sat(rnd(-s0 + 3 s1 - 3 s2 + s3, 3), 18)``
``q2``      ``sat(rnd(3 s0 - 6 s1 + 3 s2, 3), 18)``
``q1``      ``sat(rnd(-2 s0 - 3 s1 + 6 s2 - s3, 3), 18)``
``q0``      ``sat(rnd(6 s1, 3), 18)``
``h2``      ``sat(rnd(q3 * f, 16) + q2, 18)``
``h1``      ``sat(rnd(h2 * f, 16) + q1, 18)``
``h0``      ``sat(rnd(h1 * f, 16) + q0, 18)``
``y``       ``sat(rnd(h0 * 87381, 16), 18)``
==========  =================================================================

The constant 87381 is ``round(65536 * 4 / 3)`` and undoes the common factor
6/8 of the ``q`` terms. The output is 18-bit complex.

2.5 Group-delay equalizer
-------------------------

Each lane has a four-tap complex FIR over its own Farrow outputs:
``acc = sum over i = 0..3 of g_i * y(m - i)`` (exact) and
``e(m) = sat(rnd(acc, 16), 18)``. The taps ``g_i`` are 18-bit complex in
units of ``2**-16``. The default coefficients of a lane are ``D = 4``,
``f = 0`` and the taps of the engine's tap table at ``f = 0`` with zero
phase (section 4.4).

2.6 Requantizer
---------------

Each lane has a shift ``s`` (0 to 15). The link sample is
``sat(rnd(e, s), 8)`` for I and Q. Each band counts saturated components in a
32-bit saturating counter that the host reads and clears.

3. Channel Flags and Status
===========================

Every frame carries, per band, a *bad* mark that travels with the samples.
A sample is bad if its band is not released, is flagged lost, or is flagged
by a FIFO or marker fault in that cycle, or if the reference is lost. A band
frame is bad if any of its samples is bad. Channel ``c`` of frame ``m`` is
marked invalid in the link frame if any of the following holds.

* Its band had a bad frame in ``[m - 31, m]``. The 32 frames cover the 16
  frames of prototype history, 11 of Farrow history and 3 of equalizer
  history, so no invalid history reaches a channel marked valid.
* Its lane is disabled in the active crossbar bank.
* Its lane is untrained (section 2.3) and the ``UNTRAINED_INVALID`` control
  bit is set.

The status field of link word 0 is described in the interface document.

4. Calibration Loop
===================

4.1 Comb
--------

The comb is a sum of tones on the grid of one comb period. Tone ``n`` has
frequency ``n / (32 * 2**P)`` cycles per sample. Bin ``k`` has four training
tones at offsets ``o_t`` (``t = 0..3``, host registers, in grid steps) from
its centre ``n_k = (2k + 1) * 2**(P-2)``. The comb tone index is
``i = 4k + t`` and its phase is ``theta_i = i*i / 256`` turns (a quadratic
phase law, which keeps the crest factor low). The comb loop holds
``32 * 2**P`` DAC samples in ``16 * 2**P`` SRAM words. Play-out starts at a
comb-period boundary referenced to the strobe, so the loop restarts exactly
at every comb-period boundary of the frame counter.

For ``P = 13`` the offsets are -1501, -500, 500 and 1501 grid steps, so
adjacent tones are about 1000 steps apart and tone phase differences stay
unambiguous over a delay error of four frames.

4.2 Schedule
------------

Training runs over windows of one comb period. Window ``w`` covers frames
``[w * 2**P, (w + 1) * 2**P)`` of the frame counter and trains subset
``w mod 3``, which holds every channel ``c`` with ``c mod 3 = w mod 3``.
``P`` is the period taken at the global alignment that restarted the frame
counter, and every unit decodes the window of a frame with that ``P``,
whatever the sample phase of the alignment strobe.

1. The correlator accumulates the window's equalizer outputs of the subset
   against the four tones of each channel's bin.
2. At the end of the window the engine computes new coefficients and loop
   state and writes them to the shadow bank of each lane through the
   coefficient FIFO.
3. The engine issues an apply for target frame
   ``F = (w + 1) * 2**P + A`` with ``A = 2**(P-2)`` (2048 frames at
   ``P = 13``). Each lane of the apply flips its bank bit at that frame
   boundary, and its loop state is committed with the flip.
4. An apply that reaches the distributor after frame ``F`` has started is
   cancelled and counts an overrun.
5. An apply is cancelled, per band or globally, if any frame in
   ``[w * 2**P, F)`` was bad for that band, if the comb was not playing at
   any frame of that range, if training was disabled, if the last strobe
   check decided before the resolve of ``F`` failed, or if the global
   alignment was repeated before the distributor resolved the apply
   (section 2.1). That check is the one at the strobe of frame ``F`` itself
   when ``F`` lies on the strobe grid, or the last one before it. With a
   strobe every 256 frames, every ``F`` lies on the grid for ``P >= 10``.
   A lane that became untrained in that range is cancelled alone.

The exact arithmetic of the correlator and the update engine is given in
section 4.4. Outputs depend only on frame numbers, never on the speed of the
comb domain.

4.3 Update protocol
-------------------

The messages between the engine and the dsp-domain distributor, their
ordering and the effect of a comb-domain reset are specified in
``doc/units/update_protocol.rst``.

4.4 Correlator and engine arithmetic
------------------------------------

The fixed-point definition of the correlator, the phase extraction, the
delay and phase fit, the loop filter and the tap computation is given in
``doc/units/update_engine.rst``.

4.5 Group delay of a channel
----------------------------

The group delay of a channel is the least-squares slope of its phase
against frequency, with uniform weight over the offsets ``|f| <= 0.25`` of
the channel rate from its bin centre, measured from the comb timeline to the
equalizer output and given in frames. A receiver that uses the channels as
sub-bands takes each part of a band from the nearest bin, so its bias in a
channel comes from the half bin spacing on either side of the centre, where
the channel filter is flat to 0.001 dB and uniform weight is the weight of
its power response. The guarantee holds within these bands only. A lane set
that skips bins (the default 26-lane tables skip bins 3, 8, 13, 18, 23 and
28) leaves parts of the IF band in no band, and the delivered channel is
flat out to 0.35 of the channel rate, beyond the band over which its group
delay is trained and measured.
The inter-channel spread is the largest minus the smallest group delay over
all channels, and its limit is 0.01 frame (3.2 ns).

The dense probe set measures this definition with 64 probes per bin at the
offsets ``(2j - 63) * 2**(P-8)`` grid steps (``j = 0..63``, spacing 1/128 of
the channel rate, out to 0.246), none of them on a training tone at ``P = 13``. The probe
comb plays them on every bin with the phases ``i*i / 4096`` turns
(``i = 64k + j``). The group delay of a channel is ``T - 2**P s``, where
``s`` is the least-squares slope in turns per grid step of the residual
phases ``phi_j - i*i/4096 + n_j T / 2**P``, unwrapped along ``j``, with
``phi_j`` the phase of the equalizer output correlated over one comb period
at grid index ``n_j`` and ``T = TARGET_DELAY / 2**16``. The ten probes of
the former measure (-0.2, -0.175, -0.125, -0.075 and -0.025 of the channel
rate and their negatives) weight the band unevenly and are kept as a second
measure. A spread counts as met only where both measures meet the limit.

The spread is judged in the model against the synthetic front end of the
update engine document, section 13, with 1 LSB rms of ADC noise on each
band, as the largest spread of the last four passes of a 16-pass training.
A figure taken at another noise level is reported with that level and does
not decide the target.

The present design gives each channel one delay and one phase from four
training tones. In the model it meets the limit on both measures for the
cosine, slope and edge shapes of the synthetic front end (update engine
document, section 13), while the ripple shape misses on the dense measure
and a step inside a passband misses on both (Training Run Record, sections 9
to 12). The design chosen for release 3.0 trains 32 tones per bin and
replaces the Farrow fraction with a 12-tap equalizer that also removes the
in-channel group-delay variation (section 4.6).

4.6 In-channel equalizer loop (release 3.0)
-------------------------------------------

Release 3.0 equalizes the response inside each channel. The comb carries 32
tones per bin, the correlator folds each window into 64 accumulators per
lane and transforms them at the window end, and the engine splits each
lane's residual phases into a line, which drives the delay and phase loops
of section 4.4, and a shape, which it accumulates and removes with a 12-tap
equalizer. The Farrow resampler of section 2.4 gives way to a whole-frame
delay, and the equalizer realizes the fraction as well. Every step below is
integer arithmetic with the operators of section 1.1, and ``>>`` is an
arithmetic right shift. The bit-exact model is ``model/inchannel.py``. No
RTL of this design exists yet, and sections 2.4, 2.5, 3 and 4.1 to 4.4
describe release 2.1.

The comb period ``P`` must be 12 or 13, because the window-end work of
section 4.6.8 does not fit the ``2**(P-2)`` frames before ``F`` at a
shorter period.

4.6.1 Comb
~~~~~~~~~~

Bin ``k`` carries the tones ``t = 0..31`` at the offsets
``o_t = (2t - 31) * 2**(P-7)`` grid steps from its centre, evenly spaced
over plus or minus 0.25 of the channel rate, with the comb index
``i = 32k + t`` and the phase ``i*i / 2048`` turns. The grid index of tone
``i`` is ``(2i + 1) * 2**(P-7)``, so every tone is an odd multiple of
``1/4096`` cycle per sample and the comb repeats every 4096 samples (128
frames) at either period. No tone lies on a dense probe of section 4.5.

One repeat of the comb is

.. math::

   u(s) = \sum_{i=0}^{1023} \mathrm{cos13}\left(2 \left(\left((2i + 1) s
          + 2 i^2\right) \bmod 4096\right)\right), \qquad
   x(s) = \left\lfloor \frac{2 \cdot 7372\, u(s) + M}{2 M} \right\rfloor

for ``s = 0..4095``, with ``cos13`` the sine table of the update engine
document, section 3, and ``M`` the largest ``|u(s)|``. The loop image holds
``x(s mod 4096)`` for ``s = 0 .. 32 * 2**P - 1`` in the word format of that
document, section 2. ``u`` fits 28 bits. The integer image differs from a
floating-point synthesis of the same tones in 28 of the 4096 words, by one
LSB each.

4.6.2 Lane path
~~~~~~~~~~~~~~~

Each lane keeps the crossbar samples ``x(m)`` narrowed to
``h(m) = sat(rnd(x(m), 1), 17)``, I and Q apart. The equalizer output of
frame ``m`` is

.. math::

   e(m) = \mathrm{sat}\left(\mathrm{rnd}\left(\sum_{u=0}^{11}
          g_u(m)\, h(m - 1 - D(m) - u),\ 14\right),\ 18\right)

where ``D(m)`` (0 to 7) and the taps ``g_u(m)`` are those of the bank that
is active in frame ``m``. The taps are 17-bit complex in units of
``2**-15``. The whole-frame delay is exact (``e(m) = 2 h(m - 1 - D)`` for a
unit tap ``g_0 = 32768``), and no Farrow rounding stage remains. Each
complex product is formed by three multipliers on 18-bit operands:
``k1 = g_i (h_i + h_q)``, ``k2 = h_i (g_q - g_i)``,
``k3 = h_q (g_i + g_q)``, with the real part ``k1 - k3`` and the imaginary
part ``k1 + k2``. The sample sum is formed after the history read and the
tap sums after the tap read. The result equals the four-multiplier product
exactly.

The word widths are listed below.

==============================  ======  ===================================
Quantity                        Bits    Note
==============================  ======  ===================================
``h``, I and Q                  17      history word 34 bits
``g_u``, I and Q                17      tap word ``{I[16:0], Q[16:0]}``
``h_i + h_q``, tap sums         18      multiplier ports
``k1``, ``k2``, ``k3``          35
accumulator, I and Q            39      12 complex products
``e``, I and Q                  18      as in release 2.1
==============================  ======  ===================================

D is applied where the equalizer reads its history, so a bank flip changes
``D`` and the taps on the same samples. When the trained delay crosses a
whole frame, the new bank's ``D`` is one frame larger or smaller and its
taps are shifted by one tap the other way, so the output at the flip is the
same delay seen through two nearly equal responses and no sample is skipped
or repeated. A model test trains one lane from ``D = 4`` to ``D = 3`` and back to
``D = 4``. Within 16 frames of each flip its output error against the ideal
delayed tones must stay under 1.5 times the largest error 16 to 400 frames
either side, and it is 0.97 times at both flips. The same lane with ``D``
applied ahead of the history gives 21.4 and 8.6 times.

The newest sample that a lane reads is ``h(m - 1)`` and the oldest
``h(m - 19)`` at ``D = 7``. A bad input frame ``b`` reaches the filterbank
outputs of frames ``b`` to ``b + 15`` and the equalizer outputs of frames
``b + 1 + D`` to ``b + 27 + D``. The invalid window of section 3 is
therefore 35 frames in this design: channel ``c`` of frame ``m`` is marked
invalid if its band had a bad frame in ``[m - 34, m]``.

The total delay of the lane path is ``1 + D + 5 + f / 2**16`` frames, so
``TARGET_DELAY`` is the value of the update engine document, section 11,
plus 3.5 frames, 1,213,440 (18.515625 frames). The default coefficients of a
lane are ``D = 4`` and the taps of section 4.6.7 for ``Delta = 4 * 2**16``,
``psi = 0`` and a zero shape, which are a delay of five frames within 2 LSB.

4.6.3 Folded correlator
~~~~~~~~~~~~~~~~~~~~~~~

Frame ``j`` of window ``w`` (``j = m - w * 2**P``) of a subset lane is
rotated by ``31 j / 128`` turns, which moves the lowest tone to zero, and
added into accumulator ``j mod 64``. With
``r = ((31 j) mod 128) << 6``, ``C = cos13(r)`` and ``S = sin13(r)``:

* ``v_i(j) = sat(rnd(e_i C - e_q S, 17), 18)``,
* ``v_q(j) = sat(rnd(e_q C + e_i S, 17), 18)``,
* ``A(n) = sum over j with j mod 64 = n of v(j)``, for ``n = 0..63``.

Each accumulator adds ``2**(P-6)`` samples of 18 bits, so 25 bits hold it
at ``P = 13`` without a wrap. The 64 accumulators of a lane then go through
a 64-point FFT in six radix-2 decimation-in-frequency stages on a vector in
natural order. Stage ``t`` (``t = 0..5``) has span ``d = 32 >> t``. For each
pair of positions ``i`` and ``i + d`` with ``(i mod 2d) < d`` and
``e = (i mod d) * 2**t`` it computes

* ``a' = sat(rnd(a + b, 1), 26)``,
* ``b' = sat(rnd((a - b) * W(e), 18), 26)`` with
  ``W(e) = round(131071 * exp(-j 2 pi e / 64))``, the complex product
  rounded as a whole in each component.

For ``e = 0`` the second output is ``sat(rnd(a - b, 1), 26)``, and for
``e = 16`` it is ``-j`` times that value. After the last stage the element
at position ``i`` holds ``X(bitrev6(i))``, and ``X(t)`` for ``t = 0..31`` is
the correlation of tone ``t``,
``X(t) = sum over j of e(j) exp(-j 2 pi o_t j / 2**P) / 64`` up to the
roundings and the twiddle scale. Every stage halves, so the complex
magnitude never grows past that of the input and the saturations never act.
A tone of amplitude ``a`` gives ``|X(t)|`` close to ``2**(P-6) a``.

The word widths are listed below.

==============================  ======  ===================================
Quantity                        Bits    Note
==============================  ======  ===================================
``v``, I and Q                  18      one rotation per sample
``A(n)``, I and Q               25      ``P = 13``, 24 at ``P = 12``
FFT data, I and Q               26      halved at every stage
``(a - b) W``, I and Q          45      27 x 18-bit products, summed
``W(e)``, I and Q               18      32 entries
==============================  ======  ===================================

4.6.4 Phases and residual
~~~~~~~~~~~~~~~~~~~~~~~~~

The tone phase ``phi_t`` is the CORDIC of the update engine document,
section 5, on ``x0 = X_i(t) << 6`` and ``y0 = X_q(t) << 6`` (32 bits), with
the same 20 iterations and 35-bit registers. The shift keeps the truncation
of the CORDIC below the rounding of the FFT. With ``i = 32k + t`` and
``n_t = (2k + 1) * 2**(P-2) + o_t``:

* ``rho_t = wrap(512 * i * i - rnd(n_t * TARGET_DELAY, P - 4), 20)``,
* ``p_t = wrap(phi_t - rho_t, 20)``,
* ``q_0 = p_0`` and ``q_t = q_(t-1) + wrap(p_t - p_(t-1), 20)``.

The unwrap is unambiguous for delay errors up to 32 frames, and ``q`` fits
26 bits.

4.6.5 Line and shape
~~~~~~~~~~~~~~~~~~~~

With the ramp ``x_t = 2t - 31`` (``sum of x_t**2 = 10912``) the line of the
unwrapped phases is

* ``mu = rnd(sum over t of q_t, 5)``,
* ``sigma = rnd((sum over t of x_t q_t) * 24600, 14)``, the slope per ramp
  step in units of ``2**-14``, with ``24600 = round(2**28 / 10912)``,
* ``lambda_t = mu + rnd(x_t * sigma, 14)``.

The delay error is ``E = rnd(-sigma, 11)`` (frames x ``2**16``), the phase
error is ``Phi = wrap(mu, 20)`` (turns x ``2**20``) and the measured shape
is ``z_t = q_t - lambda_t``. The same split, applied to any 32 unwrapped
phases, is used again in section 4.6.7. The sums take 31 and 35 bits and the
product 50 bits.

4.6.6 Loop filter and shape state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``Delta`` and ``psi`` follow the loop filter of the update engine document,
section 8, with ``E`` and ``Phi`` of section 4.6.5. Each lane also keeps a
shape ``s_t`` (``t = 0..31``, 20 bits, turns x ``2**20``), zero for an
untrained lane. The engine asks the taps for
``s'_t = sat(s_t + (z_t >> k), 20)`` and keeps as the lane's new shape the
one that the rounded taps realize (section 4.6.7), less its line. The new
shape is pending like ``Delta`` and ``psi`` and is committed with the
lane's flip. Keeping the realized shape stops the loop from accumulating a
shape that twelve taps cannot make.

4.6.7 Tap solve
~~~~~~~~~~~~~~~

The taps are solved at 60 points ``x_p = 2p - 59`` (``p = 0..59``), at
``x_p / 128`` of the channel rate. Points 14 to 45 are the tones, and the
28 outer points reach 0.46 of the channel rate and hold the response
outside the band. The pseudo-inverse table ``Pi`` (12 by 60, 18-bit complex
in units of ``2**-18``) is ``round(2**18 * pinv(V B) V)`` with
``B[p, u] = exp(-j 2 pi x_p u / 128)`` and ``V`` diagonal, 1 at the tones
and 0.03 at the outer points. Its largest component is 93,693. The model
computes it once in floating point and rounds it, and a later RTL takes the
same words.

For the new state ``Delta'``, ``psi'`` and the asked shape ``s'``, the goal
phase at point ``p`` is

.. math::

   \theta_p = \mathrm{wrap}\left(-\left(\mathrm{rnd}\left(x_p \left(
              (\Delta' \bmod 2^{16}) + 5 \cdot 2^{16}\right), 3\right)
              + \psi' + s'_{c(p)}\right), 20\right)

with ``c(p) = min(max(p - 14, 0), 31)``, so an outer point takes the shape
of the nearest tone. With ``r = rnd(theta_p, 7)``,
``delta = (theta_p - 128 r) * 804``, ``C = cos13(r mod 8192)`` and
``S = sin13(r mod 8192)``, the goal is
``G_p = sat(C - rnd(S * delta, 27), 18) + j sat(S + rnd(C * delta, 27), 18)``.
The correction by ``delta`` (``804 = round(2 pi * 128)``) carries the seven
phase bits below the sine table's index, so the 18-bit rounding of ``G_p``
is its only error (under ``10**-6`` turn).
The taps are

.. math::

   g_u = \mathrm{sat}\left(\mathrm{rnd}\left(\sum_{p=0}^{59} \Pi[u, p]\,
         G_p,\ 20\right),\ 17\right)

I and Q apart. The realized response at tone ``t`` is
``H_t = sum over u of g_u (C - j S)`` with ``C`` and ``S`` at the index
``((x_t u) mod 128) << 6``, and its phase ``eta_t`` is the CORDIC of
section 4.6.4 on ``x0 = H_i >> 6``, ``y0 = H_q >> 6``. The realized shape
is ``wrap(-(eta_t + rnd(x_t ((Delta' mod 2**16) + 5 * 2**16), 3) + psi'), 20)``,
unwrapped along the tones, less its line (section 4.6.5), saturated to 20
bits.

The word widths are listed below.

==============================  ======  ===================================
Quantity                        Bits    Note
==============================  ======  ===================================
``Pi``, I and Q                 18      720 words of 36 bits
``theta_p``                     20      turns x ``2**20``
``delta``                       17      ``|theta_p - 128 r| <= 64``
``G_p``, I and Q                18
tap sum, I and Q                42      60 complex products
``g_u``, I and Q                17      units of ``2**-15``
``H_t``, I and Q                39      12 complex products
shape ``s_t``                   20      32 per lane
==============================  ======  ===================================

The taps are within 3 LSB of a floating-point solve on the same points
with an exact goal, and their phase response at the tones is within 0.002
turn of the floating-point design of the training study.

4.6.8 Writes, schedule and budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of window ``w`` the engine writes 13 words for each enabled lane
of the subset in ascending channel order: ``sel = 0`` with ``Delta'`` and
``sel = 1`` to ``12`` with taps 0 to 11 in the 34-bit tap word. The lane
takes only ``D = Delta' >> 16``. The apply and its rules are those of
section 4.2.

The window-end work for 18 lanes on the two correlator processors that the
rotation leaves free (eight ``mult18``) and four CORDICs is estimated below,
in comb cycles at 90 MHz. The 27-bit FFT operands take two partial products
each.

=====================================  ==============  ====================
Item                                   Products        Comb cycles
=====================================  ==============  ====================
FFT, 98 non-trivial butterflies/lane   14,112          1,764
Tap solve, response, goal and line     84,000          10,500
CORDIC, 1,152 phases of 20 steps       none            5,760
Total, done one after the other                        18,024
Budget to ``F`` at ``P = 12``                          29,491
Budget to ``F`` at ``P = 11``                          14,746
=====================================  ==============  ====================

The work does not fit at ``P = 11``. At ``P = 12`` it leaves about 11,500
cycles for the 234 coefficient writes, the FIFO and the crossing.

4.7 Training across a comb-domain reset
---------------------------------------

A comb-domain reset, requested by ``RESET_REQUEST`` bit 4 or caused by a
loss of the PLL C lock, suspends training without the host. ``TRAIN_ENABLE``
keeps its value. The lanes keep their coefficients, bank bits and untrained
bits, ``EPOCH`` is kept, and the engine keeps the loop state of every lane,
so training resumes from the state of the last apply (update protocol
document, section 7). The window in progress in the correlator is lost, and
the comb registers, ``WINDOWS`` included, return to their reset values.

The training-frozen flag (``STATUS`` bit 6 and link word 0 bit 4) does not
show a comb-domain reset. The RTL sets it only while ``TRAIN_ENABLE`` is set
and a loss, a bad sample or a stopped comb is flagged (Javelina PFB
Interface, section 4), so it reads 0 through a comb reset or a PLL C loss
that meets none of these, and the channel flags do not change either.

Frames are counted here on the frame counter, frame ``m`` being the frame
whose sample ``32m`` enters the filterbank. ``m_0`` is the frame in which the
comb domain enters reset and ``m_1`` the frame in which the dsp ends of the
comb crossings leave it. For a PLL C loss ``m_0`` is the frame in which
``LOCK`` falls, and ``m_1`` is at most three frames after the frame in
which ``LOCK`` returns, because the dsp ends leave reset at most 0.91 us
after the return (Javelina PFB Interface, section 3.6). Window ``w`` holds frames
``w * 2**P`` to ``(w + 1) * 2**P - 1`` and applies at
``F_w = (w + 1) * 2**P + 2**(P-2)``. The distributor takes each frame about
three frames after the frame counter has passed it. Its boundary of frame
``m`` comes 90 dsp cycles after sample ``32m`` enters the filterbank, and
the crossbar puts out slot 0 of frame ``m`` 106 cycles after that sample.
With every other condition of section 4.2 met, a window has the outcome
listed below.

===================================================  =============================
Comb reset against window ``w``                      Outcome of window ``w``
===================================================  =============================
``m_1 <= w * 2**P`` or ``m_0 >= F_w + 4``            trained, its apply lands at
                                                     ``F_w``
a frame from ``w * 2**P + 4`` to ``F_w + 1`` lies    no apply
in ``[m_0, m_1]``
any other                                            either outcome
===================================================  =============================

Training therefore resumes with the first window that starts in frame
``m_1`` or later, which is the first full window after the reset. A reset
that begins after frame ``F_(w-1) + 3`` and ends before frame
``(w + 1) * 2**P`` costs window ``w`` alone. Window ``w`` gives no apply,
window ``w + 1`` trains subset ``(w + 1) mod 3`` as usual, and the lanes
keep the coefficients of ``F_(w-1)`` until ``F_(w+1)``. At ``P = 8`` with
``w = 2`` such a reset lies within frames 580 to 767, window 2 would have
applied at frame 832, and the next apply lands at frame 1088.

The first window after the reset is computed with the comb registers in
force at its end, which are their reset values unless the host has written
them again. The host therefore clears ``TRAIN_ENABLE`` when ``EVENT`` bit 10
is set or a comb access fails, waits for ``STATUS`` bit 9, writes the comb
registers again once ``TRAIN_ENABLE`` has been clear for 1024 dsp cycles and sets ``TRAIN_ENABLE`` under the ``TONE_OFFSET`` rule of
section 3.4 of the interface document. Training then resumes with the first
window that has ``TRAIN_ENABLE`` set from its start to its apply frame
(rule 5 of section 4.2). A host that leaves ``TRAIN_ENABLE`` set gets the
apply of a window computed with the reset values.

The frame figures above come from the latencies of the lane path and the
distributor RTL, and no testbench had checked them when they were written.
The case runner of the model keeps the comb registers across a comb reset,
so no top-level case trains across one.

5. Delay and Timing
===================

5.1 Pin-to-link delay
---------------------

The link framer releases word 0 of frame ``f`` exactly
``LINK_RELEASE = 512`` dsp cycles (16 frames, 5.12 us) after sample ``32f``
enters the filterbank. The delay is set by this release point and never by
pipeline depth. Every stage must deliver the frame before it, and a late
word is an error that is counted and flagged, never a shift.

The terms of the delay from an ADC pin to the link pins are listed below, in
ADC sample periods.

======================================================  =========  ============
Term                                                    Samples    Source
======================================================  =========  ============
dsp strobe capture (IDDRX1F and one register)           2          clock plan
release point ``R`` after the strobe cycle              12         section 2.1
framer release after sample ``32f`` enters              512        this section
link output register, crossing and ``ODDRX2F``          7          link unit
**ADC pin of sample 32f to word 0 at the link pins**    **533**
======================================================  =========  ============

Every frame of the 15 top-level cases at ``L = 26`` left the link 533.0
samples (5.33 us) after its first sample reached the ADC pins, after a link
reset too (``tools/run_cases.sh``), and so did ``smoke`` with the link clock
divider started in either phase (``--clkdivf-phase 0`` and ``1``). In ``drift`` the unrounded figure moved
from 532.75 to 533.25 samples with the ADC0 wander of 2.5 ns. The
``smoke24`` case of the 24-lane build gives the same 533 samples, because the
lane count changes no stage before the release point.

The calibration trains the group delay of every channel (section 4.5),
from the comb timeline through the front end to the equalizer output, to the
common ``TARGET_DELAY`` of 15.0156 frames (480.5 samples, front end included). The
delay of a channel from the front-end input to the link pins is therefore
480.5 + 533 = 1013.5 samples (10.1 us) on every channel, under the limit of
20 us. Only the release point and the target set this figure, so it is the
same on both speed grades and after every power cycle.

5.2 Capture FIFO depth and release point
----------------------------------------

The marked sample is written into the band FIFO one ADC cycle after it is
captured, and its write pointer reaches the registered level and empty flag
of the read side through a two-flop Gray synchronizer, which takes three to
four dsp cycles. It is therefore at the head of the FIFO about 6 dsp cycles
after the strobe edge at the pins.
The dsp strobe cycle ``t_s`` follows the edge by 2 cycles, and the release at
``t_s + R`` with ``R = 12`` comes 14 cycles after the edge. About 9 words
are then in the FIFO. The 16-word FIFO leaves 6 words of room and 9 words of
reserve against phase wander between the ADC and dsp clocks, which is under
one sample at the board. A clock gap is found by the level check of the
Clock and Reset Plan, section 4.1, long before the FIFO runs empty.

5.3 Realignment after a loss
----------------------------

After an ADC clock returns, it is qualified for 1 ms (12,500 counts of the
clock divided by 8, within 200 ppm) and the band is released at the next
strobe. After the reference returns, the design waits 1 ms and then needs
two consecutive passing strobe checks, and a failed check realigns at that
strobe. With the strobe period limited to 2048 frames (0.655 ms) the worst
case is 1 ms plus four strobe periods, 3.62 ms, without the host. That
leaves 6.38 ms of the 10 ms limit for the board's relock of its reference
distribution, which is an assumed board figure.

5.4 SRAM bandwidth
------------------

The SRAM controller repeats a fixed round of 16 cycles at 100 MHz. Eight
cycles carry comb play-out reads or snapshot writes (50 M words/s), two
carry capture writes (12.5 M words/s) and one a host access (6.25 M
words/s). The total of 68.75 M words/s stays within the 70 M words/s that a
70% efficiency leaves, and read/write turnaround takes 12.5% of the cycles.
A snapshot holds 1,900,544 words (38.0 ms of one band) while the capture
ring is confined to the top 65,536 words, so the two never share a word.

5.5 Link payload
----------------

A frame of 32 words of 32 bits is sent in 320 ns on eight pairs at 400 Mb/s,
a line rate of 3.2 Gb/s. The 52 channel samples of 16 bits take 26 words
(words 3 to 28, 13 for each band), which is 832 bits per frame and a payload
of 2.6 Gb/s. Word 29 carries the PPS count and epoch, and word 30 is the only
spare word. The 24-lane build of release 1.2 used 24 words (768 bits,
2.4 Gb/s) and left words 28 to 30 spare.

6. Resources
============

The resources of each unit are listed below against the requirements'
estimates. Unit figures come from synthesis of the unit alone, as recorded
in its own document. A carry cell (``CCU2C``) holds two LUTs and is counted
as two. The lane-path and update-loop figures were taken at ``L = 24``, and
at ``L = 26`` each grows by under 40 LUTs (Resource Run Record, section 2).

=====================================  =====  ==========  ========  =====  ======
Unit                                   Count  LUTs each   Estimate  RAMs   Mults
=====================================  =====  ==========  ========  =====  ======
Filterbank, 64 bins                    2      3,560       4,000     14     32
Lane path (crossbar share, Farrow,     2      5,548       8,500     12     24
equalizer, requantizer)
Update loop (tap, correlator, engine,  1      14,712      8,000     17     14
distributor)
SRAM subsystem                         1      2,934       3,000     0      0
Link framer                            1      1,079       2,500     1      0
=====================================  =====  ==========  ========  =====  ======

The whole design, synthesized with ``synth_ecp5 -nowidelut`` at ``L = 26``
(``make synth``), takes 28,439 LUT4 and 5,515 carry cells (39,469 LUTs
against the estimate of 44,900), 40,591 flip-flops, 70 of 208 block RAMs
(34%, against 138 estimated) and 126 of 156 multipliers (81%, against 114
estimated). The filterbank FFT uses 12 multipliers instead of 8, and the
update loop uses 14 instead of 12 for the fit and the tap rotation. The same
RTL at ``L = 24``, the build of release 1.2, takes 39,188 LUTs and 40,549
flip-flops with the same block RAMs and multipliers. Every lane-multiplexed
unit is sized for 32 slots, so the two extra lanes add no block RAM or
multiplier, and per unit they add 11 LUTs to each crossbar, 2 to each
equalizer and none to the Farrow resampler or the framer (Resource Run
Record, section 2). Placed, the 24-lane netlist of an early run filled
42,918 of 83,640 logic cells (51%).
