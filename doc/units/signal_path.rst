.. ===========================================================================
.. signal_path.rst   signal path model, word growth and case runner
.. ===========================================================================

Signal Path Model
=================

1. Design
---------

The bit-exact model of the signal path is written in Python with NumPy
int64 arithmetic. Every stage is a small function that follows one formula
of the specification, and every function works on whole arrays of frames,
so a run of 100,000 frames of both bands takes seconds. The functions are
listed below in signal order.

===========================  =====================================  ============================
Module                       Function                               Specification
===========================  =====================================  ============================
``model/fixed.py``           ``rnd``, ``sat``, ``wrap``, ``neg``    section 1.1
``model/coefficients.py``    ``prototype``, ``pretwiddle``,         sections 2.2.1, 2.2, 2.2.2
                             ``fft_twiddle``, ``write_images``
``model/filterbank.py``      ``polyphase``, ``fold``,               section 2.2, steps 1 to 4
                             ``pretwiddle``, ``butterfly``,
                             ``fft_stage``, ``fft32``,
                             ``bin_map``, ``commutator``,
                             ``filterbank``
``model/lanes.py``           ``crossbar``, ``farrow_terms``,        sections 2.3 to 2.6 and 3
                             ``farrow_horner``, ``farrow``,
                             ``equalizer``, ``requantize``,
                             ``recent_bad``, ``channel_invalid``
``model/link.py``            ``build_frames``, ``crc32_words``,     interface section 4
                             ``crc32_serial``, ``compare_frames``
``model/chip.py``            ``run``, ``alignment_sample``          sections 2.1, 2.1.1, 4.2
``model/cases.py``           ``stimulus``, ``build``                interface section 5
===========================  =====================================  ============================

The coefficient tables are generated once by ``python3 -m model.coefficients``,
which writes ``rtl/gen/prototype.mem`` (512 words of 18 bits),
``rtl/gen/pretwiddle.mem`` (32 words) and ``rtl/gen/fft_twiddle.mem`` (16
words). A complex word is ``{I[17:0], Q[17:0]}`` in nine hex digits. The
``round`` of the specification is taken as round half up, and no table entry
lies on a half.

2. Filterbank Word Growth
-------------------------

Bounds are given for any 14-bit input (``|x| <= 8192``) and for a
full-scale real tone. The largest sum of ``|h(64p + r)|`` over the eight
taps of one branch is 147,734 (1.127 of full scale). The word growth of each
stage is given below.

===============  ======  ======================  ====================  =================
Stage            Width   Bound, any input        Full-scale tone       Saturation
===============  ======  ======================  ====================  =================
``acc(r)``       36      1,210,236,928 (31 b)    same                  never, 4 bits spare
``u(r)``         18      73,867                  73,867                never
``v(s)``         19      104,464 (magnitude)     104,464               exact
``z(s)``         18      104,465                 104,465               never
FFT stage 1-5    18      104,468                 104,468               never
``c_k(m)``       18      104,468                 32,779                never
===============  ======  ======================  ====================  =================

The FFT cannot grow a magnitude. ``a + b`` is halved, and ``(a - b) W(e)``
is scaled by ``|W| / 2**18 <= 1/2``, so each stage output is at most the
larger input magnitude plus 0.71 of rounding. Because ``|v| <= sqrt(2) x
73,867`` is already below 131,071, no stage of the filterbank can saturate
for any input, and the saturating negation of ``-2**17`` in the bin mapping
is never reached. A full-scale tone gives 32,779 at the bin centre and
32,779 midway between two bins, so the output keeps two bits of headroom.

The model matches the float formula of section 2.2 (scaled by
``2**-14 / 32``) within 2.8 LSB on tones, noise and full-scale noise, which
is the rounding of the polyphase output, the pre-twiddle and five FFT stages
(2.72 LSB was the largest error seen, on full-scale uniform noise).

3. Lane Word Growth
-------------------

Let ``A`` be the bound of the lane input. The Farrow terms are linear in the
four input samples, and the table below gives the largest sum of their
coefficient magnitudes over every fraction, as a multiple of ``A``.

=========  ===========  ===========================  ===========================
Term       Factor       At ``A = 32,779``            Worst fraction
=========  ===========  ===========================  ===========================
``q3``     1.000        32,779                       any
``q2``     1.500        49,169                       any
``q1``     1.500        49,169                       any
``q0``     0.750        24,585                       any
``h2``     1.500        49,169                       ``f = 0``
``h1``     1.688        55,315                       ``f = 0.5``
``h0``     0.938        30,731                       ``f = 0.5``
``y``      1.250        40,974                       ``f = 0.5``
=========  ===========  ===========================  ===========================

``h1`` sets the limit, and the Farrow cannot saturate while the lane input
stays within 131,071 / 1.688 = 77,672, which every full-scale tone does.
Only a pathological input beyond the tone bound (up to 104,468) can reach it.
The Farrow error against the cubic Lagrange formula comes from the four
``q`` roundings weighted by powers of ``f``, three Horner roundings, the
output rounding and the error of 87381 against 65536 x 4/3. Its bound is
3.3 LSB at ``f = 0.5`` and 5.5 LSB as ``f`` approaches 1, and the largest
errors seen on 400,000 random inputs are 1.0 LSB at ``f = 0``, 3.0 LSB at
``f = 0.5`` and 4.4 LSB at ``f = 65535``. The self-check allows 3.5 LSB at
``f = 0`` and ``f = 0.5``.

The equalizer taps of the tap table have a magnitude sum of at most 1.387
(1.318 for the default taps at ``f = 0``), so the equalizer output of a
full-scale tone stays below 56,830 and no tap set of the table saturates it.
The requantizer shift sets the link level. A full-scale tone needs
``s >= 9`` to avoid saturation (56,830 / 512 = 111), and at ``s = 9`` a
full-scale tone at a bin centre reads 64.

4. Channel Flags
----------------

The equalizer output of frame ``m`` depends on the input frames below.

===================  ============================  ======
Stage                Frames read                   Depth
===================  ============================  ======
prototype            ``m - 15`` to ``m``           16
Farrow, ``D <= 7``   ``m - 10`` to ``m``           11
equalizer            ``m - 3`` to ``m``            4
===================  ============================  ======

Together they reach back to frame ``m - 28``, so a bad frame can influence
29 frames of output. The 32-frame flag window of section 3 of the
specification therefore marks every affected frame, with three frames to
spare, and the flags clear in frame ``b + 32`` after the last bad frame
``b``. At start-up frames before 0 count as bad, so channels are invalid in
frames 0 to 30. A lane whose bin changes at a flip has no flag, and its
output carries the old bin's history for 13 frames with the default delay.

5. Chip Runner
--------------

The chip runner (``model.chip.run``) works at frame level. It finds the
strobes of the global alignment, turns host writes into per-frame register values, turns
faults into per-frame band marks by the rules of section 2.1.1 of the
specification, runs both filterbanks over every frame, and then runs the
Farrow and the equalizer in segments of constant coefficients. A segment
ends at every crossbar flip, every window end and every apply frame.

Training runs when ``model/loop.py`` is present and ``TRAIN_ENABLE`` and
``COMB_RUN`` are set in some frame. A case that enables training without the
loop model is an error. At each window end the runner computes the band good
bits of the update protocol, passes the window's equalizer outputs and the
lane state (``D``, ``f``, ``taps_i``, ``taps_q``, ``untrained``, ``bin``,
``enabled``) to ``UpdateLoop.end_of_window``, and writes the returned
coefficient-port words into the shadow banks. At the target frame it applies
the cancel rules below, flips the remaining lanes, and reports the result to
``UpdateLoop.commit``.

=============================================  ==============  ==============
Condition                                      Frames          Cancels
=============================================  ==============  ==============
band frame bad                                 ``[S, F)``      band
comb not playing or ``TRAIN_ENABLE`` clear     ``[S, F)``      both bands
comb reset (crossing reset)                    ``[S, F)``      both bands
last strobe check up to ``F`` failed           at ``F``        both bands
global alignment repeated                      ``[S, F)``      both bands
``APPLY`` late (``late_applies``)              after ``F``     both bands
bin changed or lane enabled by a flip          ``[S, F)``      lane
=============================================  ==============  ==============

The strobe check row includes a check at the strobe of ``F`` itself, because
the distributor has it before the resolve of ``F`` (Coefficient Update
Protocol, section 5).

An apply that lands moves the epoch up by one. A flip at frame ``F`` itself
comes after the apply, so the lane flips and is then untrained. Each apply
record tells whether it counts as an overrun or as a cancelled apply in
``APPLY_ERRORS``, by the rules of section 6 of the update engine RTL document. No
case input can slow the engine, so ``late_applies`` is an argument of
``run`` that only the model tests use.

5.1 Strobe checks
~~~~~~~~~~~~~~~~~

The runner walks the strobes from the alignment on and keeps the release
state of each band. A strobe off the 256-frame grid of the frame counter
repeats the global alignment there. A released band whose marker comes one
ADC cycle late fails its check, and it is bad and zero from the first sample
of the strobe's frame until the next strobe that releases it. A band
released on a late marker takes that sample as sample 0, so it runs one
sample behind its strobe and passes the later checks. Every check
is recorded in ``ChipResult.checks``, from which the cases derive
``STROBES`` and the reference return. The strobe copy of an ADC bank is
centred on the rising edge like the even data bits, so with ``PHASE`` 0 its
marker is taken one cycle late when its input delay is 120 steps (3.0 ns)
or more. The runner takes 80 steps or fewer as on time and refuses the
values between. With ``PHASE`` 1 every delay is on time, because the edge
then stays within half a period of the rising capture edge (Javelina PFB
Interface, section 3.5).

The frames of a repeated alignment are numbered from its strobe, which the
case records as ``align_sample``. The runner keeps one frame axis from the
first alignment, so the filterbank history, the band marks and the lane
state carry over, while the commutator correction, the comb-period
boundaries and the training windows follow the reset counter. The open
window is dropped. The distributor resolves the apply of frame F 90 dsp
cycles after sample ``32 F`` enters the filterbank (Coefficient Update
Protocol, section 5.1), so a repeat at timeline frame F + 2 or earlier
cancels the apply, and one at F + 3 or later leaves it in force with its
flip at F. ``tests/model/test_strobes.py`` runs a repeat at every frame from
F - 2 to F + 6.

The runner refuses the strobe inputs below, because their outcome is not
modelled.

================================================  ===========================
Input                                             Outcome in the design
================================================  ===========================
strobe off the frame grid                         commutator reset inside a
                                                  frame
marker early at a released band                   band faults a cycle before
                                                  the check
``ALIGN_ENABLE`` cleared after the alignment      strobes no longer checked
data pair delay above 80 steps                    data moved
dsp strobe delay above 80 steps at ``PHASE`` 0    strobe cycle moved
================================================  ===========================

6. Performance and Checks
-------------------------

``python3 -m model.selfcheck`` compares the filterbank with the float
formula, the Farrow at ``f = 0`` and ``f = 0.5`` with the Lagrange formula,
the CRC with its check value (``FC891918h`` for the ASCII string
``123456789``) and with a bit-serial CRC of a whole frame, and the frame
comparison of interface section 5.3 with known mismatches. With ``--plant``
it repeats each check with a planted fault and fails unless every fault is
caught. The run times on the project machine are listed below.

===========================================  ===========
Run                                          Time
===========================================  ===========
``chip.run``, 100,000 frames, ``L = 24``     7.5 s
stimulus and vector files, 100,000 frames    10.4 s
each signal-path case of ``tests/cases``     0.1 to 0.6 s
===========================================  ===========
