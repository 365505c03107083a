.. ===========================================================================
.. clocks_resets.rst   clock and reset plan of javelina_top
.. ===========================================================================

==========================================
Javelina PFB Clock and Reset Plan
==========================================

1. Clocks
=========

The design has seven clock domains. The dsp, sram and link clocks come from
PLL R and the comb clock from PLL C, both on ``ref_10m``. The board holds
``ref_10m`` over on its local oscillator while the station reference is
absent (an assumed board figure), so neither PLL loses lock on a reference
loss. The ADC clocks come from the converters, which are clocked by a
synthesizer locked to the same reference, so every ADC clock has the dsp
frequency on average and an arbitrary, fixed phase.

The clocks are listed below with the net names used in the constraints.

===========  ==================  =========  ==============================================
Domain       Net                 Frequency  Source
===========  ==================  =========  ==============================================
adc0         ``adc0_clk_p``      100 MHz    ADC0 clock pair on PCLKT7_1, used directly
adc1         ``adc1_clk_p``      100 MHz    ADC1 clock pair on PCLKT2_1, used directly
dsp          ``clk_dsp``         100 MHz    PLL R CLKOP
sram         ``clk_sram``        100 MHz    PLL R CLKOS2, 2.5 ns after CLKOP
link edge    ``clk_link_edge``   200 MHz    PLL R CLKOS through ECLKSYNCB in ``link_tx``
link         ``u_link_tx.sclk``  100 MHz    CLKDIVF of the edge clock in ``link_tx``
comb         ``clk_comb``        90 MHz     PLL C CLKOP, 80 MHz in the grade-7 image
host         ``qspi_sck``        50 MHz     QSPI clock on PCLKT0_0, only in transactions
===========  ==================  =========  ==============================================

Every clock has a ``FREQUENCY`` constraint in ``flow/javelina.lpf``.

1.1 PLL settings
----------------

Both PLLs take the 10 MHz reference with ``CLKI_DIV = 1`` and feed back
from CLKOP. A phase is set with ``CPHASE`` in VCO cycles, where
``CPHASE = DIV - 1`` is zero phase.

=======  ======  =========  =========  ====  ==========  =======
PLL      Output  VCO (MHz)  CLKFB_DIV  DIV   CPHASE      Clock
=======  ======  =========  =========  ====  ==========  =======
PLL R    CLKOP   800        10         8     7 (0 ns)    dsp
PLL R    CLKOS   800        10         4     3 (0 ns)    link edge
PLL R    CLKOS2  800        10         8     9 (2.5 ns)  sram
PLL C    CLKOP   720        9          8     7 (0 ns)    comb, 90 MHz
PLL C    CLKOP   720        8          9     8 (0 ns)    comb, 80 MHz
=======  ======  =========  =========  ====  ==========  =======

PLL R is placed in the upper-left corner, next to its dedicated input and
the link bank. The parameter ``COMB_MHZ`` of ``javelina_top`` (90 or 80)
selects the PLL C row, and the grade-7 image is built with 80 (section 6).
The lowest comb clock from the 720 MHz VCO with a whole divider is 80 MHz
(divide by 9), which is the floor for any later change.

1.2 SRAM and DAC clock phase
----------------------------

``sram_clk`` is forwarded from ``clk_dsp`` through an ``ODDRX1F``, while
every SRAM address, control and data register runs on ``clk_sram``, which is
2.5 ns later, so read data are captured one ``clk_sram`` edge after the SRAM
edge that launched them. The DAC data and clock leave ``ODDRX1F`` registers
on ``clk_sram``, and the DAC clock passes a ``DELAYG`` of 100 steps that
centres its edges in the data bits.

The budgets of both interfaces are in sections 5 and 6 of the timing budgets document.

1.3 Link clock divider
----------------------

``CLKDIVF`` divides the 200 MHz edge clock by two, and after a reset its
output can start in either of two phases, 5 ns apart, relative to
``clk_dsp``. The word register between the framer and the gearing is timed
for the phase in which the link clock edge follows the dsp edge by 5 ns.
After every reset of the link domain ``link_tx`` checks the phase of the
divided clock against ``clk_dsp``. In the wrong phase it resets the divider
and checks again, and it sends no frame until the phase is right. The
``link phase good`` bit of ``STATUS`` shows the result. Because the phase is
always the same, the pin-to-link delay is identical after every power cycle.

2. Clock Crossings
==================

Every signal that crosses between domains is listed below with its
synchronizer. The bound is the largest routed delay allowed from the source
register to the first synchronizer register, and the flow checks it from the
routed timing report. It is one period of the destination clock unless
stated otherwise.

=====================================  ===========  =================================  ==========
Signal                                 Direction    Synchronizer                       Bound
=====================================  ===========  =================================  ==========
ADCn FIFO write pointer                adcn to dsp  Gray, 2 flops on each ``clk_dsp``  10.0 ns
                                                    edge (``cdc_fifo``)
ADCn FIFO read pointer                 dsp to adcn  Gray, 2 flops (``cdc_fifo``)       10.0 ns
ADCn FIFO memory to read data          adcn to dsp  covered by the write pointer       10.0 ns
ADCn FIFO overflow                     adcn to dsp  toggle, 2 flops (``cdc_pulse``)    10.0 ns
ADCn clock divided by 8                adcn to dsp  2 flops (``cdc_sync``)             10.0 ns
``ref_los``, ``pps``, ``fe_spi_miso``  pin to dsp   2 flops                            none
``qspi_cs_n``                          pin to dsp   2 flops                            none
PLL C ``LOCK`` for ``STATUS``          PLL to dsp   2 flops (``cdc_sync``)             none
Reset requests                         dsp to each  toggle, 2 flops (``cdc_pulse``)    one period
Domain resets to dsp                   each to dsp  ``reset_sync``                     10.0 ns
dsp reset and ADC loss to adcn         dsp to adcn  ``reset_sync``                     10.0 ns
Input delay steps                      dsp to pins  none, ``DELAYF`` controls          none
Strobe ``PHASE`` of ADCn               dsp to adcn  2 flops (``cdc_sync``), static     10.0 ns
Host request toggle                    host to dsp  toggle, 3 flops (``host_bridge``)  10.0 ns
Host request address and data          host to dsp  held stable under the toggle       10.0 ns
Host answer toggle and data            dsp to host  toggle, held data                  20.0 ns
Host request and answer                host, comb   as for dsp (``comb_regs``)         11.1 ns
Host request and answer                host, sram   as for dsp (``host_bridge``)       10.0 ns
Host reset                             dsp to host  released with CS_N high            none
Framer word to link                    dsp to link  timed, fixed phase (section 1.3)   timed
Divider stop, reset and retry parity   dsp to edge  2 flops (``cdc_sync``)             5.0 ns
dsp and link toggles of the phase      dsp, link    2 flops (``cdc_sync``)             5.0 ns
detector                               to edge
Divider phase result                   edge to dsp  2 flops (``cdc_sync``)             10.0 ns
Link reset level                       link to dsp  2 flops (``cdc_sync``)             10.0 ns
Correlator samples                     dsp to comb  Gray FIFO, 32 deep (``cdc_fifo``)  11.1 ns
Status entries                         dsp to comb  Gray FIFO, 8 deep (``cdc_fifo``)   11.1 ns
Coefficient writes and applies         comb to dsp  Gray FIFO, 16 deep (``cdc_fifo``)  10.0 ns
Engine protocol error                  comb to dsp  2 flops (``cdc_sync``)             10.0 ns
Comb reset seen by the distributor     dsp          2 flops (``cdc_sync``)             10.0 ns
Comb hold to the comb reset            dsp to comb  ``reset_sync`` (section 3.3)       11.1 ns
Comb register write-open level         dsp to comb  2 flops (``cdc_sync``)             11.1 ns
Comb play-out start, run and ``P``     dsp to sram  falling-edge launch, 2 flops       7.0 ns
Comb playing and comb active           sram to dsp  state register bits, 2 flops       10.0 ns
                                                    (``cdc_sync``)
Capture words                          dsp to sram  Gray FIFO, 16 deep (``cdc_fifo``)  10.0 ns
Snapshot words                         dsp to sram  Gray FIFO, 64 deep (``cdc_fifo``)  10.0 ns
Capture and snapshot FIFO overflow     dsp to sram  toggle, 2 flops (``cdc_pulse``)    10.0 ns
Capture enable and selects             sram to dsp  2 flops, static while used         10.0 ns
Snapshot run, band and length          sram to dsp  2 flops, static while run          10.0 ns
Snapshot first frame                   dsp to sram  2 flops, static after first word   10.0 ns
=====================================  ===========  =================================  ==========

The ADC FIFO data are read one cycle after the written word is visible
through the two pointer flops, so a memory-to-read path shorter than one dsp
period is safe, and the same holds for every other ``cdc_fifo``. The pins
listed without a bound are asynchronous at the board, and so is the PLL C
``LOCK`` output, which nextpnr does not time (section 2.1). The edge clock runs
at 200 MHz, so the link phase detector's inputs are bounded by its 5 ns
period. The comb play-out start is launched on the falling ``clk_dsp`` edge
and has the 7.5 ns from that edge to the next ``clk_sram`` edge, less
margin.

The flow compares each bound with nextpnr's routed data-path delay plus
0.15 ns of clock skew, the same assumed figure as the hold check and the
setup rule (Javelina PFB Interface Timing Budgets, section 1.3). Every
crossing starts and ends on a global clock network, so the skew that can
add to a path is the spread of one network's insertion delay between two of
its registers. Clock phase between two unrelated clocks plays no part,
because each crossing is synchronized.

2.1 Paths without a timing check
--------------------------------

No multicycle or false path is declared, and nextpnr-ecp5 ignores
``BLOCK`` commands, so every register-to-register path within a clock is
timed at one period and every path between clocks is reported and checked
against the table above. The paths below are not timed by nextpnr, and each
is covered as stated.

=========================================  ============================================
Path                                       Covered by
=========================================  ============================================
PLL lock to the reset registers            asynchronous assert only; release is timed
                                           from the first ``reset_sync`` register
PLL C lock to its ``STATUS`` synchronizer  2 flops on ``clk_dsp``, a level that changes only
                                           at a loss and at the relock
Input pins to their first register         timing budget of the interface (Interface
(ADC, strobes, QSPI, front-end SPI,        Timing Budgets) and the 2-flop synchronizers
``ref_los``, ``pps``)                      of the asynchronous pins
Output registers to pins (link, DAC,       timing budget of the interface, I/O registers
SRAM, QSPI, front-end SPI)                 in the I/O cells
Hold within one clock                      SDF check after routing (``hold_check.py``),
                                           0.15 ns assumed skew
=========================================  ============================================

The reset inputs of the I/O registers are timed within their clock like
those of any other register. The DAC output registers in bank 3 therefore
take a reset copy of their own (section 3.1), while the SRAM pad registers
share the copy of the subsystem, which lies by their banks.

2.2 Structural check
--------------------

``make cdc`` reads the design before technology mapping, at both comb
clocks, and ``tools/check_cdc.py`` checks every path from a register of one
clock to a register of another. The clock of a register is found by tracing
its clock pin back through inverters and ``ECLKSYNCB`` to a top-level input,
a PLL output or the ``CLKDIVF`` output. A register on the falling edge or on
an inverted copy of a clock belongs to that clock, so a path between the two
edges of one clock is timed by nextpnr and is not a crossing. A clock pin
that traces to any other logic stops the check with an error. I/O
registers, multipliers and memory ports count as registers of their clock,
and ``DELAYF`` and ``DELAYG`` pass their data input only.

Each path between clocks must meet the rules below.

====  ======================================================================
Rule  Requirement
====  ======================================================================
1     The first register of the receiving clock takes its D input straight
      from a register of the sending clock. Only an enable or a synchronous
      reset driven from the receiving clock may lie between them.
2     The output of that register feeds only the D input of one second
      register on the same clock edge.
3     A bus of two or more bits through such synchronizers is Gray-coded or
      static while it is used. Bits taken by one receiving register, or
      taken from one sending register into one clock, form one bus.
====  ======================================================================

The check cannot tell a Gray code from the netlist, so every bus of rule 3
is listed with its reason. A path that follows another scheme of section 2,
such as a FIFO memory read, data held under a synchronized toggle, the
asynchronous reset of a reset synchronizer or the timed framer path, passes
only through an entry of ``flow/cdc_exceptions.tsv`` that names the rule it
replaces and gives the reason. An entry that waives nothing fails the check.
Paths from input pins and from the PLL ``LOCK`` outputs start at no register
and are not checked, and neither are the control pins of ``DELAYF``,
``ECLKSYNCB`` and ``CLKDIVF``.

3. Resets
=========

Each domain has its own reset, asserted asynchronously and released
synchronously to its own clock by ``reset_sync``. Every domain is also held
in reset while the dsp domain is, so both sides of every crossing with dsp
are reset together. For each domain other than dsp, ``reset_ctrl`` also
gives a dsp-side copy of its reset (``rst_dsp_adc``, ``rst_dsp_sram``,
``rst_dsp_comb``), which holds the dsp end of its crossings and releases
three dsp cycles after the domain itself, or for the comb domain eight dsp
cycles after the hold of section 3.3. The link domain has no such copy,
because the framer runs on ``rst_dsp`` and ``link_tx`` resets both ends of
its own crossings. A write from the host through ``RESET_REQUEST`` holds an
ADC, sram or link domain in reset for 64 cycles of its own clock, and so
does a band fault (a failed strobe check, a FIFO underflow or overflow, a
misplaced marker) for its ADC domain. The comb domain is held for a count of
dsp cycles instead (section 3.3), so that its release is the same on both
comb clocks. The reset empties the band FIFO, so the marked
word of the next strobe reaches the FIFO head with the whole skew margin of
the release decision, as after power-up. The link domain counts these cycles on ``clk_dsp``, which has the
link frequency, and ``link_tx`` synchronizes the reset to its divided clock.

The sources and effects of each reset are listed below.

======  ==============================  ===================================  ========================================
Domain  Sources                         Cleared                              Seen by the other domains
======  ==============================  ===================================  ========================================
dsp     PLL R lock low (power-up)       timeline, alignment, signal path,    every other domain is reset with it
                                        registers, monitors
adcn    dsp reset, ADCn clock lost,     capture word and marker, both sides  band n not released and its samples bad,
        ``RESET_REQUEST`` bit n, band   of the band FIFO                     released again at the next strobe after
        n fault                                                              the reset; timeline unchanged
sram    dsp reset, bit 2                play-out, capture, snapshot, sram    comb not playing until the next comb-period
                                        registers, SRAM and DAC outputs      boundary after the reset, host access to
                                        idle, ``dac_clk_p`` held low,        ``0400h`` to ``04FFh`` ends with an error
                                        ``sram_clk`` running outside a dsp
                                        reset, dsp ends by ``rst_dsp_sram``
link    dsp reset, bit 3                ``link_tx`` and its divider phase    link output stops and restarts at word 0
                                        check                                of a frame; frame counter unchanged
comb    PLL C lock low, dsp reset,      comb registers, correlator, engine   no training window used and no apply
        bit 4 (section 3.3)             and the dsp ends of its crossings    (specification, section 4.7), host access
                                                                             to ``1000h`` to ``1FFFh`` ends with an
                                                                             error
host    dsp reset                       QSPI slave                           a transaction in progress is lost, one
                                                                             begun before the release is ignored
======  ==============================  ===================================  ========================================

No port accepts a transfer while the logic behind it is in reset. The ADC
FIFO is written only after the ADC domain has left reset, the band is read
only after it is released, and a host access to a domain in reset completes
with the error bit of the read status or bit 2 for a write.

The first cycle after a reset is the first edge of the domain clock at
which its reset is sampled low, and the outcomes at that boundary are
listed below.

===========  =================================================================
Domain       Access at the boundary
===========  =================================================================
adcn         the capture register takes its first word from the pins in the
             first cycle and writes it to the empty FIFO in the next
sram         a host request that the bridge first sees in the last reset
             cycle ends with the error status, and one first seen in the
             first cycle is served
comb         as for sram at the bridge, whose release is set by the dsp
             count of section 3.3
link         the frame whose word 0 is taken in the first cycle goes out
             whole, and a frame already begun is dropped until the next
             word 0
host         section 3.2
===========  =================================================================

3.1 Reset distribution
----------------------

Each unit takes its own copy of its domain reset from ``reset_ctrl``. A
copy is a register that loads what the last register of the domain reset
loads and is set by the same asynchronous input, so every copy equals the
domain reset in every cycle and the release order of the units is that of
one net. The copies are kept through synthesis, and the placer puts each
next to its unit. The lane path and the update loop take one copy for each
of their large blocks, and each timeline decoder (filterbanks, PPS timer,
framer, SRAM, frame flags) takes a timeline counter of its own from
``align_ctrl``, reset with it.

The table below gives the number of copies of each reset. Datapath
pipelines reset only their valid bits. The comb play-out and its DAC output
registers take an sram copy of their own, because the DAC pins in bank 3
are far from the rest of the subsystem along banks 0 and 1, and each other
block of the SRAM subsystem takes one too, because a single copy for them
reached its loads only after 12.5 ns of routing at grade 7. The crossbar
takes five lane-path copies, one for each of its blocks, and its event and
lane-bin registers have one of their own because they lie by the update
loop.

A unit whose registers spread over the die splits them between several
copies, so that no copy fans out across it. The framer takes four (port
registers, buffer writes and slot checks, release, read pipeline), the
host registers four (bus side, decode and reads, written registers, delay
steps by the input pins), the distributor's pending apply one of its own,
each filterbank two (polyphase branches and pre-twiddle, frame bookkeeping
and output registers) and each requantizer two (first two tag stages and
counters, later tag stages by the framer). The two filterbank timeline counters in ``align_ctrl`` take copies of
their own, because their reset enters the next-slot term that addresses the
prototype ROMs. The alignment controller reads the band resets
(``rst_dsp_adc``) and the ADC clock loss flags through copies made for it,
each loaded as its original is.

==================  ======  ==================================================
Reset               Copies  Units
==================  ======  ==================================================
dsp                 44      captures, alignment, monitor, filterbanks (two
                            each), lane paths (ten each), update loop,
                            distributor apply, PPS timer, framer (four), link
                            transmitter, host registers (four), SRAM, flags,
                            filterbank timeline counters (two)
comb                5       comb tap, correlator, engine, engine CORDICs,
                            comb registers
dsp side of ADC     2       alignment controller
sram                6       SRAM registers, comb play-out and DAC pads,
                            capture ring, snapshot, SRAM controller, SRAM
                            host bridge
dsp side of sram    2       SRAM subsystem, frame flags
dsp side of comb    3       comb tap, crossing FIFOs, distributor
==================  ======  ==================================================

3.2 Host reset
--------------

SCK runs only during a transaction, so the host reset cannot be released on
SCK. The dsp side of ``reset_ctrl`` lets the host domain go once
``qspi_cs_n`` has been seen high for four dsp cycles after the dsp reset.
CS_N may have fallen within that synchronizer delay, so the QSPI slave
itself leaves reset only through the asynchronous clear of ``host_blocked``,
which needs CS_N high and the dsp side released. The slave is therefore
released only while CS_N is high, at least the 10 ns of CS_N setup before
the next SCK edge, and never inside a transaction. A dsp reset asserts the
host reset at once and cuts a transaction in progress.

The outcome of a transaction that starts at the end of a dsp reset is
given below.

=====================================  =============================================
CS_N fall                              Transaction
=====================================  =============================================
after the dsp side release             served
before the dsp side release            ignored whole, and the next one is served
within the pulse width of the clear    served or ignored, settled before the first
                                       SCK edge
=====================================  =============================================

An ignored transaction issues no request, its write is dropped, and
``qspi_io`` is not driven, so a read returns no status byte. In the last
case a runt on the clear can leave ``host_blocked`` metastable, and it then
has the 10 ns before the first SCK edge to settle. Either value leaves the
transaction whole.

The release is asynchronous to SCK and is not timed by the flow. It rests
on CS_N being high at the release and on the CS_N setup, and the reset
testbench checks both at every release and every SCK edge.

3.3 Comb reset hold
-------------------

The comb domain is held by a counter in ``reset_ctrl`` that runs on
``clk_dsp``, so that the comb release, the dsp ends of the comb crossings
and the error window of the comb host bridge fall in the same dsp cycles on
the 90 MHz and the 80 MHz comb clock. Cycle ``t`` is the dsp cycle in which
``host_regs`` presents ``RESET_REQUEST`` bit 4 to ``reset_ctrl``. The hold
is listed below.

============================  =========================================================
Signal                        Level
============================  =========================================================
comb hold (dsp flop)          high in dsp cycles ``t + 1`` to ``t + 80``
comb domain reset             asserted asynchronously from the hold flop in cycle
                              ``t + 1``, released by ``reset_sync`` on ``clk_comb``
                              2 or 3 comb cycles after the hold falls
``rst_dsp_comb`` and copies   high in dsp cycles ``t + 1`` to ``t + 88``, low from
                              ``t + 89``
============================  =========================================================

A request in a later cycle ``t'`` while either signal is high restarts it,
and both then end at ``t' + 80`` and ``t' + 88``. In the testbench, whose
SCK edges fall on dsp edges, ``t`` is 34 dsp cycles after the CS_N fall of
the ``RESET_REQUEST`` write, on both comb clocks. Eighty dsp cycles hold
the comb domain for 72 comb cycles at 90 MHz and 64 at 80 MHz. The dsp ends
are released 8 dsp cycles after the hold, which is after the comb release
on both clocks (at most three comb cycles and one of phase, 50 ns at
80 MHz), so every crossing has its comb side running when its dsp side
starts. The loss of the PLL C lock starts the same hold (section 4.4), and
the dsp reset clears it, because the comb domain is reset with dsp anyway.
The lock synchronizer is reset with dsp as well and reads ``LOCK`` low in
the first two cycles after the dsp release, so after every dsp reset the
comb domain is held for 80 more dsp cycles from the first cycle in which it
reads ``LOCK`` high.

The comb host bridge runs on ``clk_comb`` with the comb domain reset, and a
request from the host crosses to it through three flops. A comb access
whose request leaves the host port more than 30 ns before the end of dsp
cycle ``t + 80`` ends with the error status, one that leaves it more than
30 ns after is served, and one in between may end either way on either
image. The bridge decides at the fourth comb edge after the request and the
reset leaves it at the third comb edge after the hold falls, so the window
is one comb period either side of the release, widened by the 11.1 ns
routing bound of each crossing to 23.6 ns at 80 MHz, within the 30 ns
given. Section 3.4 of the interface document gives the host's view.

4. Clock and Reference Loss
===========================

4.1 ADC clock
-------------

``clock_monitor`` divides each ADC clock by 8 in its own domain and counts
the divided clock in the dsp domain over a gate of 100,000 dsp cycles (1 ms),
which gives 12,500 counts. A clock is lost after 100 dsp cycles (1 us)
without a toggle of the divided clock. A loss flags the band in every frame,
freezes training and holds the ADC domain in reset. The gate restarts at the
first toggle after a loss, and the clock is qualified when a full gate counts
within two of 12,500. That window is 200 ppm less a count, so a clock within
160 ppm is always accepted and one beyond 240 ppm is always refused. After
qualification the ADC domain is released, and the band is released at the
next strobe.

A released band reads one word per cycle, so its FIFO level moves only
with the phase of the ADC clock against ``clk_dsp``. The write pointer is
synchronized on both edges of ``clk_dsp`` (two flops on each), and the sum
of the two levels places that phase in steps of 5 ns. ``align_ctrl`` keeps
the lowest and highest sum from three cycles after the release. A phase
wander within 2.5 ns either way of its mean spans at most two adjacent
steps, while every missing sample moves the sum by two steps, so a spread of
three steps is a clock gap. The check flags the band about 6 samples after
its clock stops, for a gap of any length and before the first missing
sample leaves the FIFO. A wander of more than 5 ns from end to end can flag
a band without a gap.

The clock gap check, a FIFO underflow, an overflow or a misplaced marker
flags the band in the same cycle and re-arms that band alone, as for a
failed strobe check.

4.2 Reference
-------------

``ref_los`` flags every channel and freezes training while every clock keeps
running. When it clears, the reference counts as lost for another 1 ms and
then until two consecutive strobe checks have passed. A failed check repeats
the global alignment at that strobe.

4.3 Realignment budget
----------------------

The strobe period is at most 2048 frames (0.655 ms). After a qualified
return, the design needs at most four strobe periods: the wait for the first
strobe, a global realignment there if its check fails, and the two passing
checks that follow, with one more period if a band misses its release at the
realignment strobe. The budget below is counted from the return of the board
reference to the end of realignment, against the limit of 10 ms.

=============================================  ==========
Step                                           Time
=============================================  ==========
Qualification (ADC clock gate or 1 ms hold)    1.000 ms
Four strobe periods of 2048 frames             2.621 ms
Design total                                   3.621 ms
Board relock of the ADC clock (assumed)        at most 6.379 ms
=============================================  ==========

The board must therefore relock its ADC clocks within 6.3 ms of the
reference returning.

4.4 PLL C lock
--------------

The comb domain is held in reset while the ``LOCK`` output of PLL C is low.
``reset_ctrl`` asserts the comb reset and the dsp ends of the comb
crossings asynchronously as ``LOCK`` falls. The two-flop synchronizer of
``STATUS`` bit 9 loads the hold counter of section 3.3 in every dsp cycle
in which it reads ``LOCK`` low. With ``u`` the first dsp cycle in which
it reads ``LOCK`` high, the last load comes in cycle ``u - 1``, which
counts as a request at ``t = u - 1``. The comb domain is then released 2 or
3 comb cycles after cycle ``u + 79`` and the dsp ends from cycle ``u + 88``,
at most 91 dsp cycles (0.91 us) after ``LOCK`` rises. No other domain is reset. ``STATUS`` bit 9 shows ``LOCK`` through a
two-flop synchronizer in the dsp domain, and ``EVENT`` bit 10 is set at each
loss (Javelina PFB Interface, section 3.6). Training across the loss is
given in section 4.7 of the specification.

The board keeps ``ref_10m`` running on its local oscillator, so PLL C is
not expected to lose lock in service. A loss is made in the testbenches by
the PLL model alone.

5. Strobe Capture
=================

Each strobe copy passes through ``DELAYF`` into ``IDDRX1F``, and its
``PHASE`` selects the rising-edge or the falling-edge output (Javelina PFB
Interface, section 3.5). Both outputs are presented on the same rising
edge, so the choice adds no crossing and no cycle. The ADC domains take
the phase through a two-flop synchronizer from the dsp register, a
quasi-static level written by the host only at board set-up. The dsp copy
is registered once more, and the strobe cycle ``t_s`` is the first cycle
in which that register is high. The
alignment controller then acts at cycle ``t_s + R - 1``, so that the words
it reads in that cycle enter the filterbank at ``t_s + R``.

The marked word becomes visible at the FIFO read side about four dsp cycles
after ``t_s`` (two ADC cycles of capture and marker, one write, two pointer
flops, less the two dsp cycles of strobe capture). ``R = 12`` leaves seven
cycles for skew between the strobe copies, the ADC clock phase and the input
delays. A band is released with about eight words in its FIFO, so it
tolerates a drift of seven samples in either direction before it faults.

A global alignment re-arms both bands at the strobe that caused it, and a
band whose marked word is at its FIFO head is released at that same strobe,
as at the first alignment. The comb-period position is ``tl_frame`` modulo
``2**P``, so clearing the frame counter also clears it.

6. Comb Clock of the Grade-7 Image
==================================

The grade-8 image runs the comb clock at 90 MHz and the grade-7 image at
80 MHz (PLL C divided by 9), which the requirements allow for the grade-7
image alone. The two images are the same RTL built with ``COMB_MHZ`` 90 and
80. This section gives the clocks that PLL C can make, the window-end
schedule at each of them (Comb Correlator and Update Engine, section 14),
and the changes that keep the outputs and the host's view of the two images
identical.

6.1 Candidates
--------------

PLL C feeds back from CLKOP, so its output is ``10 MHz * CLKFB_DIV /
CLKI_DIV``, with a PFD of at least 3.125 MHz and a VCO of 400 to 800 MHz
(the limits that ``ecppll`` applies). The candidates are listed below with
the window end of the chosen schedule (a pipelined CORDIC with two lanes in
flight) as a share of its budget, and the load of the correlator's rotation
processor.

==========  ========  =========  ===  ========  ========  ========  ========
Clock       CLKI_DIV  CLKFB_DIV  DIV  VCO       P = 12    P = 11    Rotation
==========  ========  =========  ===  ========  ========  ========  ========
90 MHz      1         9          8    720 MHz   46.5%     93.0%     66.0%
85.7 MHz    7         60         7    600 MHz   48.8%     97.6%     69.3%
85 MHz      2         17         8    680 MHz   49.2%     98.4%     69.9%
80 MHz      1         8          9    720 MHz   52.3%     104.5%    74.2%
==========  ========  =========  ===  ========  ========  ========  ========

No divider gives 85.7 MHz from the 720 MHz VCO, and the setting in its row
needs a PFD of 1.43 MHz, below the limit, so 85.7 MHz cannot be made. For
that target ``ecppll`` returns 85 MHz (CLKI_DIV = 2, CLKFB_DIV = 17, a VCO
of 595 MHz with DIV = 7). With CLKI_DIV = 2 the PFD runs on every second
reference edge, so the phase of the comb clock against ``clk_dsp`` can
differ between two locks.

The chosen schedule holds at ``P = 12`` at every candidate, with at most
52.3% of the budget. ``P = 11`` holds at none. The eight processor
multipliers alone need 13,284 comb cycles, more than the 13,107 that 80 MHz
gives, and at 90 MHz the best schedule uses 91.3%, more than the 90%
allowed. The shortest comb period is therefore ``P = 12`` on both grades,
at 90 MHz and at 80 MHz alike. With the present CORDIC and one lane at a time the window
end takes 28,138 comb cycles, 95.4% of the budget at 90 MHz and 107.3% at
80 MHz, so a lower grade-7 comb clock is possible only with the chosen
schedule or another row that holds in section 14.4 of the update engine
document.

Lowering the comb clock does not by itself close grade 7. The grade-7 comb
misses of release 2.1 (-0.164 to -0.486 ns at 90 MHz on seeds 2 to 4) are
smaller than the 1.389 ns that an 80 MHz period adds, but the dsp domain
misses on every seed and is not changed by it.

6.2 Counts of comb cycles seen outside the comb domain
------------------------------------------------------

The two images give bit-identical outputs only if no count of comb cycles
reaches the link or the host. The places where one did in release 2.1 are
listed below with the change that removes it. The times are counted from
the dsp cycle of the request.

========================  ======================================  ========================================
Place                     Release 2.1                             Now
========================  ======================================  ========================================
comb request hold         65 comb cycles on ``clk_comb`` from 2   80 dsp cycles (section 3.3)
                          or 3 comb cycles after the request,
                          released 744 to 756 ns after it at
                          90 MHz and 838 to 850 ns at 80 MHz
``rst_dsp_comb`` and its  ``reset_sync`` on ``clk_dsp`` from      high from ``t + 1`` to ``t + 88`` on
three copies              ``rst_comb``, three dsp cycles after    both images (section 3.3). Its release
                          the comb release. The release frame     frame sets the tap's first frame, the
                          sets the tap's first frame, the         distributor's ``SYNC``, the first
                          distributor's ``SYNC``, the first       complete window and the cancel of an
                          complete window and the cancel of an    apply whose ``[E, F)`` meets the reset
                          apply whose ``[E, F)`` meets the reset
comb base reset after a   3 comb cycles after the return of the   the dsp count from the synchronized
PLL C relock              lock, then three dsp cycles             lock (section 4.4)
comb host bridge          refuses requests while the comb reset   released by the dsp count, with an
                          is high, released by the comb count     order-free window of 30 ns either side
                                                                  (section 3.3)
engine register snapshot  taken at the match, about two frames    comb register writes are refused until
                          after the window end, so a comb         ``TRAIN_ENABLE`` has been clear for
                          register write near the match could     1024 dsp cycles (Javelina PFB
                          be used for one window on one image     Interface, section 3.4), long after
                          and for the next on the other           the match of the last window
========================  ======================================  ========================================

The other comb-cycle counts reach no output. The host bridge's request
synchronizer, bus cycle and time-out of 8 comb cycles take 195.5 ns at
90 MHz and 215 ns at 80 MHz from edge 7, against the 300 ns to edge 22, so
a read answers at both clocks with at least 85 ns to spare (Host Port,
section 3.1). The window end of release 2.1 at ``P = 8`` and ``L = 26``
takes about 1,000 comb cycles against 1,638 to ``F`` at 80 MHz (update
engine RTL document, section 9), and that of the 12-tap equalizer at most
52.3% of its budget at ``P = 12``, so the ``APPLY`` is on time at both
clocks. The coefficient and status FIFOs never fill, because each reader
takes an entry every cycle. The engine's protocol error reaches
``loop_fault`` a few nanoseconds later at 80 MHz, and only on a fault.

6.3 Bit identity of the two images
----------------------------------

The grade-7 image is not the grade-8 netlist, so its identity with the
grade-8 image is shown in simulation with ``COMB_MHZ = 80`` and the PLL
model, as listed below.

=================================================  ==================================================
Check                                              Outcome required on both comb clocks
=================================================  ==================================================
Every case and ``train_full``                      link frames equal word for word to the 90 MHz run
Comb reset request swept across a window start     the same windows, applies and ``WINDOWS`` counts
and across an apply frame
Comb read swept across the release of section 3.3  the same status outside the 60 ns order-free window
Comb register write swept across the 1024-cycle    the same status outside its order-free window
limit after ``TRAIN_ENABLE`` clears
Loop testbench at 80 MHz                           every ``APPLY`` on time
=================================================  ==================================================

The place-and-route flow takes the ``clk_comb`` frequency of the image
from the grade. The comb crossing bounds of section 2 stay at the 90 MHz
period on both images, which is stricter than the 12.5 ns that 80 MHz
allows.
