.. ===========================================================================
.. sram.rst   SRAM controller, comb play-out, capture ring and snapshot
.. ===========================================================================

=============================
SRAM Subsystem
=============================

1. Design
=========

The sram domain (``clk_sram``, 100 MHz, 2.5 ns after ``clk_dsp``) owns the
2M x 36 pipelined synchronous SRAM and the DAC. ``sram_subsystem`` contains
five units.

======================  ========================================================
Unit                    Function
======================  ========================================================
``sram_ctrl``           fixed 16-cycle round scheduler, command pipeline, pads
``comb_playout``        strobe-referenced loop play-out, prefetch FIFO, DAC pads
``capture_ring``        eight link channels into a ring, two samples per word
``snapshot``            raw ADC samples of one band, two samples per word
``sram_regs``           registers ``0400h`` to ``04FFh`` and the host data window
======================  ========================================================

The SRAM is used in its no-bus-latency pipelined mode. Every access loads its
own address (``sram_adv_n`` low), byte writes are tied off on the board and
the burst counter of the SRAM is not used. The memory map is given below.

=======================  ==========  ============================================
Region                   Words       Use
=======================  ==========  ============================================
``000000h``-``01FFFFh``  131,072     comb loop, ``16 * 2**P`` words from 0
``020000h``-``1FFFFFh``  1,966,080   capture ring, or snapshot and confined ring
``020000h``-``1EFFFFh``  1,900,544   snapshot, 118,784 frames (38.0 ms)
``1F0000h``-``1FFFFFh``  65,536      capture ring while a snapshot is held
=======================  ==========  ============================================

2. Scheduler
============

2.1 Round
---------

``sram_ctrl`` repeats a round of 16 cycles. Each client has its own slot, and
a slot is used only when its client has a whole burst ready, so the latency
of every client is bounded by one round. The slots are listed below.

=======  ==========================================  ========  ===============
Cycles   Use                                         Words     Capacity (M/s)
=======  ==========================================  ========  ===============
0-7      stream: comb reads or snapshot writes       8         50.0
8-9      idle, read-to-write turnaround              0         0
10-11    capture writes                              2         12.5
12       host read or write                          1         6.25
13-15    idle, turnaround after a host read          0         0
=======  ==========================================  ========  ===============

The comb and the snapshot never run together, so they share the stream
slot. A request is taken one cycle before its slot. A write burst needs its
words in the client FIFO, and a comb burst needs room for 8 words in the
prefetch FIFO.

2.2 Bandwidth
-------------

The demand of each mode is compared below with the round capacity. The clock
of the SRAM is locked to the dsp clock, so the stream and capture demands
are exactly equal to their slot capacity, and the FIFOs only absorb the phase
between frames and rounds.

==========  =========  ==========  ==========  ======  ============  ==========
Mode        Stream     Capture     Host        Used    Turnaround    Idle
==========  =========  ==========  ==========  ======  ============  ==========
Normal      50.0       12.5        6.25        68.75   12.5          18.75
Snapshot    50.0       12.5        6.25        68.75   0 to 12.5     18.75
==========  =========  ==========  ==========  ======  ============  ==========

Figures are M words/s and percent of the 100 M cycles/s. The turnaround
share of 12.5% is two idle cycles after the comb reads of every round, which
is below the 30% that the specification allows. In snapshot mode the stream
slot writes, and only a host read needs the idle cycles that follow it.

2.3 Read-to-write turnaround
----------------------------

Every read followed by a write has at least two idle cycles. With one idle
cycle, the FPGA drives write data from 47.5 ns after the read command edge
at the SRAM, while the SRAM may drive the read word until 49.5 ns
(clock at 6.5 ns, ``tCHZ`` of 3.0 ns). With two idle cycles the FPGA starts
at 57.5 ns. A write followed by a read needs no idle cycle, because the FPGA
releases the bus by 39.0 ns and the SRAM drives from 46.0 ns at the earliest.

2.4 Command pipeline
--------------------

The command register is loaded in the slot cycle. A stage of fabric
registers follows it, and the pad registers (``ODDRX1F`` with equal inputs)
take that stage one cycle later. Every pad leaves an I/O register, so the
clock-to-pad figures of the timing budgets apply to all of them. The fabric stage
and a register on the read data are there because the client logic is placed
far from the SRAM pins in the whole design. Each output enable of the data
bus has its own flip-flop for the same reason. The stages are counted in
``clk_sram`` cycles from the command register, and the list below gives them.

=======  ==================================================================
Stage    Action
=======  ==================================================================
1        write data taken from the FIFO
2        address and control on the pads, write data register loaded
3        write data pad stage loaded
4        write data and output enable on the pads (SRAM clock edge 4)
3-6      ``sram_oe_n`` low for a read
6        read data taken by ``IDDRX1F`` (rising-edge output only)
7        read data registered at the pins
9        read data and its valid flag registered for the client
=======  ==================================================================

The control pads (``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``) have no reset
input, because ``ODDRX1F`` resets low. Their inputs are high while the
scheduler is in reset, so they are idle from the first ``clk_sram`` edge of
a reset. The forwarded ``sram_clk`` runs from ``clk_dsp`` and is held by the
dsp reset alone.

2.5 I/O timing
--------------

The I/O budget, bus turnaround figures included, is in section 5 of the timing budgets document.

3. Comb Play-out
================

3.1 Start and fixed offset
--------------------------

The dsp half of ``comb_playout`` registers a boundary pulse in the cycle
after the timeline shows slot 0 of a frame with ``tl_frame mod 2**P = 0``,
while ``COMB_RUN`` is set and the timeline is aligned. The pulse flips a
toggle on the falling ``clk_dsp`` edge. ``clk_sram`` lags ``clk_dsp`` by
2.5 ns, so the first of the two synchronizer flops has 7.5 ns and takes the
toggle on the same edge in every build and after every power cycle. The
latency is then fixed, as listed below with ``t_b`` as the ``clk_dsp`` edge
at which the timeline shows sample ``32 * 2**P * w``.

=====================================  ===============
Step                                   Time from t_b
=====================================  ===============
boundary pulse register                10.0 ns
toggle on the falling edge             15.0 ns
two synchronizer flops                 32.5 ns
start event acted on                   42.5 ns
``START_DELAY`` of 95 cycles           992.5 ns
DAC pad register                       1002.5 ns
=====================================  ===============

DAC sample 0 of the loop is therefore driven on ``dac_data_p`` from
``t_b + 1002.5 ns`` (100 dsp cycles and the 2.5 ns clock phase), and
``dac_clk_p`` rises 2.5 ns later in the middle of the bit. After the global
alignment at ``t_s + R`` this is ``t_s + (112 + 32 * 2**P * w)`` dsp cycles
plus 2.5 ns. Pair ``i`` carries bit ``2i`` at the rising edge of
``dac_clk_p`` and bit ``2i + 1`` at the falling edge. Word ``j`` gives
``x(2j)`` from bits [13:0] and then ``x(2j + 1)`` from bits [31:18].

3.2 Running, stopping and restarting
------------------------------------

Once playing, the loop of ``32 * 2**P`` samples ends exactly at the next
boundary, because both clocks come from one PLL. Every boundary is checked.
A player that is in phase continues, and one that is not (after a global
realignment or a change of ``P``) is flushed and restarts from word 0, which
counts a resync event. The player stops at once, and drives zero on the DAC,
when ``COMB_RUN`` clears (within 100 ns), when a snapshot is accepted, on an
underrun and on an sram reset. A stopped player starts only at the next
boundary. ``comb_playing`` is high while loop samples are played, and it
reaches the dsp domain through two flops that the dsp copy of the sram reset
clears at once.

3.3 Prefetch
------------

The prefetch FIFO holds 64 words, and a burst is requested while the FIFO
and the reads in flight hold at most 56 words. The restart path flushes the
reads in flight (at most 18 cycles), waits for the next stream slot (at most
16 cycles) and receives the first word 10 cycles later, which is 44 cycles
against the 95 of ``START_DELAY``. After that each round delivers 8 words
while 8 are played, so the lead of the first word is kept. An empty FIFO at a
word fetch is an underrun, which stops the play-out and sets the event bit,
and training discards the window because ``comb_playing`` dropped.

4. Capture Ring
===============

The dsp half collects the eight selected channels of each frame from the
requantizer streams of both bands (channel ``c = lane`` of band 0 and
``L + lane`` of band 1). When both bands have passed slot 31 it writes four
words into a 16-deep crossing FIFO. The streams come from both lane paths, so
they are registered at the input of the ring. The collection registers then
hold the state of the cycle before, and the words are formed from them and
the input register, so each word enters the FIFO in the same cycle as it
would without the input register. Word ``k`` of a frame is laid out below.

=========  ====================================================
Bits       Content
=========  ====================================================
[15:0]     select ``2k``: I in [15:8], Q in [7:0]
[31:16]    select ``2k + 1``
[32]       invalid flag of select ``2k``
[33]       invalid flag of select ``2k + 1``
[35:34]    ``k``
=========  ====================================================

A frame is written only if the synchronized capture enable was high in every
cycle of it, so the ring holds whole frames only. Each select bit crosses on
its own, so ``sram_regs`` refuses a select write while ``CAPTURE_ENABLE`` is
set. A select written while capture is stopped reaches no written frame,
because the frame in collection when the enable falls is dropped and the
first frame written after the enable rises starts after the select has
settled. The write pointer advances by two words per burst and wraps from
``1FFFFFh`` to the ring base, counting the wrap.

4.1 Ring move during a snapshot
-------------------------------

A snapshot must never overwrite the ring, nor the ring the snapshot. The ring
moves as follows.

1. In the cycle in which a snapshot is accepted, the ring pointer moves to
   ``1F0000h``, the wrap count is cleared, the status bit ring confined is
   set and the ring moved event is raised. The scheduler grants from the
   request it registered a cycle earlier, so a capture burst can be granted
   in that cycle. Its two words then go to ``1F0000h`` and the pointer
   continues from ``1F0002h``, so no capture word is lost or written outside
   the ring.
2. The snapshot writes from ``020000h`` upward and ends at ``1EFFFFh`` at
   most, and its first write is at least one frame later.
3. The ring stays confined while the snapshot is written and while the
   region is held afterwards, so the host can read the snapshot. A snapshot
   accepted while the region is held leaves the ring where it is.
4. When the host releases the region (``SRAM_COMMAND`` bit 1), the pointer
   moves back to ``020000h``, the wrap count is cleared, ring confined clears
   and the ring restored event is raised.

A restart command (``SRAM_COMMAND`` bit 2) moves the pointer to the base of
the current ring in the same way, without an event. A move can fall between
the two bursts of a frame, so the moved ring can start with words 2 and 3 of
a frame.

5. Snapshot
===========

A snapshot request is refused with an event bit while the comb player is
active (waiting for its first sample or playing), while a snapshot is being
written, or when ``SNAPSHOT_LENGTH`` is outside 1 to 118,784 frames. An
accepted snapshot starts at the next frame boundary of the timeline, writes
16 words per frame for the given number of frames, and records the frame
number of its first sample. Word ``i`` holds sample ``2i`` in bits [17:0]
and sample ``2i + 1`` in bits [35:18], each sign extended from 14 bits,
which is the layout of the comb loop image. The crossing FIFO is 64 deep.
Its full flag is registered and looks at the read pointer of the cycle
before, so it can refuse a write with 63 words stored, far above the peak
level of section 8.
At the end the region is held until it is released. A release during
writing abandons the snapshot, and its remaining words are dropped.

6. Host Access
==============

The host reaches the SRAM through the data window of section 3.3 of the
interface document. ``sram_regs`` registers the bus from the bridge and then
its decode, so the effect of an access and its acknowledge appear three
cycles after the bus strobe. Each SRAM access takes the host slot of the
next round, so a read word is in ``HOST_RDATA`` at most 27 cycles after the cycle in
which the access that started it is taken, well inside one QSPI
transaction. The count is two cycles to the registered request, up to 15
to the host slot, 9 through the command pipeline and one into the buffer. The outcomes where requests meet are given
below.

===========================================  ================================
Case                                         Outcome
===========================================  ================================
host and capture or snapshot on one word     order free, every word whole
host write to the loop while it plays        order free against the prefetch
window access while the previous is open     refused with the error status
host access during an sram reset             error status (``host_bridge``)
===========================================  ================================

A host read returns the old or the new word, never a mix. To change the loop
in one piece the host clears ``COMB_RUN`` first. The ring can be read
without a race behind ``CAPTURE_POINTER``.

7. Clock Crossings and Resets
=============================

The crossings of the subsystem are listed below. The dsp ends are reset by
``rst_dsp_sram`` and the sram ends by ``rst_sram``, of which the play-out and
the DAC pads take a copy of their own (``rst_playout``).

=====================================  ===========  ==========================================  =========
Signal                                 Direction    Synchronizer                                Bound
=====================================  ===========  ==========================================  =========
Comb start toggle, run, ``P``          dsp to sram  falling-edge launch, 2 flops                7.0 ns
``comb_playing``                       sram to dsp  2 flops                                     10.0 ns
Capture words                          dsp to sram  Gray FIFO, 16 deep (``cdc_fifo``)           10.0 ns
Snapshot words                         dsp to sram  Gray FIFO, 64 deep (``cdc_fifo``)           10.0 ns
FIFO overflow                          dsp to sram  toggle, 2 flops (``cdc_pulse``)             10.0 ns
Capture enable and selects             sram to dsp  2 flops, static while used                  10.0 ns
Snapshot run, band and length          sram to dsp  2 flops, static while run                   10.0 ns
Snapshot first frame                   dsp to sram  2 flops, static after the first word        10.0 ns
=====================================  ===========  ==========================================  =========

An sram reset stops the play-out, clears the FIFOs, the ring pointer, the
wrap count and the registers, and holds the pads idle. The dsp side sees
``comb_playing`` drop in the cycle the reset is asserted, and the play-out
restarts at the first boundary after the reset. Neither crossing FIFO
accepts a word while its side is in reset. A write that is on the SRAM pads
when the reset is asserted may store an undefined word at its address.

8. Verification
===============

``tb/unit/sram/run.sh`` runs ``tb_sram`` in Icarus with its own SRAM model,
which applies the board and pad delays of section 2.5, reports unknown
inputs at the SRAM clock edges and bus contention, and drives read data only
inside its valid window. The model takes its inputs at the edge of
``sram_clk``, which reaches the SRAM with the same delay as the other
outputs, and uses blocking updates only, so it runs unchanged in the
Verilator top-level testbench. The test uses ``P = 8``. The checks are
listed below.

=================================================  ===========================
Check                                              Result
=================================================  ===========================
comb words on the DAC pins in order, sample 0 at   21,814 samples, both starts
``t_b + 1002.5 ns``, zero while stopped
normal mode rates (comb, capture, host)            50.013, 12.507, 5.507
lowest prefetch level while playing                39 of 64 words
snapshot mode rates (snapshot, capture, host)      49.760, 12.500, 5.600
peak FIFO levels (capture, snapshot)               4 of 16, 11 of 64
region check on every command, snapshot started    no overlap, ring wraps at
while the ring runs                                ``1FFFFFh`` to ``1F0000h``
snapshot refused while the comb plays              event set, no move
every capture burst at the next ring address,      3,288 bursts, 16 restarts,
restarts at each of the 16 phases of the round     one of them on a grant
select write while capture runs                    refused, select unchanged
capture stopped, a select written and capture      no written frame spans a
started again, at eight frame phases               select change
window reads started at each phase of the round    27 cycles worst, 266 reads
sram reset in mid-traffic                          playing drops, no ack, no
                                                   FIFO write, error status
access in the first cycle after the reset          acknowledged, reset value
=================================================  ===========================

Rates are M words/s over 150 us (normal) and 100 us (snapshot). The snapshot
window starts at the request, so it includes the wait for the first frame.
The host rate is set by the testbench master, which retries a refused window
write after the eight-cycle acknowledge wait, and it must be at least
5.4 M words/s.
The script also plants six faults and a corrupted loop word, and each
must make the testbench fail.

==============================================  ===============================
Fault                                           Caught by
==============================================  ===============================
one idle cycle before the capture writes        SRAM model, bus contention
``START_DELAY`` of 96                           DAC sample 0 check
ring not moved at the snapshot start            ring pointer check
burst of a move cycle at the old pointer        capture burst address check
select write accepted while capture runs        select refusal check
frame kept after capture stopped inside it      select change check
corrupted word 100 of the loop image            DAC sample 200 check
==============================================  ===============================

``tb/unit/sram/timing.sh`` places and routes the units at grades 8 and 7
(``GRADES``) on seeds 1 to 3, with ``L`` from ``LANES`` (26 unless set), and
fails below the targets at grade 8. The logic units run out of context, and
the whole subsystem runs on the pins of the project constraints, with its
internal ports registered once in ``tb/unit/sram/sram_timing_top.sv``. The
table gives the lowest grade-8 figure of the three seeds, from the runs
before that harness.

==================  ===========  =============  ===========
Unit                Clock        Fmax (MHz)     Target
==================  ===========  =============  ===========
``sram_regs``       sram         205.6          133
``capture_ring``    sram, dsp    200.0, 178.2   133
``snapshot``        sram, dsp    174.9, 216.5   133
``sram_subsystem``  sram, dsp    128.6, 170.8   133
==================  ===========  =============  ===========

The subsystem misses its sram target on seeds 1 and 3 (132.3 and 128.6 MHz)
on a path that exists only in this run. The bus register of ``sram_regs`` is
placed by the free pins of the bus ports, and its decode is placed at the
other side of the die. In the top level the bus comes from ``host_regs``.

The subsystem synthesizes to 1,712 LUT4 cells, 218 carry cells, 77
distributed RAM cells (``TRELLIS_DPR16X4``), 1,713 flip-flops and no block
RAM. Not yet run: a full comb period at ``P = 13``,
the grade-7 timing, and the crossing bounds from a routed top level.
