.. ===========================================================================
.. link.rst   link framer, transmitter and PPS timer
.. ===========================================================================

Link
====

1. Design
---------

The link sends one frame of 32 words per 320 ns on eight LVDS pairs at
400 Mb/s, with a frame pair and a 200 MHz forwarded clock pair. The format of
the frame is given in section 4 of the interface document. Three units make
up the link.

* ``link_framer`` (dsp domain) collects the requantizer streams of both
  bands into a 16-frame buffer, adds the status, flag, tag and CRC words and
  releases each frame on the timeline.
* ``link_tx`` takes the released words into the link domain, gears them 4:1
  in ``ODDRX2F`` cells and starts the edge clock divider in the phase that
  the crossing needs.
* ``pps_timer`` (dsp domain) produces the PPS tag of word ``L + 3`` and the
  ``PPS_TAG`` register value.

The pin-to-link delay is fixed by the release schedule, never by the arrival
time of the data. Frame ``f`` is released in the cycle in which the timeline
shows ``tl_frame = f + 16`` and ``tl_slot = 0``, which is exactly
``LINK_RELEASE = 512`` cycles after sample ``32f`` entered the filterbank. The
path from the release to the pins has a fixed length in clock cycles, and the
divider phase rule of section 4 keeps it fixed across power cycles, relocks
and link resets.

The payload follows from the frame format. Each channel sample is 16 bits,
so the 52 channels of ``L = 26`` give 832 bits per frame, which at
3.125 M frames per second is 2.6 Gb/s in the line rate of
8 x 400 Mb/s = 3.2 Gb/s. The remaining words carry status, flags, tag, CRC
and one spare zero word. The 24-lane build of release 1.2 carried 768 bits
(2.4 Gb/s).

2. Framer
---------

2.1 Assembly
~~~~~~~~~~~~

Both requantizer streams deliver slot ``t`` of frame ``m`` in the same cycle.
In an odd slot ``t < L`` the framer writes the band 0 word
``3 + (t - 1) / 2`` into the frame buffer, and it writes the band 1 word
``3 + L/2 + (t - 1) / 2`` one cycle later, so the single write port is never
asked for two words at once. The invalid flags are collected in a 64-bit
register and written as words 1 and 2 in slots ``L + 1`` and ``L + 2``. The
buffer is one ``DP16KD`` of 512 words, 16 frames of 32 words, addressed by
frame bits [3:0] and the word number.

A frame is *complete* when both streams have delivered slots 0 to 31 in 32
consecutive cycles, in order, with equal frame numbers. The completion is
recorded with frame bits [11:4] as a tag, so a stale entry of an earlier
frame can never pass for the frame being released.

The streams come from lane paths far across the die, so both are registered
at the framer ports before any decode. The slot checks take one more
register stage, and the buffer writes and completion marks follow the ports
by two cycles. A frame counts as complete in its release cycle when its
slot 31 was on the ports at least four cycles before. In the top level it
arrives about 340 cycles earlier (section 6 of the lane path document).

The status bits, the PPS tag and the epoch of frame ``f`` are sampled in the
cycle in which sample ``32f`` enters the filterbank (``tl_slot = 0``,
``tl_frame = f``) into a 16-entry header memory. The frame counter field of
word 0 is the released frame number. Words ``L + 4`` to 30 are zero.

2.2 Release and CRC
~~~~~~~~~~~~~~~~~~~

The read pipeline has four stages. The header is read in the release cycle,
the buffer word one cycle later, and the words not
taken from the buffer are prepared in parallel, so the buffer output sees one
multiplexer. The CRC is computed over each outgoing word, 32 bits per clock,
and word 31 is the inverted remainder after word 30. Word 0 of frame ``f``
leaves the framer (``lf_valid`` and ``lf_first`` high) four cycles after the
release cycle.

The release is prepared one cycle ahead. In slot 31 the framer registers
whether the next cycle may release (no restart and 15 frame starts seen),
whether the frame to be released is complete and whether ``late_count``
may still count, and at each frame start it registers the frame number that
the next frame start will release. The timeline copy of the framer either
counts on or clears to slot 0 of frame 0, so after slot 31 the release
cycle always shows slot 0 and either the expected frame or frame 0. The
release cycle therefore only tests ``tl_frame`` for a set bit, and both
cases release at the wrap of the frame counter. The result drives only the
frame valid bit and the late event and count.

The completion mark of each buffer entry has a registered hit bit, formed
from the next state of the mark and its tag against the frame to be
released. The late decision in slot 31 selects one hit bit with a one-hot
register of the buffer index instead of a 16-to-1 multiplexer of marks and
tags. The frame number,
header and late bit of the first stage are loaded in every cycle that may
release, which is never during a frame. These timeline registers carry the
``keep`` attribute, because synthesis would otherwise merge them with the
equal registers of the two filterbanks and route one copy across the die.
The status of the header comes from units far from the framer, so it is
registered at the ports in every cycle, and the value of the cycle given in
section 2.1 is written to the header memory one cycle later. A release never
reads the header entry in the cycle after its write.

The CRC of a 32-bit word depends only on the sum of the remainder and the
word, so each remainder bit is the parity of a fixed subset of that sum
(12 to 17 bits). The remainder is held at ``FFFFFFFFh`` outside a frame, so
word 0 needs no select in front of the parity trees.

2.3 Late frames
~~~~~~~~~~~~~~~

A frame that is not complete in its release cycle is *late*. It is sent in
its slot with the following content, so the receiver sees the error in the
frame itself and the delay never shifts.

* Word 0 bit 5 is set.
* Every flag of channels 0 to ``2L - 1`` is set.
* Words 3 to ``L + 2`` are zero.
* Word 0 status and word ``L + 3`` are sampled as usual, and the CRC covers
  the words as sent.

Each late frame pulses ``late_event`` (``EVENT`` bit 8) and increments the
16-bit saturating ``late_count`` (``LINK_LATE``).

2.4 Timeline restarts
~~~~~~~~~~~~~~~~~~~~~

A *restart* is any cycle in which the timeline does not continue from the
previous one (the first cycle after a dsp reset, or a global alignment). At a
restart the completion marks are cleared, and no frame is released until 16
frame starts have passed, because the frames that would be due before then
were never filled. The link is idle (frame pair low, data zero) for those
16 frames, and the first frame sent after a restart is frame 0 of the new
timeline.

3. PPS Timer
------------

``pps_timer`` synchronizes ``pps`` with two flip-flops and detects its rising
edge, three dsp cycles after the pin. In the detection cycle it stores
``tl_frame`` as ``pps_frame`` (the ``PPS_TAG`` register). The tag of frame
``f`` is zero if the edge was detected while the timeline showed frame
``f - 1``, and it counts up by one per frame after that. It saturates at
``FFFFFFh``, which is also its value before the first edge after a dsp reset.
The tag moves in slot 31, so the value sampled in slot 0 belongs to the frame
that starts there.

4. Transmitter
--------------

4.1 Clocks and divider phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 200 MHz output of PLL R drives ``ECLKSYNCB`` and ``CLKDIVF`` (divide by
2), which give the edge clock ``eclk`` and the 100 MHz link clock ``sclk``.
The same 200 MHz clock also runs a small fabric phase detector. The divider
can start on either of two edges of ``eclk``, so ``sclk`` is either in phase
with the dsp clock or half a period later. The link requires the second
phase, because it places the ``sclk`` edge midway between dsp edges and gives
the dsp to link crossing 5 ns of setup and 5 ns of hold (section 4.2).

The phase detector samples a dsp toggle and an ``sclk`` toggle at 200 MHz,
each through two flip-flops. The phase is right when every move of the link
toggle comes exactly one 200 MHz cycle after a move of the dsp toggle. The
result is taken over windows of 16 cycles and must show at least one move and
no wrong one.

A sequencer in the dsp domain starts the divider as listed below. It runs
after every dsp reset (power-up and relock) and again whenever a window shows
the wrong phase. Its ``STOP`` and ``RST`` requests pass through two
flip-flops on the 200 MHz clock and are then applied to ``ECLKSYNCB`` and
``CLKDIVF`` from a 200 MHz register.

======  =========================  ========================================
Step    Duration (dsp cycles)      Action
======  =========================  ========================================
HOLD    16                         ``STOP`` and ``RST`` asserted, link held
DIVIDE  8                          ``RST`` released, edge clock still stopped
RUN     64                         ``STOP`` released, detector settles
CHECK   1                          right phase: LOCKED, otherwise HOLD and
                                   ``phase_restarts`` counts
LOCKED  until a wrong window       link domain released
======  =========================  ========================================

The divider starts on the first edge clock edge after ``RST`` and ``STOP``
are released, so the start phase is set by the release time on the 200 MHz
grid. A release from the dsp clock would come at the same point of that grid
in every attempt, and a start in the wrong phase would then repeat forever.
The 200 MHz register therefore releases both signals one cycle (5 ns) later
on every other attempt. Consecutive attempts start the divider in opposite
phases, and the second attempt is right whenever the first was wrong. The
attempt parity is cleared by a dsp reset. ``RST`` is released while the edge
clock is stopped, so it never meets an ``eclk`` edge.

One attempt takes 89 cycles (0.89 us). The detector relies on the insertion
delay between the primary clock tree and the ``sclk`` tree being less than
3.5 ns, so that both toggles are captured by the next 200 MHz edge (assumed
figure, to be confirmed by the routed top level).

``link_phase_good`` is high in LOCKED while the link domain is out of reset.
It drives ``STATUS`` bit 8, which is the only way the dsp side sees a link
reset.

4.2 Crossing
~~~~~~~~~~~~

The words cross from dsp to link by a timed synchronous path, not by the
crossing FIFO. Both clocks come from PLL R at 100 MHz, and after the start
sequence the ``sclk`` edge is 5 ns after the dsp edge. A FIFO would add a
pointer synchronizer latency of two or three cycles that depends on that
same phase, so it would need the phase rule anyway, and it is longer. The
path from the framer output registers to the capture registers must meet
the bound below in the routed top level.

==========================================  ==========  ===================
Item                                        Value       Note
==========================================  ==========  ===================
Launch to capture, nominal                  5.0 ns
Clock skew dsp tree to ``sclk`` tree        1.0 ns      assumed figure
Capture setup                               0.1 ns      routed report
Allowed routed data delay                   3.9 ns      clock to Q included
Hold: data delay must exceed skew           1.0 ns      assumed figure
==========================================  ==========  ===================

``lf_first`` is the marker of word 0. After a link reset the link domain
passes nothing until it captures a word with ``lf_first`` set, so every
frame sent after the release is whole.

4.3 Gearing and forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight data pairs, the frame pair and the clock pair has an
``ODDRX2F`` followed by a ``DELAYG``. Pair ``j`` gets ``D0`` to ``D3`` from
word bits ``4j + 3`` down to ``4j``, so bit ``4j + 3`` leaves first. The frame
pair sends its bit four times. The clock pair sends the pattern 1010, which
toggles every bit time and gives 200 MHz with edges on the bit boundaries.
Its ``DELAYG`` is set to 50 steps and the other pairs to 0, so the clock
edges move by half a bit into the centre of the data eye, and every pair has
the same delay cell in its path.

The forwarded clock budget is in section 7 of the timing budgets document.

4.4 Link reset
~~~~~~~~~~~~~~

``arst_link`` resets the link domain alone (``RESET_REQUEST`` bit 3 through
the reset controller). The reset is released on ``sclk`` by the unit's own
synchronizer, because ``sclk`` is generated here. While it is held, the frame
pair is low and the data pairs are zero within four ``sclk`` cycles, and the
clock pair keeps running. The reset is asynchronous to the frame, so a frame
on the wire when it is asserted is cut, with zeros in place of its remaining
bits. The receiver must discard that frame by its CRC. When it is released, the link domain waits for
the next word 0 and sends from there. The framer belongs to the dsp domain
and does not need the link reset, so the next frame leaves the pins with the
same delay as before. If the framer is reset together with the link, the
link stays idle for 16 frames (section 2.4), still with the same delay, and
``LINK_LATE`` is cleared.

5. Latency
----------

The latency from the release cycle to the first bit of word 0 at the pins is
listed below. It is the same for every frame, and it adds to
``LINK_RELEASE``.

==========================================  =========  ====================
Step                                        Time       Cumulative
==========================================  =========  ====================
Framer pipeline, 4 dsp cycles               40 ns      40 ns
Capture in link domain, half cycle          5 ns       45 ns
``tx_word`` register                        10 ns      55 ns
``ODDRX2F`` capture on ``sclk``             10 ns      65 ns
First bit out after one ``eclk`` period     5 ns       70 ns
==========================================  =========  ====================

The last step is the figure of the testbench model of ``ODDRX2F`` (assumed
figure, to be replaced by the vendor figure). The pin sees word 0 of frame
``f`` 5190 ns after sample ``32f`` entered the filterbank.

6. Ports
--------

The ports of ``link_framer`` are listed below, with ``LANES`` (26, or 24 in
the former build) as its parameter. The ``rq0_`` and ``rq1_`` ports follow
the lane stream of the internal streams document, each with ``valid``,
``slot``, ``frame``, ``i``, ``q`` and ``invalid``.

=====================  =====  =====  =======================================
Port                   Dir    Width  Function
=====================  =====  =====  =======================================
``clk``, ``rst``       in     1      dsp clock and reset
``tl_slot``            in     5      timeline slot
``tl_frame``           in     32     timeline frame
``rq0_*``, ``rq1_*``   in     \-     requantizer streams of band 0 and 1
``ref_lost``           in     1      word 0 bit 0
``adc0_lost``          in     1      word 0 bit 1
``adc1_lost``          in     1      word 0 bit 2
``aligned``            in     1      word 0 bit 3
``training_frozen``    in     1      word 0 bit 4
``pps_tag``            in     24     from ``pps_timer``
``epoch``              in     8      coefficient epoch
``lf_valid``           out    1      a word is present
``lf_first``           out    1      the word is word 0
``lf_word``            out    32     frame word
``late_event``         out    1      pulse per late frame
``late_count``         out    16     late frames, saturating
=====================  =====  =====  =======================================

The ports of ``link_tx`` are listed below. ``CLOCK_DELAY`` (50) sets the
clock pair delay in steps.

=====================  =====  =====  =======================================
Port                   Dir    Width  Function
=====================  =====  =====  =======================================
``clk_dsp``            in     1      dsp clock, PLL R CLKOP
``rst_dsp``            in     1      dsp reset
``clk_edge``           in     1      200 MHz, PLL R CLKOS
``arst_link``          in     1      asynchronous link domain reset
``lf_valid``           in     1      from the framer
``lf_first``           in     1      from the framer
``lf_word``            in     32     from the framer
``link_phase_good``    out    1      divider phase right, link running
``phase_restarts``     out    8      divider restarts since dsp reset
``link_data``          out    8      to the LVDS buffers of the data pairs
``link_frame``         out    1      to the LVDS buffer of the frame pair
``link_clk``           out    1      to the LVDS buffer of the clock pair
=====================  =====  =====  =======================================

The ports of ``pps_timer`` are ``clk``, ``rst``, ``pps`` (pin), ``tl_slot``,
``tl_frame``, ``pps_tag`` (24), ``pps_frame`` (32) and ``pps_event`` (pulse).

7. Verification
---------------

``tb/unit/link/run.sh`` runs the testbench ``tb_link`` in Icarus at
``L = 24`` and ``L = 26``. It drives the timeline and both requantizer
streams, receives the frames at the pins on the forwarded clock and writes
the stimulus and the received frames to files. ``check_link.py`` rebuilds
every frame from the stimulus with its own bit-serial CRC and, for complete
frames, with ``model/link.py``. The cases are listed below.

==============================================  ==========================
Case                                            Check
==============================================  ==========================
Power-up with the divider in the wrong phase    one restart, the retry
                                                alone corrects it
Normal traffic, two PPS edges                   content, CRC, PPS tag
A frame with a missing slot, three stalled      late status, late count 4
Release to pin on every frame                   exactly 70 ns
Link reset in mid-frame, 640 ns                 pins quiet, status low,
                                                restart on word 0, same
                                                latency
Global alignment                                16 idle frames, frame 0
Relock with two wrong divider starts            two restarts, same
                                                latency
==============================================  ==========================

The script also feeds the checker a frame with one flipped bit and a frame
moved by 2.5 ns, and runs the design with a planted CRC polynomial error.
Each must be rejected, and the run fails otherwise. At ``L = 24`` it runs the
streams with slot 31 on the ports four cycles before the release, where
every frame must pass, and one cycle later, where the checker must fail.

``tb/unit/link/timing.sh`` places and routes the units alone on LFE5U-85F,
CABGA554, at grades 8 and 7 (``GRADES``) with the static placer, and fails
below the targets at grade 8. The framer is built with ``LANES`` lanes, 26
unless set.
``link_tx`` contains I/O cells, which nextpnr places only on constrained
pins, so it runs as a top level with its ten pairs on bank 6 and the other
ports unconstrained. The results are listed below.

================  ===================  =========  ========  ====  =====
Unit              Clock                Target     Reached   LUT4  FF
================  ===================  =========  ========  ====  =====
``link_framer``   dsp                  133 MHz    181 MHz   1076  854
``link_tx``       ``sclk``             133 MHz    321 MHz   87    128
``link_tx``       200 MHz fabric       267 MHz    382 MHz
``link_tx``       dsp                  133 MHz    206 MHz
``pps_timer``     dsp                  133 MHz    290 MHz   41    60
================  ===================  =========  ========  ====  =====

``link_framer`` also uses one ``DP16KD`` and ten ``TRELLIS_DPR16X4``. The
crossing bound of section 4.2 and the detector skew of section 4.1 are not
checked by the unit runs, because they need the routed top level.
