.. ===========================================================================
.. update_protocol.rst   coefficient update protocol, engine to distributor
.. ===========================================================================

Coefficient Update Protocol
===========================

1. Design
---------

The update engine in the comb domain (``clk_comb``, 90 MHz) trains one subset
of lanes per window. The distributor in the dsp domain (``clk_dsp``) owns the
tap RAMs, the bank bit and the untrained bit of every lane, and it is the only
writer of the coefficient port (section 4 of the internal streams document).
The two sides talk through two crossings, both built from ``cdc_fifo``:

* the coefficient FIFO (comb to dsp), which carries shadow writes and applies,
* the status FIFO (dsp to comb), which carries window ends, apply outcomes,
  untrained lanes and the lane state after a reset.

The dsp side decides every outcome from frame numbers alone, and the engine
follows what the status FIFO tells it. The engine's loop state (delay and
phase of each lane) is double-banked like the coefficients. The engine keeps
a copy of every lane's bank bit and untrained bit, and its committed loop
state is always the bank named by that copy, so the loop state commits with
the lane's flip. After any reset of the crossings the dsp side resends its
lane state and the engine adopts it, which keeps the last applied epoch and
every committed lane intact (specification, section 4.2).

The host has no path to the coefficients or to the loop state. Its only
influence on a lane is through the crossbar table, the control bits and the
reset request, and their outcomes are given in section 8.

2. Messages
-----------

2.1 Coefficient FIFO
~~~~~~~~~~~~~~~~~~~~

The coefficient FIFO is 48 bits wide and 16 entries deep. The entry kinds
are listed below. Bits that no field uses are zero.

=========  ========  =======================================================
Kind       [47:46]   Fields
=========  ========  =======================================================
``WRITE``  ``00``    [44] band, [43:39] slot, [38:36] ``sel``, [35:0] data,
                     as on the coefficient port
``MASK``   ``01``    [44] band, [31:0] lanes of the band that flip
``APPLY``  ``10``    [41:40] window tag, [39:32] epoch, [31:0] target frame F
(none)     ``11``    reserved, a protocol error at the distributor
=========  ========  =======================================================

An apply is the sequence ``MASK`` (band 0), ``MASK`` (band 1), ``APPLY``. The
distributor stages the two masks and takes the apply at the ``APPLY`` entry.

2.2 Status FIFO
~~~~~~~~~~~~~~~

The status FIFO is 40 bits wide and 8 entries deep. The entry kinds are
listed below.

===============  ========  ==================================================
Kind             [39:37]   Fields
===============  ========  ==================================================
``WINDOW_END``   ``000``   [35:34] window tag, [33:32] band good, [31:0] F
``OUTCOME``      ``001``   [35:34] window tag, [33:32] band applied, [31]
                           overrun, [7:0] epoch
``UNTRAINED``    ``010``   [32] band, [31:0] lanes that became untrained
``SYNC``         ``011``   [33] 0 bank bits, 1 untrained bits, [32] band,
                           [31:0] one bit per lane
``SYNC_DONE``    ``100``   [7:0] last applied epoch
(none)           others    reserved, a protocol error at the engine
===============  ========  ==================================================

The window tag is a 2-bit count of the ``WINDOW_END`` entries sent since the
dsp reset. The target frame of window ``w`` is
``F = (w + 1) * 2**P + 2**(P-2)``, computed by the dsp side and echoed by
the engine. ``OUTCOME`` band applied means that at least one lane of the band
flipped at F, as the model counts an apply, and overrun is set when the
apply reached the distributor after F had started.

2.3 Epoch
~~~~~~~~~

The epoch of an apply is one more (modulo 256) than the last applied epoch
known to the engine. An apply lands if either band bit of its outcome is
set, and then ``EPOCH[7:0]`` and the link epoch take its epoch at frame F.
A cancelled apply leaves the epoch unchanged, so its number is used again by
the next apply. After a reset the engine learns the last applied epoch from
``SYNC_DONE``.

3. States
---------

3.1 Engine
~~~~~~~~~~

The engine keeps the per-lane tables below. They are registers, one 32-bit
word per band, except the loop-state RAM.

==================  =========================================================
Table               Content
==================  =========================================================
``lane_bank``       committed bank of the loop state, a copy of the
                    distributor's bank bit
``lane_restart``    the lane is untrained, so its next window starts from
                    the default loop state
``window_cancel``   lanes whose ``UNTRAINED`` arrived since the last
                    ``WINDOW_END``
``front_mask``      lanes of the window in the front stage
``pending_mask``    lanes of the apply in the back stage that will commit
``loop_state``      RAM of two banks per lane: integer delay, fraction and
                    phase
==================  =========================================================

The engine runs a window in two stages. The front stage reads the loop
state, computes, writes the shadow loop state and pushes the ``WRITE``
entries. The back stage pushes ``MASK`` and ``APPLY``, waits for the outcome
and commits. The states of the window control are listed below.

==============  =============================================================
State           Meaning
==============  =============================================================
``RESET``       comb side of the crossings in reset, tables not valid
``SYNC_WAIT``   taking ``SYNC`` entries, the only entries expected here
``IDLE``        no window in either stage
``FRONT``       a window in the front stage, none in the back
``WAIT``        a window in the back stage waiting for its ``OUTCOME``
``FRONT_WAIT``  a window in each stage
==============  =============================================================

One ``WINDOW_END`` can also be held while the front stage is busy, together
with its own copy of ``window_cancel``.

3.2 Distributor
~~~~~~~~~~~~~~~

The distributor keeps a bank bit, an untrained bit and a shadow-written flag
per lane, the ``EPOCH`` register, the window tag count and two window
records. The records are described below.

============  ===============================================================
Record        Content
============  ===============================================================
open          the window in progress: band good bits and the lanes that
              became untrained since its start
closed        the last ended window until its frame F: tag, F, band cancel
              bits, lanes cancelled alone, and the apply once taken
============  ===============================================================

At a window end the open record becomes the closed record. The closed
record is always retired before the next window end, because F falls
``2**(P-2)`` frames into the next window.

After a dsp reset every lane is untrained and in bank 0, the epoch is 0 and
both records are empty. A lane leaves the untrained state only when an apply
flips it.

4. Normal Operation
-------------------

A window of subset ``s`` is handled in the steps below.

1. At the last frame boundary of window ``w`` the distributor moves the open
   record to the closed record and sends ``WINDOW_END`` with the next tag,
   the band good bits and F.
2. The front stage takes the ``WINDOW_END``, sets ``front_mask`` to the
   subset's lanes of each good band that are not in ``window_cancel``, and
   clears ``window_cancel``. For every lane of ``front_mask`` it reads the loop
   state from bank ``lane_bank`` (or the default, if ``lane_restart`` is
   set), computes, writes the new state into the other bank and pushes the
   five ``WRITE`` entries (``sel`` 0 to 4) of the lane.
3. The back stage copies ``front_mask`` into ``pending_mask``, pushes
   ``MASK`` for both bands from it and then ``APPLY`` with the tag, the epoch
   and F.
4. The distributor writes each ``WRITE`` into the shadow bank of its lane and
   takes the ``APPLY`` if its tag and F match the closed record and frame F
   has not started. At frame F it flips every lane of the masks that is not
   cancelled, clears their untrained bits, presents them on ``apply_mask``
   and sends ``OUTCOME``.
5. On ``OUTCOME`` the engine flips ``lane_bank`` and clears ``lane_restart``
   of every lane of ``pending_mask`` in each applied band, in one cycle, and
   the back stage becomes free.

If no good band has a lane in the subset, the window is discarded by the
engine, no apply is sent and the window counts as discarded in ``WINDOWS``.

4.1 Ordering rules
~~~~~~~~~~~~~~~~~~

The rules below are required by the protocol. Each FIFO keeps its own order,
and nothing is assumed about the order of entries in different FIFOs.

1. The engine writes the shadow loop state of a lane before the lane's last
   ``WRITE`` entry is pushed, and pushes ``APPLY`` only after every ``WRITE``
   of the window.
2. Every lane of an apply has all five words written in the same window. The
   distributor sets the lane's shadow-written flag at ``sel`` 4 and clears it
   at every flip and crossing reset, and an apply that names a lane without
   the flag is a protocol error.
3. At most one apply is outstanding. The back stage pushes the next ``APPLY``
   only after the ``OUTCOME`` of the previous one.
4. The distributor answers every ``APPLY`` it takes with exactly one
   ``OUTCOME`` carrying the same tag and epoch, unless a crossing reset
   comes first.
5. Whatever the level of the status FIFO, the distributor never sends a
   status entry ahead of one that arose after an earlier frame start or
   frame boundary. A ``WINDOW_END`` and the ``OUTCOME`` of an apply due at
   F arise at their frame boundary, an ``UNTRAINED`` at the frame start of
   its bin flip, and the ``OUTCOME`` of a late or unknown ``APPLY`` or of a
   global alignment when the distributor decides it. The order of entries
   that arise between the same two frame starts or boundaries is free,
   because such entries commute: they are the ``UNTRAINED`` entries of one
   frame start, or a ``WINDOW_END`` or ``OUTCOME`` due at one boundary,
   together with ``OUTCOME`` entries that apply no band (section 8). An
   ``UNTRAINED`` entry may be merged into an earlier one of the same band
   only if no ``OUTCOME`` or ``WINDOW_END`` arose between them. In
   particular the ``OUTCOME`` of F precedes the ``UNTRAINED`` of a flip at
   frame F, the ``UNTRAINED`` of a flip before F precedes the ``OUTCOME`` of
   F, and a ``WINDOW_END`` precedes the ``UNTRAINED`` of every later flip.
6. The engine takes a status entry in every cycle in every state. An entry
   kind that the state does not expect is a protocol error, which stops the
   engine until the next comb reset.
7. An ``UNTRAINED`` entry sets ``lane_restart`` and ``window_cancel`` and
   removes the same lanes from every window that the engine has taken: the
   held window, ``front_mask`` and ``pending_mask``, in the cycle it is
   taken. A flip inside the open window is thus left out of that window, and
   a flip after a window's end is left out of it wherever it waits.
8. The front stage starts a window only when its ``WINDOW_END`` has been
   taken from the status FIFO, even if the correlator's end of window came
   first. The ``UNTRAINED`` entries ahead of it decide the window's lanes,
   and the correlator crossing keeps no order with the status FIFO.

4.2 Timing assumptions
~~~~~~~~~~~~~~~~~~~~~~

The distributor pops one coefficient entry per dsp cycle and the engine pops
one status entry per comb cycle, so no entry waits in either FIFO across more
than one frame boundary. The status FIFO takes at most three entries per
frame boundary, and 8 entries never fill. The 2-bit window tag depends on
these assumptions, because a stale ``APPLY`` could otherwise meet a record
with the same tag four windows later. The RTL also compares the target
frame F, which removes that hazard.

Rule 5 does not depend on these assumptions. An engine that is held off the
status FIFO costs time only: the distributor keeps the entries that find
the FIFO full and sends them later in their order. Its store holds eight
entries (Comb Correlator and Update Engine RTL, section 7), and a hold that
needs more is a protocol error at the distributor (section 4.3).

4.3 Status backlog overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A status entry arises in the dsp cycle of its event and waits in the slot of
its kind from the next cycle. The events are listed below.

===================================  ================================================
Entry                                Event cycle
===================================  ================================================
``WINDOW_END``, ``OUTCOME`` of F     the boundary cycle (section 5.1)
``UNTRAINED``                        the cycle of ``xb_start`` with the flip
``OUTCOME`` of a late or unknown     the cycle in which the ``APPLY`` entry is taken
``APPLY``
``OUTCOME`` of a dropped apply       the cycle of ``realign``, or the cycle after it
                                     for an ``APPLY`` taken in the cycle of ``realign``
===================================  ================================================

In every cycle after the ``SYNC`` entries have been sent, the occupied slot of
highest priority (``OUTCOME``, ``UNTRAINED`` band 0, ``UNTRAINED`` band 1,
``WINDOW_END``) gives up its entry. The entry goes to the status FIFO if the
FIFO is not full and the backlog is empty, and to the backlog otherwise,
where an ``UNTRAINED`` entry may join the last ``UNTRAINED`` entry of its
band (rule 5 of section 4.1). The backlog overflows in a cycle in which an
entry goes to it while it holds eight entries, the entry joins none of
them and none leaves, because the FIFO is full.

The distributor's ``protocol_error`` is high from the cycle after the
overflow cycle and ``loop_fault`` from the cycle after that. Both stay high
until the next crossing reset. The overflowing entry is lost, and the
distributor takes no coefficient entry while ``protocol_error`` is high.
For an entry that is alone in the slots, the overflow cycle is the cycle
after its event, so ``protocol_error`` rises two cycles and ``loop_fault``
three cycles after the event (the boundary cycle for a ``WINDOW_END``).
Every entry of higher priority that leaves the slots first delays the
overflow by one cycle.

``loop_fault`` sets ``EVENT[9]`` (Javelina PFB Interface, section 3.1)
through the rising-edge detector of the top level. The event bit is set from
the cycle after ``loop_fault`` rises, which is four cycles after the event
of an entry alone in the slots, and ``host_irq`` rises one cycle later if
``IRQ_ENABLE`` is set. A register read samples ``EVENT`` two dsp cycles
after its bus strobe (``rb_rd``), so a read whose strobe comes in the cycle
after the overflow cycle or later returns the bit set.

5. Cancel and Discard Rules
---------------------------

The rules below refer to window ``w`` with start ``S = w * 2**P``, end
``E = (w + 1) * 2**P`` and target frame ``F = E + 2**(P-2)``. A band of the
window is not good, or is cancelled, when the condition holds at any frame
of the range given. Global conditions apply to both bands. The range
"before the resolve" is counted in dsp cycles (section 5.1).

=================================================  ==================  ============  =================
Condition                                          Range               Scope         Effect
=================================================  ==================  ============  =================
band frame bad (specification, section 3)          ``[S, E)``          band          band good = 0
comb not playing, ``TRAIN_ENABLE`` = 0             ``[S, E)``          global        band good = 0
crossing in reset                                  ``[S, E)``          global        band good = 0
band frame bad                                     ``[E, F)``          band          band cancelled
comb not playing, ``TRAIN_ENABLE`` = 0             ``[E, F)``          global        band cancelled
last strobe check failed                           before the resolve  global        band cancelled
global alignment repeated                          before the resolve  global        records dropped
lane bin changed or lane enabled                   ``[S, F)``          lane          lane cancelled
``APPLY`` taken after F started                    after F             apply         overrun
``APPLY`` tag or F matches no closed record        any                 apply         cancelled
crossing reset                                     before the resolve  global        records dropped
=================================================  ==================  ============  =================

The strobe check row takes the last strobe check decided before the resolve
of F, which is the check at the strobe of frame F itself when F lies on the
strobe grid, or the last one before it. The check at F is decided as sample
``32 F`` enters the filterbank, about 90 dsp cycles before the resolve, so it
counts. A strobe at F + 1 or F + 2 also reaches the distributor before the
resolve, but it lies off the grid and repeats the global alignment instead.

A band that was not good at the window end stays cancelled. A dropped
record sends no ``OUTCOME`` if no apply was taken. An apply taken into a
record that is dropped by a global alignment gets ``OUTCOME`` with both band
bits clear at once, and one dropped by a crossing reset gets none, because
the status FIFO is in reset. Every cancelled or overrun apply counts in
``APPLY_ERRORS`` and sets ``EVENT[7]`` (and ``EVENT[3]`` for an overrun).
A global alignment or a crossing reset after the resolve drops only the open
record and leaves the resolved apply in force (section 5.1).

5.1 Resolve
~~~~~~~~~~~

The distributor takes frame boundary ``m`` in one dsp cycle, the *boundary
cycle* of ``m``. It comes 16 cycles after ``xb_start`` of frame ``m - 1``
and 12 cycles before the crossbar reads slot 0 of ``m``. The boundary cycle
``r`` of F is the *resolve* of the apply for F. At the clock edge that ends
it the distributor flips the bank bits of the applied lanes, takes the
epoch and queues the ``OUTCOME``, and the untrained bits of those lanes
clear with slot 0 of F. The apply port carries the final masks from cycle
``r + 2``. An apply is resolved if its record still holds it at that edge,
and nothing that happens later withdraws it.

The outcome of a global alignment (``realign`` high in cycle ``t``) and of a
crossing reset around the resolve is given below.

======================================  =================================================================
Event                                   Outcome
======================================  =================================================================
``realign`` with ``t < r``, an apply    The closed record is dropped. Its ``OUTCOME`` has both band bits
taken                                   clear, arises in cycle ``t`` and counts in ``APPLY_ERRORS`` and
                                        ``EVENT[7]``. ``apply_valid`` is low from cycle ``t + 2``, before
                                        the crossbar reads F, so no lane flips.
``realign`` in the cycle in which an    As above, except that the ``OUTCOME`` arises in cycle ``t + 1``.
``APPLY`` is taken                      The ``APPLY`` counts as taken before the realignment.
``realign`` with ``t >= r``             The apply completes at F with the ``OUTCOME`` of the resolve.
                                        The port and masks stay up until the release below, and every
                                        lane of the final masks flips at F in the crossbar, the
                                        resampler and the equalizer, in every slot of F. Only the open
                                        record is dropped.
crossing reset asserted before the      The records are dropped with no ``OUTCOME``, and the bank bits
clock edge that ends cycle ``r``        and the epoch stay as they were.
crossing reset asserted after that      The apply completes at F as for ``t >= r``. An ``OUTCOME`` not
edge, until the release                 yet written into the status FIFO is lost with it, and ``SYNC``
                                        reports the flipped bank bits and the new epoch.
======================================  =================================================================

A realignment in the resolve cycle itself therefore counts as after the
resolve. The dsp side of the crossing reset is asserted asynchronously, so
its position is stated against the clock edge. The distributor drops an
apply port that holds no resolved apply when the synchronized copy of the
crossing reset rises, two to three cycles after the assertion.

The apply port is released after frame F has left both equalizers.
``apply_valid`` is low from the third cycle after the first cycle in which
``eq0`` and ``eq1`` both carry a valid sample of a frame other than F, each
having carried F in a cycle after the resolve. Only equality with F is
tested, so the release does not depend on the order of frame numbers. In
the chip the release comes 83 cycles after the resolve, when frame F + 1
reaches the equalizer outputs.

At a global alignment the frames already in the lane path keep their
numbers and pass every stage. Frame 0 of the new count enters the filterbank
in the cycle of ``realign``, the crossbar reads it 102 cycles later and the
equalizers put it out 138 cycles later, behind frame F + 1 of the old count.
After a realignment with ``t >= r`` the port is therefore released before
any frame of the new count reaches the crossbar, and a held apply can never
flip a lane a second time when the new count passes F.

In timeline frames, the global alignment of a strobe at timeline frame
``s`` (specification, section 2.1) raises ``realign`` in the cycle ``c_s``
in which sample ``32 s`` would enter the filterbank. The first bin of frame
``m`` leaves the filterbank at ``c_m + 68`` (Filterbank, section 3), the
crossbar reads slot 0 at ``c_m + 102`` (Lane Path, section 6), and the
boundary cycle of ``m`` is ``c_m + 90``. A realignment at timeline frame
``F + k`` therefore reaches the distributor ``32 k - 90`` cycles after the
resolve of F. For a strobe on the frame grid, ``k <= 2`` lands before the
resolve (26 cycles before it for ``k = 2``) and drops the apply, and
``k = 3``, 4 and 5 land 6, 38 and 70 cycles after it, so the apply
completes. The figures hold at 24 and 26 lanes, because every
lane-multiplexed unit runs 32 slots. In a simulation of the ``realign``
case the boundary cycle of frame 6 came 6 cycles before the realignment at
frame 9, and frame 0 of the new count left the crossbar 106 cycles after
it.

6. Engine Pipeline
------------------

The front stage handles one lane per step in the pipeline below.

=======  ==================================================================
Stage    Action
=======  ==================================================================
``RD``   read ``lane_bank`` and ``lane_restart``, issue the loop-state RAM
         read of the committed bank
``EX``   compute the new loop state and coefficients (fixed latency)
``WB``   write the new loop state into the other bank, push the five
         ``WRITE`` entries, one per cycle
=======  ==================================================================

The stalls are listed below. There is no bypass, and a table read in the
cycle of a table write returns the old value.

1. ``WB`` stalls while the coefficient FIFO is full, and the stages behind
   it stall with it.
2. ``RD`` of a lane stalls while that lane is set in the back stage's
   ``pending_mask``.
3. The back stage pushes ``MASK`` and ``APPLY`` only after ``WB`` of the
   last lane, and only when no ``OUTCOME`` is outstanding.

The front stage can therefore start window ``w + 1`` while window ``w``
waits for its outcome. That happens only after an overrun, because the
``OUTCOME`` of an apply taken in time is sent at F, before the next
``WINDOW_END``. The outcome of an overrun is always a cancel, so stall 2
never changes a result under the timing of section 4.2 (the pipeline model
passes with it removed, ``PLANT = 3``). It is kept so that the pipeline does
not depend on that timing.

A ``WINDOW_END`` that arrives while the front stage is busy is held. If a
second one arrives while one is held, both the held window and the window in
the front stage are abandoned (counted as discarded, no apply), and the new
one is held, because the frame F of both has passed.

A ``lane_restart`` read as clear in ``RD`` can be set by ``UNTRAINED`` later
in the same window. Only a bin flip after the ``WINDOW_END`` can cause that,
which is in ``[S, F)``, so the distributor cancels the lane and rule 7 of
section 4.1 keeps it out of the commit.

7. Resets
---------

Both sides of the coefficient FIFO and the status FIFO are reset together by
a comb reset or a dsp reset. The crossing reset is a handshake: each side
stays in reset until it has seen the other side in reset, and both leave it
only after both domain resets are released. The first status entries after
the crossing reset are the lane state, in the order ``SYNC`` bank band 0,
bank band 1, untrained band 0, untrained band 1, ``SYNC_DONE``, all taken
from one dsp cycle.

The effect of each reset alone is given below.

=================  ============================================  =============================================
Item               comb reset alone                              dsp reset alone
=================  ============================================  =============================================
engine control     to ``RESET``, window in progress abandoned    to ``RESET`` by the crossing reset
engine tables      reloaded from ``SYNC``, ``window_cancel``      reloaded from ``SYNC`` (all untrained)
                   cleared
loop-state RAM     kept                                          kept, not used until retrained
correlator         window in progress lost                       window in progress lost
both FIFOs         emptied                                       emptied
distributor        closed and open records dropped, staged       cleared
                   masks and shadow-written flags cleared
lane bank bits     kept                                          0
untrained bits     kept                                          1 for every lane
``EPOCH``          kept                                          0
tap RAM contents   kept                                          kept, not used while untrained
windows            good = 0 for any window overlapping the       none good until the global alignment
                   crossing reset
=================  ============================================  =============================================

An apply resolved before the crossing reset is asserted is carried out, and
one that is not is dropped (section 5.1). The engine learns which from
``SYNC``, and because rule 1 of section 4.1 wrote the shadow loop state
before ``APPLY``, the bank it adopts holds the loop state that matches the
active coefficients in either case.

8. Collisions
-------------

The outcome of every pair of requests that can meet on one lane or resource
is given below.

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
host write to coefficients                     not possible, there is no such register
bin flip at frame ``m`` in ``[S, F)``          lane cancelled alone, ``UNTRAINED`` before the ``OUTCOME``
bin flip at frame F                            apply lands for the lane, then the lane is untrained,
                                               ``OUTCOME`` before ``UNTRAINED``
bin flip while the window is open              lane cancelled alone, the engine restarts it from the
                                               default at the next window that starts after the flip
``BIN_FLIP`` write and lane read of            ``LANE_STATE`` shows the state at the read, order free
``LANE_STATE``
``REQ_SHIFT`` write and apply                  independent, the shift is not banked
comb stop or ``TRAIN_ENABLE`` cleared          window not good in ``[S, E)``, apply cancelled in ``[E, F)``
comb reset during ``WRITE`` entries            entries lost, no apply, shadow contents left partial and
                                               never flipped (rule 2 of section 4.1)
comb reset between ``APPLY`` and F             apply dropped unless asserted after the resolve of F (section
                                               5.1), engine follows ``SYNC``
comb reset after F, ``OUTCOME`` in flight      ``OUTCOME`` lost, the flip is reported by ``SYNC``
dsp reset during a window                      apply dropped, every lane untrained, engine follows ``SYNC``
global alignment with an apply taken, before   ``OUTCOME`` with both band bits clear, no lane flips
the resolve of F
global alignment in or after the resolve       apply completes at F in every stage and slot, ``OUTCOME``
cycle of F                                     as resolved (section 5.1)
global alignment and ``APPLY`` in one cycle    ``APPLY`` taken, then dropped with ``OUTCOME`` with both
                                               band bits clear
``APPLY`` and frame F in the same cycle        the apply is late, overrun
``UNTRAINED`` and ``OUTCOME`` in one cycle     cannot happen, one status entry per cycle in the order of
                                               rule 5 of section 4.1
status FIFO full, ``UNTRAINED`` of a flip      ``UNTRAINED`` waits at the distributor and is sent before
before F waiting at frame F                    the ``OUTCOME`` of F, so the engine leaves the lane out of
                                               the commit
status FIFO full, ``WINDOW_END`` waiting at    ``WINDOW_END`` is sent first, so the flip is left out of the
a later flip                                   next window as well (rule 7 of section 4.1)
``OUTCOME`` of a late or unknown ``APPLY``     order free, the ``OUTCOME`` has no band applied, so it
and ``UNTRAINED`` after one frame start        commits no lane
``UNTRAINED`` during ``RD`` of the same lane   ``RD`` returns the old value, the lane is cancelled
=============================================  ==============================================================

9. Model Checking
-----------------

The protocol is checked with two Murphi models in ``formal/murphi``, run by
``formal/murphi/run.sh`` (rumur, then ``cc -O2 -mcx16``). Each run has a
limit of five minutes. The script fails on any violation, deadlock, compile
error, time-out or missing ``No error found`` line. With ``--plant`` it
builds each model with one known fault and fails unless the fault is caught
by the expected check. Runs may be named on the command line, and a name
that is not in the list fails. The checker takes ``MURPHI_THREADS`` threads,
or ``JOBS`` if only that is set, and one per core otherwise.

The models are listed below.

=======================  =====================================================
Model                    Content
=======================  =====================================================
``update_messages.m``    both sides at message level, with comb reset, dsp
                         reset, bin flips, bad frames, global alignment and
                         late applies as free events, and with ``SPLIT = 1``
                         the lane stages taking frame F after the resolve
``engine_pipeline.m``    the engine front and back stages cycle by cycle,
                         with every table, stall 1 to 3 and the hold
                         register, against an abstract distributor
=======================  =====================================================

The models use one band of two lanes, a coefficient FIFO of two entries, a
status FIFO of three entries (one in the stalled run), and epochs and
window tags modulo 4. The
subset of a window is set by its tag (both lanes, lane 0, lane 1, both
lanes), so successive windows have different subsets. The loop state is an
abstract value modulo 2 that each window advances by one, so a stale or
uncommitted state always differs from the committed one. The message model
writes two coefficient words per lane, so a reset can leave a shadow
partly written, and the pipeline model writes one.

With ``SPLIT = 1`` the message model takes frame F in the two parts of
section 5.1. The resolve flips the distributor's bank bits, takes the
epoch, queues the ``OUTCOME`` and raises the apply port with the final
mask. Two lane stages, the crossbar and then the equalizer, take the two
slots of F in order, and the equalizer takes a slot only after the crossbar
has taken it. A stage flips the bank of a slot if the port is up and names
the lane, and the port is released when the equalizer has taken the last
slot. A global alignment, a crossing reset, a dsp reset and every engine and
FIFO step can fall between any two of these steps, and a bin flip can fall
once the crossbar has taken F. Each stage reads the port at its own slot,
as the loop testbench predicts the lane banks. The RTL resampler and
equalizer follow the apply tag that the crossbar gives each slot instead,
which is one of the orders that the model takes. The next window may end
only after the equalizer has taken F, which stands for the
``3 * 2**(P-2)`` frames from F to the next window end against the 83 cycles
from the resolve to the release. With ``SPLIT = 0`` both stages flip in the
resolve, and every former run keeps its state count.

The models check the following properties.

* Ownership: once the status FIFO is drained, the engine's copy of each
  lane's bank and untrained bits and the last applied epoch equal the
  distributor's.
* Lane banks: once the equalizer has taken F, each stage holds every lane in
  the distributor's bank, and so does the engine's copy once the status FIFO
  is drained. A resolved apply thus flips every lane of its mask in both
  stages and both slots, whatever falls between the resolve and the take.
* Data: every lane that stays in a window reads the loop state that matches
  its active coefficients (the default if untrained), and at every flip the
  shadow coefficients equal the loop state in the engine's shadow bank, so a
  cancelled apply never commits.
* Order: every status entry is expected by the state that takes it, every
  ``OUTCOME`` matches the outstanding apply by tag and epoch, no ``WRITE``
  reaches a lane with an apply taken, and no apply names a lane without a
  complete shadow. No ``WRITE`` reaches a lane between the resolve and the
  take of F by both stages, because a stage writes into the bank that it is
  about to flip into. With the window end allowed during the take, the model
  reaches such a ``WRITE`` (a run outside the script).
* Progress: no state is stuck, and in the runs marked live, the idle state
  with empty FIFOs can be reached from every state.

In the stalled run (``STALL = 1``) an entry that finds the status FIFO full,
or an older entry still waiting, waits at the distributor, and a separate
event writes it once the FIFO has room. The distributor keeps the waiting
entries in order, with the merging of rule 5 of section 4.1, in a store of
three entries. The status FIFO has one entry there, so that it is full
whenever the engine holds an entry back, and the engine takes entries at
times of its own choosing. With ``PLANT = 8`` the store is the former
writer, one entry per kind sent by the priority ``OUTCOME``, ``UNTRAINED``,
``WINDOW_END``, and the model must report an ownership violation. The
property checks take the waiting entries as in flight, in the order in
which the writer will send them. Entries still wait across one frame
boundary at most, as in section 4.2, and a window may end only while no
window that the engine has yet to apply carries the same tag, which stands
for the compare of F that the RTL makes.

Each fault event costs a factor of about 30 in states, so every run has a
budget of bin flips, resets (comb or dsp) and global alignments. Bad frames,
window ends, frames F and late applies are unbounded. The runs are listed
below with their times on 16 threads at earlier commits and on 4 threads at
commit ``5a0ddf5``.

====================  =====  =====  ======  ======  ========  ===========  ==========  =========
Run                   Split  Flips  Resets  Aligns  Liveness  States       16 threads  4 threads
====================  =====  =====  ======  ======  ========  ===========  ==========  =========
messages_align        0      0      0       1       yes       4,944,648    39 s        44 s
messages_reset        0      0      1       0       yes       7,914,968    62 s        68 s
messages_flip         0      1      0       0       no        28,009,093   26 s        99 s
messages_mixed        0      1      1       0       no        111,622,553  145 s       443 s
messages_stall        0      1      0       0       no        37,951,456   154 s       139 s
messages_lanes_align  1      0      0       1       yes       4,953,488    not run     46 s
messages_lanes_reset  1      0      1       0       yes       7,936,188    not run     73 s
messages_lanes_mixed  1      0      1       1       no        20,372,664   not run     77 s
messages_lanes_flip   1      1      0       0       no        28,068,123   not run     98 s
pipeline_flip         n/a    1      n/a     n/a     yes       5,837,273    47 s        41 s
pipeline_flip2        n/a    2      n/a     n/a     no        38,064,637   141 s       77 s
====================  =====  =====  ======  ======  ========  ===========  ==========  =========

Run times vary by about a factor of two with the load of the machine and by
more with the number of threads. At commit ``83f7003`` the seven former runs
took 31, 45, 22, 97, 31, 35 and 28 s on 16 threads in the order of the
table, with the same state counts, the first four at a machine load near 2
and the others beside a CI run and a release run. The ``messages_stall``
figure on 16 threads comes from ``make model`` on commit ``c682043`` at a
load average of about 50 on 15 cores. The 4-thread figures come from one run
of ``formal/murphi/run.sh`` and of its ``--plant`` form with ``JOBS=4``, at
a load average of 6 to 30 on 15 cores. There ``messages_mixed`` ran past the
limit, and run alone with the limit raised to 900 s it took 443 s at a load
of 12 to 17, so on 4 threads it does not meet the five-minute rule. The
planted faults took 154 s together, each on one thread. The liveness check
of rumur is too slow above about 10 million states, so the larger runs check
safety and stuck states only.

The models leave out the second band, the frame arithmetic (F is
represented by the tag), the ``MASK`` entries (the masks travel with
``APPLY``), the reserved entry kinds, and the serialization of ``SYNC`` (one
entry carries every lane). The stalled run has no reset and no global
alignment, holds at most three waiting entries against the eight of the
RTL, lets no entry wait across two frame boundaries, and has no overflow of
the store, which the RTL reports as a protocol error. The loop unit tests
``status_backlog_full`` and ``status_backlog_overflow`` fill the RTL's store
across two frame boundaries and overflow it (Comb Correlator and Update
Engine RTL, section 12). A stall without the limit of one boundary ran past
five minutes in two trials (status FIFO of three and of two entries, store
of three and of two), so it is not run, and a stall with a reset was not
tried. The pipeline model has no reset and no global alignment, and it
takes the distributor's events between comb cycles.

The runs with the lane stages leave out the resampler, which takes F
between the two stages in the same way, and with one band they leave out
the release condition over both equalizers. Without frame numbers they do
not check the release by equality with F, nor that a new count after a
realignment reaches the crossbar only after the release, which section 5.1
derives from the cycle counts of the lane path. The cycle positions of
section 5.1 are not modelled either. A realignment or a crossing reset is
either before the resolve or after it, so the outcome of each order is
checked, but not which order the RTL gives two events of one cycle (the
resolve cycle, an ``APPLY`` taken in the cycle of ``realign``). The lane
stages are not in the stalled run, and no run has bin flips together with
resets or alignments at ``SPLIT = 1``.

The planted faults below must each be reported. A planted fault can break
more than one check, and with several threads the first one found depends
on their timing, so the planted faults run on one thread.

======================  ====================================================  ==========================
Plant                   Fault                                                 Reported as
======================  ====================================================  ==========================
plant_no_sync           engine keeps its tables over a crossing reset and     ownership
                        no ``SYNC`` is sent
plant_keep_apply        distributor keeps an apply taken before a crossing    flip without complete
                        reset                                                 shadow
plant_untrained_ord     ``UNTRAINED`` sent before ``OUTCOME`` at frame F      ownership
plant_keep_pending      ``UNTRAINED`` leaves ``pending_mask`` unchanged       ownership
plant_no_lane_cancel    distributor does not cancel a lane whose bin changed  ownership
plant_open_window       ``window_cancel`` not applied at ``WINDOW_END``       ownership
plant_held_window       ``UNTRAINED`` leaves the held window unchanged        ownership
plant_fixed_priority    stalled run with the former status writer, one        ownership
                        entry per kind sent by fixed priority
plant_realign_drop      a global alignment after the resolve drops the apply  lane banks
                        port before the lanes have taken F (release 2.1)
plant_reset_drop        a crossing reset after the resolve, before the        lane banks
                        distributor holds the final masks, drops the apply
                        port (release 2.1)
plant_align_no_outcome  a global alignment drops a taken apply with no        returns to idle
                        ``OUTCOME``, as release 2.1 did for an ``APPLY``      (liveness)
                        taken in the cycle of ``realign``
plant_early_apply       ``APPLY`` pushed while the last lane is in ``EX``     apply without complete
                                                                              shadow
plant_pipe_pending      pipeline ignores ``UNTRAINED`` for ``pending_mask``   ownership
======================  ====================================================  ==========================

The counterexamples of the three new faults are short. In
``plant_realign_drop`` an apply of lane 0 is resolved, the crossbar takes
both slots of F, a global alignment drops the port, and the equalizer takes
F on the old bank, while the distributor and the engine, which took the
``OUTCOME``, hold the new one. A run of the same fault with a witness
invariant, outside the script, showed that the model also reaches slot 0
flipped in both stages and slot 1 in neither, with both lanes in the apply
and the alignment between the two slots. That is what the RTL gives,
because its later stages follow the crossbar. In ``plant_reset_drop`` the comb reset
comes after the resolve and before the distributor holds the masks, neither
stage flips, the ``OUTCOME`` is lost with the status FIFO, and ``SYNC``
gives the engine the flipped bank. In ``plant_align_no_outcome`` the back
stage waits for an ``OUTCOME`` that never comes, so the engine applies no
later window. Only the liveness runs can report that fault.

10. Counterexamples and Tests
-----------------------------

The message model found the two faults below in the first form of this
protocol. Both are fixed by rule 7 of section 4.1 and step 2 of section 4.

=====================================  =============================================  ======================================
Case                                   What went wrong                                Rule that fixes it
=====================================  =============================================  ======================================
bin flip of a lane in ``[S, E)``,      the engine restarted the lane from the         the engine leaves out of a window
lane in the next subset                default and put it in the apply, the           every lane whose ``UNTRAINED`` came
                                       distributor cancelled it, and the band's       after the previous ``WINDOW_END``
                                       ``OUTCOME`` made the engine commit it, so
                                       its bank copy differed from the lane's
bin flip in ``[E, F)`` while the       ``UNTRAINED`` cleared only the front and       ``UNTRAINED`` also removes the lane
``WINDOW_END`` was held after an       back masks, so the held window later ran       from the held window
overrun                                with the lane and committed it
=====================================  =============================================  ======================================

The testbench runs the directed cases below. Each compares the lane state
(``LANE_STATE``), ``EPOCH``, ``APPLY_ERRORS`` and the link samples with the
model.

* ``test_flip_in_open_window``: flip the bin of a lane of the next subset in
  the middle of a window. The lane stays untrained and out of the apply, the
  other lanes apply, and the lane trains from the default in its next
  window.
* ``test_flip_while_window_held``: slow the engine until one apply overruns
  and the next ``WINDOW_END`` is held, then flip a lane of the held window
  before its F. The lane is never flipped, and the engine's loop state for
  it restarts from the default.
* ``test_flip_at_target_frame``: flip a lane's bin at exactly frame F. The
  apply lands for the lane, which is untrained from F on.
* ``test_comb_reset_after_target_frame``: assert a comb reset in the cycles
  after frame F, before the engine takes ``OUTCOME``. After ``SYNC`` the
  next window continues from the loop state of the landed apply.
* ``test_comb_reset_before_target_frame``: assert a comb reset between the
  ``APPLY`` and F. Nothing flips, ``EPOCH`` is unchanged, and the next apply
  uses the same epoch.
* ``test_comb_reset_mid_write``: assert a comb reset in the middle of a
  lane's ``WRITE`` entries. No lane flips until a later window writes it in
  full.
* ``test_dsp_reset_mid_window``: reset the dsp domain with an apply taken.
  Every lane is untrained, ``EPOCH`` is 0, and training restarts from the
  defaults after the global alignment.
* ``test_realign_with_apply_taken``: fail a frame-counter check at a strobe
  between the apply and F. The ``OUTCOME`` has both band bits clear and no
  lane flips.
* ``test_late_apply``: hold the engine until F has passed. The apply is
  cancelled as an overrun, and the next window applies normally.
