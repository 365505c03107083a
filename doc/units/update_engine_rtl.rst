.. ===========================================================================
.. update_engine_rtl.rst   correlator and update engine microarchitecture
.. ===========================================================================

Comb Correlator and Update Engine RTL
=====================================

1. Design
---------

The update loop is built from the units below, all in ``rtl/engine``. The
arithmetic is that of the correlator and engine arithmetic document, and
the messages, tables and resets are those of the update protocol document.
The tap and the distributor run in the dsp domain, every other unit on
``clk_comb``. ``update_loop`` holds them all with the two protocol FIFOs and
is the unit that the top level instantiates next to ``comb_regs``.

====================  ======  ======================================================
Module                Domain  Function
====================  ======  ======================================================
``comb_tap``          dsp     subset selection from both equalizer streams, merge
                              in channel order, crossing FIFO to the comb domain
``comb_correlator``   comb    tone phase cache, three four-multiplier processors,
                              one accumulator RAM per tone, read-out, window end
``engine_cordic``     comb    vectoring CORDIC, two tones interleaved
``engine_lane``       comb    reference phase, residual, unwrap, fit, loop filter,
                              tap table and rotation on one multiplier pair
``sine_lookup``       comb    quarter-wave table, sine and cosine of a 13-bit phase
``update_engine``     comb    window control, lane tables, loop-state RAM,
                              ``WRITE``, ``MASK`` and ``APPLY`` entries
``coef_distributor``  dsp     coefficient port, pending apply, records, cancel
                              rules, epoch and error counts, status entries
``update_loop``       both    the units above, coefficient and status FIFOs
====================  ======  ======================================================

The sine table ``rtl/gen/sine_table.mem`` is written by
``rtl/engine/gen_sine_table.py`` from the table of ``model/loop.py``. The
tap table ``rtl/gen/tap_table.mem`` is written by ``python3 -m model.loop``.

2. Tap and Crossing
-------------------

2.1 Selection
~~~~~~~~~~~~~

``comb_tap`` takes the ``eq0_*`` and ``eq1_*`` streams. Each band has a
three-stage pipeline. The first stage registers the sample with its whole
frame number. The residue ``w mod 3`` of the window number
``w = eq_frame >> P`` is the sum of residues over frame bits ``P`` to
``P + 23``, negated for odd ``P`` because ``2^-1 = 2 mod 3``. The second
stage registers the residues of the two 16-bit halves of the masked frame
number, each from a balanced tree of residue adders, and looks up the
residue and row of channel ``c = band * L + slot`` in a constant table.
The third adds the halves, negates for odd ``P`` and pushes the sample into
the band queue when ``c mod 3 = w mod 3`` and ``slot < L``. The period of each frame is taken
with slot 0 of band 0 and held to the frame's last slot, and both bands run
slot for slot in step, so every word of a frame in both bands is decoded
and tagged with one ``P``. A global alignment changes ``P`` at any slot of
the frame then passing the tap, and a frame of the old timeline that starts
after the alignment takes the new ``P``. Its window is one that the
alignment cancels. The bit masks of each ``P`` are registered from the
period input every cycle, and held per band for the frame. A word can take
one of three masks: the new period at band 0's slot 0, band 0's frame
period, or, in band 1, its own frame period. Both stages form the residues
under every one of them in parallel and take the one that the registered
slot tests of the first stage pick after the trees, so the pick adds no
logic in front of them. Disabled lanes of the subset are forwarded as well, so every row
of the subset has a sample in every frame. The bin of each lane is taken
from the active crossbar bank (``lane_bin0``, ``lane_bin1``).

The lanes of one band in the subset are three slots apart, so each band
queue receives at most one sample every three cycles. The merge forwards the
band 0 queue until the entry flagged as the band's last lane of the frame
(``slot + 3 >= L``), then the band 1 queue in the same way. The comb domain
therefore sees every frame in ascending channel order. After band 1's last
lane of the window's last frame, the merge inserts an end marker.

The merge keeps this order only if both band queues begin with the same
frame. After a reset of the tap each band therefore passes whole frames
only. Band 0 starts with the first slot 0 that its first stage takes, and
band 1 with the first slot 0 that it takes in the same cycle as band 0 or
later. Each start sets a register of its band, which gates the valid bit of
the second stage, so neither the selection nor the merge gains logic depth.
Band 1 may lag band 0 by less than a frame but must never lead it. At the
top level both bands put out each slot in the same cycle, and the tap tests
run band 1 up to seven cycles late.

Without the start, a release that falls between the last subset lanes of
the two bands in one frame puts the rest of that frame into one queue and
the next frame into the other, and the merge stays a frame out of step
until the next reset. With band 1 a frame behind (subsets 0 and 2 at
``L = 26``), the frame number seen by the correlator steps back at every
change of band, so the phase cache misses on nearly every frame, the
correlator takes about two samples per frame, the crossing and band queues
overflow and no later window is complete. With band 1 a frame ahead
(subset 1), the end marker comes before band 0's lanes of the window's last
frame, so the last of them are missing from the window's row mask. At ``L = 26`` one or two of
the 32 release cycles of a frame do this when the bands are in step, and
five to eight when band 1 is seven cycles late.

2.2 Word format
~~~~~~~~~~~~~~~

The crossing FIFO is 74 bits wide and 32 entries deep. Its word is given
below.

=========  =====  =====================================================
Bits       Width  Field
=========  =====  =====================================================
[17:0]     18     ``e_i``
[35:18]    18     ``e_q``
[36]       1      lane disabled in the active crossbar bank
[41:37]    5      bin of the lane
[46:42]    5      lane slot
[47]       1      band
[52:48]    5      row ``c / 3`` within the subset
[68:53]    16     frame number, low bits
[72:69]    4      ``P``
[73]       1      end marker (frame and ``P`` fields only)
=========  =====  =====================================================

2.3 FIFO depth
~~~~~~~~~~~~~~

A frame carries at most 18 subset samples (``L = 26``) and one end marker,
written within the frame's 32 dsp cycles. The correlator reads one sample
in three of every four comb cycles, which is 67.5 M samples/s at 90 MHz and
60 M samples/s at 80 MHz, against at most 59.4 M words/s (19 per 320 ns) in
the frame that carries the marker and 56.25 M samples/s otherwise. At
80 MHz the 19 words of the marker frame are read in 25.3 comb cycles
(317 ns), so the backlog never grows from frame to frame, and the entries
present at any time belong to at most two consecutive frames, 38 words at
the very worst. With the pointer synchronizers, the measured level (which
counts entries not yet seen as read) peaked at 12 of 32 for ``L = 24`` at
90 MHz and 15 of 32 for ``L = 26`` at 80 MHz with band 1 seven cycles
behind band 0.

The crossing is built with ``FULL_AHEAD = 1``, because the merge reaches
the FIFO's write enable through one register. Both write-side flags of
``cdc_fifo`` are then registers, formed from the next write pointer and the
synchronized read pointer of the cycle before, which can only overstate the
level. ``wr_full`` is raised at 31 entries and the guard of the memory write
(``wr_blocked``) at 32. With ``W`` the write pointer and ``R`` the
synchronized read pointer, a merge decision in cycle ``t`` needs
``W(t) - R(t-1) <= 30``. At most one earlier word is still in flight, so
``W(t+1) <= W(t) + 1``, and ``R`` never falls, so the guard seen by the
write in cycle ``t+1`` is formed from ``W(t+1) - R(t) <= 31`` and is clear.
No write is therefore refused, the FIFO can still fill to its 32nd entry,
and because ``R`` never passes the true read pointer, no unread entry is
overwritten. The memory write enable is formed from registers alone. The
Gray pointers, the two-flop synchronizers and the bound of the memory read
are those of every other ``cdc_fifo``, and the other instances keep
``FULL_AHEAD = 0``.

The stalled tap tests hold the correlator off the FIFO for 64 of every 400
comb cycles (``L = 24``) or 50 of every 400 (``L = 26``, band 1 seven
cycles late). The FIFO then stays full for hundreds of dsp cycles while the
band queues take the backlog. Every word written must come out once and in
order, no write may meet ``wr_blocked``, and the level counted from the two
binary pointers must stay at or below 32. A copy of the tap built with
``FULL_AHEAD = 0`` fails this test with a refused write. Longer stalls
overflow the 16-entry band queues, which is outside the crossing.

3. Correlator
-------------

3.1 Processors
~~~~~~~~~~~~~~

Each word of the crossing FIFO passes a staging register before it enters
the head register. Its window position (bank, first and last frame of the
window) and its cache hit are decoded on the way from the staging register
into the head, so neither the FIFO's memory read nor a frame compare lies in
front of the dispatch. The staging register takes the next word in the same
cycle as the head is consumed. The correlator has three processors of four
``mult18`` each. Processor
``p`` takes a sample from the crossing FIFO only in a cycle whose count
modulo 4 equals ``p``, and it then spends four cycles on the sample, one tone
per cycle, forming ``e_i C``, ``e_q S``, ``e_q C`` and ``e_i S``. In any cycle
the three busy processors therefore work on three different tones, and the
throughput is three samples per four cycles. The 16 real products of one
sample never share a multiplier cycle with another sample, so 288 products
per frame (18 lanes) need 24 comb cycles of the 28.8 at 90 MHz and the 25.6
at 80 MHz.

3.2 Phase cache
~~~~~~~~~~~~~~~

Every sample of one frame uses the same eight values ``C`` and ``S``, so the
correlator keeps them in a two-slot cache indexed by the frame's low bit.
When the first sample of frame ``f`` is taken, the slot of ``f + 1`` is
filled: ``(o_t * (j << (13 - P))) mod 2**13`` is formed bit-serially for the
four tones in 13 cycles, which equals the phase index
``((o_t * j) mod 2**P) << (13 - P)``, and ``sine_lookup`` returns the sine
and cosine of one tone per cycle. A sample whose frame is not cached (the
first frame after a reset or a gap) stalls until its slot is filled, which
takes 22 cycles. The slot being filled last served frame ``f - 1``, whose
processors finish within four cycles of its last sample, while the first
cache write comes at least 17 cycles after the first sample of ``f``.

3.3 Accumulators
~~~~~~~~~~~~~~~~

Each tone has one accumulator RAM of 64 words of 96 bits (``A`` and ``B``),
addressed by ``{bank, row}`` with ``bank = w mod 2``, in three ``DP16KD``.
The processor on tone ``t`` reads the word one cycle after its operands are
registered, and the sum is written back four cycles later. The first frame
of a window (``j = 0``) writes the increment without the old value, so no
clearing pass is needed. A word is read and written again only one frame
later, so the read-modify-write needs no bypass. In every cycle at least one
tone RAM has a free read port, because at most three processors are busy,
and the read-out port uses these free cycles. The four tones of a row are
read in four to five cycles while the next window accumulates in the other
bank.

3.4 Window end
~~~~~~~~~~~~~~

At the end marker the correlator waits ten cycles for the last writes and
raises ``window_done`` with the window's last frame, its bank, the mask of
rows seen in its last frame and ``window_complete``. A window is complete
only if row 0 was seen at ``j = 0`` since the reset and the frame numbers
had no gap. The record of every row (band, slot, bin, enabled) is taken from
the window's last frame, as the model takes the crossbar state at the last
frame of the window.

4. Engine Datapath
------------------

4.1 CORDIC
~~~~~~~~~~

``engine_cordic`` runs two tones through a loop of two registers. The shift
of a tone (``x >> i``, ``y >> i``) is formed in the cycle before its add, so
the iteration path holds the 35-bit barrel shift and the 35-bit add in
different cycles, and each tone gets one iteration every two cycles. The
accumulator words are taken into the unit's own registers at ``start`` and
the loop is loaded one cycle later, so no carry chain follows the
correlator's read-out registers. Two units give the four phases of a lane in
44 cycles. Their step and count registers are identical, so the block that
holds them carries ``(* keep *)`` to stop Yosys from merging the two copies
into one that drives both shifters. The angle ``alpha`` of the add stage is
looked up when its step is loaded and held in a register beside the step,
so the angle add of the iteration starts from registers.

4.2 Lane arithmetic
~~~~~~~~~~~~~~~~~~~

``engine_lane`` computes the rest of the lane with one pair of ``mult18``.
Its operands are registered once in fabric before the multiplier's own
registers, so products arrive three cycles after issue. The steps are listed
below in cycles after ``start``.

========  ==================================================================
Cycle     Step
========  ==================================================================
0         ``(2k + 1) * TARGET_DELAY`` as two 12-bit halves
4 to 7    ``n_t * TARGET_DELAY mod 2**29`` from the product and the
          per-window ``o_t * TARGET_DELAY``, rounding, ``rho_t``, ``p_t``
8 to 11   unwrap, one tone per cycle
12 to 19  fit products, ``q_t`` split into a signed high part ``q >> 11``
          and an unsigned low part ``q mod 2**11``, fit and centre weights
          on the two multipliers
23 to 25  ``E``, ``Phi``, the gain shift and the loop filter with its clamp
26 to 30  tap table words (two per cycle) and the sine lookup of
          ``rnd(psi', 7) mod 8192``
31 to 38  rotation products, ``G_i C`` and ``G_q C``, then ``G_q S`` and
          ``G_i S`` for each tap
42 to 43  rounding (the constant enters with the first product) and
          saturation of the taps
44        ``done``
========  ==================================================================

The four products ``o_t * TARGET_DELAY`` depend only on the registers and
are formed once per window by ``prepare`` (seven cycles). The loop state
``Delta`` and ``psi`` of the lane is copied into the unit at ``start``, so the
clamp of step 25 starts from local registers. The tap table
holds zero in every Q field, so synthesis keeps only the I half and the
table takes one ``DP16KD``.

The square term ``(4 bin + t)**2 mod 256`` of ``rho_t`` is a table of the
five bin bits. It is looked up in step 5 and registered, so step 6 holds
only the 20-bit subtraction. The bin is read at steps 0 and 5 and must be
held from ``start`` to ``done``, which the lane stage of the engine does.
The operand multiplexer uses step decodes (grid, fit and rotation issue and
the tone index) that are registered from the step count one cycle before
the issue, so no compare or subtraction of the count lies in front of the
operand registers. The schedule above is unchanged by both.

``sine_lookup`` has a latency of three cycles. The folded quarter-wave
address goes directly to the address register of the ``DP16KD``, the RAM
output is registered, and the sign and the peak value are applied in the
third cycle.

5. Engine Control
-----------------

``update_engine`` takes one status entry per comb cycle, registered once
after the FIFO, and keeps the tables of the protocol (``lane_bank``,
``lane_restart``, ``front_mask``, ``pending_mask``) as 64-bit registers
indexed by ``{band, slot}``, together with ``window_cancel`` and the held
window's cancel mask of the protocol's message model. The loop-state RAM
(128 words of 39 bits, ``{bank, band, slot}``) is distributed RAM without a
reset, so a comb reset keeps both banks of every lane.

The front stage starts on a ``WINDOW_END`` and waits in ``F_MATCH`` for the
correlator's window whose last frame is ``F - 2**(P-2) - 1``. A window with
no good band, an incomplete correlator window or a later correlator window
is discarded. ``front_mask`` is the correlator's enabled lanes of the good
bands less ``window_cancel``. The capture stage reads each row, skips lanes
outside ``front_mask`` and runs the CORDICs. It starts one cycle after the
match, and it steps through a shifted copy of the correlator's row mask, so
neither the 64-lane reduction nor a 32-way row select drives the row
counter. The buffer between the capture and the lane stage is refilled one
cycle after it is taken. The lane stage is the
protocol's pipeline: ``RD`` stalls while the lane is in ``pending_mask``,
reads ``lane_bank`` and ``lane_restart`` and the loop state of the
committed bank, ``EX`` is ``engine_lane`` (46 cycles), and ``WB`` writes the
other bank with the first ``WRITE`` entry and pushes the five entries, one
per cycle while the output stage has room. The back stage pushes ``MASK`` band 0,
``MASK`` band 1 and ``APPLY`` with epoch ``last + 1`` once no ``OUTCOME`` is
outstanding. The lane registers of the ``RD`` stage follow the buffer while
the stage is idle, so ``buffer_take`` drives only the stage's state. The
next value of ``front_mask`` is formed in one place and registered together
with a flag that it is non-zero, and the back stage uses the flag instead of
a 64-bit reduction. The registers are taken into a snapshot when the
window matches, so a host write during the end-of-window work does not
split a window between two settings.

The non-zero flag is formed beside the selection rather than from the
selected mask. One flag is reduced for each source of the mask (the matched
lanes, the matched lanes less the ``UNTRAINED`` lanes, and ``front_mask``
less the ``UNTRAINED`` lanes), and the status decode selects among them and
the held flag. The held flag can stand for the held mask because the flag
equals ``front_mask != 0`` in every cycle, which the loop testbench checks.
The correlator's row address ``read_row`` is a second counter that steps
with the capture row counter, so the address inputs of the accumulator RAMs
do not load the counter. The loop testbench checks that the two are equal
in every cycle.

Every entry leaves through an output register and a spare register in front
of the coefficient FIFO. The output register is written to the FIFO when it
is not full, and the spare register takes an entry that arrives while the
output register is waiting. The engine holds its lane and back stages while
the spare register is occupied. The FIFO's full flag therefore drives only
the write enable and the two register enables, and the entry multiplexer is
one cycle away from the FIFO memory. Entries reach the FIFO one cycle later
than they are formed.

The status decode is kept off the wide enables. The valid bit of the status
register already excludes an entry popped in the cycle that raises the
protocol error, and the entry kind is decoded from the FIFO head into
registers beside the word, so no take signal depends on the error flag.
Three copies of that flag stop the front stage, ``front_mask`` and the
entry output, and the flag itself drives only the FIFO pop. The ``OUTCOME``
match is compared against the FIFO head and the back-stage record of the
next cycle, and the epoch ``last + 1`` is a register loaded with
``last``. The front stage decides in ``F_MATCH`` on a registered flag that
the matched lanes are not empty. The two cycles before a decision are
``F_MATCH`` as well, so no window end loads the front registers across the
last edge, and the flag is reduced a cycle early from the correlator's
lanes of the next cycle less the cancel mask and the lanes of an
``UNTRAINED`` entry taken in that cycle. Each value equals the logic it
replaces in every cycle, and the match flag wherever the decision reads it.

6. Distributor
--------------

``coef_distributor`` pops one coefficient entry per dsp cycle, registered
once after the FIFO. The FIFO runs with ``READ_AHEAD``, so its head word and
empty flag are registers as well. The distributor keeps the bank, untrained
and shadow-written bit of every lane, the open and closed records, and one
bad flag per band for each window parity and for the first quarter of each
window, taken from the bin streams (``fb*_bad``), which run ahead of the
crossbar. Each bin stream is registered on arrival and the frame tests of
each sample are registered before they set the flags, which therefore
settle three cycles after the sample. In every top-level case the flags
settle nine or more cycles before the boundary that reads them.

Frame boundaries are taken from the crossbar of band 0. Boundary ``m`` is
16 dsp cycles after the crossbar put out slot 0 of frame ``m - 1``, which is
12 cycles before it reads slot 0 of frame ``m``. The crossbar frame is
registered on arrival, and the boundary frame is loaded from that register
14 cycles before the boundary. Records, cancels and the
apply decision are evaluated at the boundary, and the pending apply reaches
the crossbar two cycles later. An ``APPLY`` is on time if it is taken before
boundary ``F``. Flips arrive with the crossbar's ``xb*_flip`` at the start
of their own frame, after that frame's boundary, so an apply due at frame
``F`` is decided before a flip at ``F``, and a flip at ``E - 1`` is reported
before the ``WINDOW_END`` of ``E``. A window whose start boundary was not
seen (the first frame after the alignment or a reset) opens at the
crossbar's first frame of the window.

The boundary of ``F`` falls while the crossbar still reads slots 20 to 31
of frame ``F - 1``, so the applied lanes leave ``untrained_mask`` only with
the next ``xb_start``, which is slot 0 of ``F``. A flip of a lane that is
already untrained is reported by ``UNTRAINED`` only while a window that can
still apply is open (clean and not stopped) or closed. Otherwise the engine
restarts the lane anyway, and the entry would keep the lane out of the
first window that starts after the flip, as for a bin table flipped before
the alignment.

An apply that is decided at its boundary stays presented to the lanes until
its frame has left both equalizers, even through a crossing reset or a
global alignment, because the distributor's copy of the bank bits has
already flipped (update protocol document, section 5.1). The decision
reaches the apply port through ``present_resolve``, which only the dsp reset
clears, so a crossing reset asserted just after the boundary cannot
withdraw it. The equalizer frames are registered on arrival and compared
with a local copy of the apply frame for equality only. Once each
equalizer has put out the apply frame, the first cycle in which both carry
another frame releases the apply three cycles later, when the crossbar is a
frame or more beyond it. A global alignment restarts the frame count behind
the apply frame, and a release that waited for a later frame number would
hold the apply until the new count passed it. An apply that is not yet
decided is dropped by the reset or the alignment. A band is reported
applied in ``OUTCOME`` when at least one of its lanes flipped, and ``EPOCH``
advances on the same condition, which is what the model counts as an applied
apply. A late ``APPLY`` that still matches the closed record counts an
overrun, one that matches no record counts a cancelled apply, and a band
cancelled at ``F`` with lanes in its mask counts a cancelled apply.

The ``APPLY`` match is a register. The tag and target of the FIFO's head are
compared in the cycle before the entry register takes the word, against the
record that the same clock edge leaves in place. That is the record loaded
at a window start boundary, or else the record held. The tag and target of
a new record are registers too (``tag_following`` and ``window_target``),
so no adder lies in front of the compare. The target is formed from the
boundary frame and the quarter decode, which settle at least a dozen cycles
before the boundary and change with the period only at a global alignment,
when both records are dropped. The register therefore
equals the compare of ``entry_word`` with the closed record in every cycle,
and the outcome, overrun and cancel decisions of every cycle are those of
the compare. The loop testbench checks the equality in every cycle.

Status entries are kept in one slot per kind (``OUTCOME``, ``UNTRAINED``
of each band, ``WINDOW_END``) from the cycle after they arise. The slots
give up one entry per dsp cycle by the fixed priority ``OUTCOME``,
``UNTRAINED`` band 0, ``UNTRAINED`` band 1, ``WINDOW_END``. While the
status FIFO accepts writes and no older entry waits, that entry is written
at once. Otherwise it is placed at the tail of the backlog, a queue of
eight 40-bit entries, and the FIFO is written from the head of the backlog
until it is empty. A frame start and the next boundary are 16 cycles
apart, and the slots give up an entry in every cycle outside ``SYNC``, so
the slots never hold entries of two frame starts or boundaries, and the
backlog keeps the order of rule 5 of the update protocol document, section
4.1. An
``UNTRAINED`` entry joins the last queued ``UNTRAINED`` entry of its band
when no ``OUTCOME`` or ``WINDOW_END`` was queued after it, and when that
entry is not leaving in the same cycle. A ninth entry that cannot join
raises ``protocol_error``. The ``SYNC`` entries go first and straight to
the FIFO, which is empty after the crossing reset. With the FIFO never full
the backlog stays empty, and the status port gives the same entries in the
same cycles as the former writer, which sent the slots by priority alone
(section 13).

7. Crossings and Resets
-----------------------

The three FIFOs of the loop are listed below.

====================  ============  ======  =====  ==================================
FIFO                  Direction     Width   Depth  Reset of the two sides
====================  ============  ======  =====  ==================================
subset samples        dsp to comb   74      32     ``rst_dsp_comb``, ``rst_comb``
coefficient entries   comb to dsp   48      16     ``rst_comb``, ``rst_dsp_comb``
status entries        dsp to comb   40      8      ``rst_dsp_comb``, ``rst_comb``
====================  ============  ======  =====  ==================================

The subset and status FIFOs are built with ``READ_AHEAD``, so their empty
flag and head word reach the correlator and the engine from registers, with
the same values as the unregistered forms wherever a word is read.

A status entry is registered once between the distributor and the FIFO,
because the FIFO memory lies by its comb-side reader, so each entry is
written one dsp cycle after the distributor sends it. The status FIFO is
built with ``FULL_AHEAD = 1`` for that register, so it reports full at
seven entries instead of eight. The coefficient FIFO is built with
``FULL_AHEAD = 1`` too, so that its full flag reaches the engine's output
and spare registers from a register. It reports full at 15 entries instead
of 16.

Neither FIFO fills in operation, because both readers take an entry in
every cycle. A reader that is held anyway must cost time only, never an
entry. The table below gives the behaviour of each FIFO held full.

====================  ===========  ===========  ============================================
FIFO                  Full flag    Most held    Writer while the flag is set
====================  ===========  ===========  ============================================
coefficient entries   15 entries   15           writes nothing, the engine stalls with at
                                                most its output and spare registers loaded
status entries        7 entries    8            sends nothing, the distributor keeps up to
                                                eight entries in its backlog and sends them
                                                in the order in which they arose
====================  ===========  ===========  ============================================

The eighth status entry is the one already in the register when the flag
rises. A ``WINDOW_END`` or ``OUTCOME`` entry arises when the distributor
decides it, and an ``UNTRAINED`` entry at the start of the frame of its
flip. Consecutive ``UNTRAINED`` entries of one band may be merged into one,
but no entry may pass another that arose after an earlier frame start or
boundary, and the frame decisions of the distributor never wait for the
FIFO. An ``APPLY`` that a stall makes late counts an overrun as usual. A
hold that leaves more than eight entries waiting at the distributor raises
``protocol_error`` and with it ``loop_fault``, so an entry is never lost
unseen.

``rst_dsp_comb`` is the dsp-side copy of the comb reset from ``reset_ctrl``,
asserted with every comb or dsp reset and released three dsp cycles after
the comb domain. It resets the tap, the distributor's records, staged masks
and shadow flags, and both dsp ends. The tap then starts with the first
whole frame of both bands (section 2.1). ``rst_dsp`` alone clears the bank and
untrained bits, ``EPOCH`` and the counters. After ``rst_dsp_comb`` the
distributor sends ``SYNC`` and ``SYNC_DONE`` from one snapshot. The engine
takes no window before ``SYNC_DONE`` and raises ``loop_fault`` (through a
two-flop synchronizer) on any entry kind that its state does not expect.

8. Ports
--------

The ports of ``update_loop`` are listed below. The comb registers connect
one to one to ``comb_regs``, and ``epoch_status``, ``apply_errors``,
``event_overrun`` (``EVENT[3]``) and ``event_cancel`` (``EVENT[7]``) to
``host_regs``.

============================  =====  ======  ====================================================
Port                          Dir    Width   Function
============================  =====  ======  ====================================================
``clk_dsp``, ``rst_dsp``      in     1       dsp clock and reset
``rst_dsp_comb``              in     1       dsp end of the comb crossings
``period``                    in     4       ``P`` in force from the next clock edge
``train_enable``              in     1       ``CONTROL`` bit 2
``comb_playing``              in     1       ``STATUS`` bit 7
``check_done``                in     1       a strobe check took place
``check_failed``              in     1       with ``check_done``, the check failed
``realign``                   in     1       global alignment repeated
``fb0_*``, ``fb1_*``          in             ``valid``, ``frame``, ``bad`` of the bin streams
``xb_start``                  in     1       crossbar of band 0 puts out slot 0
``xb_frame``                  in     32      frame of that slot
``xb0_*``, ``xb1_*``          in             ``flip`` and ``changed_mask`` of each crossbar
``lane_bin0``, ``lane_bin1``  in     160     active bin table of each band
``eq0_*``, ``eq1_*``          in             equalizer streams
``coef_*``                    out            coefficient port
``apply_*``                   out            pending apply, masks ``apply_mask0`` and ``apply_mask1``
``untrained_mask0``, ``1``    out    32      untrained lanes of each band
``epoch_status``              out    32      ``EPOCH`` register value
``apply_errors``              out    32      ``APPLY_ERRORS`` register value
``epoch``                     out    8       epoch for the link frame
``event_overrun``             out    1       one-cycle event, ``EVENT[3]``
``event_cancel``              out    1       one-cycle event, ``EVENT[7]``
``loop_fault``                out    1       tap overflow or protocol error, sticky
``clk_comb``, ``rst_comb``    in     1       comb clock and reset
comb registers                in             ``loop_gain_shift`` to ``center_weight``
``windows``                   out    32      ``WINDOWS`` register value
============================  =====  ======  ====================================================

9. Schedule
-----------

The table below gives the end-of-window work in comb cycles for a full
subset of 18 lanes. The CORDIC stage of one lane runs beside the lane stage
of the previous lane, so the lane rate is set by the lane stage (46 cycles
and a few cycles of hand-over).

=======================================  ============  ============
Item                                     ``P = 8``     ``P = 13``
=======================================  ============  ============
End marker to ``window_done``            12            12
Match, read-out and first CORDIC         about 57      about 57
Lane stage, 18 lanes at 50 cycles        about 900     about 900
Back stage and last ``WRITE`` entries    9             9
Total                                    about 980     about 980
Frames from window end to ``F``          64            2048
Comb cycles to ``F`` at 90 MHz           1843          58982
Comb cycles to ``F`` at 80 MHz           1638          52429
=======================================  ============  ============

The end marker reaches the comb domain about two frames after the window
end (equalizer and tap pipelines and the pointer synchronizers). In the
loop testbench at ``P = 8`` with 16 lanes per subset (``L = 24``, the lane
count of the loop tests at the time), the last ``WRITE`` of
a window reaches the coefficient port 1083 dsp cycles after the window end
with a 90 MHz comb clock and 1216 cycles with 80 MHz, against 2048 dsp
cycles to ``F``, so the margin is 965 and 832 dsp cycles. At ``P = 13`` the
same work uses under 2% of the time to ``F``. The coefficient FIFO is popped
at one entry per dsp cycle, so the 90 ``WRITE`` entries of a window never
fill its 16 entries.

10. Fan-out to the Lanes
------------------------

The engine never drives lane registers. Its ``WRITE`` entries cross in the
coefficient FIFO, and the distributor replays each one on the coefficient
port of the internal stream document, one per dsp cycle. Each band's
``lane_path`` registers the port once and writes the word into the shadow
bank of one lane-multiplexed RAM: the Farrow ``{D, f}`` banks and the four
equalizer tap RAMs, addressed by ``{bank, lane}``. The apply is a pending
mask that each stage compares with its own slot and frame, so the flip of
all 48 lanes is a bank-bit update in each stage at the frame boundary. The
path from the engine to the lanes is therefore one FIFO and two port
registers wide, not 48 register sets, and no net fans out to more than the
two bands' port registers.

11. Resources and Timing
------------------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut``, as the full
design is, and placed and routed out of context with ``nextpnr-ecp5
--placer static`` at grade 8 with seeds 1, 2 and 3, by
``tb/unit/engine/ooc_timing.sh``. The script passes ``L`` from ``LANES``
(26 unless set) to ``comb_tap``, ``coef_distributor`` and ``update_loop``. Units with two clocks get a target per
clock. The resources are listed below. ``update_engine`` contains both
``engine_cordic`` instances and ``engine_lane``. The multipliers are
``mult18`` instances, each a ``MULT18X18D`` with its input and output
registers.

======================  =====  =====  ====  ====  =====  ======
Module                  LUT4   CCU2C  EBR   MULT  DPR16  FF
======================  =====  =====  ====  ====  =====  ======
``comb_tap``            1058   46     0     0     76     853
``comb_correlator``     3310   377    14    12    12     4238
``engine_cordic``       1042   162    0     0     0      455
``engine_lane``         1907   587    3     2     0      1826
``update_engine``       6392   953    3     2     80     4136
``coef_distributor``    1773   107    0     0     0      1494
``update_loop``         12269  1489   17    14    190    10527
======================  =====  =====  ====  ====  =====  ======

The correlator and engine together take 9465 LUT4, 1330 CCU2C, 17 EBR and
14 multipliers, against an estimate of about 8000 LUTs, 18 EBR and 12
multipliers. Placed as one block, ``update_loop`` takes 16862
``TRELLIS_COMB`` cells. The two extra multipliers carry the fit and the rotation,
which the estimate put on the correlator's idle cycles. That sharing gives
too few products at 80 MHz and 18 lanes (about 1.2 free processor slots per
frame), and a LUT-only form of the same arithmetic took 4600 LUT4 and
1160 CCU2C and reached 110 MHz.

The maximum frequencies are listed below. The comb-domain units must reach
120 MHz at grade 8, the dsp-domain units 133 MHz. The figures and
resources of ``comb_tap``, ``coef_distributor`` and ``update_loop`` were
made at commit ``842a7f7``, which registers the period decodes where they
are used, except those of ``comb_tap``, made at commit ``26a1714`` with
the residues under every candidate period, and those of ``update_engine``
and ``update_loop``, which
were made with the registered status decode of section 5. Those of
``engine_cordic`` and ``engine_lane`` were made on the retimed sources that
followed commit ``0c3e141``, the others at commit ``65d054e``.

======================  ===========  ======  =========================
Module                  Clock        Target  Grade 8, seeds 1 to 3 (MHz)
======================  ===========  ======  =========================
``comb_tap``            dsp          133     185.3, 172.6, 182.3
``comb_tap``            comb         120     200.2, 203.1, 203.9
``comb_correlator``     comb         120     158.5, 156.9, 165.0
``engine_cordic``       comb         120     183.2, 180.6, 180.7
``engine_lane``         comb         120     146.6, 156.0, 149.6
``update_engine``       comb         120     148.5, 152.6, 150.4
``coef_distributor``    dsp          133     162.0, 158.0, 145.8
``update_loop``         dsp          133     144.0, 137.0, 139.7
``update_loop``         comb         120     **112.7**, 141.0, 129.6
======================  ===========  ======  =========================

Every unit meets its targets on the three seeds except the comb side of
``update_loop`` on seed 1, which is limited by the start decision of the
correlator's phase-cache fill into ``fill_scaled``, with 1.8 ns of logic
and 7.1 ns of routing through a LUT placed 30 rows away. At grade 7 the
comb side of ``update_loop`` reaches 104.1, 118.4 and 115.6 MHz, against
105.5 and 102.3 MHz (seeds 1 and 2) at commit ``ad21e1b``, and
``update_engine`` alone reaches 128.7, 134.0 and 128.5 MHz, against 118.0
and 116.6 MHz. In the run at commit ``842a7f7``,
the dsp side of ``update_loop`` was limited on every seed by the early
``APPLY`` compare into ``record_equal``, from the quarter decode through
the target adder or from the coefficient FIFO's read pointer. The comb side
was limited by a different path on each seed: the correlator's fill stage,
the angle stage of a CORDIC and the coefficient FIFO's full flag into the
enable of the engine's spare entry register. These paths have 2.9 ns or
less of logic and 4.2 to 6.5 ns of routing. On seeds 4 to 6 the loop reached 144.5,
136.5 and 133.5 MHz (dsp) and 128.7, 121.4 and 124.0 MHz (comb), where
the sources before the period decodes gave 132.6, 136.7 and 135.7 MHz and
121.9, 124.3 and 126.0 MHz. Before the retiming of sections 4 to 6, the
comb side reached 111.3, 114.1 and 110.3 MHz at commit ``0c3e141``,
limited by the square term of ``engine_lane``, and the engine control and
the lane's operand multiplexer were close behind. The dsp side reached
142.0, 139.1 and 139.0 MHz at that commit, limited on seeds 1 and 3 by the
``APPLY`` match of the distributor, which had given 125.3 and 132.8 MHz in
the run before. Grade 7 figures of these runs are kept with the
out-of-context run record.

At grade 7 ``comb_tap`` of commit ``26a1714`` reaches 155.3, 152.0 and
167.4 MHz on the dsp clock (seeds 1 to 3), where commit ``e9015e0``, which
picked the period mask before a single residue tree, gave 122.4, 133.2 and
129.9 MHz.

The status backlog of section 6 was timed on seed 1 alone, at commit
``82a6cc5`` beside the former writer (``2ce52ce``), with the same script.
Its entries map to distributed RAM, one copy for the FIFO read and one for
the ``UNTRAINED`` join. The figures are listed below.

======================  =====  =====  =====  =====  =============  =============
Writer                  LUT4   CCU2C  DPR16  FF     Grade 8 (MHz)  Grade 7 (MHz)
======================  =====  =====  =====  =====  =============  =============
former, fixed priority  1768   107    0      1639   180.12         153.14
backlog                 1892   107    18     1657   175.50         150.22
======================  =====  =====  =====  =====  =============  =============

The start of section 2.1 adds 9 ``LUT4`` and 4 flip-flops to ``comb_tap``,
and no limiting path of the tap or of the whole loop passes through it
(Out-of-Context Timing of the Units, section "Comb tap start after a
reset").

The crossing FIFO of ``comb_tap`` no longer appears in any limiting path.
Before its flags were registered (section 2.3), the dsp side of the whole
loop reached 117.6, 122.4 and 123.9 MHz with the same flow and seeds, each
limited by the path from the read-pointer synchronizer through the full
flag into the write enable of the FIFO memory. The distributor's boundary
flag is a register, loaded from the boundary count a cycle ahead, and its
frame order (``after``) tests the sign of the difference beside an equality
compare instead of testing for zero behind the carry chain. Both changes
give exactly the former logic values. The loop testbench compares the
boundary flag with its count in every cycle, and the new frame order was
proved equal to ``$signed(a - b) > 0`` for all operands with the Yosys SAT
solver (that proof is not part of the scripts).

12. Verification
----------------

``tb/unit/engine/run.sh`` generates the vectors with ``vectors.py``,
``tap_vectors.py`` and ``loop_vectors.py`` from ``model/loop.py`` and runs
the Verilator testbenches below. A test passes only when it prints its
``PASS`` line, no ``FAIL`` line, and a non-zero count of checked items. The
script then flips one bit of one expected tap word and requires the lane
test to fail on it, and it runs the stalled tap test on a copy of the tap
built with ``FULL_AHEAD = 0`` and requires a refused write. A test listed
under ``engine`` in ``tests/known_misses.txt`` must fail, and the script
fails if it passes. ``run.sh fifo`` runs ``fifo_full`` alone, which is the
check of the planted fault in the full compare of ``cdc_fifo``
(``tests/mutants.tsv``), and ``run.sh held`` runs the three held FIFO
tests and the two backlog tests, the check of the planted fault that
restores the former status writer.

The loop testbench also checks these registers against the logic that they
replace, in every cycle of every loop test. They are listed below.

=============================  ===============================================
Register                       Must equal
=============================  ===============================================
``boundary``                   ``boundary_armed`` and ``boundary_count == 0``
``record_equal``               tag and target of ``entry_word`` equal to
                               ``closed_tag`` and ``closed_target``
``window_target``              ``boundary_frame + quarter``, at boundaries
``tag_following``              ``closed_tag + 1``, at boundaries
``fill_quiet`` (correlator)    ``fill_write == 0``
``window_done_copy``           ``window_done``
``kept_lanes``                 inverse of the lanes of ``status_word``
``front_mask_any``             ``front_mask != 0``
``read_row``                   ``row``
``take``                       status pop of the cycle before, and no
                               protocol error
``kind_*``                     decode of ``status_word[39:37]``
``outcome_match``              ``outstanding``, and tag and epoch of
                               ``status_word`` equal to the back-stage record
``epoch_following``            ``epoch_last + 1``
``front_halt`` and copies      ``protocol_error``
``match_any``                  ``match_lanes != 0``, in the decision cycles of
                               ``F_MATCH`` only
``count_zero`` (CORDIC)        ``count == 0``
``rot_index_i``, ``_q``        ``index_d3``
=============================  ===============================================

Every loop test also checks both protocol FIFOs and the entries that
cross them, as listed below.

======================  ==========================================================
Check                   Rule
======================  ==========================================================
FIFO full flags         equal to a level of at least 15 (coefficient) or 7
                        (status) entries, counted from the binary pointers,
                        whenever the read pointer has held still for four write
                        cycles
FIFO levels             at most 15 and 8 entries, no write refused
Entries                 every coefficient entry formed by the engine reaches the
                        distributor once and in order, and every status entry sent
                        by the distributor reaches the engine once and in order
Engine stall            at most two entries formed while the coefficient FIFO
                        stays full
Status order            no status entry sent ahead of one that arose before it,
                        which is stricter than section 7 for entries of one
                        frame start or boundary
Rule 5                  no ``WINDOW_END`` or ``OUTCOME`` sent while an entry or
                        ``UNTRAINED`` lane of an earlier frame start or
                        boundary waits, and no ``UNTRAINED`` lane sent while a
                        ``WINDOW_END`` or ``OUTCOME`` of an earlier one waits;
                        every ``WINDOW_END`` arisen at the boundary of its
                        window end
Lane banks              the bank that each lane takes for frame ``m`` at the
                        crossbar read of its slot and at the equalizer output
                        equals the distributor's bank bit after boundary ``m``
Lane ownership          the engine's ``lane_bank`` and ``lane_restart`` equal the
                        distributor's bank and untrained bits in every cycle in
                        which no status entry is waiting or in flight
======================  ==========================================================

The rule 5 check keeps every waiting entry, not one per kind, so several
window ends or outcomes can wait at once. It takes the cycle in which an
entry arose from the distributor's slots, which are loaded in the cycle
after, and a flip from the crossbar's frame start. The lane bank check
follows the internal streams document, section 4: the testbench keeps a bank
bit per lane at two stages, the crossbar read, 12 cycles after the boundary
for slot 0, and the equalizer output, and flips it where the apply port
names the lane and the frame.

The script builds the plain loop test on a copy of the distributor whose
early ``APPLY`` compare ignores the record loaded at a window start, and it
requires the ``record_equal`` check to fail, and on a copy of the engine
whose following epoch is not advanced by ``SYNC_DONE``, on which the
``epoch_following`` check must fail. The plain test catches that
copy in a single cycle, because the FIFO's head seldom holds a word that
matches either record at a window start, so the check of the record load is
thin and a formal proof of it has not been made.

Every loop test runs both bands at ``L = 26``. The vectors disable about
one lane in ten at random, but never lanes 24 and 25 of a band, so the
lanes added by the growth are trained in every test except the ``_alone``
variants. The tests are listed below.

======================================  ===================================================
Test                                    Content
======================================  ===================================================
``corr8``, ``corr8r``, ``corr13``       correlator alone: 18 rows of random full-scale
                                        samples with full-scale tones, ``P = 8`` (default
                                        and random offsets) and ``P = 13``, random FIFO
                                        bubbles, read-out during the next window
``cordic``                              248 vectors: synthetic windows, random 48-bit
                                        ``A`` and ``B``, zero and negative real axis
``lane``                                264 vectors: synthetic and random phases, random
                                        registers, both clamps of ``Delta``, ``psi`` wrap
``tap_L24``, ``tap_L26``                tap, crossing and correlator, 90 and 80 MHz, band 1
                                        seven cycles late, partial first window, every
                                        word checked across the crossing
``tap_L24_stall``, ``tap_L26_stall``    as above at 90 MHz with the correlator held off
                                        the crossing (section 2.3), so the FIFO fills
``tap_L26_reset``,                      tap and correlator reset on both sides in frame
``tap_L26_skew_reset``                  100 of window 1, 2 or 3, the dsp side released
                                        in each of the 32 cycles of a frame, 96 runs with
                                        band 1 in step or seven cycles late. The cut
                                        window must not be complete and every later
                                        window must equal the model
``plain``, ``plain_80mhz``              whole loop, seven windows at ``P = 8``: every
                                        ``WRITE`` and every apply frame and mask equal to
                                        ``UpdateLoop``, ``EPOCH``, ``APPLY_ERRORS``, and
                                        each cancel event in the frames of its rule
``stop``                                ``TRAIN_ENABLE`` low in ``[E, F)``: apply cancelled
``band_bad``                            band 0's bin stream bad in ``[E + 10, E + 20)`` of
                                        window 2: band 0 cancelled at ``F`` with band 1
                                        applied, and band 0 not good in window 3
``reset_mid_update``                    comb reset ten frames after a window end
``test_*``                              the nine directed cases of the update protocol
                                        document, section 10
``fifo_full``                           ``P = 10``, six windows: distributor
                                        held off the coefficient FIFO for 160 frames from
                                        the end of window 1, engine held off the status
                                        FIFO for 120 frames around the end of window 3
                                        with ten flips before that end, so each FIFO stays
                                        full for thousands of cycles
``status_full_window_end``              as ``fifo_full``, with a lane of the next subset
                                        flipped ten frames after the held window end
``status_full_target``                  status FIFO held for 100 frames around F of
                                        window 2, with ten flips and a lane of window 2
                                        flipped five frames before F
``edge_after_end``, ``edge_late_end``,  ``P = 8``: the last lane of window 2's
``edge_before_end``                     subset flipped one frame after the window end
                                        (``after``, ``late``) or one frame before it
                                        (``before``), with the status FIFO held and
                                        released a set number of comb cycles after the
                                        end marker, once per release
``*_alone``                             as above with that lane the only enabled lane of
                                        the subset, so the flip empties the window
``status_backlog_full``                 ``P = 8``: status FIFO held from ``E2 + 8`` to
                                        ``E3 + 16`` with flips of subset 1 lanes only. The
                                        ``UNTRAINED`` entries of frames 780 to 783 fill the
                                        FIFO, and the pair of 784 (joined by a flip at 790),
                                        the ``OUTCOME`` of ``F2``, the pair of 840, the
                                        ``WINDOW_END`` of ``E3`` and the pair of 1030 wait in
                                        the backlog, exactly eight entries
``status_backlog_overflow``             as ``status_backlog_full``, held to ``E4 + 8``, so
                                        that the ``WINDOW_END`` of ``E4`` is a ninth waiting
                                        entry; the test stops four frames after it
``realign_after_resolve``               ``P = 8``: a realign at every offset from 34 dsp
                                        cycles before to 84 after the resolve of an F,
                                        one every two windows in four runs, with lane
                                        paths of both bands beside the loop (Top-Level
                                        Testbench, section 20)
``comb_reset_after_resolve``            as above with a crossing reset from the comb side
                                        2 cycles before to 4 after the resolve, one run
``dsp_reset_after_resolve``             as above with ``rst_dsp_comb`` alone, one run per
                                        offset, a listed miss
``realign_at_take``                     ``P = 8``: a realign 2 cycles before to 2 after
                                        the ``APPLY`` take of an F, one every three
                                        windows, the take fixed by a short hold of the
                                        coefficient FIFO reader
======================================  ===================================================

The held FIFO tests must keep each FIFO full for at least 1000 cycles with
the flag checked in at least 1000 cycles. In ``status_full_window_end`` the
lane must stay out of window 4, and in ``status_full_target`` the lane must
be cancelled at F and left out of the engine's commit. Both failed with
the former status writer and pass with the backlog (section 13).

``status_backlog_full`` must hold exactly eight entries in the backlog,
raise no fault and send every entry once in the order of the rule 5 check.
In ``status_backlog_overflow`` the distributor's ``protocol_error`` and
``loop_fault`` must be low until the boundary of ``E4``, rise exactly two and
three cycles after it and stay raised. The ``WINDOW_END`` of ``E4`` is alone
in the slots, so these are the cycles of section 4.3 of the update protocol
document. The ordinary end checks of the model are not made after the fault,
because the distributor stops taking coefficient entries.

``realign_after_resolve`` and ``comb_reset_after_resolve`` pass only if every
offset passes. The realign arrives on the loop's ``realign`` port, which the
top level drives from the alignment controller. The testbench keeps the
frame numbers running through ``F``, as in ``test_realign_with_apply_taken``.
Both tests are listed in ``tests/known_misses.txt`` (README known issue 25)
until the distributor holds a resolved apply, and their checks and results
are given in the Top-Level Testbench document, section 20.

The ``edge_*`` tests hold the engine off the status FIFO from just after
the ``WINDOW_END`` of window 2 (``after``), or from before it (``late``,
``before``). The testbench reports the cycles of the ``UNTRAINED`` entry,
the ``WINDOW_END`` entry and the correlator's window end relative to each
other and to the decision of ``F_MATCH``, and each family fails unless its
releases reach the offsets -1, 0 and 1 of each pair below.

=====================  ==================================================
Family                 Pairs
=====================  ==================================================
``edge_after_end``     ``UNTRAINED`` and decision, ``UNTRAINED`` and
                       window end
``edge_late_end``      ``WINDOW_END`` and window end, ``UNTRAINED`` and
                       window end
``edge_before_end``    ``WINDOW_END`` and window end, ``UNTRAINED`` and
                       window end
=====================  ==================================================

The decision comes at least three cycles after both the ``WINDOW_END``
entry and the correlator's window end, and one status entry is taken per
cycle, so neither window end can fall one cycle from a decision and an
``UNTRAINED`` entry never shares a cycle with a ``WINDOW_END``. In every
case the flipped lane must stay out of the apply of window 2 (no apply at
all in the ``_alone`` variants) and train from the default state in
window 5, and every other lane must apply as in the model.

Each ``test_*`` case and the reset cases check that the windows after the
event continue bit-exactly like the model, which covers a comb reset in the
middle of an update. The late apply and the held window are
made by forcing the engine's coefficient FIFO full flag in the testbench,
so the coefficient and status FIFOs never fill in these tests. The held
FIFO tests fill them by holding their readers. The
dsp reset case keeps the timeline running, so it does not exercise the
global alignment that follows a dsp reset in the chip.

13. Results
-----------

The held FIFO tests gave the results below in a run of
``tb/unit/engine/run.sh`` at ``L = 26`` on commit ``82a6cc5``. The counts of
full cycles are in the clock of each FIFO's writer (comb for the
coefficient FIFO, dsp for the status FIFO).

==========================  ==========================================================
Test                        Result
==========================  ==========================================================
``fifo_full``               pass. Coefficient FIFO full for 4345 comb cycles, status
                            FIFO for 3428 dsp cycles, at most 15 and 8 entries, every
                            write and apply as in the model
``status_full_window_end``  pass. Status FIFO full for 3428 dsp cycles. The
                            ``UNTRAINED`` of band 1 slot 23, flipped at frame 4106,
                            follows the ``WINDOW_END`` of frame 4096, and the lane
                            stays out of window 4
``status_full_target``      pass. Status FIFO full for 2787 dsp cycles. The
                            ``UNTRAINED`` entries of the flips at frames 3282 and
                            3323 precede the ``OUTCOME`` of F = 3328, and band 1
                            slot 24 is left out of the engine's commit
==========================  ==========================================================

With the former writer, which sent the slots by priority alone, the last
two tests failed: the ``UNTRAINED`` of frame 4106 was sent ahead of the
waiting ``WINDOW_END`` of frame 4096, and the ``OUTCOME`` of F = 3328 ahead
of the waiting ``UNTRAINED`` entries, so in each case the engine committed
a lane that the distributor had cancelled. That writer is kept as planted
fault ``M52``, which drops the backlog push, and ``run.sh held`` catches it
with the same two failures. The backlog held at most 3, 4 and 3 entries in
the three tests, first counted by a temporary monitor in the RTL and now
reported by the loop testbench.

The backlog and realignment tests gave the results below in a run of
``tb/unit/engine/run.sh`` on commit ``b6cf6c2``, which passed 66 checks with
one known miss in 86 s.

===========================  =========================================================
Test                         Result
===========================  =========================================================
``status_backlog_full``      pass. Status FIFO full for 8227 dsp cycles, eight entries
                             in the FIFO and eight in the backlog. After the release the
                             backlog sent the ``UNTRAINED`` entries of frame 784 (band
                             0 joined by the flip at 790), the ``OUTCOME`` of F = 832,
                             the pair of 840, the ``WINDOW_END`` of E = 1024 and the
                             pair of 1030, in that order, and every window applied as
                             in the model
``status_backlog_overflow``  pass. The ninth entry arose at cycle 40944 (boundary of
                             frame 1280), ``protocol_error`` rose at 40946 and
                             ``loop_fault`` at 40947, and both stayed raised
``realign_after_resolve``    known miss. Every offset of 1 to 16 fails. With the
                             realign up to 10 cycles after the resolve, no lane flips at
                             F = 832 while the distributor's bank bits have flipped.
                             From 11 cycles the crossbar flips the first slots of F and
                             the equalizer none. This was the former test, whose
                             equalizer stage sampled the apply port itself; the sweep
                             of section 12 replaces it
===========================  =========================================================

Each new check was run once against a copy of the distributor with a fault,
outside the scripts. With a backlog of seven entries ``status_backlog_full``
failed with ``loop fault at cycle 32964`` and ``status backlog held at most 7
entries, 8 expected``. With the backlog read in swapped pairs it failed with
``rule 5: UNTRAINED of band 0 slot 16, flipped at frame 840, sent at cycle
33288 ahead of the OUTCOME arisen at cycle 26608``. Without the overflow
error ``status_backlog_overflow`` failed with ``protocol error and
loop_fault not raised within the frame of the ninth entry``. The former
writer (``M52``) fails both backlog tests. A copy that drops the apply port
at a realign only while no resolved apply is held passed
``realign_after_resolve`` at every offset, and every other engine test, and
``run.sh`` then failed because the test is listed as a known miss.

The distributor of commit ``395c47b`` holds a resolved apply through a
realignment and a crossing reset (update protocol document, section 5.1).
In a run of ``run.sh`` at that commit ``realign_after_resolve`` passed at
every offset of 1 to 16 and the 66 other checks passed, and the script
failed only because the test is still listed as a known miss. Three further
cases were run once in copies of the loop testbench outside the scripts,
with the results below.

=======================================  ====================================  ======================
Case                                     Former distributor                    Commit ``395c47b``
=======================================  ====================================  ======================
realign in the resolve cycle of F2       cancel counted at 831, lanes on bank  pass
                                         0 at F2 against distributor bank 1
comb reset asserted just after the       lanes on bank 0 at F2 against         pass
edge that ends the resolve cycle         distributor bank 1
realign in the cycle of the ``APPLY``    no ``OUTCOME``, 2 applies of 5, the   pass
take of F2                               engine never applied again
=======================================  ====================================  ======================

A comb reset asserted in the resolve cycle itself drops the apply with
either version, as section 5.1 of the update protocol document states.

Synthesized alone at ``L = 26`` the distributor of ``395c47b`` takes 1,940
LUT4, 75 carry cells and 1,672 flip-flops, against 1,911, 107 and 1,669
before, because the release compares frames for equality instead of order.
``tb/unit/engine/ooc_timing.sh`` was run on seed 1 only. The distributor
reached 168.27 MHz at grade 8 and 140.88 MHz at grade 7 (166.14 and 150.74
MHz before, 141.26 to 150.74 MHz at grade 7 over the three seeds of the
release 2.1 RTL), and the whole loop reached dsp 151.10 and comb 137.97 MHz
at grade 8 and dsp 121.58 and comb 118.93 MHz at grade 7, against 143.43,
125.13, 124.58 and 123.38 MHz for the release 2.1 RTL on the same seed. The
grade-7 dsp path of the loop runs from the status FIFO's full flag through
the status write decision into the backlog (1.47 ns logic, 6.31 ns
routing), logic that this change does not touch, so one seed does not
separate the change from the placement.

The tap reset sweeps gave the results below in a run of
``tb/unit/engine/run.sh`` on commit ``f379a55``, and on the tap before the
start of section 2.1 with the same testbench. A run is named by its window
and the release cycle within the frame.

======================  ===================  =============================================
Test                    Tap with the start   Tap before the start
======================  ===================  =============================================
``tap_L26_reset``       96 of 96 pass        4 runs fail: 1/24 and 1/25 (window 2 rows
                                             ``0001ff7f``, band 0 slot 23 missing),
                                             2/24 and 3/25 (tap overflow)
``tap_L26_skew_reset``  96 of 96 pass        21 runs fail: 1/26 to 1/30, 2/24 to 2/31,
                                             3/0 and 3/25 to 3/31
======================  ===================  =============================================

The distributor is compared with the former writer by the equivalence row
``distributor_order`` (Top-Level Testbench, section 18) with
``status_full`` held low, where every port bit must be equal in every
cycle. In that run (seed 1, 200,000 cycles, 60 resets) no bit differed. A
copy that sends every slot entry through the backlog, one cycle later,
fails it. ``make compare-release`` at commit ``d9be89a`` found every link
frame of the 16 top-level cases equal to those of release 2.0
(``e57fe29``), 96,083 frames in all.
