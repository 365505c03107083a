.. ===========================================================================
.. testbench.rst   top-level testbench against the bit-exact model
.. ===========================================================================

Top-Level Testbench
===================

1. Design
---------

The testbench ``tb_top`` drives every port of ``javelina_top`` from the
vectors of one case (interface section 5) and checks every link frame that
comes back against ``frames.hex``. It runs the RTL unchanged. The ECP5
primitives that the RTL instantiates are replaced by behavioural models, and
the board is replaced by models of the two ADCs, the reference distribution,
the host, the SRAM and a link receiver. The same source runs in Verilator for
the signal-path cases and line coverage, and in Icarus for the four-state run.

The files are listed below.

================================  ==============================================
File                              Content
================================  ==============================================
``tb/top/tb_top.sv``              stimulus, host model, link receiver and checks
``tb/unit/sram/sram_model.sv``    SRAM with board and pad delays, shared with
                                  the SRAM unit test
``tb/models/ecp5_*.sv``           behavioural ECP5 primitives (section 4)
``tb/tools/case_to_cmd.py``       ``case.json`` to command file (section 7)
``tb/top/run.sh``                 Verilator build, run and coverage
``tb/top/run_icarus.sh``          Icarus four-state run
``tools/run_cases.sh``            every case of ``tests/cases``, known misses
``tools/coverage.sh``             line coverage merged over every case
``tools/release_figures.py``      rates and times of section 15 from the logs
``tb/gate/run.sh``                netlist build and run (section 9)
``tb/gate/ecp5_gate_cells.sv``    ``DP16KD`` and ``MULT18X18D`` for the netlist
``tb/gate/compare_frames.py``     frames of two runs compared (section 9.4)
``tools/compare_release.sh``      release frames against the tree (section 15.1)
``tools/compare_images.sh``       frames at the 80 and 90 MHz comb clocks
                                  (section 15.2)
``tb/resets/tb_resets.sv``        domain reset testbench (section 12)
``tb/resets/run.sh``              its Verilator build, run and verdict
================================  ==============================================

2. Timeline
-----------

``ref_10m`` starts at 20 ns and never stops. The PLL models lock after 40
reference cycles. The reset sequence is taken to end 20 reference cycles
later (6.02 us), and from then on the host model may start transactions and
the control outputs are checked for unknown values (section 6).

Sample ``n`` of a case is at ``t(n) = t0 + 10 n`` ns on the nominal
timeline. ``t0`` follows a pre-roll of 1.1 ms (``+preroll_us``), in which
both ADC clocks run with zero data. The clock monitors start with both ADC
clocks lost after the power-up reset and clear them only after a 1 ms gate
within tolerance, so without the pre-roll every frame of a case would carry
the ADC-lost flags. ``t0`` lies on a dsp clock edge, because the PLL model
aligns ``CLKOP`` with ``ref_10m``. Host writes, strobes, PPS edges and faults
of the case are placed on this timeline.

The timing constants are listed below.

=======================  ===============  ======================================
Constant                 Value            Plusarg
=======================  ===============  ======================================
PLL lock                 40 ``ref_10m``   ``+pll_lock_cycles``
                         cycles
End of reset sequence    lock + 2 us
Pre-roll                 1.1 ms           ``+preroll_us``
ADC edge phase           0 ns after a     ``+adc_phase_ns``
                         dsp edge
CLKDIVF start offset     0 ``CLKI``       ``+clkdivf_phase``
                         periods
Time limit               ``t(samples +    ``+timeout_us``
                         4096)``
=======================  ===============  ======================================

3. Stimulus
-----------

3.1 ADCs and strobes
~~~~~~~~~~~~~~~~~~~~

Each ADC model drives sample ``n`` with its rising clock edge at
``t(n) + A sin(2 pi n / N)``, where ``A`` is the case's ``adc0_ns`` or
``adc1_ns`` and ``N`` is ``period_samples``. Pair ``i`` carries bit ``2i``
from 2.5 ns before the rising edge to 2.5 ns after it and bit ``2i + 1`` for
the next 5 ns, so both edges are centred in their bits. The strobe copy of
the ADC's bank changes with the even bits and is high for samples ``S`` to
``S + 3``. The dsp strobe copy follows the same rule on the nominal timeline.
Samples before 0 and after the end of the file are zero.

During an ``adc_gap`` the clock stays low and the data pins hold their last
value. The samples of the gap are not driven, so file index and time stay
equal after the gap.

3.2 Reference, PPS and host
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ref_los`` is high over each ``ref_los`` fault, and ``pps`` is high for 100
samples from each PPS edge. ``fe_spi_miso`` is held low.

The QSPI host runs ``qspi_sck`` at 50 MHz in mode 0 and follows interface
section 2 nibble by nibble. It starts a transaction at the sample of the
case, or 200 ns after the previous one ends if that is later. ``qspi_io`` is
pulled up while nobody drives it. A write takes 14 SCK cycles and a read 32.
The first two transactions after the reset sequence read ``ID``
(``4A504642h``) and ``PARAM`` (``L`` in [7:0]), so the host port is checked
in the first transaction after the power-up reset. The reads of the case
follow at their samples, each with its data compared under its mask
(interface section 5.1). Every read checks its status byte: [7:4] must be
``1010b``, bit 0 set, and bits 1 and 2 clear.

A ``reset`` fault of the ``adc0``, ``adc1``, ``sram``, ``link`` or ``comb``
domain is made through ``RESET_REQUEST``. The write is issued 29 samples
early, so that ``qspi_cs_n`` rises at the fault's start, and repeated every
64 samples for the length of the fault, because one request holds the
domain for 64 of its cycles. A read 100 samples after the fault checks that
the host port answers (``ENGINE_CONTROL`` after a comb reset, ``STATUS``
otherwise). No pin or register resets the host domain alone, so a ``host``
reset fault is refused by the converter. A ``link`` fault also gives the
receiver its link reset window (interface section 5.1).

3.3 SRAM
~~~~~~~~

The SRAM is the model of the SRAM unit test (section 8 of the SRAM
subsystem document). Every FPGA output, ``sram_clk`` included, reaches the
SRAM 6.0 ns after it leaves the pad, so the model takes address, control and
write data at the edge of ``sram_clk`` and acts on them 6.0 ns later. It
drives read data from 4.1 ns after the second SRAM clock edge that follows
the address and stores all 2M words, so the comb play-out reads its loop
with the latency of the board. From the end of the reset sequence it
reports unknown address or control at an SRAM clock edge and unknown write
data with a ``FAIL`` line, which fails the run. Bus contention is not
checked here, because the pad enable is not a port. ``sram_dq`` is pulled
low while nobody drives it.

The model uses neither nonblocking assignments nor intra-assignment delays,
because Verilator 5.046 handles both differently from Icarus. A delayed
nonblocking copy takes its right-hand side when the delay ends, and the
nonblocking updates of a process that forks delayed work are lost when
another delayed process resumes in the same time step. In the top-level
build the second effect struck at every SRAM edge, so the model took no
command and every word read back as zero.

4. Primitive Models
-------------------

The models have the port names of the Yosys ECP5 cell library, so the RTL
instantiates them unchanged. They are listed below.

==============  ================================================================
Model           Behaviour
==============  ================================================================
``EHXPLLL``     Ideal outputs at ``f(CLKI) * CLKFB_DIV / CLKI_DIV`` times the
                feedback divider over the output divider. The feedback output
                is aligned with ``CLKI``. ``CPHASE = DIV - 1`` with
                ``FPHASE = 0`` is zero phase, and every VCO period above it
                delays the output. ``LOCK`` rises after the lock cycles and
                falls when ``RST`` is high or a ``CLKI`` period moves by more
                than 0.1%. A testbench can set the model variable
                ``lock_loss``, which acts as ``RST`` from the next ``CLKI``
                edge.
``ECLKSYNCB``   ``ECLKO = ECLKI`` while ``STOP`` is low, with ``STOP`` taken
                at the falling edge.
``CLKDIVF``     Divide by 2. The first rising edge of ``CDIVX`` comes on
                the first ``CLKI`` edge after ``RST`` falls, or one ``CLKI``
                period later with ``+clkdivf_phase=1``, so the start phase
                follows the release time and the plusarg adds an offset. A
                release within 0.1 ns of a ``CLKI`` edge is an error. A
                rising ``ALIGNWD`` slips one ``CLKI`` cycle.
``IDDRX1F``     ``Q0`` (rising-edge bit) and ``Q1`` (the following
                falling-edge bit) change together on the next rising edge.
``ODDRX1F``     ``D0`` and ``D1`` taken on the rising edge, ``D0`` out while
                ``SCLK`` is high.
``ODDRX2F``     ``D0`` to ``D3`` taken on the rising ``SCLK`` edge and sent
                ``D0`` first on the next four ``ECLK`` edges, starting one
                ``ECLK`` period after the ``SCLK`` edge.
``DELAYF``      25 ps per step, 0 to 127. ``LOADN`` low reloads
                ``DEL_VALUE``, and a rising ``MOVE`` steps up with
                ``DIRECTION`` low and down with it high.
``DELAYG``      ``DEL_VALUE`` steps of 25 ps, ``USER_DEFINED`` mode only.
``BB``,         Tristate buffers.
``TRELLIS_IO``
==============  ================================================================

``CDIVX`` changes with a blocking assignment, so logic clocked by it
samples values from before the ``ECLK`` edge, as behind the real divider.
``ODDRX2F`` decides its word handover from the level of ``SCLK`` at a
falling ``ECLK`` edge, so the order of the two clock events in one time
step does not matter.

5. Link Receiver and Checks
---------------------------

5.1 Receiver
~~~~~~~~~~~~

The receiver samples ``link_data_p`` and ``link_frame_p`` on both edges of
``link_clk_p``. A rising frame pair starts a frame, and bit ``b`` of the
frame goes to bit ``4j + 3 - (b mod 4)`` of word ``b / 4`` for pair ``j``.
After 128 bits the frame is checked. If the frame pair does not rise again
at the next bit, the receiver waits for it, because the link may pause
between whole frames after a link reset.

With ``+dump=PATH`` every received frame is written in arrival order in the
format of ``frames.hex``, so ``model.link.compare_frames`` can check it
again. ``run.sh`` writes ``build/tb/run/NAME/received.hex``.

A frame whose word 0 has the aligned bit set is numbered from its 16
counter bits, taken nearest to the frame after the last one numbered, and
compared with frame ``f - first_frame`` of ``frames.hex`` if ``f`` is in the
compared range and outside the skip ranges (interface section 5.3).

A link reset is asynchronous to the frame, so it can cut the frame on the
wire. A frame with a bad CRC, or a framing error, whose time on the pins
overlaps a link reset window is counted as cut and dropped. The run reports
the number of cut frames and framing events and the divider restarts of
``link_tx`` in one ``INFO`` line. Outside the windows both remain errors.

5.2 Checks
~~~~~~~~~~

Every check below fails the run. The run prints each error, a count of
differing frames per word with the first difference, and then the summary
line ``N passed, N failed``, which counts the compared frames. A missing
compared frame counts as failed. The run ends with ``$fatal`` on any error
and with ``$finish`` and ``PASS case NAME`` otherwise.

======================================  ==============================================
Check                                   Failure message
======================================  ==============================================
Case file missing                       ``case file ... is missing``
Line of a case file not parsed          ``... line N: not a hex sample``, ``not a hex
                                        word``, ``cannot parse``, ``unknown event``
Case and testbench ``L`` differ         ``case L = ..., testbench built for L = ...``
No frame received                       ``no link frame was received``, ``no aligned
                                        link frame was received``
Compared frame not received             ``N compared frames were never received``
CRC of a received frame outside a       ``frame after N received: CRC ..., computed ...``
link reset window
Frame cut by the next frame pair, or    ``framing: ...``
frame pair high after word 0, outside
a link reset window
Frame numbers out of order              ``frame F received after frame G``
Compared word differs                   ``frame F word W: ..., expected ..., mask ...``
Delay differs between frames            ``pin-to-link delay ... earlier frames ...``
Delay differs from ``+expect_delay``    ``pin-to-link delay ... expected ...``
Link data within 0.5 ns of a            ``link data changes ... a link_clk edge``
``link_clk_p`` edge
Host read status or data                ``host read ...``
Host transaction of the case not made   ``N of M host transactions of the case
                                        were made``
Control output X or Z                   ``control output unknown ...``
DAC sample differs (section 5.4)        ``DAC sample K: ..., expected ...``
DAC plays past its stop window          ``DAC run N still plays at sample K ...``
DAC run not started                     ``N of M DAC runs started``
No loop sample played at the DAC        ``no comb sample was played at the DAC``
Loss never shown at the link            ``... loss at sample N never flagged ...``
Lane bank of a stage differs from the   ``band B STAGE banks ... after frame F``
distributor (section 5.7)
Lane banks never compared               ``lane banks never compared``
Time limit reached                      ``simulation time limit of ... us reached``
======================================  ==============================================

An aligned frame whose word 0 reaches the pins less than 256 samples after
the final alignment strobe belongs to the count before a repeated alignment.
The model numbers frames from the final alignment only, so such frames are
counted (``frames of an earlier count not compared``) and not compared. In
``realign`` no frame of the earlier count reaches the pins, and in
``realign_apply`` about 307 do (section 11).

5.3 Pin-to-link delay
~~~~~~~~~~~~~~~~~~~~~

For every compared frame ``f`` the receiver takes the time at which
``link_frame_p`` rose for word 0 and subtracts the time of the rising ADC0
clock edge of sample ``S + 32 f`` at the pins, where ``S`` is the strobe of
the global alignment (``align_sample`` of the case). The difference in ADC
sample periods, rounded to the nearest whole number, is the frame's delay.
It must be the same in every frame and, if ``+expect_delay`` is given, equal
to it. The smallest and largest unrounded values are reported.

Because the ADC edges sit on dsp edges, the drift-free difference is a
whole number of samples, and the ADC0 wander of up to 2.5 ns allowed by the
cases moves it by at most a quarter sample. An error in the release schedule
moves it by whole samples.

The expected delay of 533 samples is made up as follows, and ``run.sh``
passes it as ``+expect_delay``.

===========================================================  =======
Step                                                         Samples
===========================================================  =======
Strobe pin edge to ``t_s`` (``IDDRX1F`` and ``strobe_reg``)  2
``t_s`` to sample ``S`` entering the filterbank (``R``)      12
Filterbank entry of sample ``32f`` to release                512
Release to the first bit of word 0 at the pins               7
Total                                                        533
===========================================================  =======

The last figure is the link latency of the link unit document (70 ns),
which counts one ``ECLK`` period for the ``ODDRX2F`` model of section 4.
The delay must be the same with either ``--clkdivf-phase``, because
``link_tx`` restarts the divider until its phase is right. In the current
top level the start with offset 0 is wrong and is corrected by one restart,
and the start with offset 1 is right at once.

5.4 DAC receiver
~~~~~~~~~~~~~~~~

The DAC receiver takes the even bits of ``dac_data_p`` at the rising edge
of ``dac_clk_p`` and the odd bits at the falling edge, and numbers the
sample by its rising edge. Sample ``k`` of the play-out timeline has its
rising edge at ``t(S + 114 + k) + 5.0`` ns, which is the start time of the
SRAM subsystem document (section 3.1) counted from the strobe pin edge
(two samples to ``t_s``) plus the 2.5 ns of ``dac_clk_p`` into its bit. The
phase of every edge is reported, and an edge a whole sample off shows as a
data error.

For a case with a ``dac`` object, ``case_to_cmd.py`` writes the model's
comb loop (``model.comb.dac_samples``) to ``dac.hex`` and derives the runs
from the model's frame-level ``comb_playing`` flag. A run starts at sample
``32 m`` of a comb-period boundary frame ``m`` and plays the loop from its
first sample. A run that a ``COMB_RUN`` write at sample ``i`` ends may
stop at any sample whose pin time lies in ``[i, i + 200]``, and from there
the DAC must be zero. Every sample outside the runs must be zero, so in a
case without a ``dac`` object the DAC is checked for zero throughout.

5.5 Rates and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~

The link rate is measured between the first and the last aligned frame at
the pins. The run reports the frames received in that time, the clock edges
of ``link_clk_p`` (one bit per edge on each of eight pairs) and the payload
of ``2L`` channels of 16 bits per frame. SRAM commands are counted at every
``sram_clk`` edge at the pins, as the SRAM model takes them, and split by
region as listed below. For each ``measure`` window of a case the run
reports each count, its rate, the link frames and clock edges, the DAC
samples clocked and the times of the first and last write below ``1F0000h``.

========================================  =====================================
Counter                                   Traffic in the cases
========================================  =====================================
reads below ``020000h``                   comb play-out
reads from ``020000h``                    host reads of the ring or snapshot
writes ``020000h`` to ``1EFFFFh``         capture ring, or snapshot
writes from ``1F0000h``                   confined capture ring
========================================  =====================================

A clock gap of at least 100 samples or a ``ref_los`` fault is a loss. Its
realignment time runs from the pin time of the return to the start of the
first aligned frame that shows no lost bit and the channel flags of the
last frame before the loss, so it includes the pin-to-link delay.

5.6 Lanes
~~~~~~~~~

Every case but ``smoke24`` runs at ``L = 26``, the lane count of the product,
and enables every lane of both bands, each on a bin of its own (band 0 bins
0 to 25, band 1 bins 26 to 31 and 0 to 19). The second table of
``bin_flip`` moves every lane to another bin and disables band 0 lane 5.
``tests/cases/generate.py`` runs the model on every case it
writes and fails unless each channel carries a sample other than zero in the
compared frames and differs from every other channel there (interface,
section 5.3), and ``tests/model/test_lane_cases.py`` checks every case of
``tests/cases`` the same way. The stimulus of the signal-path cases has a
tone near each bin whose lane has a requantizer shift of 10, because noise
alone rounds to zero there over the few valid frames of ``ref_los``. Two
cases give a reason in ``channels``, listed below.

=============  ===============================================================
Case           Reason
=============  ===============================================================
``smoke24``    runs the 24-lane build, which has no lanes 24 and 25, with the
               tables of release 1.2 (band 1 repeats bin 31 and disables its
               last lane)
``registers``  channel 31 holds zero, because the capture needs a band 1
               channel that holds one value in every frame and band 1 repeats
               every 32 samples for the snapshot (section 10)
=============  ===============================================================

``tools/lane_faults.sh`` plants two faults in copies of the RTL, both in
``link_framer.sv`` so that they move exactly the named lanes, and runs every
case at ``L = 26`` on each copy (``JOBS`` runs at a time, three unless set).
A case catches a fault only if it fails and its log shows the fault's frame
word differing, word 28 for band 1 lanes 24 and 25 and word 15 for band 0
lanes 24 and 25, so a build failure or a time-out is never a catch. The
script fails on any miss. It was seen to fail once, with the expected word
of the swap set to 15, on which ``smoke`` was reported as a miss. The
results with the cases and RTL of commit ``2246a30`` are listed below.

==========================================  ==================================
Fault                                       Result
==========================================  ==================================
band 1 lanes 24 and 25 swapped, samples     caught by 15 of 15 cases, word 28
and flags                                   differs in 50 (``ref_los``) to
                                            7986 (``comb_dac``) frames
band 0 lane 25 written as zero, flag kept   caught by 15 of 15 cases, word 15
                                            differs in 18 (``ref_los``) to
                                            3045 (``comb_dac``) frames
``smoke24`` (``L = 24``)                    not run, the script reads the
                                            reason from the case
==========================================  ==================================

5.7 Lane banks
~~~~~~~~~~~~~~

The distributor holds the bank bit of every lane, and each lane path keeps
its own copies in the Farrow resampler and the equalizer, which flip with
the apply bit that the crossbar attaches to each slot it reads. The
crossbar keeps no bank, so the testbench keeps one per lane from the apply
bits of the crossbar output. In the cycle after each boundary the testbench
records the distributor's bank bits for the frame of that boundary. When
slot 0 of the next frame reaches a stage, the banks of every lane below
``L`` in that stage must equal the record of the frame that has just
passed. A frame without a record is not checked, which is the case for
frame 0 after a repeated alignment, because the distributor takes no
boundary into it. Every case must make the check at least once in each
stage, and a case makes it at 8,714 to 24,156 boundaries per stage. The
check is left out of the gate-level and four-state builds, which have no
such hierarchy. It failed on the release 2.1 distributor in
``realign_apply`` (section 11) and passed in every other case.

6. Four-State Run
-----------------

6.1 Checks
~~~~~~~~~~

In Icarus every variable starts unknown, so an output that depends on a
register without a reset or a model without a start value shows X.
``run_icarus.sh`` builds ``tb_top`` with ``FOUR_STATE`` defined. From the end
of the reset sequence the testbench checks the outputs below at that moment
and at every change after it, and any X or Z fails the run. The output clocks
are watched only in this build, because they wake the check at every edge.

==========================================================  ===================
Outputs                                                     Watched in
==========================================================  ===================
``host_irq``, ``link_frame_p``, ``link_clk_p``,             Icarus and
``link_data_p``, ``sram_ce_n``, ``sram_we_n``,              Verilator
``sram_oe_n``, ``fe_spi_cs_n``
``sram_adv_n``, ``sram_clk``, ``dac_clk_p``,                Icarus
``fe_spi_sck``
==========================================================  ===================

The first two host reads (``ID`` and ``PARAM``, section 3.2) must return a
status byte without X, with the ready bit set and the error bits clear, and
data equal to the expected value under its mask, with X counted as a
difference. A ``$readmemh`` that cannot open its file is only reported by
Icarus, which then runs on with X in the memory, so ``run_icarus.sh`` fails
on any ``ERROR:`` or ``WARNING:`` line of the simulator.

6.2 Window Run
~~~~~~~~~~~~~~

``run_icarus.sh CASE_DIR --four-state`` is the run of ``make icarus``. The
clock monitors hold both ADC domains in reset for their 1 ms gate, and
Icarus needs about 0.35 s per microsecond of the whole design, so the 1.1 ms
pre-roll alone would take over six minutes. The window run therefore starts
the case without pre-roll (``t0`` at 10.02 us) and ends 200 us after time 0.
Its settings are listed below.

=========================  ==============  ====================================
Setting                    Value           Option or plusarg
=========================  ==============  ====================================
Pre-roll                   0               ``+preroll_us=0``
End of the run             200 us          ``--window-us``, ``+window_us``
Compared frames            none
=========================  ==============  ====================================

In the window the host model makes the first two reads and the case's
configuration writes, and the smoke case places its first two strobes and a
PPS edge. The link framer sends frames from the start, aligned ones after
the strobe at sample 16384, and every frame is checked for CRC, framing and
order. The ADC-lost flags stay set and the ADC domains stay in reset
throughout, so no frame is compared with ``frames.hex``, the pin-to-link
delay is not measured, and the capture logic behind the ADC domain reset is
not exercised. At least one frame must arrive.

Without ``--four-state`` the script runs the full pre-roll and compares the
first 16 frames of the range, or up to ``--last-frame``, with the delay of
533 samples. That run is for use outside CI.

6.3 Start Values
~~~~~~~~~~~~~~~~

Three start values decide whether the control logic leaves reset known.

* ``EHXPLLL`` drives ``LOCK`` low at time 0 instead of declaring it low, so
  the reset synchronizers on ``!LOCK`` see a rising edge and assert before
  the first output clock edge. A declared value gives no event, and every
  register behind ``rst_dsp`` would stay X until its first clock edge.
* ``DELAYF`` and ``DELAYG`` take their input at time 0. A strobe pad that
  stays low until the first strobe would otherwise leave ``strobe_reg`` and
  ``strobe_last`` of ``align_ctrl`` unknown.
* ``cdc_sync`` stages start at the reset value, as the GSR leaves them. The
  request synchronizer of ``host_bridge`` has no reset, and the done toggle
  takes its value in a power-up reset of three or four ``clk_dsp`` cycles,
  which ends before an unknown start value is flushed out of three stages.

6.4 Results
~~~~~~~~~~~

The smoke case gave the results below at ``L = 24`` and, after the move to
26 lanes, at ``L = 26`` (``make icarus``, with other jobs loading the
machine).

=============================  ========================  ========================
Measure                        ``L = 24``                ``L = 26``
=============================  ========================  ========================
Window run                     ``PASS``, no unknown      ``PASS``, no unknown
                               control output            control output
Frames in the window           580 seen, 65 aligned, no  580 seen, 65 aligned, no
                               CRC or framing error      CRC or framing error
Host reads                     ``ID`` and ``PARAM``      ``ID`` and ``PARAM``
                               correct, status ``A1h``   (26) correct, status
                                                         valid without error
Icarus build                   under 1 s                 under 1 s
Simulation                     71 s                      184 s
=============================  ========================  ========================

The window run was also made on four planted faults in copies of the RTL,
and each failed the run with the message below.

=============================================  =================================
Fault                                          Message
=============================================  =================================
``sram_adv_n`` forced to X from 100 us         ``control output unknown after a
                                               change``
``fe_spi_sck`` left undriven                   ``control output unknown at the
                                               end of the reset sequence``
``ID`` register changed                        ``host read 0000: data 4a504643,
                                               expected 4a504642``
Sine table file missing                        ``Icarus reported errors``
=============================================  =================================

7. Command File
---------------

``case_to_cmd.py`` writes one event per line, ``sample keyword arguments``,
with the header lines at sample 0 and the events sorted by sample. Events
outside the case's samples are dropped. The lines are listed below.

===================================  ==========================================
Line                                 Meaning
===================================  ==========================================
``0 name NAME``                      case name
``0 case L P SAMPLES``               case parameters
``0 align S``                        strobe of the global alignment
``0 compare FIRST LAST``             compared frames
``0 skip A B``                       skipped frames, both ends included
``0 drift ADC PS PERIOD``            wander amplitude in ps and period
``n strobe``                         strobe on all three copies
``n pps``                            PPS rising edge
``n write ADDR DATA``                host write (hex)
``n read ADDR DATA MASK``            host read, data compared under mask (hex),
                                     status byte only with mask 0
``n reset_begin ADDR DATA``          ``RESET_REQUEST`` write of a reset fault
``n reset_end ADDR``                 status check read after a reset fault
``n link_reset END``                 link reset window over ``[n, END]``
``n gap_begin ADC``, ``gap_end``     ADC clock gap over ``[begin, end)``
``n ref_los_begin``, ``_end``        ``ref_los`` high over ``[begin, end)``
``0 dac_loop N PATH``                DAC loop of ``N`` samples in ``PATH``
``n dac_start``                      DAC run from timeline sample ``n - S``
``n dac_stop``                       ``COMB_RUN`` write at ``n`` ends the run
``n measure_begin LABEL``,           rate window over ``[begin, end]``
``measure_end``
===================================  ==========================================

8. Running
----------

``tb/top/run.sh CASE_DIR`` builds the Verilator model and runs one case.
It first copies the RTL sources and memory files and the testbench sources
into a private folder, and takes the SHA-256 digest of the tool version,
the flags, the source list and the copied files. The model of each digest
has its own folder, ``build/tb/obj/L26-DIGEST``, which is built from the
copy under a lock and appears by a rename only when it is complete. Cases
run side by side therefore share a model only when their inputs are the
same, and a source edited during a run changes the digest of later runs
without touching a model in use. The simulation runs in the copy, so the
memory files it reads at time 0 are those it was built with. Old model
folders are kept until ``make clean``. The log goes to
``build/tb/run/NAME/sim.log`` (``run_cov`` for a coverage run, with a
suffix for an ``--rtl`` copy). The options are listed below.

=========================  =====================================================
Option                     Effect
=========================  =====================================================
``--coverage``             line coverage, model in ``build/tb/obj_cov``, RTL
                           summary in ``build/tb/coverage/NAME.summary``
``--expect-delay N``       required pin-to-link delay in samples
``--last-frame N``         end the comparison early
``--timeout-us T``         time limit
``--clkdivf-phase 0|1``    start offset of the link clock divider in ``CLKI``
                           periods
``--rtl DIR``              run on a copy of the RTL tree, such as a planted-bug
                           copy
``--out DIR``              folder of the log and the frame dump, in place of
                           ``build/tb/run/NAME``
``+name=value``            passed to the simulation
=========================  =====================================================

``tools/run_cases.sh`` runs every case of ``tests/cases``, longest first, in
``JOBS`` parallel runs (4 unless set), and compares the results with the
known misses.

Both scripts build the image of ``COMB_MHZ`` from the environment, 90 unless
set. With ``COMB_MHZ=80`` the testbench is built with the grade-7 comb clock
(the ``COMB_MHZ`` parameter of ``tb_top`` and ``javelina_top``, which the PLL
model follows), and every folder named above under ``build/tb`` is under
``build/tb_c80`` instead, with the case logs of ``run_cases.sh`` in
``build/cases_log_c80``. Any other value is refused. ``tools/coverage.sh`` runs every case with ``--coverage``,
merges the data and fails below the target of 90% of the RTL lines or when
a case writes no coverage data.

``tb/top/run_icarus.sh CASE_DIR`` builds the same testbench with
``iverilog -g2012`` in ``build/tb/icarus/NAME`` and runs the four-state
check of section 6.

9. Gate-Level Run
-----------------

Every top-level case also runs on the synthesized netlist. ``tb/gate/run.sh CASE_DIR`` calls the ``synth`` target
for the ``L`` of the case and writes its JSON netlist as Verilog
(``write_verilog -noattr``) to ``build/gate/LN/javelina_top.v``, so the
netlist that is simulated is the one that is packed. Before the build it runs two checks, each of which stops
the script on failure:

* ``tb/gate/check_cells.py`` lists every cell type of the netlist with its
  model, and every setting of ``DP16KD`` and ``MULT18X18D``, and fails on a
  type without a model or a setting that the model does not cover;
* ``tb/gate/run_cells.sh`` runs the block RAM model against its reference
  (section 9.2).

``tb_top`` is then built around the netlist in Verilator with
``GATE_LEVEL`` defined, and the frames and the pin-to-link delay are checked
as in section 5. The script fails on a missing file, a build error or any
failed check. It takes ``--last-frame``, ``--expect-delay``, ``--timeout-us``
and ``+plusargs`` as ``run.sh`` does. With ``--rtl-frames FILE`` it also
compares every frame that the run dumped with ``FILE``, the ``received.hex``
of the RTL run of the same case (section 9.4), and fails on any difference.
The Verilator build compiles on ``GATE_JOBS`` cores (3 unless set), so that
it can run beside place and route at a release.

With ``GATE_LEVEL`` defined, ``javelina_top`` is instantiated without the
``L`` parameter, because the netlist is built for one ``L`` and has no
parameters. The divider restart count is not reported, because the netlist
keeps no ``u_link_tx`` hierarchy.

9.1 Cell Models
~~~~~~~~~~~~~~~

The netlist of commit ``8ffbbae`` at ``L = 24`` holds the cells below, each
simulated with the model named.

=====================  =======  ===============================================
Cell                   Count    Model
=====================  =======  ===============================================
``TRELLIS_FF``          35,461  Yosys ``ecp5/common_sim.vh``
``LUT4``                28,046  Yosys ``ecp5/common_sim.vh``
``CCU2C``                5,498  Yosys ``ecp5/ccu2c_sim.vh``
``TRELLIS_DPR16X4``        365  Yosys ``ecp5/common_sim.vh``
``MULT18X18D``             126  ``tb/gate/ecp5_gate_cells.sv``
``DP16KD``                  70  ``tb/gate/ecp5_gate_cells.sv``
``ODDRX1F``                 69  ``tb/models`` (section 4)
``IDDRX1F``                 53  ``tb/models``
``$_TBUF_``                 40  Yosys ``simcells.v`` (``qspi_io``)
``DELAYF``                  17  ``tb/models``
``DELAYG``                  11  ``tb/models``
``ODDRX2F``                 10  ``tb/models``
``EHXPLLL``                  2  ``tb/models``
``CLKDIVF``                  1  ``tb/models``
``ECLKSYNCB``                1  ``tb/models``
``$check``                   2  written as an initial assertion on a constant
``$scopeinfo``               2  dropped by ``write_verilog``
=====================  =======  ===============================================

``PFUMX`` and ``L6MUX21`` have models in ``common_sim.vh`` too, but this
netlist has none. Yosys ``ecp5/cells_sim.v`` is not read, because it
declares ``DP16KD`` as an empty black box and has no ``MULT18X18D``. Its two
include files are read instead, with ``NO_INCLUDES`` defined.
``tb/models/ecp5_io.sv`` is left out because the netlist has no I/O buffers
and ``common_sim.vh`` has its own ``TRELLIS_IO``. The primitives of
``tb/models`` carry the same settings as in the RTL, which instantiates them
directly.

The block RAMs and multipliers of the netlist use the settings below. All of
them have ``REGMODE`` ``NOREG``, ``CSDECODE`` ``0b000`` and the chip selects
and resets tied low.

===============  =====  ====================================================
Cell             Count  Setting
===============  =====  ====================================================
``DP16KD``          50  36/36 bits, pseudo dual port, ``RESETMODE`` ``ASYNC``
``DP16KD``          16  18/18 bits, ``READBEFOREWRITE`` on both ports,
                        ``ASYNC``
``DP16KD``           4  9/9 bits, ``READBEFOREWRITE`` on both ports,
                        ``ASYNC`` (the sine tables of the correlator and the
                        engine lane, two read ports each)
``MULT18X18D``     126  input and output registers on ``CLK0``, no pipeline
                        register, ``RESETMODE`` ``SYNC``
===============  =====  ====================================================

The ``MULT18X18D`` model covers the multiplier with its input, pipeline and
output registers, without the C input, shift chains or bypass. The
``DP16KD`` model covers true dual port at 1, 2, 4, 9 and 18 bits on either
port, with any pair of widths, and 36-bit pseudo dual port, in which port A
writes and port B reads. It has no output registers and no chip-select
decode other than ``0b000``. Any other setting stops the run at time 0. The
address pins and data pins of each width are listed below.

=====  ======================  ============================  ============
Width  Word address            Data pins                     Byte enables
=====  ======================  ============================  ============
1      ``ADx[13:0]``           ``DIx0``, ``DOx0``            none
2      ``ADx[13:1]``           ``DIx[1:0]``, ``DOx[1:0]``    none
4      ``ADx[13:2]``           ``DIx[3:0]``, ``DOx[3:0]``    none
9      ``ADx[13:3]``           ``DIx[8:0]``, ``DOx[8:0]``    none
18     ``ADx[13:4]``           ``DIx``, ``DOx``              ``ADx[1:0]``
36     ``ADA[13:5]`` (write),  ``DIA`` and ``DOA`` low,      ``ADA[3:0]``
       ``ADB[13:5]`` (read)    ``DIB`` and ``DOB`` high
=====  ======================  ============================  ============

The array is 1024 rows of 18 bits, loaded from ``INITVAL_00`` to
``INITVAL_3F`` at 20 bits per row with the top two bits unused. A row holds
two 9-bit words, the even address in bits 8:0. A 9-bit word holds two 4-bit
words in bits 3:0 and 7:4, and 2-bit and 1-bit words halve again. A 36-bit
word takes two rows. This is the layout that the Yosys block RAM mapping
assumes (Yosys documentation, The memory_libmap pass, section RAM
dimensions), and the ``INITVAL`` of the four 9-bit blocks of the two sine
tables was checked against ``rtl/gen/sine_table.mem`` in that layout, with
no difference in any of the 2048 words. A read during a write on
the same port follows ``WRITEMODE`` (``NORMAL`` holds the output). A
synchronous reset clears the output even with the clock enable low, as the
ECP5 block RAM description of Yosys declares (same document, section Read
data initial value and resets). Each port writes only its own bits, so the
two ports can write two halves of one row on the same edge. The ECP5 and
ECP5-5G Memory Usage Guide was not consulted, so the narrow-word layout and
the reset priority rest on the Yosys description, which is also what
synthesis assumed, and were not checked against the silicon.

9.2 Block RAM Model Check
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/gate/run_cells.sh [MODEL]`` builds ``tb/gate/tb_dp16kd.sv`` with the
model (by default ``tb/gate/ecp5_gate_cells.sv``) in Verilator and runs it
in about 20 s. Each configuration gets four ``INITVAL`` blocks of a fixed
pattern and 20,000 cycles of random reads, writes, byte enables, clock
enables and resets on both ports, and every output is compared with a
reference. The reference keeps the block as one vector of 18,432 bits and
places a word of each width by halving the next wider one, so it shares no
address arithmetic with the model. A cycle in which the two ports would
touch the same bits with a write on either side is left out, because the
result is undefined. The configurations are listed below.

=========  =================================================  ======
Widths     Write modes (A, B) and reset mode                  Reads
=========  =================================================  ======
9, 9       ``READBEFOREWRITE``, ``READBEFOREWRITE``, async    20,876
18, 18     ``READBEFOREWRITE``, ``READBEFOREWRITE``, async    20,907
36, 36     pseudo dual port, async                            17,461
1, 1       ``NORMAL``, ``WRITETHROUGH``, sync                 20,783
2, 2       ``WRITETHROUGH``, ``READBEFOREWRITE``, sync        20,878
4, 4       ``READBEFOREWRITE``, ``NORMAL``, async             20,727
9, 9       ``NORMAL``, ``WRITETHROUGH``, sync                 21,033
18, 18     ``WRITETHROUGH``, ``NORMAL``, sync                 20,865
18, 9      ``READBEFOREWRITE``, ``WRITETHROUGH``, sync        20,862
4, 18      ``WRITETHROUGH``, ``READBEFOREWRITE``, async       20,873
1, 9       ``READBEFOREWRITE``, ``NORMAL``, sync              21,000
=========  =================================================  ======

Every configuration passed with no error. With the 9-bit half select of the
model inverted in a copy (``address[3] ? 0 : 9``), the check failed with
33,097 errors in the eight configurations that have a port narrower than
18 bits and exited with status 1. The model of commit ``8ffbbae`` stops the
check at time 0 with ``DP16KD widths 9 and 9 are not modelled``. With a
netlist that holds an ``ALU54B`` and a ``DP16KD`` of widths 4 and 36 with
``REGMODE_A`` ``OUTREG``, ``check_cells.py`` named all three faults and
exited with status 1. Clock inversion, driven chip selects and separate
clocks on the two ports are not exercised.

9.3 Results
~~~~~~~~~~~

The smoke case gave the results below at ``L = 24``, on commit ``8ffbbae``
with the changes of this record, with the other jobs of the machine
running. The last pass before it was on commit ``3c700e4``, before the update
loop joined the top level.

=============================  =================================================
Measure                        Result
=============================  =================================================
Compared frames                400 passed, 0 failed
Pin-to-link delay              533 samples, measured 533.000 to 533.000
Received frames                identical to ``received.hex`` of the RTL run
                               (139,296 lines)
Synthesis                      123 s
Verilator build                497 s
Simulation                     107 s to 113 s
=============================  =================================================

At ``L = 26`` (``make gate`` after the move to 26 lanes, with other jobs
loading the machine) the smoke case passed 400 of 400 frames on the netlist
with a delay of 533 samples, measured 533.000 to 533.000, and the received
frames were identical to those of the RTL run (139,296 lines). The Verilator
build took 1,120 s and the simulation 149 s.

With word 8 of frame 300 of ``frames.hex`` changed by one bit, the run
reported ``399 passed, 1 failed`` and exited with status 1. A change in an
earlier frame can go unseen, because the samples of channels that the frame
flags as invalid are masked (section 5.2).

With the build on three cores (``GATE_JOBS``), the smoke case at ``L = 24``
built in 1,288 s and simulated in 138 s at a machine load near 20, passed
400 of 400 frames, and its 4,353 dumped frames equalled those of the RTL run
(``compare_frames.py``).

9.4 Training Case
~~~~~~~~~~~~~~~~~

Four cases write coefficients and apply them at a frame boundary through
the shadow banks, and only ``train_short`` flips the banks of every lane.
The applies of each case, from the model's record in ``case.json``, are
listed below.

=========================  ==============================  ==================
Case                       Applied windows (apply frame)   Lanes flipped
=========================  ==============================  ==================
``realign``                0 (320)                         16 of 48
``strobe_fail``,           0 (320), 2 (832) band 1 only,   24 of 48
``strobe_late``            window 1 cancelled
``train_short``            0 to 6 (320 to 1856)            48 of 48 by frame
                                                           832
=========================  ==============================  ==================

``train_short`` (section 16) runs on the netlist as well. It starts cold at
``P = 8`` on the synthetic front end with two frames of dispersion, trains
windows 1 to 6, and each window flips a third of the 52 lanes, so every
lane of both bands is applied through the shadow banks at least twice.

The netlist run is checked twice. ``run.sh`` compares the compared range
with ``frames.hex`` as in section 5, and ``compare_frames.py`` compares
every frame that the netlist run dumped, the unaligned frames before the
alignment included, with the dump of the RTL run of the same case. Samples
of invalid channels are not masked there, because both runs simulate one
design. The comparison fails on any of the faults below.

* A line that is not one 32-bit word, an empty file, or a file that ends
  inside a frame.
* A dump that lacks an aligned frame of the compared range, so a file cut
  at a frame boundary fails even when both dumps are cut alike.
* Dumps of different lengths, or any word that differs.

``make release`` runs the case on the netlist with ``--rtl-frames`` (step
``gate_cases``, section 9.5) against the dump of its RTL run in the
testbench step, which the release removes before that step. The figures below were measured
on ``train_short26``, a copy of the case at ``L = 26`` written before
``train_short`` itself moved to 26 lanes (commit ``11b0929``), with other
place-and-route and simulation jobs running (load 24 to 35 on 15 cores).
The release run gives those of ``train_short`` (``runs/release``).

=============================  =================================================
Measure                        Result
=============================  =================================================
Netlist at ``L = 26``          40,591 ``TRELLIS_FF``, 28,439 ``LUT4``, 5,515
                               ``CCU2C``, 365 ``TRELLIS_DPR16X4``, 126
                               ``MULT18X18D`` and 70 ``DP16KD`` with the
                               settings of section 9.1
Frames against the model       1920 passed, 0 failed, in RTL and on the netlist
Pin-to-link delay              533 samples, measured 533.000 to 533.000
Frames against the RTL run     5,617 of 5,617 identical (179,744 words)
Synthesis                      155 s
Verilator build, 3 cores       1,311 s
Netlist simulation             177 s
RTL run                        22 s, 89 s with its model build
Netlist step                   219 s with the netlist model built, 1,680 s
                               from an empty build folder (first run, made
                               without ``--rtl-frames``)
=============================  =================================================

The netlist simulation takes three minutes, so the whole case is run. A case
cut to the three windows that reach every lane (896 frames) would save about
half a minute of a step that the Verilator build dominates.
A build with the C++ optimization off (``OPT_FAST=-O0``) took 336 s but
simulated in 656 s, at a lower machine load (8 to 22) and with the same
frames, so the default build was kept.

The comparison was seen to fail on the planted inputs below. The first ran
the whole script, the others ran ``compare_frames.py`` on the dumps of the
run above.

=====================================  =========================================
Input                                  Result
=====================================  =========================================
bit 16 of word 10 of frame 400         ``5616 passed, 1 failed``, frame 4097 of
flipped in a copy of the RTL dump      the dump named, ``run.sh`` exit 1
RTL dump of ``smoke26``                lacks 1520 of 1920 compared frames
RTL dump of ``train_short`` at         same length, ``0 passed, 5617 failed``
``L = 24``                             (word 2 differs from the first frame)
empty file (either side or both)       ``is empty``; ``run.sh`` stops before
                                       the build
netlist dump cut after 100,005 words   ends inside a frame
both dumps cut after 5,000 frames      lacks 617 of 1920 compared frames
=====================================  =========================================

The case does not play the comb from the SRAM (its tones come through the
ADC stimulus), and it has no cancelled apply, no overrun and no
``LANE_STATE`` read. The release places the ``L = 24`` netlist, so this
run simulates a second netlist, synthesized at ``L = 26`` for the purpose.
The ``L = 24`` netlist runs the smoke case only.

9.5 Every Case
~~~~~~~~~~~~~~

``tb/gate/run_cases.sh CASES_DIR RTL_RUN_DIR [CASE ...]`` runs every case of
``tests/cases`` (or the cases named) on the netlist of its ``L``, eight at a
time (``GATE_CASE_JOBS``), each with ``--rtl-frames`` set to the dump of its
RTL run, and fails unless every case passes against the model and gives the
frames of its RTL run. It fails before any run when a case folder or an RTL
dump is missing. ``make release`` runs it as step ``gate_cases``. The cases
that play the comb from the SRAM (``comb_dac``), cancel an apply
(``strobe_fail``, ``strobe_late``), flip a lane's bin (``bin_flip``) and read
``LANE_STATE`` (``registers``, ``train_short``) reach the netlist in this
step. No case overruns an apply, because no case input can slow the update
engine.

The results below were measured at commit ``83f7003`` with the ``L = 26``
netlist model already built and the ``L = 24`` netlist synthesized and built
in the run, at a machine load of 9 to 16 on 15 cores.

===================  ============  ===========================  ==========
Case                 Frames        Netlist dump against RTL     Simulation
===================  ============  ===========================  ==========
``adc_gap_short``    400 of 400    equal                        140 s
``adc_loss``         4300 of 4300  equal                        309 s
``bin_flip``         375 of 375    equal                        147 s
``comb_dac``         8025 of 8025  equal                        391 s
``drift``            400 of 400    equal                        160 s
``realign``          420 of 420    equal                        144 s
``ref_los``          3351 of 3351  equal                        239 s
``ref_return``       6300 of 6300  equal                        386 s
``registers``        900 of 900    equal                        151 s
``reset_comb``       400 of 400    equal                        136 s
``reset_link``       369 of 369    equal                        128 s
``smoke``            400 of 400    equal                        122 s
``smoke24``          400 of 400    equal                        not recorded
``strobe_fail``      900 of 900    equal                        155 s
``strobe_late``      900 of 900    equal                        151 s
``train_short``      2043 of 2043  equal                        178 s
===================  ============  ===========================  ==========

The step took 1,787 s, most of it the ``L = 24`` synthesis and Verilator
build. On ``comb_dac`` the netlist played 34,518 loop samples in two runs
from the SRAM model, and 386,516 DAC samples were checked.

The step was seen to fail on two bad inputs. With a case named whose RTL
dump is missing (``drift``), it stopped before any run. With bit 16 of word
10 of frame 300 flipped in a copy of the RTL dump of ``smoke``, beside an
intact copy for ``bin_flip``, ``smoke`` passed 400 of 400 frames against
the model and failed the dump comparison, and the step failed::

   compare_frames: frame 300 of the dump, words [10]: word 10 00000000, RTL 00010000
   FAIL  smoke  (exit 1) 400 passed, 0 failed
   gate cases: 1 passed, 1 failed

10. Register Case
-----------------

The ``registers`` case reads back every register block through the QSPI
host while the link frames are compared as in every other case. Its band 0
carries a tone on the centre of every bin that holds a lane and its band 1
repeats every 32 samples, without noise, so every band 0 channel and every
snapshot frame hold the same values in each frame. A 32-sample period puts
every band 1 tone on a bin edge, which turns the channels beside it by a
quarter cycle per frame, so bin 31 of band 1 (lane 5, channel 31) is left
without signal and is the band 1 channel that the capture holds. Each tone
is sized to the requantizer shift of its lanes, so the other 51 channels
differ. The comb stays stopped throughout. The steps are listed below in
case order.

=====================================  =========================================
Step                                   Checked
=====================================  =========================================
Reset values before the alignment      ``PARAM``, ``CONTROL``, ``COMB_PERIOD``,
                                       ``FE_SPI``, ``FE_CTRL``, every ``DELAY``,
                                       the sram registers, ``ENGINE_CONTROL``,
                                       ``TARGET_DELAY``, ``REQ_SHIFT`` entries
                                       and ``LANE_STATE`` (untrained, bank 0)
Running state                          ``STATUS`` (``107h``), ``EVENT`` before
                                       and after a clear, ``EPOCH``,
                                       ``APPLY_ERRORS``, ``PPS_TAG`` (frame 40),
                                       ``LINK_LATE``, ``BIN_FLIP``, both ADC
                                       clock counts, ``FRAME_COUNT``,
                                       ``STROBES``, ``STROBE_EDGES`` (every
                                       copy early, ``15h``), then cleared
Unlisted addresses                     ten ``LANE_STATE`` addresses from
                                       ``0334h`` to ``03FFh``, each with the
                                       error bit and zero data, then
                                       ``LANE_STATE`` of channel 51
Write and read back                    ``FE_SPI``, ``FE_CTRL``, shadow
                                       ``BIN_TABLE`` entries, the comb weights
                                       and offsets, ``CAPTURE_SELECT`` with
                                       every value from 52 to 63 and the
                                       capture selects, ``SNAPSHOT_LENGTH``
Input delays stepped up, then down     every ``DELAY`` register, with the
                                       frames compared across the steps; the
                                       strobe copies take ``PHASE`` 1 on the
                                       way up and 0 on the way down, which
                                       marks the same samples at this timing
Capture of 24 frames                   ``CAPTURE_POINTER``, ``CAPTURE_WRAPS``,
                                       eight words through the data window,
                                       with selects 52 and 63 among the eight
Host words                             two words written and read through the
                                       window, ``HOST_ADDRESS`` after each pass
Snapshot of 8 band 1 frames            refusal at length 0 and while writing,
                                       ``SRAM_STATUS``, ``SRAM_EVENT``, ring
                                       confined and restored, ring restart,
                                       ``SNAPSHOT_POINTER``, ``SNAPSHOT_FRAME``,
                                       16 words through the window
Counters at the end                    ``STROBE_EDGES`` set again,
                                       ``EVENT``, ``SAT_COUNT0``,
                                       ``SAT_COUNT1``, ``STATUS``, ``STROBES``
=====================================  =========================================

``STROBES`` counts only the strobes taken while ``ALIGN_ENABLE`` is set, so
the case counts them from the alignment strobe. ``LANE_STATE`` of an untrained
lane shows the bank contents (zero after reset), not the default coefficients
that the lane uses.

The unlisted ``LANE_STATE`` addresses are the first two past the last
channel, band 1 slots 31 and 32, the wraps of a 6-bit and a 7-bit channel
decode (``0340h``, ``035Ah``, ``0380h``), ``03C0h`` and the last two
addresses of the block. Each is read as ``[sample, address, "error"]``
(interface, section 5.1). The RTL meets both rules. On a copy of
``lane_path.sv`` whose ``LANE_STATE`` decode spans 32 slots instead of
``L``, the case failed at ``0334h``, ``0335h`` and ``0339h`` with ``no
error for an unlisted address``.

The words read through the data window are checked against the bit-exact
model. A capture word holds the settled values of two selected channels
and their invalid flags, and the sample of an invalid channel is masked.
The capture selects are band 0 lanes 24 and 25, channels 2, 6 and 20,
channel 31, and the values 52 and 63, which name no channel. The half-word
of a select of 52 to 63 is not defined (interface, section 3.3), so it is
masked together with its invalid flag, and the other half-word, the
place bits and the ring pointer are checked as usual. A
snapshot word holds two band 1 samples, sign-extended to 18 bits, taken from
any frame because band 1 repeats every frame. The two host words are read
back whole.

11. Strobe Check and Realignment Cases
--------------------------------------

Three cases make the alignment fail while training runs at ``P = 8``, so
that a failed check and a repeated alignment meet open windows and pending
applies. Both ADCs carry the comb of every bin (60 per tone) and noise of
30 rms, and the comb registers are written with the engine's defaults before
the alignment. The generator takes the expected ``STROBES``, ``EPOCH`` and
``APPLY_ERRORS`` values from the model's strobe checks and apply records.

``strobe_fail`` delays the ADC0 strobe copy by 120 steps (3.0 ns) for the
strobe at frame 512 alone. Its marker then comes one ADC cycle late, and
band 0 fails its check. The steps are listed below.

=====  ===========================================  =========================
Frame  Event                                        Checked
=====  ===========================================  =========================
40     ``EVENT`` cleared                            ``STATUS`` ``187h``
400    ADC0 strobe delay set to 120 steps           read back
512    band 0 check fails, band 0 bad and zero,
       training frozen
540                                                 ``STATUS`` ``1C5h``,
                                                    ``EVENT`` ``001h``,
                                                    ``STROBES`` ``10003h``
576    apply of window 1 cancelled, because the
       last check before it failed
600    ADC0 strobe delay set to 0
640                                                 ``EVENT`` ``081h``,
                                                    ``APPLY_ERRORS``
                                                    ``10000h``, ``EPOCH``
                                                    ``10001h``
768    band 0 released again
800                                                 ``STATUS`` ``187h``,
                                                    ``STROBES`` ``10004h``
832    window 2 applies for band 1 alone
870                                                 ``EPOCH`` ``20002h``,
                                                    ``APPLY_ERRORS``
                                                    ``10000h``
=====  ===========================================  =========================

``strobe_late`` is the same case without the second delay write. Band 0
is then released at frame 768 on its late marker, as sample 0 of that
frame, and runs one sample behind band 1 with every later check passing.
The failed check also resets the ADC0 domain, which empties the band FIFO,
so the late marker reaches the FIFO head within the skew margin of the
release decision (Javelina PFB Clock and Reset Plan, section 3). Before
that reset was added, the band kept about nine words in its FIFO, the
marker came one cycle after the decision and band 0 stayed unreleased.

``realign`` places a strobe nine frames after the alignment strobe, and the
later strobes follow its grid. The frame-counter check fails there and the
alignment repeats. The link framer sends nothing for 16 frames after each
restart, so no frame of the first timeline reaches the pins, and the case
numbers and times every frame from the second strobe (``align_sample``).
The odd offset changes the commutator phase of every frame, and the nine
frames of band history before the repeat reach into frames 0 to 28. The
steps are listed below, with frames of the second timeline.

=====  ===========================================  =========================
Frame  Event                                        Checked
=====  ===========================================  =========================
0      global alignment repeated, open window
       dropped
40     ``EVENT`` cleared                            ``STATUS`` ``187h``,
                                                    ``STROBES`` ``10002h``
66                                                  ``FRAME_COUNT`` 64 to 71
                                                    (75 without the repeat)
320    window 0 applies
380                                                 ``EVENT`` 0, ``EPOCH``
                                                    ``10001h``,
                                                    ``APPLY_ERRORS`` 0
=====  ===========================================  =========================

The testbench numbers the received frames in one ascending sequence, so a
repeat after frames of the first timeline have left the chip, or one with an
apply pending, cannot be compared at the top level. Each case runs in
Verilator in about 16 s. ``strobe_fail`` and ``realign`` pass, and each was
also run once at ``L = 24`` with the frames of a faulty model and failed as
listed below.

=====================================  ======================================
Faulty model                           Result
=====================================  ======================================
``strobe_fail``, strobe delay          words 0 to 6 differ from frame 512,
ignored                                word 0 by the training-frozen bit
``realign``, commutator correction     words 3 to 26 differ from frame 22
on the first timeline's frame numbers
=====================================  ======================================

``realign_apply`` trains at ``P = 8`` like ``strobe_fail`` and places one
strobe off the 256-frame grid at timeline frame 323, three frames after
F = 320 of window 0, with no loss flagged. The frame-counter check fails
there and the alignment repeats, and the later strobes follow its grid. Its
``realign`` reaches the distributor ``32 k - 90`` cycles after the resolve
of F for a strobe at ``F + k`` (Coefficient Update Protocol, section 5.1),
6 cycles after it for ``k = 3``. A lane path reads slot ``s`` of F at the
crossbar 12 + ``s`` cycles after the resolve and passes its apply bit on
with the slot, so slots 0 to 25 flip at the crossbar output and the
resampler 16 to 41 cycles and at the equalizer 39 to 64 cycles after the
resolve. A realign at ``k = 3`` comes before every flip of F, where the
release 2.1 distributor dropped the whole apply. At ``k = 4`` (38 cycles)
the crossbar has already read every slot, and at ``k = 5`` (70 cycles) the
equalizer has taken them all, so on the lane path only the apply port is
cut short there, and both variants passed on the release 2.1 RTL. The case
therefore uses ``k = 3``. The steps are listed below, with frames of the
second count from the repeat.

=====  ===========================================  =========================
Frame  Event                                        Checked
=====  ===========================================  =========================
320    window 0 applies (first count), realign 6
       cycles after the resolve
0      global alignment repeated at timeline
       frame 323, open window dropped
20     ``EVENT`` cleared                            ``STROBES`` ``10003h``,
                                                    ``EPOCH`` ``10001h``,
                                                    ``APPLY_ERRORS`` 0
40                                                  ``LANE_STATE`` of every
                                                    channel, the lanes of
                                                    subset 0 on bank 1
=====  ===========================================  =========================

About 307 frames of the first count leave the pins before the repeat and
are not compared (section 5.2). The case compares frames 0 to 211 of the
second count and is 35,552 samples long. It is generated with a model runner
that accepts a realignment after the resolve. The results below come from
``tb/top/run.sh`` at ``L = 26``.

==================================  =========================================
RTL and model                       Result
==================================  =========================================
release 2.1 distributor, ``k = 3``  fails, 0 of 212 frames pass, every lane
                                    of subset 0 on bank 0 after frame 320 in
                                    all three stages against bank 1 in the
                                    distributor, and every ``LANE_STATE`` of
                                    subset 0 differs
release 2.1 distributor, ``k = 4``  passes, 212 of 212 frames
and ``k = 5``
fixed distributor, ``k = 3``        passes, 212 of 212 frames, 9,024 lane
                                    bank checks per stage
==================================  =========================================

``realign_drop`` is ``realign_apply`` with the strobe at timeline frame 322,
``k = 2``, which reaches the distributor 26 cycles before the resolve of
F = 320. The apply must then be dropped with an ``OUTCOME`` that applies
no band, so ``EPOCH`` reads 0, ``APPLY_ERRORS`` ``10000h`` and every
``LANE_STATE`` of subset 0 shows bank 0. The model runner drops an apply
when the repeat reaches the distributor less than ``RESOLVE_DELAY`` (90)
cycles after sample ``32 F`` enters the filterbank, that is ``32 k`` cycles
after it, so ``realign_drop`` fails for a value of 64 or less and
``realign_apply`` for one above 96. The case compares frames 0 to 211 of
the second count, is 35,520 samples long and passes, 212 of 212 frames, in
8.3 s of simulation. With ``RESOLVE_DELAY`` set to 60 in a copy of the
model, 0 of 212 frames passed and every ``LANE_STATE`` of subset 0
differed.

``strobe_at_target`` trains at ``P = 10``, where F = 1280 of window 0 lies
on the 256-frame strobe grid, as every F does for ``P >= 10``. The ADC0
strobe copy is delayed by 120 steps after the check at E = 1024, so band 0
fails its check at the strobe of F itself, whose ``check_done`` reaches the
distributor about 90 cycles before the resolve of F. The steps are listed
below.

=====  ===========================================  =========================
Frame  Event                                        Checked
=====  ===========================================  =========================
40     ``EVENT`` cleared
1088   ADC0 strobe delay set to 120 steps
1280   band 0 check fails at the strobe of F,
       band 0 bad and zero, apply of window 0
       cancelled
1300                                                ``STROBES`` ``10006h``,
                                                    ``EPOCH`` and
                                                    ``APPLY_ERRORS`` from the
                                                    model
1320   last compared frame
=====  ===========================================  =========================

The check at the strobe of F is the last check decided before the resolve
of F, so the apply of both bands is cancelled (Javelina PFB Channelizer
Specification, section 4.2, and Coefficient Update Protocol, section 5).
The model's runner takes the last check at a frame up to and including F
(``last_check_before_resolve``) and expects ``EPOCH`` 0 and
``APPLY_ERRORS`` ``10000h``. The case is 60,704 samples long and passes,
1321 of 1321 frames. Strobes at ``F + 1`` and ``F + 2`` lie off the
256-frame grid and realign instead, so no later band check reaches the
distributor before the resolve.

With the former runner, which took only checks at frames before F and so
the passing check at 1024, the model landed the apply and expected
``EPOCH`` ``10001h`` and ``APPLY_ERRORS`` 0. Frames 0 to 1279 passed, and
the 41 frames from 1280 differed in the band 1 channels, because band 0 is
bad and zero in both.

12. Reset Testbench
-------------------

12.1 Design
~~~~~~~~~~~

``tb_resets`` resets each clock domain alone while the design runs, and
makes an access at the port behind it in the first cycle after the reset
ends, against the outcomes of section 3 of the clock and reset plan. It runs
``javelina_top`` unchanged with the primitive models of section 4 and the
SRAM model of section 3.3, and needs no case files. ADC ``a`` drives sample
``n`` with its rising edge at ``20 + 10n`` ns and the value
``(1237 n + 5000 a + 91) mod 16384``, so every FIFO word names its sample.
The reference can leave out three edges, after which both PLLs lose lock
and the dsp domain, with every other domain, is reset. PLL C alone loses
lock when the testbench sets ``lock_loss`` in its model
(``u_clocks.u_pll_c``, section 4). The comb clock then stops low at the
next reference edge, and PLL C locks again 40 reference edges after
``lock_loss`` is cleared. The host model
follows section 3.2 and can also start a transaction at a set time and hold
SCK low before one edge until the testbench lets it go.

Probes read reset nets, the host bridges, the ADC FIFO write ports and the
word that ``link_tx`` takes, through hierarchical references. They read at
the clock edge before the design's nonblocking updates, so they see what
the logic samples. The first cycle after a reset is the first edge at which
the domain's reset is sampled low.

12.2 Placing an access
~~~~~~~~~~~~~~~~~~~~~~

A host bridge first sees a request at the fourth edge of its clock after
the SCK edge that issues it (three synchronizer flops, then the edge that
samples the last). The first sram reset measures the reset length ``N`` in
edges of the domain clock. For each aimed sram access the testbench
requests the reset again, counts ``N + d - 4`` edges from the first edge at
which the reset is sampled high and raises the issuing SCK edge half a
clock period later, so that the bridge sees the request at the release edge
plus ``d``. The comb hold is counted in dsp cycles, so its length in comb
edges depends on the phase of the two clocks. For a comb access the
testbench takes the request cycle ``t`` from ``host_regs`` (section 12.8),
computes the first comb edge at which the reset is sampled low, the fourth
``clk_comb`` edge after the dsp edge that ends cycle ``t + 80``, and raises
the issuing SCK edge ``d - 3.5`` comb periods from it. The bridge probe then checks the landing edge, that the bridge
was in reset there for ``d < 0``, and for ``d >= 0`` that it started the bus
cycle at that edge.

The link reset request has its last SCK edge 7.5 ns after the dsp edge at
which the timeline is in a chosen slot. Its whole path runs on clocks of
PLL R, so the word that ``link_tx`` takes in its first cycle follows the
slot with a fixed offset, which the first link reset measures. The next two
resets aim at word 0 and word 1, and the probe checks the word taken.

After a PLL C lock loss the comb clock restarts on the reference edge that
follows the model's lock, and the comb reset is sampled high from its first
edge. For each aimed access the host stops before its issuing edge during
the loss, and that edge is placed as for a request with ``t = u - 1``,
where ``u`` is the first dsp cycle in which the lock synchronizer reads
high. The last load of the hold comes in the cycle before ``u`` (clock and
reset plan, section 4.4). Because the host waits, a request can also land
at ``d = -1``.

For the host domain, CS_N falls 1.5 ns before or after the dsp edge at
which ``reset_ctrl`` lets the host domain go. That edge follows the dsp
release by a fixed number of cycles (six), measured at power-up.

12.3 Tests
~~~~~~~~~~

The tests run in the order below. ``d`` is the landing edge of a host
request counted from the first cycle after the reset, and the status bytes
are those of interface section 2 (``A1h`` valid, ``A2h`` error, ``A5h``
valid with a failed write).

=====================================  =============  ==============================================
Test                                   Reset          Checked
=====================================  =============  ==============================================
``host_first_after_powerup``           power-up       CS_N 1.5 ns after the release: slave released
                                                      first, ``ID`` read served
``host_reset_mid_read_then_early_cs``  reference gap  a read cut in its data phase has no status;
                                                      CS_N 1.5 ns before the release: a write of
                                                      ``FE_CTRL`` ignored whole (slave in reset at
                                                      all 14 SCK edges, no request, ``qspi_io`` not
                                                      driven), the next read gives 0 with ``A1h``
``host_early_cs_read_ignored``         reference gap  the same for a read, which returns ``FFh`` and
                                                      ``FFFFFFFFh``; the next read is served
``host_cs_just_after_release``         reference gap  CS_N 1.5 ns after the release: the write is
                                                      served and read back
``alignment``                          none           ``STATUS`` ``187h``, active ``P`` of 8
``link_reset_alone``                   bit 3          ``STATUS`` bit 8 low in the reset and high
                                                      after it, the first frame after the reset is
                                                      the one after the frame begun
``link_first_cycle_word0``             bit 3          word 0 taken in the first cycle, that frame on
                                                      the pins whole
``link_first_cycle_word1``             bit 3          word 1 taken, that frame dropped and the next
                                                      one whole
``comb_reset_alone``                   bit 4          ``ENGINE_CONTROL`` and ``TARGET_DELAY`` back
                                                      to their reset values, hold high in cycles
                                                      ``t + 1`` to ``t + 80``
``comb_hold_exact``                    bit 4, twice   section 12.8
``comb_hold_relock``                   PLL C lock     section 12.8
``comb_read_release_sweep``            bit 4, 57      section 12.8
                                       times
``comb_access_in_reset``               bit 4          read at ``d = -16``: ``A2h``, zero data; write
                                                      there dropped, next read ``A5h``
``comb_access_last_reset_cycle``       bit 4          read at ``d = -1``: ``A2h``, zero data
``comb_read_first_cycle``              bit 4          read at ``d = 0``: ``A1h``, ``101h``
``comb_write_first_cycle``             bit 4          ``TARGET_DELAY`` written at ``d = 0`` and read
                                                      back
``sram_reset_alone``                   bit 2          ``SRAM_CONTROL`` back to 0 with capture
                                                      running before, ``STATUS`` bit 7 low
``sram_access_in_reset``               bit 2          read at ``d = -16``: ``A2h``, zero data
``sram_access_last_reset_cycle``       bit 2          read at ``d = -1``: ``A2h``, zero data
``sram_read_first_cycle``              bit 2          read of ``SRAM_CONTROL`` at ``d = 0``:
                                                      ``A1h``, 0
``sram_window_address_first_cycle``    bit 2          ``HOST_ADDRESS`` written at ``d = 0``, then
                                                      ``HOST_RDATA`` gives the word preloaded in the
                                                      SRAM model, ``HOST_ADDRESS`` one more
``sram_window_data_first_cycle``       bit 2          ``HOST_WDATA`` written at ``d = 0``: stored at
                                                      SRAM word 0, ``HOST_ADDRESS`` reads 1
``sram_reset_comb_restart``            bit 2          ``STATUS`` bit 7 low until the next
                                                      comb-period boundary and set after it
``pll_c_lock_loss_alone``              PLL C lock     comb domain with its five unit copies, dsp
                                                      ends of its crossings and comb tap in reset
                                                      while PLL R stays locked, no comb clock edge;
                                                      in the loss ``STATUS`` ``187h``,
                                                      ``SRAM_STATUS`` bit 0 set, a comb read ``A2h``
                                                      with zero data and a comb write dropped; after
                                                      the relock ``TARGET_DELAY`` 0 with ``A5h``,
                                                      ``ENGINE_CONTROL`` ``101h``, and ``STATUS``,
                                                      ``EVENT``, ``EPOCH`` and ``PLAYOUT_COUNTS``
                                                      unchanged, no play-out underrun or resync;
                                                      every frame time of the test filled, flags,
                                                      invalid bits and epoch unchanged
``pll_c_loss_mid_write``               PLL C lock     ``TARGET_DELAY`` write issued 10 ns before the
                                                      loss while correlator samples cross: not seen
                                                      by the bridge out of reset, next read 0 with
                                                      ``A5h``; samples cross again after the relock,
                                                      ``EVENT`` unchanged, frames as above
``pll_c_loss_mid_read``                PLL C lock     ``ENGINE_CONTROL`` read issued 10 ns before
                                                      the loss: ``A2h``, zero data; the next read
                                                      ``A1h``, ``101h``
``pll_c_access_last_reset_cycle``      PLL C lock     read at ``d = -1``: ``A2h``, zero data
``pll_c_read_first_cycle``             PLL C lock     read at ``d = 0``: ``A1h``, ``101h``
``pll_c_write_first_cycle``            PLL C lock     ``TARGET_DELAY`` written at ``d = 0`` and read
                                                      back
``adc0_reset_alone``,                  bit 0, 1       band out of release and the other released,
``adc1_reset_alone``                                  released again at the next strobe, first FIFO
                                                      word
``adc1_clock_loss``                    ADC1 clock     domain in reset in the loss and until a full
                                       stopped for 3  gate after the clock returns, first FIFO word,
                                       us             band released at the next strobe
``adc1_single_reset_after_loss``       as above       one reset and one release per loss
``pll_c_lock_bits``                    PLL C lock,    ``STATUS`` bit 9 read 0 at the third dsp edge
                                       twice          after ``LOCK`` falls, 0 in the cycle of the
                                                      return and 1 at the third edge after it;
                                                      ``EVENT`` bit 10 read 1 at the fourth edge
                                                      after the fall and kept until written 1, a
                                                      clear in the loss kept after the relock; a
                                                      comb read 1 us after the read that shows
                                                      bit 9 is served
``training_comb_reset``                bit 4          section 12.7
``training_pll_c_loss``                PLL C lock     section 12.7
``comb_reset_window_sweep``            bit 4, 66      section 12.8
                                       times
``status_backlog_overflow_event``      bit 4 at the   status FIFO hold (section 12.7): eight entries
                                       end            in the backlog, ``EVENT`` bit 9 read 0 before
                                                      the ninth and 1 after it, ``protocol_error``,
                                                      ``loop_fault`` and ``EVENT`` bit 9 exactly 2,
                                                      3 and 4 dsp cycles after its boundary,
                                                      ``EPOCH`` and ``STATUS`` unchanged; after a
                                                      comb reset ``loop_fault`` is low and bit 9
                                                      stays set until written 1
``comb_write_gate_closed``             none           section 12.8
``comb_write_gate_sweep``              none           section 12.8
``link_frames``                        none           more than 4,000 aligned frames received
``between_tests``, ``capture_probes``  none           errors outside a test, errors of the ADC
                                                      probes
``comb_hold_cycles``,                  every comb     errors of the comb hold monitor after a
``comb_relock_cycles``                 reset          request and after a PLL C relock
                                                      (section 12.8)
``sweeps_same_at_both_clocks``         none           the sweep outcomes of the 90 MHz and 80 MHz
                                                      runs (section 12.8)
=====================================  =============  ==============================================

The checks below run throughout, and an error counts against the test in
progress.

1. ``rst_host`` falls only while CS_N is high, and no SCK edge comes within
   10 ns after it while the slave is out of reset. This is the check of the
   asynchronous release of section 3.2 of the clock and reset plan.
2. A test's reset raises the reset net of its own domain once and no other
   (``rst_adc``, ``rst_sram``, ``rst_link``, ``rst_comb``, ``rst_host``,
   ``rst_dsp``).
3. Once aligned, ``32 tl_frame + tl_slot`` advances by one in every dsp
   cycle through every reset.
4. A band out of release has its samples flagged bad.
5. Every link frame has a good CRC and whole framing, and the data pairs
   are zero between frames, unless the frame overlaps a link reset window,
   from the rise of ``rst_link`` to 100 ns after ``link_tx`` leaves its
   reset. From 30 ns after ``link_tx`` enters its reset until the next rise
   of the frame pair the data pairs must be zero. The counters of
   consecutive aligned frames differ by the number of frame times between
   them.
6. No ADC FIFO write comes at an edge where the reset is sampled high or at
   the first edge after it. The first write comes at the second edge, at
   pointer 0, and holds the pin sample at the steady-state latency of three
   edges, and the next 64 words follow in order.
7. From the second sram cycle of an sram reset, ``sram_ce_n`` and
   ``sram_we_n`` are high and the DAC data are zero. The first cycle is left
   out, because the pins pass through one more register in the
   ``ODDRX1F``.
8. Every aligned frame leaves the link pins 533 samples after its first
   sample, measured as in section 5.3 from the strobe of the alignment.
9. The sample that enters each filterbank at slot 0 of frame ``f`` keeps
   the offset from ``32 f`` that it had at the first frame after the
   alignment.

One host process drives the pins, and the tests run in eleven processes
that start one after the other. Verilator 5.046 splits a long initial process
into several functions and then loses the sync variable of a fork in it, so
the build fails, and every process must stay short of that size.

``tb/resets/run.sh`` builds the model at the ``L`` of the environment (26
unless set, ``make resets L=24`` for the former build) and the comb period
exponent ``P`` (8 unless set) in ``build/resets/obj/L26-rtl`` (with ``-P12``
added for ``P = 12``) and writes the log to ``build/resets/run``. It builds
and runs the 90 MHz and the 80 MHz comb clock (``COMB_MHZ`` of
``javelina_top``, ``-C80`` added to the folder names) side by side, unless
``COMB_MHZ`` in the environment names one, and then compares their sweeps
with ``tb/resets/same_outcomes.sh``. Every
frame of the training tests and the comb-period boundary of
``sram_reset_comb_restart`` are derived from ``P``, and the ADC tests take
the strobes that follow them, so the run passes at every ``P``. The
alignment test reads ``PARAM`` and checks its lane count. It fails on a
build error, on a run that ends
without its list of results, on any failed test that is not listed under
``resets`` in ``tests/known_misses.txt``, and on a listed test that passes
or does not run. ``make resets`` runs it, and CI runs it as the ``resets``
stage. ``--rtl DIR`` runs it on a copy of the RTL tree.

12.4 Results
~~~~~~~~~~~~

At commit ``a97ceb9`` the run made 256 counted checks in 2.34 ms of
simulated time, and all 27 tests pass. After the clock loss the ADC1 domain
leaves reset 1000.1 us after the clock returns, once. Before that commit
``adc1_single_reset_after_loss`` failed: the request crossing of
``reset_ctrl`` cleared its destination flops with the domain's base reset,
while its dsp-side toggle kept the parity of the earlier ``RESET_REQUEST``
writes, so the release delivered a stale request and the domain was reset
again for 65 cycles. The receivers now reset with dsp only. ``make resets``
took 61 s on 15 cores, most of it in the Verilator build.

At ``L = 26`` the run made the same 256 checks and all 27 tests pass, with
``PARAM`` [7:0] reading 26 (``make resets``, 64 s with other jobs on the
machine, 29 s of it simulation). With ``host_regs`` reporting ``L - 2`` in a
copy of the RTL, the alignment test failed with ``read 0001: data 00010818,
expected 0000081a under mask 00000fff``.

At commit ``7318ca0``, with the PLL C tests, the run made 427 counted
checks in 2.34 ms of simulated time, and all 33 tests pass. In
``pll_c_lock_loss_alone`` PLL C is unlocked for 7.2 us (3 us held, then 40
reference edges to relock), and the comb reset is sampled high at the
first five edges of the restarted clock (``N = 5``). Every aligned frame
left the link 533.12 samples after its first sample, the frame pair being
sampled half a bit after its edge, and sample ``S + 32 f`` entered both
filterbanks at slot 0 of frame ``f`` throughout. With a fresh build,
``make resets`` took 43 s, 26 s of it simulation, against 33 s for the 27
tests of commit ``410df1b`` run just after it (load average 4 to 5). With
a load average of 9 the two took 57 and 35 s.

12.5 Cases not tested
~~~~~~~~~~~~~~~~~~~~~

The cases below are not made by this testbench.

1. The host domain has no reset of its own. It is reset only with the dsp
   domain, which the testbench resets by a reference gap.
2. A PLL C lock loss is made by ``lock_loss`` in the model and not by a
   disturbed reference, so the lock detector itself is not tested. The
   lower bounds of the lock bit latencies (one dsp cycle for ``STATUS`` bit
   9, two for ``EVENT`` bit 10) and a ``LOCK`` pulse shorter than a dsp
   cycle are not checked, and neither is the lock bit across a dsp reset.
3. A reference gap stands for a PLL R lock loss. The board holds the
   reference over, so in the field the dsp domain is reset only at power-up.
4. A CS_N fall within the pulse width of the asynchronous clear cannot be
   simulated, because the models have no pulse width.
5. The play-out data after an sram reset are not checked. The training
   tests of section 12.7 train on the testbench's sample pattern, not on a
   comb, so they check frames, epochs and lane states, never coefficient
   values against the model. They make one reset position per kind (half
   way between the end of a window and its frame F), with the comb
   registers left at their reset values, and the reset ending before the
   next window starts. The comb reset sweep of section 12.8 places resets
   in the outcomes that the specification (section 4.7) leaves free, at
   ``P = 8`` only.
6. A link reset does not repeat the divider phase check of section 1.3 of
   the clock and reset plan, because the check runs from the dsp reset. The
   testbench checks only ``STATUS`` bit 8 in and after the reset.

12.6 Planted faults
~~~~~~~~~~~~~~~~~~~

Every check was seen to fail once, on a fault planted in a copy of the RTL
(``--rtl``) or on an expected value changed in a copy of the testbench. The
planted faults and the tests that failed are listed below. None of them is
kept in the repository.

============================================  ===========================================
Fault                                         Failing tests and checks
============================================  ===========================================
``rst_host`` without ``host_blocked``         both ignored-transaction tests, release while
                                              CS_N low, SCK edge 8.5 ns after the release
``host_blocked`` cleared on ``clk_dsp``       power-up and late CS_N tests: read ``FFh``,
instead of asynchronously                     SCK edges in reset, no request
bridge answers without error in reset         every ``d < 0`` access (``A1h`` instead of
                                              ``A2h``)
bridge refuses the first cycle after reset    every ``d = 0`` access: not started at the
                                              landing edge, ``A2h``
frame pair of the first frame left out        link tests, data between frames
link resumes mid-frame (``active`` follows    data on the pairs while the link is stopped
``capture_valid``)
bit 0 of every link word flipped              CRC outside a link reset window
``link phase good`` ignores the link reset    ``STATUS`` bit 8 in the link reset
ADC FIFO write enable set in reset            FIFO written in reset, ``capture_probes``
``CAPTURE_ENABLE`` reset to 1                 ``sram_reset_alone``, ``sram_read_first_cycle``
``ENGINE_CONTROL`` reset to ``103h``          comb reset value checks
comb reset with every sram reset              only the named domain is reset
frame counter stalled in an adc0 reset        timeline, frame counters against time
band out of release not flagged bad           bad-sample check
SRAM chip enable low in reset                 SRAM idle check
ADC1 loss not holding the ADC1 domain         ``adc1_clock_loss``
destination of the request crossing reset     ``adc1_single_reset_after_loss``
by the domain's base reset (the old design)
comb reset not taken from the PLL C lock      every PLL C test: comb domain, dsp ends and
                                              comb tap not in reset, ``ENGINE_CONTROL``
                                              read back ``3h`` and ``TARGET_DELAY`` kept,
                                              ``EVENT`` bit 9 set, the cut write carried
                                              out after the relock, bridge not reset
dsp reset by the PLL C lock too               every PLL C test: dsp (domain 6) and every
                                              other domain reset, reads without status,
                                              no aligned frame in the test, timeline
PLL R ``RST`` driven by the PLL C lock        PLL R lost lock with PLL C, comb still in
                                              reset 20 cycles after the relock, no
                                              correlator samples after it, aimed
                                              landings, no aligned frame
dsp ends of the comb crossings reset with     every PLL C test: dsp ends and comb tap not
dsp only                                      in reset, no correlator samples after the
                                              relock
sram reset by the PLL C lock too              ``STATUS`` bit 7 low and ``SRAM_STATUS``
                                              ``A2h`` in the loss, ``PLAYOUT_COUNTS``,
                                              sram reset as well
link reset by the PLL C lock too              fewer frames and one gap in each loss, link
                                              reset as well, ``link_frames``
training frozen raised by the comb reset      ``STATUS`` ``1C7h`` in the loss, frames
                                              with other flags in the first three PLL C
                                              tests
comb read answered without the comb answer    comb read in the loss and the cut read
toggle                                        ``A1h`` with the last answer
comb bridge keeps a request seen in reset     the write of the loss carried out
                                              (``55h``), ``pll_c_read_first_cycle`` not
                                              started at the landing edge, and the comb
                                              and sram access tests
comb tap never writes the crossing            no correlator samples before the loss or
                                              after the relock
one more link word register in ``link_tx``    every aligned frame 534.12 samples after
                                              its first sample
PLL model ignoring ``lock_loss``              PLL C still locked two reference periods
                                              after the loss, comb not in reset
PLL model outputs running while unlocked      268 comb clock edges with PLL C unlocked,
                                              aimed PLL C accesses landing 268 cycles
                                              late
============================================  ===========================================

One more fault, the link ``active`` flag reset to 1, is equivalent: the
capture register is reset invalid, so ``active`` is cleared in the first
cycle anyway. The changed expected values covered the aimed landing and a
late host, the landing offset, the word taken in the first link cycle, the
reset length, the first-write edge and data of the ADC probe, the band
release, the ADC1 loss status, both SRAM window words, the SRAM idle count,
the ignored-read edge count, the frame total, the qualification limit and
the time limit. ``run.sh`` also fails when the RTL tree is missing.

For the PLL C tests the faults in the two PLL model rows were planted in a
copy of the model, and the expected values changed were the filterbank
entry offset (every frame then fails ``-1 samples from its place``), the
relock limit (3 us), ``EPOCH``, ``SRAM_EVENT`` and, with 10 lock cycles, a
hold of 100 ns, after which PLL C locks again before the reads of the loss
end. A fault that moved the framer's release slot stopped every frame and
was replaced by the extra ``link_tx`` register. Changing the framer
``RELEASE`` parameter from 512 to 513 is equivalent, because the framer
uses only ``RELEASE / 32``.

12.7 Training and Status Backlog Tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last three processes train the loop in the running testbench. Lanes 0
to 2 of both bands are enabled with ``BIN_FLIP`` and ``CONTROL`` is set to
``Fh``, so every subset of the schedule holds one lane of each band
(channels 0, 1, 2, ``L``, ``L + 1`` and ``L + 2``). The engine trains on the
sample pattern, which is enough for windows, applies and epochs. Window
``w`` applies at ``F_w = (w + 1) * 2**P + 2**(P-2)`` (specification,
section 4.2), and every frame below is derived from ``P``.

Each training test picks the first window ``w`` that starts at least 64
frames ahead and follows a full trained window, reads ``EPOCH`` and the
``LANE_STATE`` of the six channels at least 40 frames after ``F_(w-2)``,
and resets the comb domain at frame ``w * 2**P + 2**(P-3)``, half way
between the end of window ``w - 1`` and its ``F``. ``training_comb_reset``
writes ``RESET_REQUEST`` bit 4, and ``training_pll_c_loss`` makes a PLL C
lock loss of 3 us. The checks follow section 4.7 of the specification.

1. The comb domain leaves reset before window ``w + 1`` starts, and no
   other domain is reset.
2. From 32 frames before the end of window ``w + 1``, ``EPOCH``, the six
   ``LANE_STATE`` words and ``WINDOWS`` (one window discarded, none
   completed since the reset) read as before the reset, so the pending
   apply of window ``w - 1`` and the cut window ``w`` gave nothing.
3. The link epoch is the same in every frame from ``w * 2**P`` to
   ``F_(w+1) - 1`` and one more from frame ``F_(w+1)``, exactly.
4. 40 frames after ``F_(w+1)``, ``EPOCH`` shows one more apply, ``WINDOWS``
   one completed window, and the two lanes of subset ``(w + 1) mod 3`` have
   flipped their bank bit and are trained, while the other four read as
   before.

``WINDOWS`` counts a window when its ``APPLY`` is sent, a few frames after
the window ends, which is why the reads of step 2 end before that.

``status_backlog_overflow_event`` clears ``TRAIN_ENABLE``, so no apply and
no ``OUTCOME`` arise, and sets the testbench variable ``status_hold``
from frame 8 of a window. The hold forces ``status_empty`` of the engine
(``u_update_loop.u_engine``) high, so the engine takes no status entry. A
second table on the same lanes makes every ``BIN_FLIP`` give one
``UNTRAINED`` entry per band. Four flips fill the status FIFO with eight
entries, a fifth puts a pair in the backlog, and one flip after each of
the next two window ends adds a ``WINDOW_END`` and a pair. The third
``WINDOW_END`` is then the ninth waiting entry, alone in the slots, so the
cycles of section 4.3 of the update protocol document apply to it.
``EVENT``, ``EPOCH`` and ``STATUS`` are read over the host port, and probes
give the boundary cycle (``boundary`` with ``window_start`` in the
distributor) and the first cycles of ``protocol_error``, ``loop_fault`` and
``EVENT`` bit 9 in ``host_regs``. The hold is then released and the comb
domain reset by ``RESET_REQUEST`` bit 4, which clears the fault.

``pll_c_lock_bits`` places reads on chosen dsp edges. A read takes its
register value at the edge at which ``host_regs`` has its read select set,
197 ns after CS_N falls when CS_N falls 3 ns after a dsp edge. Later reads
fall at the same phase, and each checks that its value was taken at the
edge it aimed at. The lock falls on a reference edge chosen ahead, and it
returns 5.2 us later, as in the loss of ``pll_c_write_first_cycle``.

The results at ``L = 26`` are listed below (``make resets`` at ``P = 8``
on the RTL of this branch and on the RTL with the PLL C lock bit).

=================================  ====================================  ====================================
Test                               RTL of this branch                    RTL with the lock bit
=================================  ====================================  ====================================
``pll_c_lock_bits``                fails, no bit 9 or 10 (``STATUS``     pass, read value taken 197 ns after
                                   ``187h``, ``EVENT`` ``42h``)          CS_N falls, relock after 5.2 us
``training_comb_reset``            known miss                            known miss
``training_pll_c_loss``            pass, reset in frames 5408 to 5430,   pass, the same frames
                                   window 22 applied at F = 5952
``status_backlog_overflow_event``  pass, ninth entry at frame 6912,      pass, the same cycles
                                   2, 3 and 4 cycles
=================================  ====================================  ====================================

In ``training_comb_reset`` the comb domain is reset in frames 4640 to 4643,
with window 17 pending for F = 4672. On both RTLs of the table no window ended
afterwards, so no apply landed at F = 5184 of window 19 and ``WINDOWS``
still read ``00010000h`` after it. The correlator worked several frames
behind the subset samples, missed its tone phase cache on nearly every
frame and took about 2 of the 17 samples per frame, the subset FIFO stayed
full, and the tap dropped the rest, until the PLL C loss of the next test
reset the loop again.

The cause lay in the tap. Its dsp side (``rst_dsp_comb``) was last sampled
high at the dsp edge of 2,514,260 ns, which fell after band 0's last lane
of subset 0 in frame 4638 (slot 24) and before band 1's (slot 25). Band 1's
queue then began with slot 25 of frame 4638 and band 0's with frame 4639,
and the merge, which changes band at each last-lane flag, sent band 1 one
frame behind band 0 from then on (4639, 4638, 4640, 4639 and so on). Every
change of band stepped the frame number back, so the two-slot phase cache
was refilled for nearly every group of samples, and the frame gaps broke
every window. The release cycle within the frame, not the frame number, is
what set it off, which is why other reset positions and the PLL C loss
passed. The tap now starts both bands with a whole frame after its reset
(Comb Correlator and Update Engine RTL, section 2.1). At commit ``b30d1b3``
``training_comb_reset`` passes, with window 19 applied at F = 5184 as the
first epoch change after frame 4608, and ``training_pll_c_loss`` then
applies window 22 at F = 5952 with an epoch one higher than before. All 37
tests pass (609 checks) in 59 s with the build. The engine unit tests
sweep the release over every cycle of a frame (``tap_L26_reset``), because
this testbench does not place the release cycle of a ``RESET_REQUEST``.
Planted fault M54 (section 17) gives back the former start and is caught by
this test.

With ``P = 12`` (``P=12 bash tb/resets/run.sh``) on the RTL of this branch,
the comb reset in frames 12800 to 12803 failed in the same way (no apply at
F = 21504), ``training_pll_c_loss`` applied window 7 at F = 33792, and the
ninth entry came at the boundary of frame 49152 with the same 2, 3 and 4
cycles. With the tap start (commit ``b30d1b3``) the same run passes all 37
tests in 3 min 41 s with its build at a load average near 25, and
``training_comb_reset`` applies window 4 at F = 21504 with ``EPOCH`` one
higher. That run simulated 16.8 ms and took 4 min 48 s with its build at a
load average near 30. At ``P = 8`` the run simulates 3.25 ms against 2.34 ms
before. ``make resets`` took 58 s for a form without ``pll_c_lock_bits``
against 44 s for the former tests, both with a fresh build at a load
average near 14, and 2 min 41 s for the final form at a load near 30, which
was not timed at the lower load.

The new checks were each seen to fail once, on the faults below, in copies
of the testbench or of the RTL with the lock bit.

=========================================  ==============================================
Fault                                      Failing checks
=========================================  ==============================================
RTL without ``STATUS`` bit 9 and           every read of ``pll_c_lock_bits``
``EVENT`` bit 10 (this branch)
lock latencies expected as 1 dsp cycle     the three placed reads after a lock edge
apply expected from window ``w + 2``       frozen ``EPOCH``, ``WINDOWS`` and ``LANE_STATE``
                                           reads (the apply of ``w + 1`` seen), link epoch
                                           change at F of ``w + 1`` instead of ``w + 2``
overflow cycles expected one later         ``protocol_error``, ``loop_fault`` and ``EVENT``
                                           bit 9 cycle checks
``loop_fault`` not setting ``EVENT``       both ``EVENT`` bit 9 reads after the overflow
bit 9 in ``javelina_top``                  and the bit 9 cycle
=========================================  ==============================================

12.8 Comb Hold and Comb Register Gate Tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These tests check section 3.3 and 4.4 of the clock and reset plan and the
comb register write gate of interface section 3.4. Each runs at both comb
clocks, with the comb period ``P`` and the comb clock as parameters of the
testbench. Cycle ``t`` is the dsp cycle in which ``host_regs`` presents
``RESET_REQUEST`` bit 4 (``reset_request[4]`` high), and every level is
read at the falling ``clk_dsp`` edge, so it is the level of the cycle begun
at the rising edge before it.

A monitor runs through the whole testbench from the first idle comb hold
after the dsp reset. Every cycle with a request and every cycle in which
the lock synchronizer (``pll_c_locked``) reads low start a hold, so after a
relock the last start is ``t = u - 1``. Against the last such cycle ``t``
the monitor checks, in every dsp cycle, the levels listed below.

==================================  ===============================================
Signal                              Checked level
==================================  ===============================================
hold flop (``u_reset.comb_hold``)   high exactly in ``t + 1`` to ``t + 80``
``rst_dsp_comb`` and its 3 copies   high exactly in ``t + 1`` to ``t + 88``, or
                                    while ``LOCK`` is low
``rst_comb``                        high while the hold is, released 2 to 3
                                    ``clk_comb`` periods after the dsp edge that
                                    ends ``t + 80``, and low from ``t + 86``
``rst_dsp_comb`` after a relock     released at most 0.91 us after ``LOCK`` rises
==================================  ===============================================

The release delay is timed from that dsp edge, which reads "2 or 3 comb
cycles" of section 3.3 as a time. ``reset_sync`` has three stages, so the
comb domain is released at the third ``clk_comb`` edge after the hold
falls, and the bridge serves from the fourth. Errors after a request count
as ``comb_hold_cycles`` and errors after a relock as ``comb_relock_cycles``.

The tests are listed below.

============================  =====================================================================
Test                          Drives and checks
============================  =====================================================================
``comb_hold_exact``           one request: hold from ``t + 1`` to ``t + 80``, ``rst_dsp_comb`` to
                              ``t + 88``, comb release 2 to 3 comb periods after the hold; two
                              requests 49 cycles apart: one hold from ``t + 1`` to ``t' + 80``
                              and ``rst_dsp_comb`` to ``t' + 88``; only the comb domain reset
``comb_hold_relock``          a PLL C loss of 1 us: ``u`` 1 to 3 dsp cycles after ``LOCK``, hold to
                              ``u + 79``, ``rst_dsp_comb`` low from ``u + 88`` and at most 0.91 us
                              after ``LOCK``, comb release 2 to 3 comb periods after the hold
``comb_read_release_sweep``   57 requests, each followed by an ``ENGINE_CONTROL`` read whose edge 7
                              comes from -70 to +70 ns of the end of cycle ``t + 80`` in steps of
                              2.5 ns: ``A2h`` with zero data before -30 ns, ``A1h`` with ``101h``
                              after +30 ns, one of the two between
``comb_reset_window_sweep``   training as in section 12.7, one request every two windows at
                              ``P = 8``: 32 offsets of ``t`` from -72 to +52 cycles of sample
                              ``32 S`` of a window start (step 4), 33 from -16 to +148 of sample
                              ``32 F`` (step 8 to 56, then 4); windows ``w - 1`` and ``w`` judged
                              by the table of specification section 4.7 with ``m_0`` and ``m_1``
                              taken from ``rst_comb`` and ``rst_dsp_comb``, against this reset and
                              the one before; the link epoch changes only at those ``F``,
                              ``EPOCH`` counts the applies, the lanes of an applied subset flip
                              their bank bit and the others keep their ``LANE_STATE`` word,
                              ``WINDOWS`` [15:0] is 1 after a start offset that applied and 0
                              otherwise
``comb_write_gate_closed``    ``TRAIN_ENABLE`` set for 1,124 cycles: writes of ``ENGINE_CONTROL``
                              and ``TARGET_DELAY`` refused (``A5h``, value kept), ``WINDOWS``
                              read served
``comb_write_gate_sweep``     ``TRAIN_ENABLE`` set and cleared before each write, a read served in
                              the closed gate, then the write with edge 14 from -80 to +30 ns of
                              the end of the 1024th clear cycle in steps of 5 ns, for
                              ``ENGINE_CONTROL`` and ``TARGET_DELAY``: refused before -50 ns,
                              taken and read back after the end of the cycle
============================  =====================================================================

Each sweep prints one ``SWEEP`` line per offset, marked when the offset is
inside an order-free window, and ``tb/resets/same_outcomes.sh`` requires
every unmarked line of the 90 MHz run to equal that of the 80 MHz run.
Every line of the comb reset sweep is compared, including its ``EPOCH``,
``WINDOWS`` and ``LANE_STATE`` words. The result is
``sweeps_same_at_both_clocks``.

The comb reset sweep uses ``P = 8``, the shortest period that
``COMB_PERIOD`` accepts, so that 66 resets fit in 11.0 ms of simulated time.
Every frame bound of the table is a function of ``P``, and the window end
of the present engine at ``P = 8`` meets ``F`` at both clocks (update engine
RTL document, section 9), so a longer period would test the same bounds
more slowly. The shortest period of the later in-channel design, ``P = 12``,
was not run.

Every test of the reset testbench passes at both comb clocks on the RTL
of commit ``7cbb3c7``, which keeps the write-open synchronizer of
``comb_regs`` running through the comb reset. After each relock the lock
synchronizer reads high 20 ns after ``LOCK``, the hold is high to
``u + 79`` and ``rst_dsp_comb`` is low from ``u + 88``, 900 ns after
``LOCK``. The comb domain is then released 2.2 comb periods after the hold
at 90 MHz and 2.4 at 80 MHz. The measured boundaries of the sweeps are listed
below, with offsets counted from the end of the dsp cycle named.

=====================================  ====================================  ====================================
Sweep                                  90 MHz                                80 MHz
=====================================  ====================================  ====================================
comb read, end of ``t + 80``           refused to -10 ns and at -5 ns,       refused to -10 ns, served from
                                       served at -7.5 ns and from -2.5 ns    -7.5 ns
``ENGINE_CONTROL`` write, end of       refused to -30 ns, taken from         refused to -30 ns, taken from
cycle 1024                             -25 ns                                -25 ns
``TARGET_DELAY`` write, end of cycle   refused to -25 ns, taken from         refused to -30 ns, taken from
1024                                   -20 ns                                -25 ns
window start, ``t - 32 S``             applied to +16, none from +20         the same
apply frame, ``t - 32 F``              none to +88, applied from +92         the same
=====================================  ====================================  ====================================

At a window start the last applying offset has ``m_1 = S + 2`` and the first
cut one ``m_1 = S + 3``, and at an apply frame the first applying offset
has ``m_0 = F + 2``, both inside the ranges that the table leaves free. The
39 applied windows, every ``EPOCH``, ``WINDOWS`` and ``LANE_STATE`` word and
every read and write outside its window are the same at both clocks, 121
offsets in all. Inside the windows the clocks differ at two offsets, the read at
-5 ns and the ``TARGET_DELAY`` write at -25 ns. Every write boundary lies
20 to 30 ns before the end of cycle 1024, inside the 50 ns of interface
section 3.4. The write boundaries are 5 ns from those measured on the RTL
of commit ``74e459a``, whose sweep began at -50 ns. The phase of
``clk_comb`` at each write is not logged, so the cause of that shift was
not checked.

The planted faults M55 to M57 are caught at both clocks, M55 and M56 by
``comb_hold_relock`` and ``comb_relock_cycles`` among others (both with
``rst_dsp_comb`` low from ``u + 89``, M56 also with the hold to ``u + 80``),
and M57 by the two write
gate tests (writes taken from -80 ns). With the write-open level set six
dsp cycles late in a scratch copy of the RTL, ``comb_write_gate_sweep``
failed at 90 MHz on every write from +5 to +30 ns, which were refused.

Each clock made 2,770 counted checks in 14.97 ms of simulated time. With
both models built afresh, ``make resets`` took 356 s on the shared machine
(load average 8 to 28), of which 102 s were the two Verilator builds and
255 s the two runs side by side.

On the RTL before the comb hold change (commit ``5d96cab``, built with the
parameter and the 80 MHz PLL C setting added in a scratch copy and the
comb-clock hold flop probed), ``comb_hold_exact`` fails at both clocks
(hold to ``t + 76`` at 90 MHz and ``t + 85`` at 80 MHz),
``comb_write_gate_closed`` and ``comb_write_gate_sweep`` fail (every write
taken from -50 ns, also with ``TRAIN_ENABLE`` set), and
``comb_read_release_sweep`` fails at 90 MHz (every read served from
-70 ns) but passes at 80 MHz, where the 65 comb cycles of that hold end
near ``t + 81`` (refused to +7.5 ns, served from +2.5 ns).
``comb_reset_window_sweep`` passes its own checks at both clocks, because
it judges each window by the frames in which its reset was measured, and
``sweeps_same_at_both_clocks`` fails on four of its offsets (``m_1``,
``WINDOWS``, ``EPOCH`` and ``LANE_STATE`` differ) and on the reads at -35
and -40 ns.

13. Comb Play-out Case
----------------------

The ``comb_dac`` case plays the model's comb loop at ``P = 8`` (4,096 words,
8,192 DAC samples, one comb period of 256 frames) and checks it at the DAC
pins as in section 5.4, while the link frames are compared as in every
other case. Each loop word is written through ``HOST_WDATA`` 50 samples
after the previous one, which is the shortest spacing of the host model.
Bits [35:32] of a word are not played, so ``HOST_WDATA_HIGH`` keeps its
reset value and the load takes one write per word (2.05 ms). The steps are
listed below in case order.

=====================================  =========================================
Step                                   Checked
=====================================  =========================================
Loop written from frame 20             ``HOST_ADDRESS`` after the last word
Capture enabled, ``COMB_RUN`` set      first run from the boundary at frame
                                       6656, sample for sample
Two comb periods with capture          comb reads and capture writes at the
                                       SRAM pins (window ``playout_capture``)
Snapshot request while playing         refused, ``SRAM_EVENT`` bit 1
``COMB_RUN`` cleared                   DAC zero from one sample of the stop
                                       window
Snapshot of 256 band 0 frames          snapshot and confined ring writes
                                       (window ``snapshot_capture``),
                                       ``SRAM_EVENT`` bit 3
Region released, ``COMB_RUN`` set      second run from word 0 at the boundary
                                       at frame 7680, to the end of the case
Counters at the end                    ``PLAYOUT_COUNTS`` (two starts, no
                                       underrun), no resync or underrun event
=====================================  =========================================

The case gave the results below on the base commit ``65d054e`` with the
testbench of this section.

=====================================  =========================================
Measure                                Result
=====================================  =========================================
Link frames                            8,025 passed, 0 failed
DAC samples                            386,516 checked, 34,516 loop samples in
                                       two runs
DAC clock phase                        5.000 ns after the sample time
Stop after the ``COMB_RUN`` write      36 samples
Comb reads, capture writes             50.000 and 12.500 M words/s over
                                       163.84 us
Snapshot, confined capture writes      50.000 and 12.500 M words/s over
                                       71.68 us
Simulated time, wall time              3.9 ms, 45 s after a 60 s build
=====================================  =========================================

The DAC check was seen to fail on two bad inputs. With sample 200 of
``dac.hex`` changed, the run reported ``DAC sample 213192: 2f26, expected
0000 (loop)`` at each pass of that sample. With ``START_DELAY`` of 96 in a
copy of the RTL (``--rtl``), every played sample differed, starting with
``DAC sample 212992: 0000, expected 0c09 (loop)``.

14. Realignment Cases
---------------------

The ``adc_loss`` and ``ref_return`` cases place their strobes every 2048
frames, the longest strobe period of the specification, so the realignment
waits as long for its strobes as the design allows. ``adc_loss`` stops the
ADC1 clock for 2,012 samples from frame 150, and ``ref_return`` holds
``ref_los`` high for 500 samples from frame 150. The realignment time of
section 5.5 is reported by each run. The results at ``L = 26``, from
``tools/run_cases.sh`` on the 26-lane cases, are given below.

==============  ===========================  =================================
Case            Realignment from the return  Frames
==============  ===========================  =================================
``adc_loss``    1.258 ms, frame 4127         4,300 passed, 0 failed
``ref_return``  1.928 ms, frame 6175         6,300 passed, 0 failed
==============  ===========================  =================================

Both times are the same as those of the 24-lane build of release 1.2,
because the lane count changes no alignment or release step. On its first
run ``ref_return`` failed on frame 6175, because ``ref_lost`` fell one cycle
after the completing strobe check and the first sample of frame 6144 was
still marked bad. The fix is recorded in section 4 of the release run
record. The ``ref_los`` case ends before its reference is released, so it
never compares that frame.

15. Release Cases
-----------------

The cases in ``tests/cases/release`` are run by ``make release`` only. They
are listed below.

=================  ===========================================================
Case               Content
=================  ===========================================================
``train_full``     training at ``L = 26`` and ``P = 13`` over 59,604 frames
                   (19.1 ms) with ``LANE_STATE`` of every channel read back
                   after the last apply, written by ``python3 -m model.train
                   --lanes 26 --full-case``
``snapshot_full``  a snapshot of all 118,784 frames of band 0 with the
                   capture ring confined, written by ``generate.py``
=================  ===========================================================

``tools/release_figures.py`` reads the logs of these cases and of
``comb_dac``, ``adc_loss`` and ``ref_return``, compares each rate and time
with its target and fails on a missed target or a missing line. The figures
of a release are kept in the release run record.

15.1 Frames against Release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every later release must send the link frames of release 2.0 (commit
``e57fe29``), word for word, on every case of ``tests/cases`` and on
``train_full``. The case inputs can change, so the frames of release 2.0
are not stored. ``tools/compare_release.sh COMMIT CASE_DIR ...`` instead
takes the ``rtl`` tree of the commit with ``git archive`` into
``build/release_rtl``, runs ``tb/top/run.sh`` on each case once with that
tree (``--rtl``) and once with the working tree, and compares the two
dumps with ``compare_frames.py`` (section 9.4), unaligned frames included.
Both runs use the testbench, the models and the case inputs of the working
tree, so a later change of the top-level ports makes the release build
fail.

A case fails when either run fails against the model, stops or leaves no
dump, or when any word of the dumps differs. The one exception is a
release run whose only failures are host reads of registers listed for
that commit in ``tests/release_changes.tsv``, the registers added or
widened since the release (``STROBE_EDGES`` and the ``PHASE`` bits since
``e57fe29``, which the ``registers`` case reads). Its frames must still
equal the tree's. Each run writes into
``build/compare_release/COMMIT/CASE`` after its former folder has been
removed, so a dump from an earlier run is never compared. The runs go
three at a time (``--jobs`` or ``JOBS``). ``make compare-release`` runs
every case against ``RELEASE_COMMIT`` (``e57fe29`` in the Makefile), and
``make release`` runs it for the cases and for ``train_full``. It is not a
CI stage, because the 16 cases took 263 s on commit ``099201b`` with three
runs at a time on a loaded machine (Release Run Record, section 8).

15.2 Frames at the 80 MHz Comb Clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade-7 image runs the comb clock at 80 MHz and must send the link
frames of the 90 MHz image word for word (Clock and Reset Plan, section
6.3). ``tools/compare_images.sh [CASE_DIR ...]`` runs each case at both
clocks into ``build/compare_images/CASE/c90`` and ``c80``, every case of
``tests/cases`` unless named, and compares the two dumps with
``compare_frames.py``, unaligned frames included. With ``--dumps RUNS_90
RUNS_80`` it compares the dumps that two passes of ``run_cases.sh`` left in
``build/tb/run`` and ``build/tb_c80/run`` without running anything. A case
fails on any differing word, a missing or empty dump, a line that is not one
32-bit word, or a run that fails against the model unless the case is a
listed known miss. ``make compare-images`` runs every case at both clocks,
and ``make release`` compares the two ``run_cases.sh`` passes and
``train_full``.

The results are listed below. They ran on the RTL of commit ``d878f3f``,
and the 90 MHz ``train_full`` on that of ``c8b4508``, which differs only in
an attribute that simulation does not read.

====================================  ==============================================
Run                                   Result
====================================  ==============================================
``run_cases.sh``, 90 MHz              19 of 19 cases pass against the model
``run_cases.sh``, 80 MHz              19 of 19 cases pass against the model
``compare_images.sh --dumps``         19 of 19 cases equal word for word, 4,333 to
                                      12,053 frames a case
``train_full`` at 90 and 80 MHz       59,604 frames pass against the model at
                                      each clock, and the 63,301 frames of the two
                                      dumps are equal word for word
Corrupted word, line ``zz12`` and a   each case fails with the word, the line or the
missing 80 MHz dump                   missing file named
====================================  ==============================================

An 80 MHz pass of the 19 cases took about 2.5 minutes with three runs at a
time, its model build included, and the comparison 9 s.

16. Training Case
-----------------

``train_short`` trains both bands from a cold start at ``L = 26`` and
``P = 8`` against the synthetic front end of the training run, and is
written by ``python3 -m model.train --lanes 26 --short-case``.
``TRAIN_ENABLE`` is set at the alignment while the comb is stopped, and
``COMB_RUN`` comes into force in frame 128, so the comb starts at the
boundary of window 1 and windows 1 to 6 train each subset twice. Training
is frozen while the comb is not playing, so word 0 bit 4 of every frame
before the boundary is set and the frame-level comb flag is compared at the
boundary frame itself. Frames 116 to 142 around the ``COMB_RUN`` write are
skipped (interface section 5.2, rule 1). The steps are listed below.

=====  ===========================================  =========================
Frame  Event                                        Checked
=====  ===========================================  =========================
0      alignment, training on, comb stopped         word 0 bit 4 set
128    ``COMB_RUN`` in force
256    comb starts, window 1 opens                  word 0 bit 4 clear from
                                                    this frame
576    apply of window 1
832    apply of window 2
872                                                 ``LANE_STATE`` of 52
                                                    channels, subset 0
                                                    untrained in bank 0, the
                                                    others in bank 1
1856   apply of window 6
1896                                                ``LANE_STATE`` of 52
                                                    channels, every lane
                                                    trained, bank 0
2067   last compared frame
=====  ===========================================  =========================

The expected ``LANE_STATE`` words come from the model (interface section
5.1, ``lane_state``). The SRAM holds no comb loop in this case, so the DAC
plays zero, and the comb-period boundary at the DAC pins is checked by
``comb_dac`` (section 13), whose runs start at the model's boundary frames.
A comb-period boundary that the correlator or the distributor takes a frame
away from the frame counter changes the apply of window 1 at frame 576.

The case gave the results below at commit ``1ab6a64``.

=====================================  =========================================
Measure                                Result
=====================================  =========================================
Link frames                            2,043 passed, 0 failed
Host reads                             104 ``LANE_STATE`` reads and the two
                                       first reads, no error
Simulated time, wall time              1.86 ms, 16 to 21 s after a 75 s build
=====================================  =========================================

Each check was seen to fail once on a fault planted in a copy of the RTL
(``--rtl``) or on a changed expected value, as listed below. The first fault
passed the former ``train_short``, in which the comb started at the
alignment, and ``comb_dac``.

============================================  ===========================================
Fault                                         Result
============================================  ===========================================
boundary test of the frame flags a frame      frame 255 word 0 bit 4 clear, expected set
early (``period_mask`` bit 0 left out,
planted fault ``M40``)
boundary test of the frame flags a frame      frame 256 word 0 bit 4 set, expected clear,
late (compare with zero)                      and no apply of window 1 from frame 576
window start of the distributor also a        no apply of window 1 from frame 576
frame late (planted fault ``M41``)
window end of the correlator also a frame     no apply of window 1 from frame 576
early (``window_low`` bit 0 left out)
one ``LANE_STATE`` word changed in            ``host read 0305``, data ``0003fd1a``
``case.json``                                 against ``0003fd1b``
============================================  ===========================================

17. Planted Faults in CI
------------------------

CI plants every fault of ``tests/mutants.tsv`` in a copy of the tree, runs
the row's check on it and fails unless every row gives the verdict that the
table lists for it (section 17.1). Each row names a line by its text (the
anchor) and one operator of ``tools/mutants.py``. A moved line is
still found by its anchor, and when the line is renamed or rewritten the
anchor is changed to the new text, so the same fault follows it.
``tools/mutants.py draw`` picks the line and the operator at random with a
given seed, from the files given, and only adds rows. The table is
committed before a new row is run.

``tools/mutants.py run`` first runs each distinct check on an unchanged copy
and stops if one of them fails. It then runs every row in its own copy,
six at a time by default (``MUTANT_JOBS`` or ``--jobs``), and prints the
rows in table order with their check times. Each copy has its own
``build`` folder, and ``BUILD``, ``BUILD_DIR``, ``EXTRA`` and ``MUTATE`` are
removed from the environment of a check, so two checks never share an
output. A row in a design file is first elaborated by Verilator with
warnings allowed. A check that runs past its time limit (30 minutes) is
stopped with its simulators. The logs are kept in ``build/mutants/logs``,
and the copy of every row that was not caught is kept for inspection.

17.1 Verdicts
~~~~~~~~~~~~~

A fault is caught only when the faulted copy builds and its check then
fails on a comparison or an assertion. Every check of the table reports
which of the two failed by its exit status: 0 when it passes, 1 when a
comparison or an assertion fails, and 3 when a build of the design or of
its testbench fails. ``tools/mutants.py`` gives each row one of the
verdicts below.

=============  ==============================================================
Verdict        Condition
=============  ==============================================================
caught         the check exits 1 and its output holds no crash
missed         the check exits 0
no build       Verilator does not elaborate the faulted design, or the check
               exits 3
check error    any other exit, or an exit 1 whose output holds a Python
               traceback, a process killed by a signal or a Verilator
               internal error
time-out       the check runs past its time limit
=============  ==============================================================

Only a caught row counts as a catch. The ``expect`` column of the table
gives the verdict that a row must have. It is empty for a row that must be
caught, ``equivalent`` for a fault shown to be equivalent, which must be
missed, and ``no build`` for a row that does not build and is kept on the
list. A row whose verdict differs from its listed one fails the stage, so a
build failure is never counted as a catch and a new one fails CI until it
is listed. A unit whose only rows are equivalent or do not build gets a new
row from ``tools/mutants.py draw``.

Each check marks its build and its test failures as listed below.

==================================  ================================  ======================================
Check                               Exit 3                            Exit 1
==================================  ================================  ======================================
``tb/unit/capture/run.sh``          Verilator build                   a scenario without its ``PASS`` line
``tb/unit/engine/run.sh``           any of its Verilator builds       a test without ``PASS`` or with
                                                                      ``FAIL``, a planted fault not reported
``tb/unit/filterbank/run.sh``       Verilator build, with ``-Wall``   a bin against the model, a stop of the
                                    warnings reported, not fatal      simulator
``tb/unit/host/run.sh``             Icarus compile of the design      a run without ``PASS``, a planted
                                                                      fault not caught
``tb/unit/lanes/run.sh``            Verilator build                   a lane output against the reference,
                                                                      a stop of the simulator
``tb/unit/link/run.sh``             any of its Icarus compiles        a run without ``PASS``, a pin word
                                                                      against the stimulus
``tb/unit/sram/run.sh``             Icarus compile of the design      a run without ``PASS``
``tb/resets/run.sh``                Verilator build                   a failed test that is not a known
                                                                      miss, a known miss that passes, no
                                                                      results
``tb/top/run.sh``                   Verilator build of the model      a frame against the model, a stop of
                                                                      the simulator, no summary line
``tools/check_lpf.py``              none                              a constraint against the interface
                                                                      document
==================================  ================================  ======================================

Exit 3 is kept for build failures. Every build step of a check ends in its
own exit 3, because a script that stops on a failed command (``set -e``)
would otherwise exit with the status of that command. A simulator that
crashes leaves the shell's report of its signal (``Segmentation fault``,
``Aborted``) in the output, which makes the row a check error.

Every unit has at least one row whose check is its unit testbench. The
rows below were drawn from the unit's own files with the seed equal to the
row number, apart from M1 to M4, which were drawn over the whole design.

=============================  ===================================================  =========
Unit                           Files drawn from                                     Rows
=============================  ===================================================  =========
filterbank                     ``rtl/filterbank/*.sv``                              M5, M18
crossbar                       ``crossbar.sv``                                      M6
Farrow resampler               ``farrow.sv``, ``farrow_path.sv``,                   M7
                               ``round_mult.sv``
equalizer                      ``equalizer.sv``                                     M8
requantizer                    ``requantizer.sv``                                   M9
correlator                     ``comb_correlator.sv``, ``comb_tap.sv``              M10, M19
update engine                  ``update_engine.sv``, ``engine_lane.sv``,            M11, M20
                               ``engine_cordic.sv``, ``sine_lookup.sv``
coefficient distributor        ``coef_distributor.sv``                              M12
SRAM controller and play-out   ``sram_ctrl.sv``, ``comb_playout.sv``,               M13
                               ``capture_ring.sv``, ``snapshot.sv``
link framer                    ``link_framer.sv``                                   M1, M14
capture and alignment          ``adc_capture.sv``, ``align_ctrl.sv``,               M2, M15, M51
                               ``ddr_input.sv``
host registers                 ``host_regs.sv``, ``comb_regs.sv``                   M4, M16
clock monitors                 ``clock_monitor.sv``                                 M17
constraints                    ``flow/javelina.lpf``                                M3
=============================  ===================================================  =========

The SRAM, engine, link and host rows from M5 to M20 run their testbench with
``--design-only``, which leaves out the testbench's own planted faults and
bad-input checks. Those test the testbench rather than the design, and
they take most of the SRAM and engine run times.

The crossbar, Farrow resampler, equalizer and requantizer have no
testbench of their own. They are checked together through ``lane_path`` by
the lane-path testbench, whose output comparison against the model catches
their rows. The correlator, update engine and distributor are checked by
the engine testbench, the clock monitors by the capture testbench.

Row M51 was drawn with seed 51 from ``adc_capture.sv`` and ``align_ctrl.sv``,
which hold the strobe phase logic, and landed on the reset of the band
capture registers, among them the new edge flags.

Rows M40, M41, M50, M52, M53 and M54 each check one rule and are left out of
the table.
M40 and M41 move the comb-period boundary of the frame flags and the window
start of the distributor by a frame, and are checked by the training case
(section 16). M50 truncates the full threshold of ``cdc_fifo`` to two bits
fewer, which lowers it, and is checked by ``tb/unit/engine/run.sh fifo``,
the held loop FIFO test. M52 drops the backlog push of the distributor,
which gives back the former status writer (one entry per kind, sent by
fixed priority), and is checked by ``tb/unit/engine/run.sh held``, whose
two held status FIFO tests fail on it. It is not drawn, and its operator
``drop_line`` is the one of M3. M53 inverts the condition under which the
distributor drops its apply port, so that the port falls while a resolved
apply is held, and is checked by ``tb/unit/engine/run.sh realign`` (section
20). No operator of the table removes the hold term alone, which would give
back exactly the drop of release 2.1 at a realignment, so the row also
drops a held apply without one, and both sweeps fail at the first apply.
The release 2.1 distributor itself fails both sweeps (section 20.3).
M54 inverts the start condition of the comb
tap's bands (Comb Correlator and Update Engine RTL, section 2.1), so a band
opens in the first cycle after the reset, as before the start was added,
and is checked by ``tb/resets/run.sh``, whose ``training_comb_reset`` then
fails. It is not drawn either. ``tools/mutants.py run --only M54`` caught it
in 63 s, 127 s with its baseline.

M5 is equivalent. It makes the branch filter 17 taps long, but no adder
takes the 17th product and the first 15 line segments are unchanged, so
the outputs do not change. The filterbank testbench was built with
``-Wall`` and warnings fatal, so it rejected the undriven 17th coefficient
at its build, and that failure counted as a catch. M18 was drawn for the
filterbank and also counted through a build failure, because with no
multiplier generated its products are undriven. The testbench is now
built with ``-Wall -Wno-fatal``, as the other unit testbenches are, and
``make lint`` keeps the warnings of the design fatal. M5 then compares 433
frames with no error and is listed as equivalent, and M18 fails 12,672 of
the 13,824 compared bins. M10 fell in the comb tap and M11 in
the sine table, which the correlator and the engine lane share, so M19 was
drawn from ``comb_correlator.sv`` alone and M20 from the engine's other
three files. M12 was missed at first, because no
loop case cancelled one band alone. The ``band_bad`` case of the engine
testbench and its check of the frame of every cancel event (Comb
Correlator and Update Engine RTL, section 12) were added, and M12 is now
caught.

18. Retiming Equivalence
------------------------

18.1 Design
~~~~~~~~~~~

A retiming must leave the ports of its unit cycle-exact, so each one is
checked by simulating the retimed unit beside its previous version. The
previous version is taken from git history by ``tb/equiv/make_prev.py``,
which writes ``tb/equiv/prev/NAME_prev.sv`` from ``git show COMMIT:PATH``
with every module of the listed files renamed with ``_prev``. The copies are
committed, each with a header that names the commit, the files and the
script. ``tb/equiv/equiv.py`` reads the ports of both versions with
``read_slang`` and ``portlist``, pairs them, and generates a wrapper with
both instances, which Verilator builds together with the driver
``tb/equiv/equiv_main.cpp``. Both versions take the same inputs in every
cycle, and every paired output is compared after every evaluation. With a
latency shift ``s``, the outputs of the new version at each edge of the
first clock are compared with those of the previous version ``s`` cycles
earlier, except while a reset is held and for ``s`` cycles after it.

A row can also delay single outputs, where a retiming moves some outputs
and not others. The delayed side passes through a register chain in the
wrapper, clocked by the output's own clock and without a reset, so that
reset values pass through it as they do in the unit. A delayed output is
compared once in each cycle of its clock, after that cycle's inputs are
applied, and not while any reset is held or for the length of its chain
after a reset ends.

The files are listed below.

================================  ==============================================
File                              Content
================================  ==============================================
``tb/equiv/units.tsv``            comparisons and stimulus profiles
``tb/equiv/plants.tsv``           planted faults of the CI run
``tb/equiv/make_prev.py``         generator of the previous versions
``tb/equiv/prev/*_prev.sv``       generated previous versions
``tb/equiv/equiv.py``             port pairing, wrapper, build, verdict
``tb/equiv/equiv_main.cpp``       clocks, resets, stimulus and compare
``tb/equiv/run.sh``               ``ci`` and ``release`` runs
================================  ==============================================

A comparison fails on any difference, and also when it ran fewer cycles
than its row states, compared nothing, saw no reset after the first, saw no
output bit change, printed no summary line, did not build or ran past
1800 s. ``make_prev.py --check`` fails when a committed copy differs from
what its commit gives or belongs to no row. Both checks need the full git
history of the checkout. A row of stage ``retired`` compares with a version
from before a change of behaviour; the release run skips it and prints a
``SKIPPED`` line naming it, and ``units.tsv`` gives the reason and the row
that covers the unit since.

18.2 Stimulus
~~~~~~~~~~~~~

Every clock has a period of 10 ns unless its row sets another, and inputs
change after the rising edge of the clock of their domain (the first clock
unless the row assigns another). The run is divided into segments. The
first four are directed and last 200 cycles each: all inputs zero, all
inputs one, streaming and every input changing in every cycle. The segments
after them are drawn at random, 64 to 4,063 cycles long, and each gives
every input its own rate of change. A new value is random, taken from a
pool shared by the inputs of one width (so that two inputs can be equal),
zero, all ones, small, one-hot or a frame near that of a stream.

Every reset port is driven from the reset of its clock domain, all bits of
a copy vector alike. A clock port of several bits takes the same clock on
every bit. Each domain is held in reset for its first 10 cycles.
After that a reset is asserted at a random time between clock edges, on
average once every 3,000 cycles of the domain unless the row sets another
rate, and is held for 1 to 24 cycles (up to 200 cycles one time in eight).
One reset in four takes every domain at once. The compare starts when every
domain has left its first reset. Registers without a reset start at zero in
both versions, so a reset removed by a retiming is tested by the resets in
mid-run, after which the previous version holds the reset value and the
new version its old contents.

A stream gives each frame 32 consecutive valid cycles with its index in
order (or permuted, as a bin stream may be) and one frame number, with a
gap between frames that depends on the segment. Each port of a stream can
see it some cycles late, so the bin, crossbar and equalizer streams of the
update loop keep the spacing they have in the design. A reset of the
stream's domain empties it, as it empties the units upstream.

18.3 Table
~~~~~~~~~~

A row of ``units.tsv`` holds the name, the top module, the files of the
previous version (globs are matched in the tree of the previous commit), the
previous commit, the latency shift, the cycles, the stage and the options.
A line ``@name OPTIONS`` defines a profile that later rows and profiles take
in as ``@name``. The options are listed below. Ports are named as in the new
version unless stated.

==============================  ================================================
Option                          Meaning
==============================  ================================================
``-GNAME=V``                    parameter of both versions, ``-Gnew:`` or
                                ``-Gprev:`` for one
``clock:CLK=P[/PHASE]``         clock period and phase in ns
``domain:CLK=PORTS``            inputs and resets that follow ``CLK``
``prev:PORT=SRC[@N]``           previous version's input from ``SRC`` of the
                                new, ``N`` cycles late, reset to zero
``new:PORT=SRC[@N]``            new version's input from another input, or
                                from itself ``N`` cycles late
``copy:PORT=SRC[@N]``           both versions' input from another input
``out:NEW=PREV[@N[/CLK]]``      output compared under another name, the new
                                one ``N`` cycles of ``CLK`` late
``late:PORTS=N[/CLK]``          new version's outputs ``N`` cycles of ``CLK``
                                after the previous version's
``ignore:PORTS``                outputs not compared, with the reason in the
                                row's comment
``when:PORT=[!]QUAL``           output compared only while ``QUAL`` is set
                                (clear with ``!``)
``stream:S=V,I,F,START``        ports of stream ``S``: valid, index, frame and
                                frame start, ``-`` for none; ``S@LAG`` sees it
                                ``LAG`` cycles late, ``F@LEAD`` leads by
                                ``LEAD``, ``I/any`` is permuted, ``START/some=N``
                                pulses at one start in ``N``
``stream:S/FLAG=...``           ``steady`` (no gaps), ``fixed`` (no frame
                                jumps), ``zero`` (restarts at slot 0 of frame
                                0 from any slot)
``pulse:PORTS``                 single-cycle pulses
``low:PORTS``, ``high:PORTS``   zero or all ones, left now and then for a span
``slow:PORTS``, ``rare:PORTS``  new value about once in 16,384 or 2,048 cycles
``count:PORTS``                 counting
``const:PORT=V``                constant
``range:PORT=LOW-HIGH``         values within the range
``gate:PORT=GATE``              changes only in a cycle in which ``GATE`` is
                                set
``resets:N``                    mean reset interval in cycles
``array:PORT=N``                input declared as an unpacked array of ``N``
                                elements
``timing``                      build with ``--timing`` for the delays of the
                                primitive models
``seed:N``                      seed of the CI run
==============================  ================================================

The clock of ``out:`` and ``late:`` is the first clock unless named.

A new retiming is added as one row, with the commit before the change as
the previous commit and a profile of the unit where one exists, for example
``framer_40 link_framer rtl/link/link_framer.sv abc1234 0 200000 ci
@framer``. ``python3 tb/equiv/make_prev.py framer_40`` then writes the
copy, which is committed with the row.

18.4 Running
~~~~~~~~~~~~

``make equiv`` (CI) checks the copies, runs the rows of stage ``ci`` at
their cycles with seed 1 and the planted faults of ``plants.tsv``, three
builds at a time. The ``equiv`` step of ``make release`` runs every row at
ten times its cycles with seed 2. ``python3 tb/equiv/equiv.py NAME
--trace N`` writes the waves of the first ``N`` cycles to
``build/equiv/NAME/equiv.vcd``, and ``--plant NAME FILE TEXT REPLACEMENT``
runs a row on a copy of the new version with one text replaced.

18.5 Input Rules
~~~~~~~~~~~~~~~~

Several retimings are cycle-exact only for inputs that the design upstream
always gives. These rules were found as differences under unconstrained
stimulus and are stated by the rows as options. They are listed below.

=====================  =========================================================
Unit, commit           Rule
=====================  =========================================================
crossbar ``0631bcc``   ``fb_frame_next`` is ``fb_frame`` a cycle early
crossbar ``e22fe71``   bins arrive as frames of 32 consecutive cycles, so
                       ``done`` never meets ``tag[3].flip``
distributor            ``period`` changes only in a cycle with ``realign``,
``3cc64fb``            which comes at a frame start of the timeline
framer ``bc3b869``,    the timeline restarts only at slot 0 of frame 0; with a
``68b0d41``            jump to another frame at a wrap, the new framer
                       releases a frame (late) where the former did not
filterbank             ``fb_bin``, ``fb_i`` and ``fb_q`` are read only with
``8e89550``            ``fb_valid``, because the FFT slot tags keep their
                       contents through a reset
crossbar, lane path    ``xb_untrained`` and ``eq_untrained`` differ only in
``67aa6d7``            cycles without a valid slot
ADC capture            FIFO data is read only while not empty
``8ddf44b``
distributor            ``status_entry`` is read only with ``status_write``
``945ab0d``
distributor            ``status_full`` is never set, because from this commit
``82a6cc5``            entries that find the FIFO full leave in their order
                       through a backlog, where the former writer sent them
                       by kind (every row of the ``@distributor`` profile)
equalizer ``208898a``  ``eq_i`` and ``eq_q`` are read only with ``eq_valid``
lane path ``208898a``  ``lane_bin`` is read only with ``eq_valid``, and
                       ``rq_slot``, ``rq_frame`` and ``rq_invalid`` only with
                       ``rq_valid``
=====================  =========================================================

The strobe phase adds functions that no earlier version has, so the rows
compare the rest. The alignment and capture rows hold ``strobe_phase`` at
its reset value, the rising phase of release 2.0, and leave out the edge
read-back outputs. Each host row is split in two, because ``STROBE_EDGES``
(``0014h``) and bit 8 of the strobe ``DELAY`` entries are new. The plain row
accesses ``0000h`` to ``0013h`` with any data, and the ``_delay`` row
accesses ``0015h`` to ``003Fh`` with data below ``100h``, so only
``0014h`` and the ``PHASE`` bit go uncompared. The ``PHASE`` and
``STROBE_EDGES`` functions are checked by the host and capture unit tests.

Two changes alter the cycle of a bus access on purpose and are not compared
cycle by cycle: lane-path register reads take four cycles from ``128b900``
(``lanes_16`` leaves out ``rb_ack`` and ``rb_rdata``), and own host register
accesses end two cycles later from ``216d83d``, which has no row.

18.6 Latency Changes of the Closure at 26 Lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closure at 26 lanes (``208898a``) moves several unit outputs by whole
cycles while the pin-to-link delay stays unchanged, because the framer
releases by the timeline. Each unit it changed is compared with
``208898a^`` by a row ending in ``_39``, with the mappings below. The
earlier rows of the same units (``equalizer_28``, ``lanes_16`` to
``lanes_28``, ``host_20``, ``host_27``, ``engine_28`` and ``loop_28``) take
the same mappings, so they go on comparing the present RTL with the
versions before their own retimings. The units not listed (framer,
distributor, ``farrow_path``) are compared cycle by cycle at their ports.

================  ==================================  ==========================
Unit              Outputs of the new version          Inputs
================  ==================================  ==========================
equalizer         ``eq_*``, ``loop_*`` two cycles     former ``fr_next_*`` from
                  later                               ``fr_ahead_*`` a cycle
                                                      late, ``fr_valid``,
                                                      ``fr_slot`` and
                                                      ``fr_apply`` two cycles
                                                      late
requantizer       ``rq_*``, ``sat_count`` a cycle     new ``sat_clear`` a cycle
                  later                               late
lane path         ``eq_*`` and ``lane_bin`` two       new ``sat_clear`` three
                  cycles, ``rq_*`` and ``sat_count``  cycles late
                  three cycles later
Farrow            ``fr_ahead_*`` a cycle ahead of
                  the former ``fr_next_*``
host registers    ``delay_steps`` a cycle later
update engine,    ``windows`` a comb cycle later      ``rst_cordic`` from the
update loop                                           comb reset
clock monitor     ``adc_lost_align`` equal to
                  ``adc_lost``
reset controller  ``rst_dsp_adc_align`` equal to
                  ``rst_dsp_adc``
================  ==================================  ==========================

The framer, host registers and reset controller are built with the copy
counts of the top level (``RESETS = 4``, 40 dsp and 5 comb copies), every
copy driven alike. ``framer_39_limit`` delivers slot 31 of each frame four
cycles before its release, the least that still counts as complete, to
test the buffer writes that now follow the ports by three cycles.

The comparisons showed the differences below, which the closure commit
does not state. Each is in a cycle or value that no consumer reads, and
each row states it with the option given. The cycles are those of seed 1
before the option was added.

===================  ==============================  =============================
Row, cycle           Difference                      Option
===================  ==============================  =============================
``equalizer_39``,    ``eq_i`` 0dd17h and ``eq_q``    ``when:eq_i=eq_valid``,
15,442               20000h against 1ffffh and       ``when:eq_q=eq_valid``
                     030beh, with ``eq_valid`` low.
                     The history RAM is read a slot
                     ahead, and an idle slot read
                     ahead can be the slot written
                     in that cycle.
``lanes_39``, 8,080  ``lane_bin`` loads on           ``late:lane_bin=2``,
                     ``loop_last``, which is two     ``when:lane_bin=eq_valid``
                     cycles later on slot 31 and
                     unchanged while the equalizer
                     is idle. The comb tap samples
                     it only with ``eq_valid``.
``lanes_39``, 14     ``rq_invalid`` 1 against 0 in   ``when:rq_invalid=rq_valid``,
                     the cycles after a reset, with  also ``rq_slot``,
                     ``rq_valid`` low. The           ``rq_frame``
                     requantizer's flags follow the
                     reset, not the later ``eq_*``.
``requantizer_39``,  ``sat_count`` 0 against 404h.   ``new:sat_clear=sat_clear@1``
8,143                Relative to ``rq_*`` the clear
                     rule is unchanged, so with the
                     same ``sat_clear`` cycle one
                     more input sample counts after
                     the clear.
===================  ==============================  =============================

``host_regs`` still pulses ``delay_load`` in the cycle after a write, so it
now leads ``delay_steps`` by a cycle. The top level leaves ``delay_load``
open.

18.7 Planted Faults
~~~~~~~~~~~~~~~~~~~

Each CI run plants the faults below in a copy of the new version and fails
unless the comparison finds a difference. The first difference is that of
the CI run.

========  ==================  =======================================  ===========
Name      Row                 Change                                   First
                                                                       difference
========  ==================  =======================================  ===========
late      ``crossbar_27``     ``event_start`` a cycle late             cycle 78
                              (``tag[4]`` for ``tag[3]``)
invert    ``equalizer_28``    operand select ``use_default`` inverted  cycle 20,158
tag       ``distributor_28``  reset value of ``tag_following`` 2 for   cycle 143
                              1
shift     ``shift_check``     two synchronizer stages for three        cycle 202
early     ``late_check``      two synchronizer stages for three        cycle 202
ahead     ``ahead_check``     one synchronizer stage for two           cycle 202
========  ==================  =======================================  ===========

``shift_check`` compares three synchronizer stages with two at a shift of
one cycle and checks the shifted compare itself. ``late_check`` does the
same with ``late:q=1``, which delays the output of the previous version in
the wrapper. ``ahead_check`` gives the previous version its input a cycle
late (``prev:d=d@1``) and delays the output of the new one
(``out:q=q@1``). Without its ``late:`` option ``late_check`` fails at cycle
201, and ``equalizer_39`` with ``late:eq_*,loop_*=1`` for 2 fails at cycle
14, so neither row passes unless its delay is exact. The ``invert`` fault
went unseen after ``208898a`` only because ``equalizer_28`` no longer
built.

18.8 Results
~~~~~~~~~~~~

The rows gave the results below in the release stage (``bash tb/equiv/run.sh
release`` on commit ``54f87cf``, ten times the cycles of each row, seed 2,
empty build folder, 314 s with three builds at a time). Every row ran its
cycles without a difference, and so did the three harness checks. The Bits
column counts the output bits of the new version that changed at least
once.

====================  ==========  ==========  ======  ========  =======
Row                   Previous    Cycles      Resets  Bits      Stage
====================  ==========  ==========  ======  ========  =======
``loop_28``           4010c62^    4,000,000   83      193/314   ci
``loop_39``           208898a^    4,000,000   83      193/314   release
``correlator_28``     4010c62^    2,000,000   691     518/518   ci
``correlator_36``     1ea4581^    2,000,000   691     518/518   release
``engine_28``         eca7f43^    2,000,000   698     6/90      release
``engine_39``         208898a^    2,000,000   677     7/90      release
``distributor_28``    3cc64fb^    2,000,000   624     93/324    ci
``distributor_18``    5b6a682^    2,000,000   624     93/324    release
``distributor_39``    208898a^    2,000,000   624     93/324    release
``crossbar_27``       0631bcc^    2,000,000   657     321/327   ci
``crossbar_20``       67aa6d7^    2,000,000   657     321/327   release
``equalizer_28``      27aa16f^    2,000,000   671     119/119   ci
``equalizer_39``      208898a^    2,000,000   671     119/119   release
``requantizer_39``    208898a^    2,000,000   676     68/87     ci
``farrow_path_39``    208898a^    2,000,000   668     18/18     ci
``farrow_39``         208898a^    2,000,000   655     110/110   release
``lanes_39``          208898a^    2,000,000   675     375/456   release
``lanes_28``          27aa16f^    2,000,000   675     375/456   release
``lanes_22``          a211e6c^    2,000,000   675     375/456   release
``lanes_20``          67aa6d7^    2,000,000   675     375/456   release
``lanes_16``          251f28c^    2,000,000   675     367/423   release
``filterbank_29``     8e89550^    1,000,000   317     65/107    ci
``filterbank_16``     c85495b^    1,000,000   317     65/107    release
``align_27``          dd16483^    2,000,000   718     189/369   ci
``align_15``          e1dba26^    2,000,000   718     159/339   release
``capture_15``        e1dba26^    2,000,000   1,632   22/22     release
``monitor_39``        208898a^    2,000,000   1,685   14/70     ci
``resets_39``         208898a^    2,000,000   6,340   69/69     ci
``framer_17``         bbf4233^    2,000,000   691     44/51     ci
``framer_39``         208898a^    2,000,000   691     44/51     release
``framer_39_limit``   208898a^    2,000,000   691     34/51     release
``host_27``           5b2bc62^    2,000,000   645     237/248   ci
``host_20``           de20211^    2,000,000   645     237/248   release
``host_39``           208898a^    2,000,000   645     237/248   release
``playout_17``        bf16fbc^    2,000,000   1,572   33/45     ci
``ring_17``           9896e68^    2,000,000   1,671   57/93     release
====================  ==========  ==========  ======  ========  =======

``make equiv`` runs the 14 rows of stage ``ci`` at their own cycles, the
two harness checks of that stage and the six planted faults in 113 s on an
empty build folder (commit ``54f87cf``), against 92 s for the ten rows and
four faults before ``208898a``.

18.9 Limits
~~~~~~~~~~~

The comparisons cover the retimings that their rows name and no more. The
points below are not covered or are weakly covered.

1. ``engine_28`` reaches few engine states with unrelated inputs (6 of 90
   output bits change). The engine is compared in its loop by ``loop_28``,
   which in CI length reaches coefficient writes, apply offers and
   cancels, and completed applies only at the release length. No row
   raises ``event_overrun``.
2. ``distributor_28`` and ``distributor_18`` never apply, because their
   coefficient entries do not follow windows. The apply paths of the
   distributor are compared only in ``loop_28``.
3. The filterbank, crossbar and lane-path rows drive random sample data,
   not the model's signals, and the lane-path rows drive one band.
4. A change that alters the cycle of an access on purpose has no row:
   ``216d83d`` (own host registers), the SRAM register decode of run 17 and
   the comb register decodes of run 20. The snapshot FIFO's registered full
   flag (``b025aad``) refuses a write at 63 words by design and is not
   compared.
5. The comb-period boundary of ``javelina_top`` (``c467fd4``), the period
   decodes of ``d03b6e1`` and the retimings of run 10 and before have no
   row, because their smallest enclosing module is the top level or their
   ports changed meaning.
6. Every clock of a row runs at a fixed period, so the crossings are
   compared at one ratio of clock phases.
7. ``monitor_39`` drives both ADC clock inputs with one clock at 10.004 ns
   and a gate of 64 cycles, so a loss is seen only as the short gaps of
   that ratio. ``resets_39`` drives both ADC domains with one clock too.
   The harness resets reach no port of ``reset_ctrl``, which is reset
   through ``lock_r``, ``lock_c``, ``adc_lost``, ``reset_request`` and
   ``band_fault`` alone.
8. The equalizer and lane-path rows compare ``eq_i`` and ``eq_q`` (and the
   lane path ``lane_bin`` and the ``rq_*`` flags) only in valid cycles
   since ``208898a`` (section 18.6). A fault that shows only in idle
   cycles of these outputs is not seen there.
9. ``framer_39_limit`` delivers every frame whole, so no frame is late and
   ``late_event`` never changes. With slot 31 three cycles before its
   release (one cycle under the limit) the present framer and
   ``208898a^`` both mark the frame late, so ``framer_39`` passes, while
   ``bbf4233^`` still counted it complete and ``framer_17`` differs
   (``late_event`` at cycle 523 of seed 1). That arrival is outside the
   framer's stated timing, so the rows keep their lags.

19. Strobe Sweep
----------------

19.1 Design
~~~~~~~~~~~

``tb_strobe_sweep`` (``tb/unit/capture``) checks that the marked sample
and the pin-to-filterbank delay of each band stay fixed for a board, over
every phase that the strobe can take to its capture clocks. It drives the
two ``adc_capture`` units and ``align_ctrl`` with the three strobe copies,
the ADC data pairs and the host fields ``DELAY`` and ``PHASE`` of each
copy. The ADC0, ADC1 and dsp clocks run at 10 ns with fixed phases of 1.7,
4.3 and 5.0 ns. A board is one edge position ``p`` of the ADC0 copy after
its rising capture edge, with the ADC1 copy at ``p + 10/3`` ns and the dsp
copy at ``p + 20/3`` ns, each taken modulo the period. ``p`` is placed at
48 points over the 10 ns period, at each of the two step corners, so each
copy meets 48 phases per corner.

The sweep has its own ``DELAYF`` and ``IDDRX1F`` models
(``sweep_primitives.sv``), which take the die figures from the testbench.
A change of ``D`` inside the aperture of an ``IDDRX1F`` edge gives a bit
from a seeded generator, so a run repeats exactly for one seed. The
figures are listed below. The step, the step-0 range, the aperture and the
drift are those of sections 1.1 and 4 of the Javelina PFB Interface Timing
Budgets.

==================================  =================================================
Figure                              Value in the testbench
==================================  =================================================
``DELAYF`` step                     25 ps (nominal) and 17.5 ps (30% short)
``DELAYF`` at step 0                0.2 ns, the middle of 0.1 to 0.3 ns
``IDDRX1F`` aperture                0.353 ns setup, 0.215 ns hold (grade 7),
                                    ``+grade=8`` for 0.305 and 0.197 ns
Drift, each side                    1.05 ns on the ADC copies, 0.75 ns on the dsp
                                    copy
Clock duty cycle                    50%, so the falling edge is 5 ns after the rising
==================================  =================================================

Each board starts with a reset of every domain. The host then runs the
set-up of Javelina PFB Interface, section 3.5.2, with alignment off. For
every delay from 0 to 127 it writes the delay to the three copies, waits
200 ns (one step takes 40 ns), clears its copy of ``STROBE_EDGES``, sends
two strobes and reads the classes 1 us later from ``edge_early`` and
``edge_late``. It takes the phase and the delay of each copy from the
classes, writes them, waits 6 us and sets ``ALIGN_ENABLE``. The 16
alignments that follow are listed below. The drift of each copy is set
before each of them, at one of its limits in 15 and at a random value
within them in the last, and each copy meets each limit seven times.

=======================  ======  ==================================================
Event                    Count   Strobe
=======================  ======  ==================================================
Power-up                 1       global alignment after the set-up
ADC relock               1       both ADC domains and FIFO read sides reset, then
                                 the next strobe on the frame grid
dsp relock               1       dsp reset, which clears the host fields, the host
                                 writes them again and sets ``ALIGN_ENABLE``
Check                    1       strobe on the frame grid, which must pass
Realignment              12      strobe 1001 cycles off the grid, which repeats the
                                 global alignment without the host
=======================  ======  ==================================================

19.2 Checks
~~~~~~~~~~~

The marked sample ``m`` of each band is read where the FIFO read side
takes the word with the marker, and is counted from the ADC edge of the
launch cycle. The marked word must enter the filterbank as sample 0 of a
frame that is 0 modulo 256, and the delay ``d`` is counted in dsp cycles
from the rising capture edge of that sample to that cycle. A board passes
when all of the following hold.

1. At the first release of each band, ``m`` is the sample that the table of
   Javelina PFB Interface, section 3.5, gives for the chosen phase and
   delay, and ``d = R + 2 + m_dsp - m`` with ``R = 12``, where ``m_dsp`` is
   the cycle that the dsp copy marks. Where the edge lies in the aperture
   of the chosen phase, either neighbour is accepted and ``d`` is not
   compared.
2. The chosen setting marks the sample that the rising phase marks at delay
   0, as section 3.5.2 states, wherever both are defined.
3. ``m`` and ``d`` of each band are the same at every later alignment.
4. Both bands are released at the timeline zero of every alignment and
   still are 400 ns after the strobe, and no band fault, no failed check
   other than those of the realignments and no gap in the sample order of
   a released band occur.
5. The set-up rejects no copy.

A board is *at risk* when the edge at its setting is nearer than the drift
limit to the aperture of the chosen phase, which is where the budget
allows a moving mark. The log lists, for each board, the phase, delay and
that distance for each copy, ``m`` and ``d`` of both bands and the
verdict.

The testbench built with ``-DRISING_ONLY`` runs on the release 2.0 RTL,
which has no ``PHASE`` and no edge classes. Its host then puts each delay
where the edge is farthest from the rising aperture, computed from the
board figures, and check 2 is left out.

19.3 Running
~~~~~~~~~~~~

``tb/unit/capture/run.sh`` builds the sweep after the capture scenarios and
runs the two step corners side by side with 48 positions each. ``RTL_DIR``
points the build at another RTL tree, ``SWEEP_EXTRA`` adds Verilator
options and ``SWEEP_ARGS`` plusargs (``+grade``, ``+seed``, ``+positions``).
A failed build of the sweep ends the script with exit 3, and a board that
fails with exit 1. Each corner simulates about 23 ms and takes 31 to 44 s,
depending on the load of the machine.

19.4 Results
~~~~~~~~~~~~

The runs below used seed 1, 48 positions per corner and the grade-7
aperture unless stated. The RTL with ``PHASE`` is that of commit
``3a01f3a``, whose capture files are unchanged up to ``53789d3``, with this
testbench merged beside it. Release 2.0 is the RTL of commit
``2ce52ce``, built with ``-DRISING_ONLY``. The two planted faults were made
by hand in a copy of ``3a01f3a`` and are not kept. The distance is the
smallest over all boards and copies from the edge at its setting to the
aperture of the chosen phase.

==================================================  ========  ===========  ==============  ========
RTL                                                 Corner    At risk      Boards failed   Distance
==================================================  ========  ===========  ==============  ========
``3a01f3a``                                         nominal   0            0 of 48         3.197 ns
``3a01f3a``                                         short     0            0 of 48         2.364 ns
``3a01f3a``, grade-8 aperture                       nominal   0            0 of 48         3.178 ns
``3a01f3a``, grade-8 aperture                       short     0            0 of 48         2.226 ns
``3a01f3a``                                         long      0            0 of 48         4.239 ns
``3a01f3a``, seeds 2 and 3                          short     0            0 of 48 each    2.208 ns
Release 2.0, rising set-up                          nominal   0            0 of 48         1.322 ns
Release 2.0, rising set-up                          short     4            4 of 48         0.905 ns
Planted, ADC phase chosen again at every edge       nominal   0            45 of 48
Planted, ADC phase chosen again at every edge       short     0            45 of 48
Planted, dsp copy always on ``q_rise``              nominal   0            18 of 48
Planted, dsp copy always on ``q_rise``              short     0            14 of 48
==================================================  ========  ===========  ==============  ========

On release 2.0 the four boards that fail are exactly the four at risk, with
the ADC1 copy 0.905 and 0.957 ns and the ADC0 copy 0.905 and 0.957 ns from
the rising aperture against 1.05 ns of drift, as the budget of release 2.0
predicted for short steps. The same four boards failed with seeds 2 and 3.
The dsp fault fails every board whose dsp copy is set to ``PHASE`` 1. The
phase fault, which marks as the falling phase does, fails every board but
three, on which each ADC copy either is set to ``PHASE`` 1 or keeps its edge
more than the drift from the falling instants.

19.5 Limits
~~~~~~~~~~~

1. The whole aperture of the timing database gives random bits, which is
   pessimistic for silicon. Inside it the classes of the set-up sweep are
   mixed, and 74 to 130 of the 144 copy sweeps of a corner have a change
   that is not one run of X, which the set-up rule of the interface covers.
2. The clock duty cycle is 50%, so the 0.25 ns duty-cycle error that the
   budget charges to the falling instant is not simulated. The delay at
   step 0 is fixed at 0.2 ns.
3. Drift moves the strobe edge against its clock. It does not move the ADC
   data, so the data eye is not part of this test.
4. The host registers are not in the test. ``STROBE_EDGES``, the ``PHASE``
   bit of ``DELAY`` and their clearing by a dsp reset are modelled in the
   testbench, reference loss and return are not simulated, and both ADC
   domains are relocked together.
5. The release 2.0 set-up is computed from the board figures, because that
   RTL has no edge read-back.

20. Realignment and Reset Sweeps around a Resolve
-------------------------------------------------

20.1 Design
~~~~~~~~~~~

The loop testbench ``tb/unit/engine/tb_update_loop.sv`` runs the update
loop against ``UpdateLoop`` of the model with the timeline running on
through a realignment. Two scenarios place events a signed number of dsp
cycles from the resolve ``r`` of an F, the boundary cycle 16 cycles after
``xb_start`` of frame ``F - 1`` (Coefficient Update Protocol, section 5.1).
``realign_after_resolve`` raises ``realign`` for one cycle, and
``comb_reset_after_resolve`` asserts the comb reset and the dsp side of the
crossing reset 3 ns into the cycle, holds them for 64 comb cycles and
releases the dsp side three dsp cycles after the comb side. Window 2 and
every second window after it carry one event at its F, and each event drops
the window that is open at F, so the window after it trains the next one.
All frames of an event are derived from ``P``. An event that comes before
the resolve drops the window of F as well, and a realign then answers the
taken apply with an ``OUTCOME`` that applies no band in the cycle of the
realign. A realign in the resolve cycle and a crossing reset asserted after
the edge that ends it leave the apply in force. The offsets are listed
below.

============================  ======================  =========================
Scenario                      Offsets from ``r``      Runs at ``P = 8``
============================  ======================  =========================
``realign_after_resolve``     -34 to 84, every cycle  4, the offsets dealt in
                                                      turn, 63 windows or fewer
                                                      each
``comb_reset_after_resolve``  -2 to 4, every cycle    1, 17 windows
============================  ======================  =========================

The realign offsets cross the boundaries of ``F - 1`` (``r - 32``), F,
``F + 1`` and ``F + 2`` (``r + 64``). The last one lies past the release
of the apply port in the chip, 83 cycles after the resolve (Coefficient
Update Protocol, section 5.1), past the release in this testbench, whose
equalizer stream runs 52 cycles ahead of the lane path's (71 cycles), and
past the last flip of F in the lane path. That figure follows from the lane
path RTL. The crossbar reads slot ``s`` of F ``12 + s`` cycles after the
resolve, with the port value of the cycle before, because ``lane_path``
registers the port and the crossbar registers the frame match. The slot
leaves the crossbar four cycles after the read and enters the Farrow
resampler, whose bank flips in that cycle, and the equalizer takes it after
the 23 stages of the Farrow tag pipeline. Slot 25, the last busy slot at
``L = 26``, therefore flips at the equalizer 64 cycles after the resolve and
leaves it 9 cycles later. The testbench measures the flips, 16 to 41
cycles after the resolve at the crossbar output and the resampler and 39
to 64 cycles at the equalizer.

A lane path of each band (``lane_path``) takes the loop's coefficient and
apply ports beside the loop. Its bin stream leads the crossbar reads by 38
cycles, so its frame starts fall on ``xb_start``, and the testbench fails
if they ever differ. ``run.sh`` builds the loop testbench once, and every
loop test carries the checks below.

=====================================  ==========================================================
Check                                  Failure message
=====================================  ==========================================================
Bank of a lane at the crossbar output  ``lane band B slot S on bank N at the lane path STAGE``
(kept by the testbench from the apply
bits), the resampler or the
equalizer, in every slot, against the
distributor's bank bits after the
boundary of its frame
Flips of a lane at each stage against  ``band B slot S flipped N times at the lane path STAGE``
the applies of the model that name it
Distributor's bank bits in every       ``distributor bank bits ... after the model's applies``
frame against the model's applies
Band bits of each ``OUTCOME`` of an    ``OUTCOME of frame F with bands ...``
apply taken in time
Apply port from ``r + 2`` to its       ``apply port ... N after the resolve of frame F``,
release, with the final masks, and     ``apply port of frame F still up ...``
low from the third cycle after both
equalizer streams first carry a frame
other than F
Resolve of each event's F in its       ``resolve of frame F at cycle ...``
predicted cycle with an apply taken,
or never
Epoch of the engine against the        ``engine lane bits differ from the distributor``
distributor once no status entry
waits, with the lane bits
=====================================  ==========================================================

The bank, flip and port checks are not made across a dsp reset or after a
protocol error. A failed event leaves the lanes and the engine apart from
the model, so the testbench names the first failed offset of a run and does
not judge the events after it. ``SWEEP_RUNS`` deals the realign offsets over
more runs, one offset each with ``SWEEP_RUNS=119``.

20.2 Running
~~~~~~~~~~~~

``bash tb/unit/engine/run.sh`` runs both sweeps, and the two tests of
sections 20.4 and 20.5, with the other loop tests, and
``bash tb/unit/engine/run.sh realign`` runs these four alone. ``SWEEP_P``
sets their ``P`` (8 unless set). Of the four, ``dsp_reset_after_resolve``
alone is listed in ``tests/known_misses.txt``.

20.3 Results
~~~~~~~~~~~~

The table below gives the results of ``run.sh realign`` with the loop
testbench of this section on the distributor of release 2.1 and on the fixed
distributor, whose apply port holds a resolved apply through a realignment
and a crossing reset until its release.

===========================================  ===================================================
Run                                          Result
===========================================  ===================================================
release 2.1, ``realign_after_resolve``,      fails at every offset from 0 to 68 and passes at
one offset per run                           -34 to -1 and 69 to 84. From 0 to 33 the lanes miss
                                             F in part or whole at the crossbar, the resampler
                                             and the equalizer while the bank bits have
                                             flipped (at 0 the ``OUTCOME`` also applies no
                                             band), from 34 to 68 the lanes flip in full and
                                             the port falls before its release
release 2.1, ``comb_reset_after_resolve``,   fails at offset 1 alone, the cycle after the
one offset per run                           resolve, where the port falls 4 cycles after the
                                             resolve and no lane flips, and passes at -2 to 0
                                             and 2 to 4. Its single run of the script stops
                                             judging at offset 1
fixed distributor, both sweeps               pass at every offset, with 392 to 409 flips per
                                             stage in each realign run, and so does every other
                                             engine test. ``run.sh`` then fails, because both
                                             are listed as known misses
===========================================  ===================================================

On the fixed distributor at a machine load near 28 on 15 cores,
``run.sh realign`` took 38 s with its build at ``P = 8``. With
``SWEEP_P=12`` it took 3 min 56 s, each realign run about 50 s of
simulation over 63 windows of 4096 frames, and both sweeps passed with the
same flip cycles as at ``P = 8``.

20.4 Realign at an APPLY take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``realign_at_take`` raises ``realign`` once from 2 cycles before to 2
cycles after the cycle ``T`` in which the distributor takes the ``APPLY``
of an F, at window 2 and every third window after it, so that the window
after each event trains and applies as usual. ``T`` depends on the comb
clock, so the testbench fixes it in advance. From the ``MASK`` of band 0
that opens the apply, it forces the distributor's ``entry_empty`` high
until that ``MASK``, the ``MASK`` of band 1 and the ``APPLY`` all wait in
the coefficient FIFO, and for two cycles more. The distributor then takes
one entry per cycle, so the ``APPLY`` is taken three cycles after the pop
of the first ``MASK``. The testbench watches that pop rather than
predicting it, because Verilator lets a released force reach the
distributor one cycle late. The outcome of a realign in cycle ``t`` at
each offset is given below (Coefficient Update Protocol, sections 4.3 and
5.1).

==========  ==================================  ====================================
Offset      ``OUTCOME`` arises                  ``apply_valid``
==========  ==================================  ====================================
-2, -1      in ``T``, as the answer to an       never raised
            ``APPLY`` that matches no record
0           in ``T + 1``                        never raised
1, 2        in ``t``                            low from ``t + 2``
==========  ==================================  ====================================

Each event must give exactly that ``OUTCOME`` in its slot from the cycle
after it arises, with both band bits clear and the tag and epoch of the
``APPLY``, and ``event_cancel`` (``EVENT[7]``) in the same cycle and not
before. The checks of section 20.1 then require no resolve of F and no flip
of any lane at any stage, and ``APPLY_ERRORS`` must count one cancel per
event, between E and F. With five events over 17 windows, windows 0 and 1
and the window after each event must apply, 7 applies in all.

The test passes at every offset in one run of 0.8 s of simulation. It was
seen to fail on the two copies of the distributor below, each at offset 0.

===========================================  ==============================================
Copy of the distributor                      Result
===========================================  ==============================================
commit ``395c47b^``, whose ``OUTCOME`` of    ``OUTCOME`` and cancel one cycle early, in the
an ``APPLY`` taken in the realign cycle      cycle after the take
arises in that cycle
``realign_take`` term removed from the       no ``OUTCOME``, so the engine's back stage
``OUTCOME`` condition                        waits and no later apply reaches the port
===========================================  ==============================================

20.5 dsp Side of the Crossing Reset Alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dsp_reset_after_resolve`` asserts ``rst_dsp_comb`` alone 3 ns into its
cycle, 2 cycles before to 4 after the resolve of F, holds it for 64 comb
cycles and three dsp cycles, and leaves ``rst_comb`` low. It expects what
``comb_reset_after_resolve`` expects, because the crossing reset is a
handshake in which each side stays in reset until it has seen the other in
reset (Coefficient Update Protocol, section 7). ``update_loop`` has separate
ports for the two sides, so the testbench can make this reset. In the chip
``reset_ctrl`` asserts ``rst_dsp_comb`` only from the comb reset, and a dsp
reset holds every domain (Javelina PFB Clock and Reset Plan, section 3), so
the chip cannot make it. A failed event leaves the engine apart from the
model, so each of the seven offsets has a run of its own, 0.3 to 0.4 s of
simulation each.

The test fails at every offset and is listed in ``tests/known_misses.txt``.
Up to the release of the dsp side every check passes, so the apply of F is
dropped at offsets -2 to 0 and completes at 1 to 4 in every lane and stage,
as section 5.1 of the update protocol states. At the release the comb end
of the coefficient FIFO still holds its write pointer and counts 30 entries
against the reset read pointer, and the distributor takes 30 stale entries.
The engine, never reset, reads stale status entries and raises its protocol
error, and ``loop_fault`` follows within two cycles of the release, so
training stops until the next comb reset. The first messages of each run
are ``coefficient FIFO holds 30 entries, more than 15`` and ``loop fault at
cycle N, from the tap 0, distributor 0, engine 1``.

21. Tests at the Comb Period Floor
----------------------------------

21.1 Design
~~~~~~~~~~~

Release 3.0 refuses a comb period below ``P = 12`` (Comb Correlator and
Update Engine, section 14.4), so every test and case that runs at ``P = 8``
or ``10`` today has a version at ``P = 12``, which the present RTL and model
already accept. A version keeps each event at the same offset from the
window end ``E = (w + 1) 2**P`` or the apply frame ``F = E + 2**(P-2)`` of
its window, and every such frame is derived from ``P`` in its generator. The
cases of ``tests/cases`` are unchanged, and every script runs as before
unless ``P`` is set.

The strobe grid stays at 256 frames, so from ``P = 10`` every F lies on a
strobe and the last check before a resolve is the check at F itself. A
failed check that cancels an apply is therefore placed at the last strobe at
or before F of window 1, which is frame 512 at ``P = 8`` and F = 9,216 at
``P = 12``. In ``strobe_fail`` and ``strobe_late`` the cancel of F then
comes in the frame of the failed check, so ``EVENT`` bit 7 is already set at
the first read after it.

21.2 Running
~~~~~~~~~~~~

The versions at ``P = 12`` are run by the commands below. None of them is a
CI stage.

====================================================  ========================================================
Command                                               Runs
====================================================  ========================================================
``python3 tests/cases/generate.py --period 12``       writes the eight training cases into ``tests/cases/p12``
``make tb-p12``                                       ``make cases-p12``, then ``tools/run_cases.sh
                                                      tests/cases/p12``, logs in ``build/cases_log/p12`` and
                                                      ``build/tb/run/p12``
``P=12 bash tb/unit/engine/run.sh``                   every loop, tap and correlator test, in
                                                      ``build/unit/engine_p12``
``P=12 bash tb/resets/run.sh``                        the reset testbench of section 12
``P=12 bash tb/unit/sram/run.sh``                     the SRAM unit test, in ``build/sram/unit_p12``
``P=12 python3 -m pytest FILES``                      the model's window and strobe tests,
                                                      ``tests/model/test_schedule.py`` and
                                                      ``tests/model/test_strobes.py``
====================================================  ========================================================

At a set ``P`` each edge family of the loop testbench takes one release more
on either side, because the comb clock meets the window end at another
phase (the offsets of ``edge_after_end`` came one comb cycle later at
``P = 12``). A loop run longer than the 8,192-frame lane table of
``tb_update_loop`` repeats its lane samples, as the sweeps of section 20 do.
The time limit of the SRAM unit test grows by 30 ns for each sample of comb
period above ``P = 8``.

21.3 Tests and Placement
~~~~~~~~~~~~~~~~~~~~~~~~

The table below lists every test below ``P = 12``, found by a search of the
case files, run scripts, testbenches and model tests for the comb period.
Where two figures are given, the first is today's and the second the one at
``P = 12``. Frames count from the alignment (from the repeat in the
``realign`` cases), and times are wall-clock seconds of the run alone, or of
the whole group, on 15 cores at a load of 4 to 8, with cases three at a
time. The last column proposes where each ``P = 12`` version runs once the
shorter periods are refused.

============================  =====  ===  ============================================  ===================  ===========  =======
Test                          Today  3.0  Events (frames)                               Length               Time (s)     Place
============================  =====  ===  ============================================  ===================  ===========  =======
``train_short``               8      12   COMB_RUN in force 128 / 2,048, comb from E0   75,392 / 966,272     17 / 98      CI
                                          256 / 4,096, applies at F1 576 / 9,216, F2    samples
                                          832 / 13,312 and F6 1,856 / 29,696,
                                          LANE_STATE from F2 + 40 and F6 + 40
``strobe_fail``               8      12   delay set 400 / 9,104, failed check           47,232 / 446,592     14 / 51      CI
                                          512 / 9,216, F1 576 / 9,216 cancelled, delay  samples
                                          cleared 600 / 9,304, band 0 released
                                          768 / 9,472, F2 832 / 13,312 for band 1
                                          alone
``strobe_late``               8      12   as ``strobe_fail`` without the clear, band 0  47,232 / 446,592     13 / 52      release
                                          released on its late marker 768 / 9,472       samples
``realign``                   8      12   repeat 9 frames after the alignment, F0 of    31,872 / 185,472     11 / 32      CI
                                          the second count 320 / 5,120, reads at        samples
                                          F0 + 60
``realign_apply``             8      12   repeat at F0 + 3, 323 / 5,123, LANE_STATE 40  35,552 / 189,152     12 / 24      CI
                                          frames later                                  samples
``realign_drop``              8      12   repeat at F0 + 2, 322 / 5,122                 35,520 / 189,120     13 / 22      CI
                                                                                        samples
``strobe_at_target``          10     12   delay set at F0 - 192, 1,088 / 4,928, failed  60,704 / 183,584     13 / 30      CI
                                          check at F0 1,280 / 5,120                     samples
``comb_dac``                  8      12   loop of 4,096 / 65,536 words loaded from      277,632 / 3,964,032  43 / 365     release
                                          frame 20, COMB_RUN 6,440 / 102,440, two       samples
                                          periods from 6,656 / 106,496, stop
                                          7,304 / 118,664, 256-frame snapshot, restart
                                          at 7,680 / 122,880, last frame
                                          8,099 / 123,299
loop scenarios (13)           8      12   events at the same offsets from E2, F2, E3    1,896 / 29,736       8 / 110      CI
                                          and F3 (E2 + 10 to E2 + 45, F2 - 1, F3,       frames
                                          F3 + 5)
``loop_plain_80mhz``          8      12   ``plain`` with the comb clock at 80 MHz       1,896 / 29,736       0 / 7        CI
                                                                                        frames
edge families (6)             8      12   flip at E2 - 1 or E2 + 1, status FIFO         28 / 40 runs of      14 / 296     release
                                          released 8 to 14 comb cycles after the end    1,896 / 29,736
                                          marker (7 to 15 at 12)                        frames
held FIFO tests (3)           10     12   coefficient FIFO held E1 to E1 + 160, status  6,440 / 25,640       7 / 23       CI
                                          FIFO E3 - 60 to E3 + 60 and F2 - 60 to        frames
                                          F2 + 40
backlog tests (2)             8      12   status FIFO held E2 + 8 to E3 + 16 (E4 + 8),  1,896 / 29,736       1 / 13       CI
                                          flips E2 + 12 to E2 + 16, E2 + 22, F2 + 8     frames
                                          and E3 + 6, ninth entry at E4
``realign_after_resolve``     8      12   realign -34 to +84 dsp cycles from the        4 runs of            17 / 261     release
                                          resolve of F of windows 2, 4 and on, 119      16,232 / 259,112
                                          events                                        frames
``comb_reset_after_resolve``  8      12   crossing reset -2 to +4 cycles from the       4,456 / 70,696       2 / 21       CI
                                          resolve, 7 events                             frames
``realign_at_take``           8      12   realign -2 to +2 cycles from the APPLY take,  4,456 / 70,696       2 / 19       CI
                                          5 events                                      frames
``dsp_reset_after_resolve``   8      12   ``rst_dsp_comb`` alone -2 to +4 cycles from   7 runs of            4 / 37       CI
                                          the resolve, one event per run (listed miss)  1,384 / 21,544
                                                                                        frames
correlator and lane tests     8      12   ``corr8`` and ``corr8r`` become ``corr12``    768 / 12,288 frames  0 / 0        CI
                                          and ``corr12r``, lane records at 8 / 12 and
                                          13
tap tests (4)                 8      12   windows 1 to 4 of the tap, with and without   1,064 / 16,424       1 / 10       CI
                                          stalls                                        frames
tap reset sweeps (2)          8      12   tap reset in frame 100 of windows 1 to 3 at   96 runs of           32 / 342     release
                                          each of 32 release cycles                     1,064 / 16,424
                                                                                        frames
reset testbench               8      12   comb reset 4,640 / 12,800 with F              3.3 / 17 ms          100 / 314    CI
                                          4,672 / 13,312 pending, apply at              simulated
                                          5,184 / 21,504, PLL C loss 5,408 / 25,088,
                                          apply at 5,952 / 33,792, ninth backlog entry
                                          at 6,912 / 49,152
SRAM unit test                8      12   loop of 4,096 / 65,536 words played from a    1 / 4.7 ms time      23 / 100     CI
                                          comb-period boundary (82 us / 1.31 ms)        limit
SRAM planted faults (7)       8      12   as the SRAM unit test                         1 / 4.7 ms time      117 / not    release
                                                                                        limit                run
``test_schedule`` (17)        8      12   comb stops F1 + 24 to F2 + 68, E3 + 36 to     1,608 / 25,608       9 / 82       CI
                                          F3 + 62 and F0 - 20 to E1 + 12, bad frames    frames
                                          F1 + 24, E3 - 4, E3 + 1, F3 - 1 and F3,
                                          flips E3 + 26 and F3
``test_strobes`` (34)         8, 10  12   failed check at the last strobe at or before  1,608 / 25,608       19 / 190     release
                                          F2 (768 / 13,312) and at F0 of P = 10         frames
                                          (1,280 / 5,120), repeats at F0 - 20 and
                                          F0 - 2 to F0 + 6
============================  =====  ===  ============================================  ===================  ===========  =======

With this placement CI would take about 2,400 s against 1,851 s on commit
``5d7ebc9``. The cases stage grows by about 25 s, the testbench by 45 s
(``train_short`` at 98 s is the longest case and runs first), the engine
unit tests by 140 s, the SRAM unit test by 60 s with its bad image (timed
as the design run) and without its planted faults, the reset testbench by
230 s and the model tests by 55 s. The release run takes the rest, about
1,500 s of single runs and about 600 s more for the SRAM planted faults,
which were not timed at ``P = 12``. CI already misses its 20-minute aim by
about 650 s, mostly in the planted-fault stage (917 s), so the aim can be
met only by moving about 1,200 s of other work out of CI.

The proposal keeps in CI an apply cancelled by a failed check
(``strobe_fail``), the failed check at F (``strobe_at_target``), both
backlog tests, the reset testbench and a case that trains from a cold start
over six windows with their applies (``train_short``). It moves to the
release run the repeats of these checks at more release cycles or offsets
(edge families, ``realign_after_resolve``, tap reset sweeps), the second
strobe case (``strobe_late``), the strobe model tests and ``comb_dac``,
whose 65,536-word load over QSPI takes 33 ms of the 40 ms it simulates.

21.4 Results
~~~~~~~~~~~~

The results of the ``P = 12`` runs on the present RTL are listed below.

============================  ================================================================================
Run                           Result
============================  ================================================================================
cases, three at a time        8 of 8 cases bit-exact against the model in 366 s, ``comb_dac`` with 123,225
                              frames and ``train_short`` with 29,883, and ``realign`` in a run of its own after
                              its bad input (below)
engine unit tests             every test passes, ``dsp_reset_after_resolve`` fails as its listed miss, the bad
                              input and the three planted faults are caught, 1,221 s with the builds (199 s at
                              P = 8)
reset testbench               37 of 37 tests pass, 17 ms simulated in 282 s, 314 s with the build
SRAM unit test, design run    passes, comb 50.013 M words/s, 21,814 DAC samples checked, 100 s
model tests                   48 of 51 pass in 272 s, and the three that fail are listed below
============================  ================================================================================

Three model test points have no form at ``P = 12``, because every F lies on
the strobe grid. A 40-sample ADC0 gap that acts in F3 - 1 = 17,407 or in
F3 = 17,408 returns within the guard of the strobe at F3 (sample 565,248),
so the model refuses both ``test_bad_frame_cancels_band`` points. A repeat
at F0 itself (``test_realign_next_to_apply_frame[0]``) is a strobe of the
grid, not a realignment, so the apply lands where the test expects it to be
dropped. Neither is a fault of the RTL or the model, and the tests stay as
they are.

The first runs at ``P = 12`` failed on four faults of the tests themselves,
each fixed with no change at ``P = 8``. The first ``EVENT`` read of
``strobe_fail`` and ``strobe_late`` expected bit 7 clear (section 21.1). The
backlog pair of frame 840 was placed at E2 + 72 in place of F2 + 8, so at
``P = 12`` it came before the ``OUTCOME`` of F2 and joined the waiting pair,
and the backlog held at most 6 entries (7 in ``status_backlog_overflow``,
whose ninth entry then never arose). ``edge_after_end`` missed offset +1 of
``untrained-decision``, and the SRAM unit test stopped at its 1 ms limit.
``tools/run_cases.sh tests/cases/p12`` failed ``realign`` with one expected
word of frame 93 changed in its build and passed it on the clean build.

21.5 Not Moved
~~~~~~~~~~~~~~

The tests below also use a period under 12 and have no ``P = 12`` version.

1. ``test_frontend.py`` computes the fit disagreement of the front-end
   shapes with a training bench at ``P = 8``, and ``test_group_delay.py``
   compares the study model with the release engine at ``P = 8`` in three
   tests.
2. The host unit test writes ``COMB_PERIOD`` 9 and reads it back, and writes
   7 as its out-of-range value. Release 3.0 refuses 9 as well.
3. The retiming equivalence rows drive the period at random over 8 to 9
   (``@loop``) and 8 to 13 (``@loop_streams``, ``@playout``).
4. ``test_inchannel.py`` checks that the in-channel model refuses 8 and 11,
   and ``test_window_end.py`` that the window end misses its budget at
   ``P = 11``. Both check the floor itself and stay as they are.
