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

The sample captured in the ADC clock cycle in which the strobe copy of that
bank is first seen high carries a marker bit. Sample and marker enter a
16-deep asynchronous FIFO with Gray-coded pointers that crosses to the dsp
domain.

In the dsp domain the dsp strobe copy defines the strobe cycle ``t_s`` (the
first dsp cycle in which it is seen high). Alignment is defined on the
filterbank input timeline as follows.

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
   training window and pending apply is cancelled, and both bands are
   re-armed.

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
ADC clock gap, ``n < 100``        band bad from the frame of ``tau``, released    none
                                  at the first strobe at or after ``tau + n``
ADC clock gap, ``n >= 100``       band bad from the frame of ``tau``, released    ADC lost from the frame of ``tau + 100``
                                  at the first strobe at or after                 up to the frame before the frame of
                                  ``tau + n + 100000``                            ``tau + n + 100000``
ADC domain reset                  as a clock gap with ``n < 100``                 none
``REF_LOS`` asserted              both bands bad from the frame of ``tau`` up to  reference lost over the same frames
                                  the second of two consecutive passing strobe
                                  checks at or after ``tau + n + 100000``
================================  ==============================================  ===========================================

A clock gap underflows the FIFO about 8 samples after the clock stops, and
its first missing sample is the first bad one. A gap of 100 samples (1 us)
or more declares the clock lost, and its return is qualified for 100,000
samples (1 ms) before the band can be released. After a reference loss the
ADC clocks keep running on the held-over reference, so the strobe checks
pass. The flags clear at the second of two consecutive passing checks after
the 1 ms qualification, and a failed check re-arms alignment at that strobe.
With the strobe period limited to 2048 frames (0.655 ms) this takes at most
1 ms plus three strobe periods (2.97 ms) after the reference returns.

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
   ``[w * 2**P, F)`` was bad for that band, if the last strobe check before
   ``F`` failed, if the comb was not playing at any frame of that range, if
   training was disabled, or if the global alignment was repeated. A lane
   that became untrained in that range is cancelled alone.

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

The calibration trains the group delay of every channel, from the comb
timeline through the front end to the equalizer output, to the common
``TARGET_DELAY`` of 15.0156 frames (480.5 samples, front end included). The
delay of a channel from the front-end input to the link pins is therefore
480.5 + 533 = 1013.5 samples (10.1 us) on every channel, under the limit of
20 us. Only the release point and the target set this figure, so it is the
same on both speed grades and after every power cycle.

5.2 Capture FIFO depth and release point
----------------------------------------

The marked sample is written into the band FIFO one ADC cycle after it is
captured, and its write pointer reaches the read side through a two-flop
Gray synchronizer, which takes two to three dsp cycles. It is therefore at
the head of the FIFO about 5 dsp cycles after the strobe edge at the pins.
The dsp strobe cycle ``t_s`` follows the edge by 2 cycles, and the release at
``t_s + R`` with ``R = 12`` comes 14 cycles after the edge. About 9 words
are then in the FIFO. The 16-word FIFO leaves 6 words of room and 9 words of
reserve against phase wander between the ADC and dsp clocks, which is under
one sample at the board. A clock gap empties the FIFO about 9 samples after
the clock stops, which is the underflow that flags the band.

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

6. Half-Rate Distributor Control
================================

The grade-7 build can run the records and decisions of the coefficient
distributor on a 50 MHz clock, ``clk_half``. The build option
``HALF_RATE`` selects it (``make HALF_RATE=1``, a define of the same
name). It is off by default and in the grade-8 build, and on in the
grade-7 build. It is a define rather than a parameter so that the default
build keeps its hierarchy and netlist, and the half-rate distributor keeps
the instance name ``u_distributor``. Each ``clk_half`` edge applies the distributor's
cycle step twice, once for each of two dsp cycles and in their order, so
every event is decided with the same state and in the same dsp cycle as in
the 100 MHz distributor. Each result then leaves the distributor exactly
``D = 6`` dsp cycles later than in the 100 MHz build, whichever phase
``clk_half`` has. No sample passes through ``clk_half``, and every other
unit is unchanged apart from the framer's epoch lag (section 6.3), so the
link outputs are bit-identical and the pin-to-link delay stays 533
samples. The clock, its phase rule and its
crossings are given in the clock and reset plan, section 1.4.

The change gives the distributor's records, frame-F compares and outcome
logic 20 ns. Of the grade-7 misses of release 2.0 it addresses the
distributor's cancel count behind the global realignment. The crossbar's
lane-bin enable and the requantizer's reset copy move one lane slot in
every dsp cycle, the Farrow RAM output feeds multipliers, and the engine's
window decode is in the comb domain (PLL C), so none of them can use
``clk_half``.

6.1 Partition
-------------

The distributor is split into the three parts below. A part in the
delayed time base runs on ``clk_dsp`` and acts ``D`` cycles after the 100
MHz distributor would.

================================  ============  ================  =======================================
Part                              Clock         Time base         Reason
================================  ============  ================  =======================================
frame boundary counter, boundary  ``clk_dsp``   real              follows ``xb_start`` cycle by cycle
frame, missed window start,
window start and target, period
decodes
bad-frame flags of both bands     ``clk_dsp``   real              one test per bin, 32 per frame
coefficient FIFO pop and entry    ``clk_dsp``   real              one entry per dsp cycle
register
untrained mask                    ``clk_dsp``   real              read by the crossbar in every lane slot
records, entry decode and         ``clk_half``  stepped, two dsp  the long paths of the distributor
``APPLY`` match, frame-F                        cycles per edge
compares, band and final masks,
outcome, window and untrained
reports, cancel and overrun
events
lane bank bits, untrained clear,  ``clk_dsp``   delayed by ``D``  loaded from step results
epoch, apply and error counters
apply port (``apply_valid``,      ``clk_dsp``   delayed by ``D``  loaded from step results, and its
``apply_frame``, masks, release)                                  other inputs are delayed by ``D`` too
status writer and ``SYNC``        ``clk_dsp``   delayed by ``D``  loaded from step results, and its
                                                                  crossing reset is released ``D``
                                                                  cycles late
================================  ============  ================  =======================================

The untrained mask stays in real time and takes the untrained clear of an
applied frame F from the delayed lane state. The clear is set by the step
of the boundary of F and used at the ``xb_start`` of F, 16 cycles later, so
``D`` must be at most 15. The same spacing keeps every bin flip (always at
``xb_start``) out of the ``D`` cycles after a resolve, so the untrained
bits that a flip step reads equal those of the 100 MHz distributor.

6.2 Step pipeline
-----------------

The dsp edges that coincide with a ``clk_half`` edge are called even.
The distributor registers the inputs of every dsp cycle and forms a pair
of the cycles ``c - 1`` and ``c`` at each odd edge. The table follows one
pair, with ``c`` even and edges numbered so that edge ``n`` opens dsp
cycle ``n``.

=========  =====================  ============  =====================================
Edge       Register               Clock         Holds
=========  =====================  ============  =====================================
``c + 1``  pair register          ``clk_dsp``   inputs of cycles ``c - 1`` and ``c``
``c + 2``  step input register    ``clk_half``  the same pair
``c + 4``  records, step results  ``clk_half``  state after steps ``c - 1`` and ``c``
``c + 5``  result capture         ``clk_dsp``   results of steps ``c - 1`` and ``c``
``c + 6``  result registers       ``clk_dsp``   result of step ``c - 1``
``c + 7``  result registers       ``clk_dsp``   result of step ``c``
=========  =====================  ============  =====================================

The 100 MHz distributor shows the result of step ``c`` from cycle
``c + 1``, so every result is ``D = 6`` cycles later. With the other phase
of ``clk_half`` the pairs are formed one cycle later (cycles ``c`` and
``c + 1``) and ``D`` is the same. Each crossing starts at a register and
ends at one, 10 ns after the launching edge.

The step input of one dsp cycle holds the signals below. The pair and step
input registers take two of them, and no register of the pipeline has the
crossing reset, which travels in it.

=============================================  ====  ===========================================
Signal                                         Bits  Note
=============================================  ====  ===========================================
``boundary``, ``window_start``,                4     registered in real time as now
``boundary_parity``, ``stopped``
``window_target``, ``boundary_frame``          64    stable for at least 12 cycles at a boundary
band bad flags of the window and head          8     both parities, both bands
``realign``, ``check_done``, ``check_failed``  3     ``realign`` from ``realign_loop``
``xb_start``, flipped lanes                    65    flips occur only with ``xb_start``
untrained bits, and the same less the          128   for ``SYNC`` and for the untrained report
untrained clear                                      of a flip
missed window start (seen, dropped,            4     as registered now
stopped, open)
entry valid and entry word                     49    from the entry register
show-ahead entry tag and frame                 34    for the ``APPLY`` match a cycle early
crossing reset level                           1     live level of the distributor's copy
=============================================  ====  ===========================================

A step result holds the coefficient port word, the taken apply (frame and
mask), the resolved apply (final mask, ``final_any``, epoch), the drop of
an apply, the window, outcome and untrained reports, the cancel, overrun
and count events and the protocol error level, about 400 bits. Synthesized
with ``make synth HALF_RATE=1``, the design takes 3,873 more flip-flops,
2,366 more LUT4 and 21 more carry cells than with ``HALF_RATE=0`` (46,785
flip-flops, 29,676 LUT4, 5,918 carry cells). It has not been placed.

6.3 Output timing
-----------------

Every result that a unit reads in a given cycle must be in place at that
cycle with the added ``D``. The boundary of frame F, in cycle ``b``, comes
90 cycles after sample ``32F`` enters the filterbank (68 cycles of
filterbank, ``xb_start`` of frame ``F - 1`` 6 cycles later and the 16-cycle
boundary count), from the latencies of the filterbank and lane path
documents. The deadlines below follow from it. Display probes added to a
copy of the RTL of commit ``f4bef3e`` for one run of ``train_short``
(``P = 8``) confirmed the two tight ones at each of the case's applies:
the framer took the epoch of frame 576 in cycle ``b + 6``, and the
crossbar's frame match for it was formed in cycle ``b + 12``.

=============================  =========  =========  =====================================  =====
Result                         100 MHz    Half rate  Deadline                               Slack
=============================  =========  =========  =====================================  =====
apply port at frame F          ``b + 2``  ``b + 8``  in place in ``b + 11``, taken by the   3
                                                     lane path register for the crossbar's
                                                     ``READ`` in ``b + 12``
untrained clear of F           ``b + 1``  ``b + 7``  ``xb_start`` of F in ``b + 16``        9
epoch of F, ``EPOCH_LAG = 3``  ``b + 1``  ``b + 7``  framer sample in ``b + 6``             -1
epoch of F, ``EPOCH_LAG = 4``  ``b + 1``  ``b + 7``  framer sample in ``b + 38``            31
status entries, coefficient    ``+1``     ``+7``     none at a given cycle                  n/a
writes, host counters, events
and ``host_irq``
=============================  =========  =========  =====================================  =====

With the framer's ``EPOCH_LAG`` of 3 the link would carry the old epoch in
frame F, so the half-rate build sets it to 4. Frame F then carries the new
epoch and frame ``F - 1`` the old one, as in the 100 MHz build, because
epochs change at most once in ``2**P`` frames. The status entries reach an
asynchronous FIFO and the coefficient writes go to the shadow banks, so
their cycle never shows at the link, and the engine's deadline for its
``APPLY`` is counted in frames. The host registers ``EPOCH``,
``APPLY_ERRORS`` and ``EVENT`` and the ``host_irq`` pin change 60 ns later
than in the 100 MHz build. The interface gives them no cycle timing, and a
host read is asynchronous to the dsp clock.

The outputs are bit-identical under the rules below, which hold in
operation and which the testbench asserts.

* The status FIFO never fills. Its full flag is already asynchronous to the
  writer, and a full FIFO lets entries overtake each other, a known issue
  of release 2.0.
* No protocol error occurs. After one, the coefficient FIFO is popped ``D``
  cycles longer than in the 100 MHz build, and every entry popped is
  ignored, as is every entry that the 100 MHz build leaves in the FIFO
  until the comb reset that empties it.

6.4 Cases
---------

The cases below are worked in dsp cycles, with ``b`` the cycle of a frame
boundary.

*Relock of PLL R.* The lock loss resets the dsp domain, and with it the
pipeline and the ``clk_half`` logic. After lock the phase of ``clk_half``
may be the other one. It is measured again before the distributor leaves
its crossing reset, and ``D`` stays 6, so the delay, the training schedule
and the outputs are those of every other power-up.

*Realignment without the host.* A failed strobe check after a reference
return makes ``align_ctrl`` repeat the global alignment, as in the 100 MHz
build. ``realign`` is a bit of the step input of its cycle, so the step
that drops the records is the same. If it is in cycle ``b + 1`` after a
resolve at ``b``, the apply port is presented at ``b + 8`` and dropped at
``b + 9``, six cycles after the 100 MHz build does each, and in both builds
it is down when the crossbar would read frame F in ``b + 12``. The
realignment time (section 5.3) is unchanged because the alignment
controller is.

*Apply at a window end.* An ``APPLY`` popped so that its entry is valid in
cycle ``b - 1`` is taken by step ``b - 1`` and resolved by step ``b``, and
one valid in cycle ``b`` is late and counts an overrun, as now. Whether the
two steps share a ``clk_half`` edge depends on the phase and changes
nothing. The window end at the last boundary of a window moves the open
record to the closed one in its own step, and a bin flip, which comes with
an ``xb_start`` 16 cycles away, is never in the same pair.

*Reset of the dsp domain alone.* Every part of the distributor, the
pipeline and the ``clk_half`` logic are reset together, and the lane state
returns to its reset values. ``clk_half`` leaves reset through a
``reset_sync`` of its own. No pair is formed until the phase has been
taken (clock and reset plan, section 1.4), about 30 dsp cycles after the
release, so the steps start from the reset records, and the status writer
stays in reset until 9 cycles after that, so that ``SYNC`` takes its
untrained bits from a step. No event reaches the distributor in that time,
so none is lost. The first
``xb_start`` comes at least 106 cycles after the reset (filterbank and
crossbar latency), the coefficient FIFO is in the crossing reset, and an
alignment needs ``ALIGN_ENABLE``, which only a host write sets.

*Reset of the comb domain alone.* The crossing reset is asserted
asynchronously. The real-time registers are cleared at once, and its live
level enters the step input of every cycle, so the records are reset by
the step of the cycle in which it is asserted and by every step up to the
last cycle before its release, as they are now. The 100 MHz registers that
hold the results of the step before are cleared too before any unit
samples them, so a held result (coefficient write, apply, events) whose
next step is a reset step is shown cleared. This equals the 100 MHz
distributor for a reset asserted in the last part of a cycle. Asserted
just after a dsp edge, the 100 MHz distributor also clears the results of
the cycle that has just begun, one step more than the half-rate one, which
acts as if the reset had come up to one cycle later. Status entries
written in the 6 cycles before the reset are lost in the half-rate build,
as are those already in the FIFO, and the engine, reset by the same comb
reset, takes its state from ``SYNC`` in either build. A resolve of
an earlier step is carried out, and its ``OUTCOME`` is lost with the
status FIFO, as now. The status writer leaves reset ``D`` cycles after the
crossing, so ``SYNC`` takes the lane state after every step before the
reset, whatever the length of the reset pulse.

*Phase error.* A change of the ``clk_half`` phase while the dsp domain runs
holds the ``clk_half`` logic in reset and makes every distributor result
read as a reset step until the next dsp reset, and it raises ``EVENT`` bit
9 through the update loop fault. No coefficient write, apply or status
entry follows, so training stops with the coefficients in force, and the
lane state stays consistent, because a resolve in flight is lost for the
crossbar and the distributor's bank bits alike. A phase error is not
expected while PLL R stays locked, because both outputs divide one VCO.
Recovery without a dsp reset (a comb reset request and a new phase) is
checked in the message model but not built, and ``STATUS`` has no bit for
the error yet.

6.5 Alignment controller
------------------------

The alignment controller stays on ``clk_dsp``. Its band read takes one FIFO
word per dsp cycle, and the release falls in cycle ``t_s + R - 1``, whose
parity to ``clk_half`` is that of the strobe. A strobe in an odd cycle
would have to release the marked word in an odd cycle, which a 50 MHz
controller cannot do without reading two words per cycle. That would widen
the ADC crossing FIFOs and the filterbank input to two samples per clock.
Its timeline is also the time base of every unit. The realign miss of
release 2.0 lies in the distributor's logic behind ``realign_loop``, and
with ``HALF_RATE = 1`` that signal ends at a pair register.

6.6 Model and checks
--------------------

The message model of the update protocol (Update Protocol, section 9) has
a half-rate form, ``HALF = 1``, in which every dsp event changes the
records only at its step, through a pipeline of two events, while its
real-time effects (FIFO pops, bin flips on the lane state, resets of the
engine side) happen at once. Its runs and planted faults are listed there.
Three rules each have a planted fault that breaks them: the status
writer leaves the crossing reset only after the step of the reset, a bin
flip never shares the pipeline with a frame-F step, and a phase error that
is recovered from without a dsp reset must reset the engine side too.

The rules that verification needs are these.

* Each step input and step result register loads only at its own edge
  parity (section 6.2), asserted in the testbench.
* ``D`` is 6 with either phase of ``clk_half``: the top-level cases pass
  with the PLL model starting ``CLKOS3`` in either phase
  (``+clkos3_phase=1``).
* The half-rate distributor equals the 100 MHz one with every output
  shifted by ``D`` except the untrained mask (not shifted), the coefficient
  FIFO pop (not compared after a protocol error) and the status entries,
  which are compared as a stream within each stretch between crossing
  resets.
* Every case of section 6.4 is a testbench case, the phase error with a
  slipped ``CLKOS3`` in the PLL model.
* The routed crossings and hold are checked at both grades as for every
  other crossing (clock and reset plan, section 2).

The checks below were run at the commits of this change.

=====================================================  ==================================================
Check                                                  Result
=====================================================  ==================================================
``tb/unit/half``: phase unit and step pipeline with    ``D = 6`` with both phases over 19,704 cycles, a
a toy step, ``clk_half`` 1 ns after ``clk_dsp``        slip flagged 59 ns later; fails for a swapped step
                                                       order, pairs loaded at the shared edges (load
                                                       assertion only) and a shift of 5 or 7
``tb/unit/half``: ``coef_distributor_half`` against    no mismatch over 1,000,000 cycles in five runs
``coef_distributor``, random timeline, engine model,   (both phases, four seeds, one with a 5-cycle
bad frames, comb stops, flips, realignments, crossing  first crossing reset), each with 26 to 48
resets and protocol errors                             applies, 40 to 61 cancels and 7 to 12 overruns;
                                                       fails for a shift of 5 or 7 and for a swapped
                                                       step order (hand-planted copy)
``make tb HALF_RATE=1``                                16 of 16 top-level cases bit-exact against the
                                                       model, delay 533 samples; ``train_short`` also
                                                       with ``+clkos3_phase=1``
``train_short`` with ``HALF_RATE=1`` and               fails in word 29 of each of the 6 apply frames
``EPOCH_LAG = 3`` (hand-edited copy)                   with the old epoch, as section 6.3 predicts
``make lint`` with ``HALF_RATE=0`` and ``1``           no warning
=====================================================  ==================================================

Not run with ``HALF_RATE=1``: the reset testbench, the four-state and
gate-level runs, full-length training, and any place and route, so
no grade-7 timing, crossing or hold figure exists for this change. The
equivalence comparison sits in ``tb/unit/half`` rather than in
``tb/equiv``, whose harness drives one dsp clock. The phase error is
tested in the unit test of the phase unit only, and its ``STATUS`` bit and
its recovery without a dsp reset are not built.

7. Resources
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
