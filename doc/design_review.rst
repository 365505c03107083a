.. ===========================================================================
.. design_review.rst   review findings, fixes and covering tests
.. ===========================================================================

==========================================
Javelina PFB Design Review
==========================================

1. Findings
===========

Each row gives a failing case worked through the plan or found by a test.
Rows R1 to R12 come from the architecture review, rows R13 to R18 from a
second review of the plan, and rows R19 onwards from the specification,
model checking and integration work. A row stays open until
the test or run that covers it exists and passes.

The findings are listed below. Severity is serious or minor.

=====  ========  ====================================================  ====================================================  ==============================================  ========
ID     Severity  Failing case                                          Fix                                                   Covered by                                      Status
=====  ========  ====================================================  ====================================================  ==============================================  ========
R1     serious   A second PLL switched in on reference loss must       The board holds ``REF_10M`` over and reports          ``ref_los`` top-level case; model test          closed
                 relock on return, and its lock time alone exceeds     ``REF_LOS``. The PLLs never lose lock. Return needs   ``test_loss_and_return[ref_los]``; budget in
                 the 10 ms realignment limit.                          1 ms and two passing strobe checks.                   the clock plan, section 4
R2     serious   Two samples per clock at 50 MHz needs about 214       Grade 7 closes by pipelining at the same clocks,      grade-7 place and route, runs 36 and 37 of      closed
                 multipliers of the 156 on the device.                 comb clock no lower than 80 MHz.                      ``runs/pnr`` (every clock met on seeds 1 and
                                                                                                                             3)
R3     serious   One strobe pair served three domains, and the adc0    Three matched strobe pairs, each captured by an       pin plan (three strobe pairs);                  closed
                 copy crossed the die in fabric.                       I/O register with its own input delay.                ``drift`` top-level case (constant delay
                                                                                                                             under ADC clock phase wander)
R4     minor     A five- or six-tap equalizer needs more multipliers   Four taps, four real multipliers per product.         synthesis report: 16 multipliers per            closed
                 than the estimate.                                                                                          equalizer
R5     minor     Counting a clock divided by 16 over 1 ms cannot       Divide by 8, 12,500 counts, 80 ppm resolution.        ``tb/unit/capture`` cases ``ppm_a`` and         closed
                 resolve 200 ppm.                                                                                            ``ppm_b`` (150 and 300 ppm)
R6     serious   An even-stacked bank makes bin 0 real, so only 31     Odd stacking, 32-point FFT after fold and             ``tests/model/test_filterbank.py`` (every       closed
                 complex bins exist per band.                          pre-twiddle.                                          bin 0 to 31); ``smoke`` case (every bin on a
                                                                                                                             lane)
R7     serious   Lanes trained at different Farrow fractions spread    Group delay over held-out probes within 0.2 of the    ``runs/training`` (0.00040 frame at L = 24)     closed
                 up to 9.8% of a frame near the passband edge.         channel rate; the tap table fits the Farrow
                                                                       response at each fraction.
R8     serious   Training kept running on tone-free windows while      A stopped comb freezes training; windows that         ``tests/model/test_schedule.py`` comb-stop      closed
                 the comb was stopped for a snapshot.                  overlap it are discarded; play-out restarts only      tests; ``tb/unit/sram`` (play-out stops at a
                                                                       at a comb-period boundary.                            snapshot, restarts at a boundary)
R9     minor     The frame table placed samples past word 31.          Samples in words 3 to L + 2, tag in L + 3, CRC in     ``tests/model/test_link.py``; link receiver     closed
                                                                       31.                                                   of the top-level testbench
R10    serious   A 1 us clock gap underflowed the FIFO without a loss  Any FIFO fault flags the band in the same cycle;      ``adc_gap_short`` case; ``tb/unit/capture``     closed
                 and let an apply from the affected window land.       windows with a flagged frame are discarded.           0.5 us and 2 us gaps; model R10 tests
R11    serious   A comb-domain reset mid-update left loop state        Loop state double-banked and committed with the       Murphi ``messages_reset``; ``tb/unit/engine``   closed
                 advanced without its apply.                           flip; both sides of each comb crossing reset          comb reset in mid-update; ``reset_comb`` case
                                                                       together.
R12    serious   The host reset was released on SCK, so the first      The host logic is released while CS_N is high.        ``tb/unit/host`` first transaction after        closed
                 command after a reset met a domain in reset.                                                                power-up and after a host reset
R13    serious   Realigning one band reset the shared frame and comb   A band fault re-arms that band alone; the shared      ``tb/unit/capture`` (band 1 fault, frame        closed
                 counters while the comb played, so training read a    counters change only at a global realignment, which   counter keeps counting)
                 false delay.                                          also restarts the comb and cancels open windows.
R14    serious   CLKDIVF can start in either phase, so the             A phase detector against dsp restarts the divider,    ``smoke`` with ``--clkdivf-phase 0`` and 1      closed
                 pin-to-link delay could differ by 5 ns between        each retry releasing it one 200 MHz cycle later.      (533 samples both); ``tb/unit/link``
                 power cycles.
R15    serious   A lane moved to another bin received the old bin's    A bin change makes the lane untrained: its window     ``tests/model/test_schedule.py`` bin-flip       closed
                 training result.                                      and apply are cancelled and it uses default           tests; ``tb/unit/lanes`` untrained lanes;
                                                                       coefficients until trained on the new bin.            Murphi ``messages_flip``
R16    serious   After realignment, about 40 frames of invalid         The bad mark travels with each frame, and channels    ``tests/model/test_lanes.py`` flush test;       closed
                 history went out marked valid.                        stay invalid for 32 frames after the last bad         ``tb/unit/lanes``; ``adc_gap_short`` case
                                                                       frame.
R17    serious   With a 2.62 ms strobe period, realignment after a     Strobe period limited to 2048 frames; budget of       clock plan section 4; ``ref_los`` case          closed
                 reference loss took over 10 ms.                       1 ms plus four periods (3.62 ms) leaves 6.38 ms for
                                                                       the board relock (assumed figure).
R18    serious   Channel capture and raw snapshot wrote the same       During a snapshot the capture ring is confined to     ``tb/unit/sram`` region check with a            closed
                 SRAM region.                                          the top 65,536 words; the snapshot keeps              snapshot started while the ring runs
                                                                       1,900,544 words (38.0 ms).
R19    minor     The FFT uses 12 multipliers, not 8, so the device     Accepted: 126 of 156 multipliers.                     synthesis report                                closed
                 total is 126, not 118.
R20    serious   A bin flip inside the open window was cancelled at    The engine leaves out every lane whose untrained      Murphi ``pipeline_flip``; ``tb/unit/engine``    closed
                 the distributor but committed by the engine.          message arrived since the last window end.            ``test_flip_in_open_window``
R21    serious   A bin flip while a window end was held after an       The untrained message also removes the lane from a    Murphi ``pipeline_flip2``; ``tb/unit/engine``   closed
                 overrun let the held window commit the lane.          held window.                                          ``test_flip_while_window_held``
R22    minor     Status bits and the PPS tag were taken at the frame   The interface states that an event inside frame m     ``ref_los`` case; ``tests/model``               closed
                 start in RTL but at the event frame in the model.     shows from frame m + 1; model follows.
R23    minor     A link reset in mid-frame puts a cut frame on the     The receiver discards it by its CRC; the testbench    ``reset_link`` case                             closed
                 wire.                                                 accepts a bad CRC only inside a link-reset window.
R24    minor     If the dsp domain leaves reset within the 10 ns       The slave leaves reset only by an asynchronous        ``tb/resets`` (CS_N falling 1.5 ns before and   closed
                 between a CS_N fall and the first SCK edge, that      clear while CS_N is high, so a transaction begun      after the release, read and write)
                 transaction may be lost.                              before the release is ignored whole and the next
                                                                       one is served (clock plan, section 3.2).
R25    serious   A write issued on the CS_N rise made CS_N a ninth     Writes leave on their last SCK edge and CS_N only     run 5 log (clk_dsp on global 7); host unit      closed
                 clock net, and nextpnr left clk_dsp (34,000 loads)    resets, so the design has eight clock nets.           test; every top-level case
                 off the global network.
R26    serious   The testbench SRAM model accepted no command under    The model samples at the SRAM clock edge with         ``registers`` case (window reads checked);      closed
                 Verilator, so the top level read zeros and played a   blocking updates.                                     ``tb/unit/sram``
                 zero comb unnoticed.
R27    serious   A comb multiplier shared a DSP block with dsp         Each clock domain gets whole DSP blocks in the        run 9 (``0 mixed`` on every seed);              closed
                 multipliers. nextpnr gave it the block's second       floorplan, and a routed run with a mixed block        ``tests/flow`` two-clock block test
                 clock input but timed it on the first, so its real    fails (floorplan, section 2).
                 paths went unchecked.
R28    serious   A band that failed its check kept nine words in its   A band fault resets its ADC domain, which empties     ``strobe_late`` case                            closed
                 FIFO, met a marker one sample late one cycle after    the FIFO (clock plan, section 3).
                 the release decision and stayed unreleased.
R29    minor     After an ADC clock loss a request toggle left odd by  Request receivers reset with dsp only, and requests   ``tb/resets``                                   closed
                 earlier writes reset the domain a second time.        seen while the domain is held are dropped.            ``adc1_single_reset_after_loss``
R30    minor     The reference loss cleared one cycle after the        The completing check clears it for the band           ``ref_return`` case                             closed
                 second passing check, so the release frame kept       samples in its own cycle; the framer and the flags
                 every channel flagged.                                take it from registers.
R31    minor     Synthesis merged registers meant as local copies      Every copy and the original are loaded in kept        run 22 (timing); ``align_ctrl`` synthesized     closed
                 with the original whenever only the copy was kept:    blocks of their own, and the distributor's bin        alone keeps all six alignment registers
                 the distributor's bin-stream registers with the       streams load only when valid.
                 crossbar's frame register, three of six timeline
                 alignment registers, and the release copy with the
                 apply frame, each then routed across the die.
R32    minor     The SDF setup tool took each slice register's hold    Setup from the first SETUPHOLD field, one check per   ``tests/flow/test_setup_paths.py`` with         closed
                 field as its setup and counted each endpoint twice,   endpoint, falling-edge launches (Interface Timing     ``register_fields.sdf``; runs 36 and 37 timed
                 so met runs showed -0.224 and -0.031 ns.              Budgets, section 1.3).                                again
R33    serious   A clock could pass on nextpnr's figure while the SDF  ``tools/timing_summary.py`` fails a clock unless      ``tests/flow/test_timing_summary.py``; the      closed
                 view missed it.                                       both views meet it.                                   former reports of run 37 fail
R34    serious   Neither timing view holds clock skew or a data-sheet  A clock is met only with 150 ps of setup slack in     ``tests/flow/test_timing_summary.py``; reports  open
                 register setup, so a path met by tens of picoseconds  both views (``tools/timing_summary.py``), the skew    of run 45 timed again
                 may fail on silicon.                                  that the hold and crossing checks assume. The skew
                                                                       is assumed and the register setup is the database
                                                                       figure.
R35    serious   At 26 lanes grade 7 missed dsp by 7 to 17% after      Structural rules (Floorplan, section 4.2): reset      runs 40 to 43 of ``runs/pnr``; release run      open
                 path-by-path retiming, and the worst path moved to    copies by unit part, registers at both ends of die    (``runs/release``)
                 another unit on every seed; 80 to 95% of every        crossings, RAM outputs registered in place, compares
                 failing path was routing.                             beside adders.
R36    serious   Retimings were compared with the former RTL only in   Equivalence harness ``tb/equiv``: each retimed unit   ``make equiv`` in CI; step ``equiv`` of ``make  closed
                 simulations outside the repository.                   beside its previous version from git history, cycle   release``
                                                                       by cycle with a stated shift, random resets.
R37    serious   A one-frame shift of the comb-period boundary passed  ``train_short`` starts the comb at a later boundary   ``train_short``, planted faults M40 and M41     closed
                 every case, because the comb always started at the    with training on, and reads ``LANE_STATE`` of every
                 alignment.                                            channel.
R38    minor     Neither loop FIFO ever filled in a test.              ``fifo_full`` holds each FIFO full for thousands of   ``tb/unit/engine`` ``fifo_full``; planted       closed
                                                                       cycles and checks flags, stalls and every entry.      fault M50
R39    minor     Held full across a window end or a frame F, the       Status entries wait in order in a backlog at the      ``status_full_window_end``,                     closed
                 status FIFO lets a later entry overtake an earlier    distributor (R46).                                    ``status_full_target``
                 one, and the engine commits a lane that the
                 distributor cancelled.
R40    minor     No loop scenario put a window end or an UNTRAINED     Window-end families one cycle apart in each order.    ``tb/unit/engine`` ``edge_*``                   closed
                 entry next to a decision.
R41    serious   A fault that inverts the distributor's band-0 cancel  ``band_bad`` case and a check of the frame of every   ``tb/unit/engine`` ``band_bad``; planted fault  closed
                 test (M12) passed, because no case cancelled one      cancel.                                               M12
                 band alone.
R42    serious   At 50 MHz a plain mode-0 host sampled read data half  Read nibbles leave on the rising SCK edge a cycle     ``tb/unit/host`` pin-timing runs at both        closed
                 a cycle after a falling-edge launch and missed setup  ahead of the host's sampling edge (Interface,         grades; planted fault ``launch_on_falling``
                 by 3.2 ns (3.8 ns at grade 7).                        section 2.1).
R43    minor     The read drive window was not checked, so an enable   Drive-window monitor at the FPGA pins.                ``tb/unit/host`` planted faults                 closed
                 a cycle early or a release at the CS_N rise went                                                            ``enable_early``, ``release_late``
                 unseen.
R44    minor     The netlist ran only the smoke case, so the           ``train_short`` runs on the netlist in ``make         step ``gate_train_short``;                      closed
                 coefficient writes and shadow-bank applies were       release``, every dumped frame against its RTL run.    ``tests/flow/test_compare_frames.py``
                 never simulated on gates.
R45    serious   A swap or drop of lanes 24 and 25 passed every        Cases at 26 lanes, with ``smoke`` driving 52          ``smoke``; ``tests/model/test_lane_cases.py``   closed
                 24-lane case, because those slots are idle at 24      distinct channels.
                 lanes.
R46    serious   The status order rested on an engine that takes an    Rule 5 of the update protocol holds at any FIFO       ``status_full_window_end``,                     closed
                 entry every cycle. The Murphi model never held the    level: an eight-entry backlog keeps the order while   ``status_full_target``; Murphi
                 status FIFO full, and the distributor kept one entry  the FIFO is full, and an overflow is a protocol       ``messages_stall`` and
                 per kind, sent by fixed priority.                     error. The ports are unchanged while the FIFO never   ``plant_fixed_priority``; planted fault M52;
                                                                       fills.                                                equivalence row ``distributor_order``
=====  ========  ====================================================  ====================================================  ==============================================  ========
