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
model checking and integration work. Rows P1 to P5 come from a review of
the plan for the work after release 2.0, rows G1 to G8 from a reading of
the group-delay design chosen in specification section 4.5, and rows H1 to
H7 from a reading of the half-rate distributor control (R56), and rows Q1
to Q5 from a review of the plan for the work after release 2.1, each worked
through with the requirements beside it. Rows G9 and G10 come from the
bit-exact model of the in-channel design, and rows E1 to E12 from a
reading of the in-channel design by fixed-point cases before its RTL, and
rows D1 to D10 from a reading of the grade-7 register stages of the
floorplan document, section 6, before their RTL. A row stays open until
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
R44    minor     The netlist ran only the smoke case, so the           Every case runs on the netlist in ``make release``,   step ``gate_cases`` (``tb/gate/run_cases.sh``,  closed
                 coefficient writes and shadow-bank applies were       every dumped frame against its RTL run                16 cases at 83f7003);
                 never simulated on gates.                             (``train_short`` alone until release 2.1).            ``tests/flow/test_compare_frames.py``
R45    serious   A swap or drop of lanes 24 and 25 passed every        Cases at 26 lanes, with ``smoke`` driving 52          ``smoke``; ``tests/model/test_lane_cases.py``   closed
                 24-lane case, because those slots are idle at 24      distinct channels.
                 lanes.
R46    serious   The status order rested on an engine that takes an    Rule 5 of the update protocol holds at any FIFO       ``status_full_window_end``,                     closed
                 entry every cycle. The Murphi model never held the    level: an eight-entry backlog keeps the order while   ``status_full_target``,
                 status FIFO full, and the distributor kept one entry  the FIFO is full, and an overflow is a protocol       ``status_backlog_full`` and
                 per kind, sent by fixed priority.                     error. The ports are unchanged while the FIFO never   ``status_backlog_overflow``; Murphi
                                                                       fills.                                                ``messages_stall`` and
                                                                                                                             ``plant_fixed_priority``; planted fault M52;
                                                                                                                             equivalence row ``distributor_order``
R47    serious   In the worst board phase the ADC strobe copies had    Both IDDRX1F outputs are kept. A PHASE bit beside     tb/unit/capture strobe sweep (48 edge           closed
                 -0.19 ns (grade 8) and -0.22 ns (grade 7) with delay  each strobe delay is chosen once for the board by a   positions at both step corners, 16 alignments
                 steps 30% short, so the marked sample and the delay   host sweep read through STROBE_EDGES, and only a      each; fails on the rising phase alone and on
                 could move by one sample between power cycles. A      host write changes it. The worst margin is 0.922 ns   two planted faults); capture phase_late and
                 capture that picks one of two phases again at each    (grade 8) and 0.889 ns (grade 7).                     phase_early; registers case; planted fault M51
                 alignment flips where the edge drifts across its
                 midpoint.
R48    serious   Routed QSPI pin paths of up to 4.61 ns (inputs),      Input and read-data registers in the I/O cells. The   tools/pin_paths.py in flow/pnr.sh;              closed
                 4.02 ns (read data) and 5.88 ns (qspi_cs_n) exceeded  enable stays a falling-edge fabric register, with     tests/flow/test_pin_paths.py; tb/unit/host
                 the assumed 3.0 ns, and the budget gave no least      its route held to 5.0 ns and qspi_cs_n to 7.0 ns by   pin-delay runs; Interface Timing Budgets,
                 enable or disable time for qspi_io.                   tools/pin_paths.py after every route. t_EN_min and    section 8
                                                                       t_DIS are budgeted, with a board rule for the host's
                                                                       release of qspi_io.
R49    minor     Only smoke drove 52 distinct channels. Elsewhere      Submodule defaults at 26. Update-loop and lane unit   tests/model/test_lane_cases.py; registers       closed
                 band 1 repeated bins and disabled lane 25, unit       tests at 26 in both bands. Every case at 26 lanes     case; tools/lane_faults.sh (a swap of band 1
                 tests ran 24 lanes, and unlisted LANE_STATE           puts each lane on its own bin, checked by the         lanes 24 and 25 and a zeroed band 0 lane 25
                 addresses and CAPTURE_SELECT 52 to 63 were untested.  generator. Unlisted reads and selects 52 to 63 in     caught by all 15 cases at 26 lanes)
                                                                       registers.
R50    serious   A planted fault counted as caught when its faulted    A fault is caught only when the design builds and     tests/flow/test_mutants.py; make mutants (22    closed
                 design did not build. M5 and M18 counted only         its check fails on a comparison or an assertion. A    caught, M5 listed equivalent)
                 because the filterbank testbench treated warnings as  build failure, a crash and a time-out are verdicts
                 fatal.                                                of their own, and each row lists the verdict it must
                                                                       give.
R51    serious   A group-delay step inside one passband left 0.0117    Group delay defined over the half bin spacing         ``runs/training`` sections 9 to 12 (every       open
                 to 0.0207 frame of spread, because the four training  (specification, section 4.5) and measured by 64       offset and seed met in the model);
                 tones and the ten probes weight its two sides         dense probes beside the ten. For the next release,    ``tests/model/test_group_delay.py``
                 differently. Measured uniformly over the half bin     32 tones per bin, a folded correlator and a 12-tap
                 spacing, the ripple shape also misses (0.0285         equalizer in place of the Farrow fraction.
                 frame).
R52    serious   Grade 7 still missed on three seeds of four after     Anchors by unit part: multipliers and block RAMs      runs 47, 49 and 51 of runs/pnr; grade 7 met on  open
                 four rounds of registers on long routes (runs 40 to   held by part along each band's data flow, cells       no seed (best 0.055 ns below the bar on seed
                 43), each miss one long route in a different unit.    selected by the hdlname that synthesis keeps          1)
                                                                       (Floorplan, section 5.2). Parts became compact, but
                                                                       the misses moved to the units that join them; not
                                                                       kept.
R53    serious   As R52.                                               Logic of the crossbars, distributor, alignment        runs 50 and 52 of runs/pnr (log excerpt)        open
                                                                       controller and requantizers held in regions of their
                                                                       own, selected by hdlname (Floorplan, section 5.3).
                                                                       The static placer stopped in its last legalisation
                                                                       on every seed; not kept.
R54    serious   A ripple of nine cycles across the band meets the     A change of measure, not of the design: the dense     runs/training section 9; README known issue 3   open
                 spread on the ten probes (0.00086 frame) but misses   probes weight the in-channel curvature differently
                 it on the dense probes of specification 4.5 (0.0285   from the four training tones. Listed beside the step
                 frame).                                               shape of R51.
R55    serious   A global realignment that falls between a resolved    A resolved apply is held through a global alignment   realign_after_resolve (-34 to +84 cycles) and   closed
                 apply and its frame F dropped the apply port, so      and a crossing reset and released when F has left     comb_reset_after_resolve in tb/unit/engine;
                 some lanes flipped at F while the distributor's bank  both equalizers, by equality with F (Coefficient      cases realign_apply (F + 3) and realign_drop
                 bits, epoch and OUTCOME said that all had (release    Update Protocol, section 5.1). The model runner       (F + 2); lane-bank check of tb_top; Murphi
                 2.1). The model runner refused a repeat of the        drops the apply for a repeat at timeline frame F + k  messages_lanes_*, plants plant_realign_drop
                 alignment within 16 frames of an apply frame, so no   with k <= 2 and lands it for k >= 3. The Murphi       and plant_reset_drop; planted fault M53
                 case reached it.                                      message model splits F into the resolve and the take
                                                                       of F by the lane stages.
R56    serious   As R52, for the distributor's cancel count behind     The distributor's records and decisions on a 50 MHz   Murphi half-rate runs and tb/unit/half at       open
                 the alignment controller's realign (grade 7 seed 1    clock from PLL R, each edge running two dsp steps in  806cc26; rows H1 to H7; run 55 of runs/pnr
                 of run 45).                                           order, every result six dsp cycles late, the phase
                                                                       taken after every dsp reset and checked. Written as
                                                                       a specification, model-checked and simulated (16 of
                                                                       16 cases bit-exact) on branch half-rate, commit
                                                                       806cc26. Placed in run 55, it lost grade 8 on every
                                                                       seed and made grade 7 worse, because the select of
                                                                       the two dsp steps became the worst path. Not kept
                                                                       after review rows H1 to H7 and run 55.
R57    serious   A global alignment in the cycle in which the          The take counts as before the alignment, and the      realign_at_take in tb/unit/engine; Murphi       closed
                 distributor took an APPLY sent no OUTCOME, so the     OUTCOME with both band bits clear is sent one cycle   plant_align_no_outcome (liveness)
                 engine waited for ever and training stopped until a   later (Coefficient Update Protocol, section 5.1).
                 reset.
R58    minor     A PLL C lock loss showed only as failed comb          STATUS bit 9 shows the lock through a two-flop        pll_c_lock_bits, training_pll_c_loss and        closed
                 accesses and comb registers at their reset values,    synchronizer and EVENT bit 10 records each loss       training_comb_reset in tb/resets; every case
                 and the host could not tell when training resumed.    (Javelina PFB Interface, section 3.6). Specification  reads bit 9 set and bit 10 clear
                                                                       section 4.7 gives the window that resumes training.
R59    serious   A comb reset whose dsp release fell between the two   After a reset each band of the comb tap passes whole  training_comb_reset in tb/resets;               closed
                 bands' last subset lanes of a frame left the comb     frames, band 1 from its first slot 0 once band 0 has  tap_L26_reset and tap_L26_skew_reset in
                 tap's merge a frame out of step. The correlator then  started (Comb Correlator and Update Engine RTL,       tb/unit/engine; planted fault M54
                 missed its phase cache on every frame and no window   section 2.1).
                 ended (training_comb_reset at frames 4640 to 4643),
                 or rows of the last frame were lost.
R60    minor     A band check that failed at the strobe of F (F on     The rule is the last strobe check decided before the  case strobe_at_target; tests/model              closed
                 the strobe grid, P >= 10) cancelled the apply in the  resolve of F, which is the check at the strobe of F   test_last_check_before_resolve_cancels_apply
                 RTL, which counts every check decided before the      itself on the grid (specification, section 4.2). The
                 resolve, while the model counted only checks at       model runner follows the RTL, which is unchanged.
                 frames before F.
R61    minor     The dsp side of the crossing reset asserted without   None. reset_ctrl asserts rst_dsp_comb only with       dsp_reset_after_resolve in tb/unit/engine, a    open
                 the comb side leaves stale loop FIFO pointers, and    rst_comb, so the chip cannot make this reset. The     listed miss
                 the engine's protocol error raises loop_fault at its  loop has no crossing handshake of its own.
                 release.
R62    minor     A comb reset or PLL C loss returns the comb           None in the RTL. Specification section 4.7 asks the   none                                            open
                 registers to their reset values while TRAIN_ENABLE    host to clear TRAIN_ENABLE on EVENT bit 10 or a
                 stays set, so the first full window after it is       failed comb access and to write the comb registers
                 computed with zero tone offsets, fit weights and      again.
                 target delay unless the host writes them again.
R63    minor     The model held a requested comb reset for 64          The comb hold is counted in dsp cycles: rst_dsp_comb  comb_hold_exact at 90 and 80 MHz; tests/model   closed
                 samples, while the RTL released rst_dsp_comb 76 to    high in t + 1 to t + 88 on both comb clocks (Clock    test_case_rules; 19 cases at both clocks
                 79 dsp cycles after the request at 90 MHz and later   and Reset Plan, section 3.3), and the model holds
                 at 80 MHz, so the two could disagree on the release   the dsp ends from sample i + 35 for 88 samples
                 frame near a frame boundary.                          (interface 5.2, rule 13).
R64    serious   With the comb clock of the grade-7 image at 80 MHz,   Comb register writes are taken only once              comb_write_gate_closed, comb_write_gate_sweep,  closed
                 a comb register write near the engine's match, about  TRAIN_ENABLE has been clear for 1024 dsp cycles       comb_reset_window_sweep,
                 two frames after a window end, was used for that      (interface 3.4), refused with the write error         comb_read_release_sweep,
                 window on one image and for the next on the other,    before; the comb hold and the dsp ends of the comb    sweeps_same_at_both_clocks (tb/resets, both
                 and the comb request hold of 64 comb cycles released  crossings are counted in dsp cycles, and a PLL C      clocks); planted faults M55 to M57
                 the comb domain 94 ns later at 80 MHz than at 90      relock starts the same hold (Clock and Reset Plan
                 MHz.                                                  3.3, 4.4).
R65    serious   Grade 7 met on no seed after release 2.1 (run 61:     The grade-7 image runs the comb clock at 80 MHz from  runs 62 to 64 of runs/pnr (run 64: seeds 1 and  closed
                 comb -0.897 and -1.037 ns at 90 MHz on seeds 1 and    a netlist of its own (COMB_MHZ = 80, Clock and Reset  2 meet every grade-7 clock, dsp +0.830 and
                 2, dsp -0.131 to +0.126 ns); the timing-driven HeAP   Plan, section 6), with link frames equal to the       +0.413 ns); compare_images.sh 19 of 19 and
                 placer spread the design with 41 to 62% more wire     grade-8 image; the flow keeps the static placer.      train_full
                 and routed no seed (runs 58, 59).
H1     serious   After a dsp reset the crossing reset of the half-     Hold the crossing reset until the phase is taken,     none (branch half-rate not kept)                open
                 rate distributor is released about 9 cycles after     and test with the release delay of the reset
                 the dsp reset, before the clock phase is taken        controller instead of 200 cycles.
                 (about 30 cycles), so the SYNC entry reads every
                 lane as trained at every power-up and PLL R relock.
H2     serious   After a phase error the half-rate distributor         Treat a phase error as a PLL R lock loss and reset    none (branch half-rate not kept)                open
                 repeats one captured result in every cycle until a    the dsp domain; make the slip runs fail on any
                 PLL R relock, and results of the cycles before the    result before the flag.
                 flag leave the pipeline, against the specification.
H3     minor     A resolve lost to a phase error still flips lanes     Covered by the H2 fix; correct the statement.         none                                            open
                 read before the apply port drops, against the
                 specification's statement.
H4     serious   A realignment 4 to 9 cycles after a resolve drops     A realignment must not drop a resolved apply, in      none; R55                                       open
                 the apply at the crossbar at grade 8 and not in the   both distributors (R55).
                 half-rate build, so the two grades would differ in
                 output bits.
H5     minor     The half-rate parity needs the dsp reset release to   Let the falling-edge flop copy the rising-edge        none                                            open
                 reach a falling-edge flop within 5 ns; a late         toggle, so the parity does not depend on reset
                 release inverts the parity unseen.                    timing.
H6     minor     Icarus 13.0 cannot elaborate the half-rate            Index through a local variable.                       none                                            open
                 distributor (a hierarchical reference used as an
                 index in a function), so the four-state run cannot
                 run on that build.
H7     minor     The half-rate distributor's testbench has no dsp      Add the cases and correct the counts.                 none                                            open
                 reset in mid-traffic, no access in the first cycle
                 after a reset and no slip case, and the plan's reset
                 counts are wrong.
G1     serious   In the 12-tap design chosen in specification 4.5, a   D is applied where the equalizer reads its history    tests/model/test_inchannel.py (a lane trained   open
                 bank flip that moves a lane across a whole frame      (specification, section 4.6.2), so a D step and the   from D = 4 to 3 and back, error 0.97 of either
                 changes the Farrow's D and the taps together while    matching tap shift give a continuous output.          side); no RTL yet
                 the equalizer holds history made with the old D, so
                 five frames marked valid carry a skipped and a
                 repeated sample.
G2     serious   Specification 4.5 said the bands of adjacent bins     The specification now states that the guarantee       specification, section 4.5                      closed
                 tile the IF band without a gap; the default 26-lane   holds within the trained band only.
                 tables skip six bins, and the delivered channel is
                 flat to 0.35 of the channel rate, beyond the
                 measured band.
G3     serious   The README gave the smooth shapes as met although     README target row and known issue 3 corrected.        tests/model test_group_delay.py                 closed
                 the ripple misses the dense measure, and model.train  model.train judges both measures unless
                 without --dense-probes judged only the ten probes.    --ten-probes-only is given.
G4     serious   The chosen design had no bit-exact model: its tap     Specified in integer arithmetic (specification,       runs/training section 14;                       closed
                 solve was floating point, and its worst case kept     section 4.6) and modelled bit for bit                 tests/model/test_inchannel.py
                 13% of margin.                                        (model/inchannel.py); all 200 runs of the step,
                                                                       smooth-shape and fine sweeps meet both measures,
                                                                       worst 0.00890 frame (11.0% margin).
G5     minor     The model's 12-tap Farrow still ran its rounding      The whole-frame delay is exact at every D from 0 to   tests/model/test_inchannel.py                   closed
                 stages at fraction 0, which changed some samples, so  7 in the integer model.
                 the described RTL would not match the model.
G6     minor     The 32-frame invalid window after a bad frame is      The window of the in-channel design is 35 frames      tests/model/test_inchannel.py (one bad input    closed
                 shorter than the 12-tap history (33 frames at D = 5,  (specification, section 4.6.2); the RTL and chip      frame changes exactly 35 output frames at D =
                 35 at D = 7).                                         model follow with release 3.0.                        7)
G7     minor     The chosen design needs a comb period of at least     The in-channel model and specification section 4.6    model/window_end.py; none for the cases         open
                 12, but the specification allowed 8 to 13 and         refuse P < 12; the window-end schedule holds P = 12
                 train_short runs at 8.                                on both grades (Q5). The cases at P = 8 are not yet
                                                                       moved (Q1).
G8     minor     The 13% margin rests on 1 LSB rms of ADC noise; at    The noise level and the last four passes are          runs/training section 14.1                      closed
                 64 LSB rms the ten-probe spread at the worst step     conditions of the measure (specification, section
                 read 0.01203 frame on one of the last four passes.    4.5); the worst offsets were run at 64 LSB rms (G9).
G9     minor     At 64 LSB rms of ADC noise the worst step offsets     None. The measure is defined at 1 LSB rms; a longer   runs/training section 14.1                      open
                 miss on one of the last four passes in 2 of 10 runs   judging window or a lower loop gain were not tried.
                 (0.01199 frame at -0.19375, seed 2).
G10    minor     The pseudo-inverse table and the comb pattern of the  Commit them as generated tables with their generator  tests/model/test_inchannel.py (digests)         open
                 in-channel model are computed in floating point at    before the RTL; a test pins their digests meanwhile.
                 load.
P1     serious   The closure runs were planned beside the fixes of     The fixes were merged first; the grade-7 baseline     runs 48 and 53 of runs/pnr                      closed
                 the distributor, the strobe capture and the QSPI      (run 48) and the release run (run 53) are on the
                 pins, and each fix moves the placement, so closure    shipped RTL. The group-delay design of R51 waits for
                 figures would come from RTL that does not ship.       a later release that closes both grades again.
P2     serious   A half-rate clock for the engine's window decode      The half-rate option covered dsp units without        R56; Murphi half-rate runs at 806cc26           closed
                 cannot come from PLL R, a divided output whose phase  multipliers on PLL R, with the phase taken after
                 to CLKOP differs between locks moves the delay, and   every lock and checked, the crossing listed with its
                 nextpnr has no multicycle constraint.                 bound and the Murphi model run before the RTL.
P3     serious   One multiplier region per unit could not hold a       The filterbank spans two rows, split at its           Floorplan, section 5 (unit extents of runs 46   closed
                 filterbank (eight DSP blocks against six or seven in  pretwiddle output; cells are selected by the hdlname  and 51)
                 a half-row), and logic regions selected by net name   kept through synthesis.
                 would repeat the stall of run 8.
P4     serious   A strobe capture that chooses one of two phases       The phase is chosen once for the board and held       strobe sweep of tb/unit/capture                 closed
                 again at each alignment flips where the edge drifts   across relock (R47).
                 across the midpoint, moving the marked sample by
                 one.
P5     serious   A new definition of a channel's group delay could by  Every attempt is measured with the ten probes and     runs/training sections 9 to 13                  closed
                 itself bring the step shape under the target.         the dense probes and met only where both meet it; a
                                                                       verdict changed by the definition alone is recorded
                                                                       as a change of measure (R54).
Q1     serious   A shortest comb period of 12 refuses the P = 8        Every test and case below the floor is to be listed   none yet (test list of release 3.0)             open
                 writes of train_short, strobe_fail, strobe_late,      with its new period, events and length (a one-apply
                 realign, realign_apply, realign_drop and comb_dac,    case at P = 12 needs at least 5,120 frames); new
                 and the P = 10 of strobe_at_target, and every engine  tests take P as a parameter (the realignment sweeps
                 unit test at 8 or 10 and the reset testbench at 8     and the reset testbench run at P = 12 as well).
                 would overrun.
Q2     serious   A realignment 20 dsp cycles after a resolve comes     A resolved apply completes at F in every stage and    Murphi messages_lanes_*; realign_after_resolve  closed
                 after the engine has taken the OUTCOME and after      slot, and the realignment drops only unresolved
                 frame F of the first slots has left the resampler on  records (R55).
                 the new bank, so a resolved apply cannot be
                 withdrawn without a new status kind.
Q3     serious   An ADC clock loss cannot realign between a resolve    The case realign_apply uses an unflagged strobe off   case realign_apply; realign_after_resolve       closed
                 and F, and a unit sweep of 0 to 20 cycles misses the  the grid at F + 3; the unit sweep runs from 34
                 equalizer's flips at 39 to 64 cycles after the        cycles before to 84 after the resolve.
                 resolve.
Q4     serious   With the comb clock at 80 MHz on grade 7 only, the    Every comb-cycle count seen outside the comb domain   tb/resets comb_reset_window_sweep and           closed
                 64-comb-cycle reset hold lasts 800 ns against 711 ns  is counted in dsp cycles (Clock and Reset Plan,       comb_read_release_sweep at both clocks;
                 at 90 MHz, so a window start or a comb read near the  sections 3.3 and 6.2) and comb register writes are    compare_images.sh 19 of 19 and train_full;
                 release differs between the images.                   gated (R64); the grade-7 image runs at 80 MHz.        runs 63 and 64
Q5     serious   The release 3.0 window end with today's CORDIC is     A pipelined CORDIC with two lanes in flight takes     model/window_end.py,                            open
                 28,138 comb cycles, 95.4% of the P = 12 budget at 90  13,706 cycles, 46.5% at 90 MHz and 52.3% at 80 MHz,   tests/model/test_window_end.py; not in the RTL
                 MHz and 107.3% at 80 MHz.                             so P = 12 holds on both grades (Comb Correlator and
                                                                       Update Engine, section 14); the FFT operand widths
                                                                       and memory are still to be designed (E5).
E1     serious   A comb reset or a PLL C loss returns TARGET_DELAY to  A comb reset clears TRAIN_ENABLE, or TARGET_DELAY     tools/inchannel_disturbances.py (fails today,   open
                 0 while TRAIN_ENABLE keeps its value (specification   resets to the nominal 1,213,440; the model's case     not in CI)
                 4.7). The in-channel residual (4.6.4) takes           runner resets the comb registers too. To be chosen
                 TARGET_DELAY with fixed ramp weights, so the first    with the release 3.0 RTL.
                 window after the reset gives E = +18.516 frames on
                 every lane of its subset and a spread of 4.81 frames
                 (worst step) and 5.06 (cosine), about 35 ms to
                 settle under 0.01 at P = 12. In release 2.1 the
                 zeroed fit weights make that window harmless (R62).
E2     serious   COMB_PERIOD accepts 8 to 13. At P = 11 the            The release 3.0 interface refuses a period below 12   model/window_end.py figures; no test yet        open
                 in-channel window end takes 93.0% of its budget at    with a stated error, and the engine opens no window
                 90 MHz and 104.5% at 80 MHz, so the grade-7 image     below it.
                 overruns every apply where the grade-8 image lands
                 them, and the images differ; at P <= 10 both
                 overrun.
E3     serious   The committed shape state of the in-channel loop      Bank the shape with the loop state (2 x 52 x 32 x 20  tools/inchannel_disturbances.py (spread only)   open
                 (runs/training 14.3) is copied, not banked with the   bits, 7 block RAMs in place of 6), its shadow
                 lane, while the protocol makes the committed loop     written before the lane's last WRITE.
                 state the bank named by lane_bank (Coefficient
                 Update Protocol 1 and 7). A crossing reset after the
                 resolve of F loses the OUTCOME; SYNC reports the
                 flipped banks, the line state follows them and the
                 shape stays old or half-copied.
E4     minor     Specification 4.6.8 (four CORDICs, 84,000 products,   Restate 4.6.8 from section 14.                        none                                            open
                 18,024 cycles in sequence, 234 writes) disagrees
                 with Comb Correlator and Update Engine section 14
                 (5,136 products per lane, 13,706 cycles as chosen,
                 237 entries), and runs/training 14.3 repeats 4.6.8.
E5     minor     Section 14.5 of the update engine document assumes    Correct 14.5, then design and count the FFT memory    none (arithmetic of the review)                 open
                 18-bit FFT operands after a block scaling that the    before the RTL.
                 bit-exact specification (4.6.3: 25-bit accumulators,
                 26-bit FFT data) does not have. Each butterfly then
                 takes 8 partial products: 13,724 to 14,363 cycles
                 (52.3 to 54.8% at 80 MHz), or 18,665 (71.2%) with
                 the FFT in place in the two-port accumulator RAM.
                 The FFT working memory is in neither the block RAM
                 nor the LUT count.
E6     minor     Each band needs 68 multipliers (32 filterbank, 36     Derive the floorplan again and show a full region     none                                            open
                 equalizer) and the loop 14, against floorplan         placing on every seed before the RTL.
                 regions of 72, 68 and 16, with 6 spare on the
                 device, so one band region is exactly full; exactly
                 full regions stalled the placer on 8 of 9 seeds
                 (runs 47 and 49).
E7     minor     The estimate of about 46,200 LUTs starts from 39,104  Estimate again with those parts and record the        make synth at 5d96cab                           open
                 (release 2.0; 39,181 at 5d96cab) and leaves out the   figure.
                 pipelined CORDIC (+778 LUTs), the FFT memory and the
                 lane buffers, so the total is at least about 47,050,
                 over the 44,900 of the requirements.
E8     minor     Applies are cancelled only for bad frames in [S, F),  Count bad frames in [S - 34, E) against the band, or  tools/inchannel_disturbances.py                 open
                 but the lane path reaches 34 frames before S, so a    state the gap.
                 band released by a strobe at a window start trains
                 on zero history. Measured: error -0.0032 to +0.0026
                 frame, spread after the pass at most 0.00872, under
                 0.01.
E9     minor     After a bin change with UNTRAINED_INVALID clear, the  Mark the lane invalid for the 35-frame span after a   none                                            open
                 12-tap history holds old-bin samples for 12 + D       bin change, or clear its history.
                 frames (16 at D = 4, against 11 in release 2.1); the
                 first 5 frames are wholly the old bin and go out
                 marked valid.
E10    minor     TARGET_DELAY goes from 15.015625 to 18.515625         Update specification 5.1 and the README with release  none                                            open
                 frames, so the front-end-to-link delay becomes        3.0 and state the change in its notes.
                 1125.5 samples, not the 1013.5 of specification 5.1
                 and the README, and a receiver's bias moves by 1.12
                 us.
E11    minor     The APPLY of the in-channel loop reaches the          List it in Clock and Reset Plan 6.2 as order free,    none                                            open
                 distributor 152.3 us after the window end at 90 MHz   or count both cases alike at a realignment.
                 and 171.2 us at 80 MHz; a realignment in the 18.9 us
                 between finds it taken on grade 8 and not on grade
                 7, so APPLY_ERRORS and EVENT[7] can differ between
                 the images while the link outputs agree.
E12    minor     Documents not brought to 12 taps: the realized-phase  Correct the listed sections with the release 3.0      tools/inchannel_widths.py (widths held in a     open
                 CORDIC input can formally need 33 bits against 32     RTL.                                                  bit-exact run)
                 (28 seen); protocol 2.1 keeps a 3-bit sel; rule
                 4.1/2 says five words; update engine 10 and 11 keep
                 old counts and TARGET_DELAY 984,064; TONE_OFFSET,
                 FIT_WEIGHT and CENTER_WEIGHT are unused by 4.6.
D1     serious   Register stage R1 of the Floorplan, section 6.4       Load xb_lane_bin from tag[4], or lane_bin at an       tb/unit/lanes lane_bin check of every busy      open
                 (equalizer sum registered) loads the equalizer's      output slot of L or more.                             equalizer slot (fails on 2ed7aad, passes on
                 lane_bin in a cycle in which xb_lane_bin has already                                                        main)
                 taken the table of frame f + 2, so frame F - 1
                 before each flip carries the bins of F into the comb
                 tap (801 lane_bin errors on the prototype 2ed7aad).
D2     serious   R1, R3 and R4 break the CI equivalence rows           Profile changes for R1, R3 and R4, and a harness      make equiv with each new row seen failing on a  open
                 equalizer_28, crossbar_27 and requantizer_39, and R5  option or order-based comparison of status entries    planted fault
                 breaks distributor_28, distributor_order and          for R5, before the RTL.
                 loop_28, which no uniform latency shift repairs; the
                 plan does not say so.
D3     minor     R1 moves the apply-port release from r + 83 to r +    Update Coefficient Update Protocol 5.1 and 9, the     realign_after_resolve                           open
                 84 and the equalizers' frame 0 of a new count to 139  testbench document and the realignment sweep (-34 to
                 cycles, and section 6.5 confuses this with the comb   +85).
                 tap's release.
D4     minor     The framer margin under R1 is 337 cycles, not about   Correct the figure.                                   none needed                                     open
                 339.
D5     minor     R5 as a slot stage delays status entries a cycle,     Add the stage to the quiet condition, move the        engine suite and make resets (passed on a       open
                 and status_backlog_full and status_backlog_overflow   protocol error, loop_fault and EVENT[9] cycles to     sketch with these changes)
                 then fail, because the loop testbench's quiet         +3, +4 and +5, and update the documents and known
                 condition cannot see an OUTCOME in the stage.         issue 16.
D6     minor     The resources and form of R5 in section 6.6 belong    Specify both and record the slot-stage runs           a directed pop-after-push test                  open
                 to the rejected join form; the slot stage's reset     (distributor dsp 153.47, 145.99, 149.45 MHz at grade
                 and load condition are not stated.                    7).
D7     minor     R6 moves a check that no test reaches: with the       A loop test that drops one lane's last WRITE before   new loop test                                   open
                 check deleted the engine suite still passes.          its APPLY, and a planted fault that deletes the
                                                                       check.
D8     minor     Section 6.3 covers only a PLL's feedback output: a    Rewrite section 6.3; the rejection stands on the      none                                            open
                 secondary output of a free EHXPLLL makes a            crossings that such a clock needs.
                 frame-locked clock for every S from 24 to 32 (S =
                 26: CLKFB 13, CLKOP 5, CLKOS 8, VCO 650 MHz), though
                 with an arbitrary phase to clk_dsp at each lock.
D9     minor     R7 puts the capture ring's slot compares on the       Take rq_slot_next from the requantizer as R3 does,    ring_17 cycle-exact; place and route            open
                 route from the band-1 requantizer, the family that    register it, compare and register the match bits by
                 misses in run 64 seed 4.                              the lane register.
D10    minor     Run 64 meets grade 7 on seeds 1 and 2 without the     Judge section 6 again against runs 63 and 64 and      make pnr, both grades, seeds 1 to 4             open
                 change, and only R7 touches any of its misses or run  take a change only if grade 7 seeds 1 and 2 stay
                 63's; runs 40 to 43 added registers of the same kind  met; record its out-of-context runs in runs/ooc.
                 and the misses moved.
=====  ========  ====================================================  ====================================================  ==============================================  ========
