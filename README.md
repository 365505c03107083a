# Javelina PFB

Javelina PFB is the channelizer of a geodetic reference-station receiver. It
samples two 100 Msps IF bands with 14-bit ADCs, splits each band with an
odd-stacked 64-bin oversampled polyphase filterbank, and sends 48 calibrated
complex channels (24 per band, 8-bit I and Q at 3.125 Msps) on an eight-pair
LVDS link. A comb of calibration tones played by the DAC trains per-channel
fractional delays and equalizer taps so that all channels have the same
group delay. The design is SystemVerilog for the LFE5U-85F in CABGA554, with
a bit-exact NumPy model beside it.

## Test command

    bash .ci/run

It installs what it needs, lints and elaborates the design, checks the
documents, runs the model's self-check and unit tests, the flow-check
tests, the unit testbenches, the top-level cases against the model, the
domain reset testbench, the four-state run, the pin and constraint checks,
synthesizes and packs the whole design, and plants the faults of
`tests/mutants.tsv`. Its last line is `ci: N passed, N failed`.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface, clock and reset plan, pin plan, floorplan, timing budgets, review table, unit documents |
| `model/` | bit-exact model, case runner, training run |
| `rtl/` | the design; `flow/rtl_files.f` lists the sources of the top level |
| `tb/` | unit testbenches, top-level testbench, reset testbench, gate-level run, primitive models |
| `tests/` | model and flow tests, case definitions, planted faults, known misses |
| `formal/murphi/` | update protocol models (`make model`) |
| `flow/`, `tools/` | constraints, floorplan, place-and-route scripts, checks |
| `runs/` | records of the runs that decided something |

## Targets

| Target | What it does |
|---|---|
| `make lint`, `make model-test`, `make unit`, `make tb`, `make resets` | checks run by CI |
| `make icarus` | four-state run of the smoke case |
| `make gate` | smoke case on the synthesized netlist |
| `make synth`, `make pack` | synthesis, packing for the device |
| `make pnr GRADE=8 SEED=1` | one full place and route with timing, hold, crossing and DSP-block checks, a report of every failing setup endpoint by source line (`tools/setup_paths.py`), and the bitstream |
| `make release` | every seed and grade, full-length simulations, coverage, gate-level and four-state runs |
| `make model` | Murphi model checking (rumur), outside CI |

`build/` is a link to a folder outside the checkout, made by hand.

## Status

Release 1.1 is commit `3a4bd12`, checked by `make release` on a fresh clone
with an empty build folder (`runs/release`, run 25 of `runs/pnr`). Every
clock meets at grade 8 on the committed seed and on two of the three
others, hold too, with every crossing within its bound. Grade 7 is not
closed (known issue 1). Later commits change only documents and run
records. Release 1.0 (commit `7f5c98f`, run 13) missed its clocks on both
grades. Figures below come from the commits and runs named with them; runs
23 and 25 placed the same netlist and gave the same figures.

### Targets of the requirements

The table below gives each target beside its best figure.

| Target | Figure | Result | Source |
|---|---|---|---|
| dsp 100 MHz, grade 8 | 115.10, 114.18, 107.40, 81.70 MHz (seeds 1 to 4) | met on seeds 1, 2 and 3 | runs 23, 25 |
| comb 90 MHz, grade 8 | 105.32, 105.13, 104.09, 104.58 MHz | met on every seed | runs 23, 25 |
| sram 100 MHz, grade 8 | 105.94, 133.17, 129.05, 120.28 MHz | met on every seed | runs 23, 25 |
| adc0, adc1, link, edge, host clocks, grade 8 | met on every seed | met | runs 23, 25 |
| Every clock, grade 7, same outputs and delay | dsp 97.17, 78.43, 89.56 MHz, comb 90.69, 78.97, 92.52 MHz, sram 112.55, 105.20, 106.24 MHz (seeds 1, 2, 4; seed 3 stopped in routing); seed 1 misses dsp by 0.56 ns on 4 endpoints; the grade-7 image is the grade-8 netlist, so its outputs and delay are the same | missed (known issue 1) | runs 23, 25 |
| Hold, from the routed SDF | met on every routed run (worst 51 ps, 150 ps assumed skew) | met | runs 23, 25 |
| Every clock crossing within its routed-delay bound | met on every routed run of the release with 0.15 ns skew added (closest: dsp to the link edge clock, 4.22 ns against 5.0 ns) | met | runs 22, 23, 25 |
| Inter-channel group-delay spread under 1% of a channel sample (model, two samples of dispersion) | 0.00029 to 0.00073 over four smooth front-end shapes at L = 24 and 26; 0.01167 for a step inside a passband | met for smooth shapes, missed for the step (known issue 3) | `runs/training` |
| Pin-to-link delay constant and under 20 us | 533 samples (5.33 us) in every case, from either link divider phase, after every domain reset and on the netlist | met | Javelina PFB Channelizer Specification, section 5.1 |
| 3.125 Msps per channel, 2.4 Gb/s payload in 3.2 Gb/s | 3.125000 Msps, 3.200000 Gb/s line, 2.400000 Gb/s payload at the link pins | met | `runs/release` |
| Comb 50 M words/s with capture 12.5 M words/s | 50.000 and 12.500 M words/s at the SRAM pins at once | met | `runs/release` |
| Snapshot 38 ms | 1,900,544 words in 38.011 ms at 50.0 M words/s | met | `runs/release` |
| Realignment within 10 ms without the host | 1.258 ms after an ADC clock return, 1.928 ms after a reference return; 7.64 and 8.31 ms with the assumed 6.379 ms board relock | met | `runs/release` |
| Top-level cases bit-exact against the model | 16 of 16 (smoke, smoke26, drift, adc_gap_short, ref_los, bin_flip, reset_link, reset_comb, train_short, registers, strobe_fail, strobe_late, realign, comb_dac, adc_loss, ref_return) | met | `tools/run_cases.sh`, release run of `3a4bd12` |
| Full-length training at P = 13 in RTL | `train_full` 59,456 frames bit-exact | met | `runs/release` |
| Each reset alone, in traffic, and an access in the first cycle after it | 27 of 27 tests over host, comb, sram, link, adc0 and adc1 | met | `make resets`, commit `f45cb97` |
| RTL line coverage at least 90% | 96.1% (3,457 of 3,598 lines), merged over the 16 cases | met | `runs/release` |
| Smoke test on the synthesized netlist | 400 of 400 frames, delay 533 samples, frames identical to the RTL run | met | `make gate`, release runs of `3d6d118` and `3a4bd12` |
| Four-state run without unknown control outputs | no X or Z on any control output after reset, 200 us of traffic | met | `make icarus` in CI |
| Every port pinned with its I/O standard | 119 port bits, 9 clock constraints | met | `make pins` |
| Each external interface has a timing budget | every interface, assumed figures marked; two worst cases negative (known issue 6) | written | Javelina PFB Interface Timing Budgets |
| Bitstream packs | packed for each routed run of the release (`ecppack --compress`) | met | runs 23, 25 |
| Every unit a third faster than its clock out of context, grade 8 | every unit on three seeds (update loop comb 135.8 to 145.7, dsp 149.3 to 158.9 MHz, filterbank 180.5 to 190.6, lane path 169.9 to 180.4 MHz) except the SRAM subsystem on its pins, 132.3 and 128.6 MHz on two seeds (known issue 15) | met except one unit | `runs/ooc` |
| Update protocol model-checked | six Murphi runs, no error; nine planted faults caught | met | `make model` |
| 26 lanes per band | simulated bit-exact (`smoke26`); grade 8 seed 2 meets every clock (dsp 105.12, comb 113.77, sram 129.63 MHz), seed 1 misses dsp at 93.90 MHz; seeds 3, 4 and grade 7 not run | grade 8 met on one seed of two run, not on the committed seed (known issue 4) | run 24 |
| CI near 20 minutes | 13 stages in 719 s on a clean clone with an empty HOME, while a release run shared the machine | met | `.ci/run`, commit `3a4bd12` |

## Known issues

Each entry gives what is missed or weak, the best figure and its cause.

1. **Grade 7 is not closed.** The release run (runs 23 and 25) reaches dsp 97.17,
   78.43 and 89.56 MHz, comb 90.69, 78.97 and 92.52 MHz and sram 112.55,
   105.20 and 106.24 MHz at grade 7 on seeds 1, 2 and 4, against 100, 90
   and 100; seed 3 did not converge in routing and was stopped. Seed 1
   misses only dsp, by 0.56 ns on 4 endpoints. From 63.59 to 72.58 MHz dsp
   in release 1.0, the work of runs 14 to 22 (`runs/pnr`) took the grade-7
   dsp clock to 97.17 MHz and the comb clock to its target on three seeds.
   What remains differs by seed: the filterbank's frame number into the
   crossbar's frame compare after a long route, a crossbar reset copy with
   a wide fan-out (2.75 ns over on seed 2), the equalizer's first adder
   stage after its product registers, the requantizer's shift lookup, the
   distributor's window logic and, on the comb clock, the correlator's
   fill stage. No grade-7 architecture change was made, so the grade-7 image
   is the grade-8 netlist, with the same outputs and delay.
2. **Grade 8 meets on three seeds of four.** Seed 4 of the release run
   misses dsp at 81.70 MHz on 6 endpoints: the distributor's status entry
   select, with one route of 9.7 ns, and the crossbar's frame compare. The
   rule of the committed seed and one other is met; the cause is the same
   placement spread as in issue 1. The static placer's refinement stalled at
   iteration 10 on one seed of run 11 (twice) and of run 17, so every run
   stops after 90 minutes.
3. **Group-delay spread with a step inside a passband is not met.** With
   the front end's two frames of dispersion as a step inside one trained
   channel's passband (`--shape step`), the spread is 0.01167 frame at
   L = 24 and 0.01169 at L = 26 (seed 1), and 0.0118 to 0.0207 frame at
   seeds 2 to 5, against 0.01. The equalizer gives each channel one delay
   and one phase, so the in-channel variation remains, and the training
   tones and the probes weight the two sides of the step differently. The
   front end's probe fit minus its tone fit predicts the miss to within
   0.0004 frame. Meeting it would need in-channel equalization, with more
   taps per lane trained from more tones per bin (`runs/training`).
4. **The 26-lane build is closed on one seed only.** It passes `smoke26`
   in simulation and synthesizes with the same 126 multipliers and 70 block
   RAMs. At grade 8 seed 2 meets every clock (dsp 105.12 MHz), and seed 1,
   the committed seed, misses dsp at 93.90 MHz on 42 endpoints in the
   equalizer's first adder stage and the distributor (run 24). Seeds 3 and 4
   and grade 7 were not run at L = 26.
5. **Multipliers**: 126 of 156 (81%) against 118 in the plan. The FFT uses
   12 per band instead of 8 and the update loop 14 instead of 12.
6. **Two interface budgets are negative in their worst case**
   (Javelina PFB Interface Timing Budgets): the ADC strobe copies with
   delay steps 30% short (-0.19 ns at grade 8), which needs a board rule
   on the strobe edge, and a QSPI host that samples read data on the
   rising SCK edge (-3.16 ns), which the interface now forbids above
   36 MHz. The ADC data budget leaves 26 ps at grade 7 at the worst delay
   corner. Every board and device figure of the budgets is assumed.
7. **Checks that rest on assumed figures**: the hold check and the
   crossing check allow 150 ps of clock skew within a global network,
   because nextpnr reports neither; the SRAM, DAC, link and board-relock
   figures and the `ODDRX2F` latency are marked as assumed in their
   documents.
8. **The floorplan holds only block RAMs and multipliers.** With every
   logic cell, or the flip-flops alone, held in unit regions, both placers
   of nextpnr 0.11 stalled in legalisation for over 20 minutes (run 8). A
   LUT is named after whichever net alias synthesis kept, and nextpnr 0.11
   times a multiplier that shares a DSP block with another clock on the
   wrong clock, which the floorplan now avoids and `flow/check_dsp_clocks.py`
   checks after every route.
9. **Host transaction at the end of a dsp reset.** The QSPI slave leaves
   reset only while CS_N is high, so a transaction whose CS_N fall comes
   before the release is ignored whole and the next one is served
   (`tb/resets`). An ignored write leaves no sign, so the host must write
   its settings again after a dsp reset. A CS_N fall within the pulse
   width of the release cannot be simulated; its outcome, served or
   ignored, rests on the 10 ns CS_N setup for the flop to settle.
10. **The four-state run covers 200 us after reset and compares no
    frames**, because the 1 ms ADC clock qualification takes over six
    minutes in Icarus. It checks every control output and the first host
    reads. The full-compare Icarus mode passes 16 of 16 frames in 365 s and
    is run outside CI.
11. **Model limits**: the chip runner rejects a strobe off the frame grid
    (a failed commutator check), a marker that comes early at a released
    band and a repeat of the global alignment within 16 frames of an apply
    frame. No case input can slow the update engine, so overruns are
    checked by the model tests and the engine unit test only, and the
    coefficient and status FIFOs of the loop never fill in any test. The
    testbench numbers the link frames in one ascending sequence, so the
    `realign` case repeats the alignment nine frames after the first. The
    probe measurement of the training run uses a floating-point correlator
    on bit-exact equalizer outputs, and the comb image and stimulus tones
    are computed in floating point, so a regeneration on another machine
    could move a sample by one LSB (vectors and frames are always generated
    together). The step position of the front-end shapes was not swept in
    the bit-exact model.
12. **A `TONE_OFFSET` write during training splits a window.** The
    correlator uses the live offsets and the engine takes them at the end
    of the window, which the model does not follow, so the interface asks
    the host to keep training off around such a write and the model
    rejects a case that breaks the rule.
13. **The gate-level run rests on the Yosys description of the block
    RAM.** The `DP16KD` model places narrow words and gives the synchronous
    reset priority over the clock enable as the Yosys memory mapping
    assumes, and it is checked against a reference built on the same
    description. Neither point was checked against the ECP5 memory usage
    guide or the silicon. The run covers the smoke case only.
14. **Cases the reset testbench cannot make**: a PLL C lock loss alone
    (both PLL models share `ref_10m`), the exact coincidence of a CS_N fall
    and the host release, and training frozen during a comb reset are not
    tested (Top-Level Testbench, section 12.5).
15. **The SRAM subsystem misses its out-of-context target on two seeds**
    (132.3 and 128.6 MHz against 133, `runs/ooc`). In that run the bus
    register of `sram_regs` is placed by the free pins of its bus ports and
    its decode across the die, which the full design does not do; the sram
    clock meets on every routed seed of the release. The run was not
    repeated after the reset copies of commit `f991167`.
16. **The top-level cases do not detect a one-frame shift of the
    comb-period boundary.** With the boundary test moved by a frame on
    purpose, `comb_dac` and `train_short` still passed. The boundary test
    was taken a cycle ahead in this release and checked against the former
    logic in a side-by-side simulation that is not in the repository.
17. **Retimings checked outside the repository.** The framer, distributor,
    lane-path, play-out and capture-ring retimings were compared cycle by
    cycle with the former RTL in simulations that are not committed; the
    committed checks are the unit and top-level testbenches. The engine's
    registered window match is checked in every cycle by the loop testbench,
    but no loop scenario puts a window end or an UNTRAINED entry just before
    a decision, so that check is thin. Only four top-level cases write
    coefficients.
18. **The SRAM unit test's host-window rate bound is 5.4 M words/s** (it was
    5.6). The registered register decode makes each access two cycles
    longer, and the testbench master retries a refused window write after
    the eight-cycle acknowledge wait, so its rate fell from 5.707 to 5.507
    M words/s. The window's slot capacity (6.25 M words/s) is unchanged.
19. **Both loop FIFOs report full one word early** (`FULL_AHEAD`), the
    status FIFO at seven entries and the coefficient FIFO at 15, because
    their writers pass through a register. No test fills either FIFO.
