.. ===========================================================================
.. update_engine.rst   comb correlator and update engine arithmetic
.. ===========================================================================

Comb Correlator and Update Engine
=================================

1. Design
---------

The engine runs in the comb domain at 90 MHz. During window ``w`` it
correlates the equalizer output ``e(m)`` of every lane of subset ``w mod 3``
with the four comb tones of the lane's bin. At the end of the window it turns
each tone correlation into a phase, compares the phases with the reference
phases of a channel whose group delay equals ``TARGET_DELAY``, fits a delay
error and a phase error, and updates the lane's loop state. The new Farrow
delay and equalizer taps are written to the shadow bank of the lane, and the
apply of specification section 4.2 flips them at frame ``F``.

The loop state of channel ``c`` is the delay ``Delta = D * 2**16 + f``
(19 bits unsigned, frames x ``2**16``) and the phase ``psi`` (20 bits, turns
x ``2**20``). It is double-banked. The pending state computed for a window
becomes the committed state only when the lane's bank flip takes place at
``F``. A cancelled apply discards it. An untrained lane starts from the
default state ``Delta = 4 * 2**16``, ``psi = 0``.

Every quantity below is an integer, and the operators ``rnd``, ``sat`` and
``wrap`` are those of specification section 1.1. ``>>`` is an arithmetic
right shift (floor).

2. Comb Loop Image
------------------

The comb is played from SRAM words ``0`` to ``16 * 2**P - 1``. With
``N = 32 * 2**P`` samples per comb period and the tone set of specification
section 4.1 on all 32 bins (``i = 4k + t``,
``n_i = (2k + 1) * 2**(P-2) + o_t``), the DAC sample ``s`` is

.. math::

   u(s) = \sum_{k=0}^{31} \sum_{t=0}^{3} \cos\left(2\pi\left(
          \frac{n_i s}{N} + \frac{i^2}{256}\right)\right), \qquad
   x(s) = \mathrm{round}\left(7372\, \frac{u(s)}{\max |u|}\right)

so the peak sample is 90% of the 14-bit full scale. SRAM word ``j`` holds
``x(2j)`` in bits [17:0] and ``x(2j + 1)`` in bits [35:18], each sign
extended from 14 bits, and ``x(2j)`` is played first. The image is made by
``model/comb.py`` on the host side, so only the words matter to the RTL.

3. Sine Table
-------------

The correlator and the tap rotation share one quarter-wave table of 2048
entries, ``S[r] = round(131071 * sin(2 pi r / 8192))`` for ``0 <= r < 2048``.
A 13-bit phase ``p`` (turns x ``2**13``) is split into the quadrant
``q = p >> 11`` and ``r = p mod 2048``. The sine is given below, and
``cos13(p) = sin13((p + 2048) mod 8192)``.

=========  ===================================================
``q``      ``sin13(p)``
=========  ===================================================
0          ``S[r]``
1          ``131071`` if ``r = 0``, else ``S[2048 - r]``
2          ``-S[r]``
3          ``-131071`` if ``r = 0``, else ``-S[2048 - r]``
=========  ===================================================

Both functions return values in ``[-131071, 131071]``, so they fit 18 bits.

4. Correlator
-------------

Frame ``m`` of window ``w`` is counted as ``j = m - w * 2**P`` from 0 to
``2**P - 1``. For lane sample ``e(m) = e_i + j e_q`` and tone ``t`` the
phase index is ``p_t(j) = ((o_t * j) mod 2**P) << (13 - P)``, and with
``C = cos13(p_t(j))`` and ``S = sin13(p_t(j))`` the accumulators are

* ``A_t = wrap(sum over j of (e_i * C + e_q * S), 48)``,
* ``B_t = wrap(sum over j of (e_q * C - e_i * S), 48)``.

They start from zero at the first frame of the window. ``A_t + j B_t`` is the
correlation of ``e`` with ``exp(j 2 pi o_t j / 2**P)``.

A tone of amplitude ``a`` in ``e`` gives ``|A_t + j B_t|`` close to
``a * 131071 * 2**P``, which is below ``2**47`` for every ``a < 2**17`` at
``P = 13``. The comb tones arrive with ``a`` near 1,000, so the sums use 41
bits. Only an equalizer output held near the saturated corners at the tone's
frequency can reach the wrap, and the model wraps in the same way.

5. Phase Extraction
-------------------

The phase of each tone is found by a CORDIC in vectoring mode on
``x0 = A_t >> 16`` and ``y0 = B_t >> 16`` (32 bits signed).

1. Initial half turn. If ``x0 < 0`` then ``x = -x0``, ``y = -y0`` and
   ``z = 2**19``, otherwise ``x = x0``, ``y = y0`` and ``z = 0``.
2. Iterations ``i = 0`` to ``19``. If ``y < 0`` then
   ``x, y, z = x - (y >> i), y + (x >> i), z - alpha_i``, otherwise
   ``x, y, z = x + (y >> i), y - (x >> i), z + alpha_i``. The shifts use the
   values of ``x`` and ``y`` before the iteration.
3. The tone phase is ``phi_t = wrap(z, 20)`` in turns x ``2**20``.

The angle constants are ``alpha_i = round(2**20 * atan(2**-i) / (2 pi))``,
from ``alpha_0 = 131072`` down to ``alpha_18 = 1`` and ``alpha_19 = 0``.
``x`` and ``y`` stay below ``2**33.3`` in magnitude, so 35-bit registers
never wrap, and ``z`` lies in ``[-2**19, 2**20)``, which 22 bits hold. The CORDIC gain is not removed,
because only the angle is used.

6. Residual Phase
-----------------

Tone ``t`` of bin ``k`` has comb index ``i = 4k + t`` and grid index
``n_t = (2k + 1) * 2**(P-2) + o_t``. A channel whose group delay from the
DAC sample timeline to the equalizer output is exactly
``T = TARGET_DELAY / 2**16`` frames, with no phase offset, would show the
phase ``i * i / 256 - n_t * T / 2**P`` turns. The reference and the residual
are

* ``rho_t = wrap(4096 * i * i - rnd(n_t * TARGET_DELAY, P - 4), 20)``,
* ``p_t = wrap(phi_t - rho_t, 20)``.

A channel that is ``d`` frames late against the target has
``p_t = a - n_t * d / 2**P`` turns, so the residual falls with frequency and
its slope gives ``d``.

7. Delay and Phase Fit
----------------------

The offsets must be programmed in ascending order (``o_0 < o_1 < o_2 < o_3``).
The residuals are unwrapped along the tones by adjacent differences, each
taken in the range of half a turn:

* ``q_0 = p_0``,
* ``q_t = q_(t-1) + wrap(p_t - p_(t-1), 20)`` for ``t = 1, 2, 3``.

The unwrapped values fit 22 bits. The delay error ``E`` (frames x ``2**16``,
positive when the channel is late) and the phase error ``Phi`` at the bin
centre (turns x ``2**20``) are

* ``E = rnd(sum over t of FIT_WEIGHT[t] * q_t, 19)``,
* ``Phi = wrap(rnd(sum over t of CENTER_WEIGHT[t] * q_t, 17), 20)``.

Each product is 40 bits and each sum 42 bits. The unwrap is unambiguous while
``|d|`` is below ``2**P / (2 * max(o_(t+1) - o_t))`` frames, which is 4.09
frames at ``P = 13`` with the default offsets.

8. Loop Filter
--------------

With ``k = ENGINE_CONTROL[2:0]`` and the old state ``Delta``, ``psi`` (the
committed state, or the default state for an untrained lane), the new state is

* ``Delta' = min(max(Delta - (E >> k), 0), 2**19 - 1)``,
* ``psi' = wrap(psi + (Phi >> k), 20)`` if ``ENGINE_CONTROL[8]`` is set,
  and ``psi' = psi`` otherwise.

The phase moves in the same direction as its error because the taps are
rotated by ``exp(-j 2 pi psi)``, which lowers the output phase by ``psi``. A
change of ``Delta`` leaves the phase at the bin centre unchanged, so the two
loops are independent. With ``k = 1`` the error halves at every pass.

9. Tap Table and Taps
---------------------

The Farrow resampler of specification section 2.4 is a cubic Lagrange
interpolator, whose group delay over the training band depends on the
fraction. The equalizer removes that error with taps taken from a table of
256 entries indexed by ``f >> 8``. Entry ``j`` is fitted at the centre of its
interval, ``mu_j = (j + 1/2) / 256``. With ``L_mu(w)`` the Farrow response at
fraction ``mu`` (without ``D``), the four taps ``g_u`` are real and minimize

.. math::

   \sum_{w} \left| L_{\mu_j}(w) \sum_{u=0}^{3} g_u e^{-j w u}
   - e^{-j w (1 + \mu_j + 3/2)} \right|^2

over 161 equally spaced frequencies ``w`` from ``-0.4 pi`` to ``0.4 pi``
radians per frame (plus or minus 0.2 of the channel rate). The resampler and
equalizer together are then a delay of ``1 + D + f / 2**16 + 3/2`` frames.
The stored taps are ``round(65536 * g_u)`` with Q zero. The table is the
generated file ``rtl/gen/tap_table.mem``, written by ``python3 -m
model.loop``, with 1024 lines of nine hex digits ``{I[17:0], Q[17:0]}``, line
``4j + u`` holding tap ``u`` of entry ``j``. The model reads the same file.
Every stored component lies in ``[-65536, 65536]``.

The taps written for a lane with new state ``Delta'`` and ``psi'`` are
computed from the entry ``G_u = table[(Delta' mod 2**16) >> 8][u]`` and the
rotation index ``r = rnd(psi', 7) mod 8192``, with ``C = cos13(r)`` and
``S = sin13(r)``:

* ``I_u = sat(rnd(G_i * C + G_q * S, 17), 18)``,
* ``Q_u = sat(rnd(G_q * C - G_i * S, 17), 18)``.

For ``psi' = 0`` the rotation returns ``G`` exactly, because every component
is within ``[-65536, 65536]``. The default taps of specification section 2.5
are therefore table entry 0 as stored.

The group delay of the combination, taken as the least-squares phase slope
over the band, is within ``3.2 * 10**-5`` frames of the ideal at the fitted
fractions and within ``7 * 10**-5`` frames at every fraction. The Farrow alone
is off by up to ``3.5 * 10**-3`` frames on the same measure and by 0.037
frames at the band edge.

10. Coefficient Writes and Apply
--------------------------------

At the end of window ``w`` the engine handles the enabled lanes of the subset
in ascending channel order. For each lane it issues five writes on the
coefficient port of doc/units/streams.rst section 4, in the order ``sel = 0``
(data ``Delta'``, which is ``{D[2:0], f[15:0]}``) and ``sel = 1`` to ``4``
(taps 0 to 3). It then issues one apply for frame
``F = (w + 1) * 2**P + 2**(P-2)`` whose mask holds every lane written. When
the apply flips, the pending state of its lanes is committed. A subset with no
enabled lane issues no apply.

11. Host Registers
------------------

The host programs the comb registers of the interface document section 3.2
from the formulas below, which ``model.loop.default_registers`` also uses.
With ``obar`` the mean of the offsets and ``V = sum over t of (o_t - obar)**2``
the weights are the least-squares slope and intercept at the bin centre,
scaled to the fit of section 7.

======================  =========================================================
Register                Value
======================  =========================================================
``ENGINE_CONTROL``      ``101h`` (``k = 1``, phase loop enabled)
``TONE_OFFSET[t]``      ``round(s_t * 2**(P-13))`` with ``s = -1501, -500, 500,
                        1501``
``FIT_WEIGHT[t]``       ``round(-2**(P+15) * (o_t - obar) / V)``
``CENTER_WEIGHT[t]``    ``round(2**17 * (1/4 - obar * (o_t - obar) / V))``
``TARGET_DELAY``        ``round(65536 * (1.5 + 224.5 / 32 + 5 + 1.5))``
======================  =========================================================

The target is the sum of the assumed front-end delay of 1.5 frames, the
filterbank group delay of 224.5 samples, the Farrow delay at ``D = 4``,
``f = 0`` and the equalizer's 1.5 frames, which is 984064 (15.015625 frames).
Lanes then train to ``D`` near 4 and keep 4 frames of range each way. At
``P = 13`` the fit weights are 80488, 26811, -26811 and -80488, at ``P = 8``
(offsets -47, -16, 16 and 47) they are 79973, 27225, -27225 and -79973, and
the centre weights are all 32768.

12. Cycle Budget
----------------

The correlator makes 16 real products per lane and frame. The subset holds
at most 18 lanes (52 channels at ``L = 26``), so the budget at 90 MHz is as
follows.

=====================================  ============  ============
Item                                   ``P = 8``     ``P = 13``
=====================================  ============  ============
Comb cycles per frame                  28.8          28.8
Products per frame, 18 lanes           288           288
Cycles per frame on 12 multipliers     24            24
Frames from window end to ``F``        64            2048
Comb cycles from window end to ``F``   1843          58982
End-of-window work, 18 lanes           about 700     about 700
=====================================  ============  ============

The end-of-window work assumes four CORDICs running side by side (20
iterations and a few cycles of fit per lane, about 30 cycles) and the
products of the fit and the rotation (24 per lane) on the multipliers in the
4.8 cycles per frame that the correlator leaves free. The fit products are
22 x 18 bits and take two partial products each. The correlator of the next
window runs at the same time, so its accumulators are double-buffered. At
``P = 8`` the writes must reach the distributor within the 1843 cycles, which
leaves about 1100 cycles for the coefficient FIFO and the crossing.

13. Synthetic Front End
-----------------------

The training run and the training cases of the testbench drive each band
through a synthetic front end of the model (``model.frontend``). Its group
delay at ``f`` cycles per sample is

.. math::

   \tau(f) = 48 + s \left( v(f) - \bar{v} \right)

samples, where ``v`` is the shape, ``vbar`` its mean over 0 to 50 MHz and
``s`` scales its peak-to-peak value over 0 to 50 MHz to the dispersion, 64
samples (two frames) unless set otherwise. The phase is minus the integral of
``tau`` from 0, in closed form. The gain is 0.5 (6 dB down, to keep the
dispersed comb clear of the ADC's full scale) with a three-term cosine ripple
of 0.5 dB, and 1 LSB rms of noise is added to the 14-bit words. Every random
parameter is drawn from a generator seeded by the seed and the band, so a run
is repeatable and the two bands differ.

The shapes are listed below, with ``fN`` = 50 MHz and ``w`` a width. The
training run selects one with ``--shape``. The default ``cosine`` is the
shape of the training cases of the testbench.

==========  ==================================================  ==========================
Shape       Variation ``v(f)``                                  Drawn per band and seed
==========  ==================================================  ==========================
cosine      ``sum over q = 1..3 of a_q cos(2 pi q f / fN +      ``a_q`` in ``[0.3, 1] / q``,
            theta_q)``, one to three cycles across the band     ``theta_q``
slope       ``+f`` or ``-f``, linear across the band            sign
edge        ``1 / (1 + ((f - fN) / w)**2)``, a peak at the top  ``w`` in [1.5, 2.5] MHz
            of the band. The gain falls by ``6 v(f)`` dB, so
            it is 6 dB down at 50 MHz.
ripple      ``cos(2 pi 9 f / fN + theta)``, nine cycles across  ``theta``
            the band
step        ``(1 + tanh((f - f_s) / w)) / 2`` with ``w`` =      ``k``, offset of ``f_s``,
            62.5 kHz (0.02 of the channel rate), ``f_s``        sign
            within 781 kHz (half a bin spacing) of the centre
            of bin ``k``
==========  ==================================================  ==========================

The step bin ``k`` is one of 4, 5, 7, 9, 11, 12, 15, 16, 19, 20, 22, 24, 26
and 27, which carry a lane at both ``L = 24`` and ``L = 26`` in the training
run, so the step always falls inside the passband of a trained channel. The
equalizer sets one delay and one phase per channel, so group-delay variation
inside a channel's passband is not removed.

14. Window-End Schedule of the 12-Tap Equalizer
-----------------------------------------------

The equalizer chosen for the next release (Training Run Record, sections 11
and 12) trains 12 taps per lane from 32 tones per bin. Its correlator is
folded: each sample is rotated once by the lowest tone on one processor of
four ``mult18`` and added into one of 64 accumulators of its lane and bank.
At the end of the window every lane of the subset passes the seven steps of
section 14.1. The two other correlator processors (eight ``mult18``) carry
the FFT and the tap solve, the CORDIC gives the phases of the measured and
of the realized tone responses, and the multiplier pair of ``engine_lane``
carries the fit and the shape update. The rotation of the next window runs
beside all of them. The figures of this section come from
``model/window_end.py``, which schedules the steps cycle by cycle from the
lane, tone and tap counts, the CORDIC option, the comb clock and ``P``.

14.1 Work per lane
~~~~~~~~~~~~~~~~~~

The steps of one lane are listed below with the resource that each holds.
Products are real ``18 x 18`` products. The FFT counts every butterfly of a
radix-2 64-point transform as one complex product, trivial twiddles
included. The tap solve forms the goal at the 60 fit points (the 32 tones
and 28 points outside them) from three complex factors as the model does,
multiplies it by the fixed pseudo-inverse of 12 taps by 60 points, and
evaluates the realized response at the 32 tones, which gives
``4 * 12 * (60 + 32) + 12 * 60 = 5136`` products.

===============  ==========  =================================  ========  ===============
Step             Resource    Work                               Products  Comb cycles
===============  ==========  =================================  ========  ===============
FFT              processors  64 points, 192 butterflies         768       96
Tone phases      CORDIC      32 vectoring phases                          352 (32 + 22)
Fit              lane pair   reference, residual, unwrap, fit,  128       67
                             loop filter, line and shape split
Tap solve        processors  goal, pseudo-inverse, response     5,136     642
Realized phases  CORDIC      32 vectoring phases                          352 (32 + 22)
Shape and state  lane pair   shape of the rounded taps, loop              36
                             state
Writes           output      13 ``WRITE`` entries                         13
===============  ==========  =================================  ========  ===============

The CORDIC column gives the present pair of ``engine_cordic`` units, four
phases in 44 cycles, and in parentheses a pipelined CORDIC that takes one
phase per cycle and returns it 22 cycles later. The fit takes its products
two at a time, as ``engine_lane`` does today. Whatever the CORDIC, a lane
holds the processors for 738 cycles, so 18 lanes hold them for 13,284.

14.2 CORDIC options
~~~~~~~~~~~~~~~~~~~

Each throughput option is an RTL change of ``engine_cordic``, and the
options are listed below with their cost. One present unit, synthesized
alone with ``synth_ecp5 -nowidelut``, gave 1,035 ``LUT4``, 162 ``CCU2C``
and 456 flip-flops, with a ``CCU2C`` counted as two LUTs. A pipelined CORDIC
unrolls the iterations into stages with fixed shifts, so it has no barrel
shifter. Its figures are estimates at two LUTs and one flip-flop per bit of
a sign-selected adder, with ``x`` and ``y`` built for iterations 0 to 17,
``z`` for 0 to 18 (iteration 19 adds zero), the half turn, and a 12-bit tag
per register stage. The pipelined options were not synthesized.

==============  ========================================  =====  =====  ============
Option          RTL change                                LUTs   FFs    Cycles per
                                                                        phase
==============  ========================================  =====  =====  ============
``iterative2``  none, two units as today                  2,718  912    11
``iterative4``  four units                                5,436  1,824  5.5
``pipelined1``  one pipeline of 20 stages in place of     3,496  2,000  1
                both units
``pipelined2``  two pipelines                             6,992  4,000  0.5
==============  ========================================  =====  =====  ============

``pipelined1`` costs 778 LUTs and 1,088 flip-flops more than today's pair.

14.3 Schedule
~~~~~~~~~~~~~

Each resource serves the oldest lane that is ready, and a lane enters the
FFT only while fewer than the allowed number of lanes are in flight, from
their FFT to their last write. With one lane in flight the steps run one
after another, as in the present engine. The release uses ``pipelined1``
with two lanes in flight. The FFT, tone phases and fit of the next lane
then run during the tap solve of the current one, and the lanes move in
pairs. Each pair takes 1,501 cycles against its 1,476 cycles on the
processors, which wait for the phases and fit of the pair's second lane, so
they are idle for 225 cycles in all. The steps of the first four lanes and
of the last are listed below in comb cycles from the first accumulator
read.

====  ===============  ==========  ======  ======
Lane  Step             Resource    Start   Ready
====  ===============  ==========  ======  ======
0     FFT              processors  0       96
0     tone phases      CORDIC      96      150
0     fit              lane pair   150     217
0     tap solve        processors  217     859
0     realized phases  CORDIC      859     913
0     shape and state  lane pair   913     949
0     writes           output      949     962
1     FFT              processors  96      192
1     tone phases      CORDIC      192     246
1     fit              lane pair   246     313
1     tap solve        processors  859     1501
1     realized phases  CORDIC      1501    1555
1     shape and state  lane pair   1555    1591
1     writes           output      1591    1604
2     FFT              processors  1501    1597
2     tap solve        processors  1718    2360
2     writes           output      2450    2463
3     FFT              processors  1604    1700
3     tap solve        processors  2360    3002
3     writes           output      3092    3105
17    FFT              processors  12111   12207
17    tap solve        processors  12867   13509
17    writes           output      13599   13612
====  ===============  ==========  ======  ======

The solves start 642 and 859 cycles apart in turn, and the pipeline holds
the CORDIC for only 32 cycles of each pass, so no lane waits for it.

Before the first read the end marker arrives about two frames after the
window end (section 9 of the update engine RTL document), ``window_done``
follows 12 cycles later and the match and first read take 10 cycles. After
the last write the back stage pushes ``MASK``, ``MASK`` and ``APPLY`` in 9
cycles and the coefficient FIFO takes 5 dsp cycles to the distributor. The
window end of the chosen schedule therefore takes 13,706 comb cycles at
90 MHz and 13,699 at 80 MHz from the window end to the ``APPLY`` at the
distributor.

14.4 Budget
~~~~~~~~~~~

The work must be done between the window end and frame ``F``,
``2**(P-2)`` frames later, which at ``P = 12`` is 29,491 comb cycles at
90 MHz, 28,087 at 85.7 MHz and 26,214 at 80 MHz. A schedule holds when it
uses at most 90% of the budget, because the fixed-point form of the tap
solve is not yet specified. The share of the budget used at ``P = 12`` is
listed below for each schedule and clock.

================  ==========  =======  =======  =========  =======
CORDIC            In flight   Cycles   90 MHz   85.7 MHz   80 MHz
================  ==========  =======  =======  =========  =======
``iterative2``    1           28,138   95.4%    100.2%     107.3%
``iterative2``    2           18,734   63.5%    66.7%      71.4%
``iterative2``    3           16,421   55.7%    58.5%      62.6%
``iterative4``    1           21,802   73.9%    77.6%      83.1%
``pipelined1``    1           17,410   59.0%    62.0%      66.4%
``pipelined1``    2           13,706   46.5%    48.8%      52.3%
``pipelined2``    2           13,546   45.9%    48.2%      51.6%
================  ==========  =======  =======  =========  =======

The cycles are those at 90 MHz. The fixed latencies take 3 to 7 cycles
fewer at the lower clocks. The present engine's order, one lane at a time
with today's CORDIC, overruns at 80 MHz and leaves under 5% at 90 MHz.
Every other row holds at every clock. A second pipeline gains 160 cycles,
because the processors then set the pace.

At ``P = 11`` the budget is 14,746 comb cycles at 90 MHz and 13,107 at
80 MHz. The processors alone need 13,284 cycles, so no CORDIC option and no
number of lanes in flight reaches ``P = 11`` at 80 MHz (``pipelined2`` with
three lanes in flight uses 102.7%), and at 90 MHz the best uses 91.3%,
which does not hold. The shortest comb period is therefore ``P = 12`` at
every candidate clock, and a shorter one needs more processor multipliers
than the six that the chosen design leaves free.

The result depends on the tap solve. With the training record's estimate of
5,600 products per lane, the chosen schedule uses 50.0% at 90 MHz and 56.2%
at 80 MHz. A solve whose operands exceed the 18-bit multiplier ports, so
that each product takes two partial products, uses 85.7% and 96.3%, which
holds at 90 MHz only.

14.5 Loop FIFOs and correlator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rates of the loop are listed below for 26 lanes per band, two bands and
12 taps.

============================  ==========================================================
Item                          Figure
============================  ==========================================================
Entries per window            237, which are 18 lanes of 13 ``WRITE`` entries, two
                              ``MASK`` and an ``APPLY``
Coefficient FIFO writes       bursts of 13 at one per comb cycle, 642 and 859 cycles
                              apart in turn
Coefficient FIFO level        at most 5 of 15, because the distributor takes one entry
                              per dsp cycle
Distributor port              237 dsp cycles per window, 0.18% of a window at ``P = 12``
Correlator samples            19 words per frame (18 lanes and the end marker), one per
                              comb cycle on the rotation processor
Rotation processor            66.0% busy at 90 MHz, 69.3% at 85.7 MHz, 74.2% at 80 MHz
Correlator capacity           90, 85.7 and 80 M samples/s against 59.4 M words/s in the
                              frame that carries the marker
============================  ==========================================================

The ``sel`` field of a ``WRITE`` grows to four bits for 13 selects. The
17-bit taps leave two bits of the 36-bit data field free, so the entry
stays 48 bits wide. The status FIFO carries the same entries as today.

The schedule rests on four conditions of the RTL that are not designed yet.
The two accumulator banks must lie in separate ``DP16KD``, so that the FFT
reads the finished bank at one word per cycle while the rotation writes the
other. The FFT working memory must serve four reads and four writes per
cycle for two butterflies. The FFT and solve operands must fit 18 bits,
after a block scaling of the 48-bit accumulators. Each lane in flight keeps
its tone phases, fit results and shape goal, about 2 Kbit, in a buffer of
its own.
