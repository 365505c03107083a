# Javelina PFB

Javelina PFB is the channelizer of a geodetic reference-station receiver. It
samples two 100 Msps IF bands with 14-bit ADCs, splits each band with an
odd-stacked 64-bin oversampled polyphase filterbank, and sends 52 calibrated
complex channels (26 per band, 8-bit I and Q at 3.125 Msps) on an eight-pair
LVDS link. A comb of calibration tones played by the DAC trains per-channel
fractional delays and equalizer taps so that all channels have the same
group delay. The design is SystemVerilog for the LFE5U-85F in CABGA554, with
a bit-exact NumPy model beside it.

## Test command

    bash .ci/run

It installs what it needs, lints and elaborates the design, checks the
documents, runs the model's self-check and unit tests, the flow-check
tests, the unit testbenches, the top-level cases against the model and
again on the grade-7 image (80 MHz comb clock) frame for frame against the
first run, the alignment strobe at every sample phase of a frame on both
images, the domain reset testbench at both comb clocks, the retiming
equivalence rows, the four-state run, the pin and constraint checks and the
structural clock-crossing check, synthesizes and packs the whole design, and
plants the faults of `tests/mutants.tsv`. Its last line is `ci: N passed, N failed`.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface, clock and reset plan, pin plan, floorplan, timing budgets, review table, unit documents |
| `model/` | bit-exact model, case runner, training run |
| `rtl/` | the design; `flow/rtl_files.f` lists the sources of the top level |
| `tb/` | unit testbenches, top-level testbench, reset testbench, gate-level run, retiming equivalence harness, primitive models |
| `tests/` | model and flow tests, case definitions, planted faults, known misses |
| `formal/murphi/` | update protocol models (`make model`) |
| `flow/`, `tools/` | constraints, floorplan, place-and-route scripts, checks |
| `runs/` | records of the runs that decided something |

## Targets

| Target | What it does |
|---|---|
| `make lint`, `make model-test`, `make unit`, `make tb`, `make resets`, `make equiv`, `make mutants` | checks run by CI |
| `make tb-align` | the 33 alignment phase cases of `tests/cases/align` on both images, frame for frame against the model and between the images (CI) |
| `make cdc` | structural clock-crossing check of the netlist before mapping at both comb clocks, with the listed exceptions of `flow/cdc_exceptions.tsv` (CI) |
| `make icarus` | four-state run of the smoke case |
| `make gate` | smoke case on the synthesized netlist |
| `make synth`, `make pack` | synthesis (`COMB_MHZ=80` for the grade-7 netlist in `L26_c80`), packing for the device |
| `make pnr GRADE=8 SEED=1` | one full place and route with timing, hold, crossing and DSP-block checks, a report of every failing setup endpoint by source line (`tools/setup_paths.py`), and the bitstream; a clock is met only with 150 ps of setup slack in nextpnr's figure and in that report |
| `make release` | every seed and grade at 26 lanes, full-length simulations, coverage, retiming equivalence at length, gate-level and four-state runs, link frames against release 2.0 |
| `make compare-images` | link frames of every case at the 80 MHz comb clock of the grade-7 image against the 90 MHz run, word for word |
| `make cases-p12`, `make tb-p12` | the cases below the comb-period floor of the next release at `P = 12`, outside CI |
| `make compare-release` | link frames of every case from the release 2.0 RTL (`RELEASE_COMMIT`, `e57fe29`) and from the tree on the same inputs, word for word; outside CI |
| `make model` | Murphi model checking (rumur, from the Debian package `rumur`), outside CI |

`build/` is a link to a folder outside the checkout, made by hand.

## Status

The tree after release 2.2 mends five faults of its RTL. The comb tap
holds the comb period of each frame from the frame's slot 0, so training
applies every window at every sample phase of the alignment strobe after a
`COMB_PERIOD` change, with the same frames on both images (33 alignment
cases). A released band is flagged on an ADC clock gap of any length,
from one sample, by a check of its FIFO level seen on both `clk_dsp` edges
(`adc_gap_1`, `adc_gap_4`, `adc_gap_8`). `LANE_STATE` reads zero for a
Farrow word not written since the last dsp reset (`lane_state_after_relock`
of the reset testbench, and the lanes unit test). Every show-ahead FIFO
decodes its write pointer after two synchronizer flops, and `comb_active`
and `comb_playing` leave the play-out as state register bits, which the new
structural crossing check (`make cdc`) confirms for every crossing of the
design. Each new test failed on the RTL of release 2.2.

Release 2.3 (commit `a993e3e`) is the latest release. Its RTL is that of
commit `1e8fa83`, which beside the mends forms the comb tap's window
residue under every candidate period in parallel, registers the Farrow
written bits with the bank select and the filterbank's output words with
their negations, and gives the filterbank's frame registers and the
requantizer's later tag stages reset copies of their own. Its place and
route rips up arcs that fail their slack (`--tmg-ripup`) and moves the
QSPI enable register between its pins and its reset gate before routing
(`flow/enable_place.py`). `make release` ran on a fresh clone with an
empty build folder and HOME (run 76 of `runs/pnr`, `runs/release` section
1.6), and its bitstreams are bit-identical to those of run 75. Grade 8
meets every clock on all four seeds (dsp 121.67, 113.33, 112.46, 117.23
MHz; comb 103.12 to 114.10 MHz; least slack 1.108 ns) and grade 7 on
seeds 1 and 3, the committed seed and one other (dsp +0.465 and +0.291 ns,
comb +1.037 and +1.169 ns at 80 MHz, sram +0.415 and +0.469 ns), with
hold, every crossing and every QSPI pin path within its limit. Seeds 2
and 4 of grade 7 miss dsp by 1.180 and 0.158 ns (known issue 1). Every
simulation step passed: the 22 cases and `train_full` on both images with
the same frames, `snapshot_full`, the frames against release 2.0 with six
listed changes, coverage 96.3%, the retiming equivalence with four rows
retired, the gate-level smoke run and every case on the netlist, the
four-state run and the rates and times of release 2.2.

Release 2.2 (commit `c202c15`) came before it. It runs the comb clock of
the grade-7 image at 80 MHz from a netlist of its own (`COMB_MHZ = 80`), counts the comb reset hold in dsp cycles and
refuses comb register writes until training has been stopped for 1024 dsp
cycles, so that the two images give the same link frames and the same host
view. It also holds a resolved apply through a global realignment and a
crossing reset, gives the host a PLL C lock bit and loss event, restarts the
comb tap with whole frames after a reset, and states the cycles of a
status backlog overflow. `make release` ran on a fresh clone with an empty
build folder and HOME (run 65 of `runs/pnr`, `runs/release` section 1.1).
Grade 8 meets every clock on all four seeds (dsp 115.11, 126.66, 108.40,
101.86 MHz, least slack 0.183 ns) and grade 7 on seeds 1 and 2, the
committed seed and one other (dsp +0.830 and +0.413 ns, comb +1.781 and
+2.023 ns at 80 MHz), with hold and every crossing met; seeds 3 and 4 miss
(known issue 1). The 19 cases and `train_full` give the same link frames
on both images word for word, and the same frames as release 2.0 but for
`realign_apply`, whose resolved apply release 2.0 drops. CI passed on a
fresh clone of `c202c15` in 3,268 s with one listed miss.

Release 2.1 (commit `ffce9e3`) was the 26-lane image with the ordered status
backlog of the coefficient distributor, the second strobe phase chosen
once for the board, the QSPI data registers in the I/O cells, and every
test at 26 lanes. It was checked by `make release` on a fresh clone with an
empty build folder (run 54 of `runs/pnr`, `runs/release`), and again on
another machine at commit `8713bcb` with every case on the netlist (run
57, the same figures and bit-identical product images). Every clock
meets at grade 8 on all four seeds with at least 1.1 ns of setup slack in
both timing views, hold too, with every crossing within its bound. Grade 7
meets on no seed: seed 1 has 0.132 ns of dsp slack, under the 0.150 ns that
a met clock needs from this release, and seeds 2 to 4 miss dsp and comb by
up to 1.126 ns (known issue 1). The grade-7 image is the grade-8 netlist,
so its outputs and its 533-sample pin-to-link delay are the same, and the
link frames of every case and of `train_full` equal those of release 2.0
word for word. Every simulation step of the release passed.

Release 2.0 (commit `e57fe29`, run 45) met grade 8 on every seed and grade
7 on seed 3 only, with the rule of its time (setup slack of zero or more).
Release 1.2 (commit `1ea4581`, runs 36 and 37) is the former 24-lane image.
It met every clock at grade 8 on all four seeds and at grade 7 on seeds 1
and 3, and its figures stand at that commit. Later RTL is built at 24 lanes
only by the `smoke24` case and is not closed again at 24 lanes. Release 1.1
(commit `3a4bd12`) met grade 8 on three seeds of four and grade 7 on none;
release 1.0 (commit `7f5c98f`) missed its clocks on both grades. Figures
below come from the commits and runs named with them.

### Product images

The table below names the bitstream of each grade. Both come from
`make release` at commit `a993e3e` (run 76), and run 75 built the same
files from the same netlists. The two images are the same RTL built with
`COMB_MHZ` 90 (grade 8) and 80 (grade 7). One of them alone is rebuilt from
the committed files by `make pnr GRADE=8 SEED=1` (or `GRADE=7`), which
synthesizes the netlist of the grade and writes
`build/pnr/L26_g8_s1/javelina.bit`.

| Grade | Comb clock | Seed | SHA-256 of `javelina.bit` | Figures |
|---|---|---|---|---|
| 8 | 90 MHz | 1 | `e6b0f4976e4103bc857186b51ec9419187b2e9d33b9b799408a68ccbe22c0264` | dsp 121.67, comb 114.10, sram 122.01 MHz |
| 7 | 80 MHz | 1 | `84c7c59066cd6aa8f7cbe81b8e7d076c4a675ea76ec1528692d260d3457f1b5c` | dsp 104.88, comb 87.24, sram 104.33 MHz (least slack 0.415 ns) |

Both images meet every clock with at least 150 ps of setup slack in both
timing views, hold, every crossing and every QSPI pin path. Seed 3 of
grade 7 meets as well (SHA-256
`cb4ea4f394b14bb53ecd92a322a73d83929ab6f0fd94e5e3413eb0809c5a3eee`).

### Targets of the requirements

The table below gives each target beside its best figure, from release
2.3 (commit `a993e3e`, run 76 and `runs/release` section 1.6) unless a row
names another run.

| Target | Figure | Result | Source |
|---|---|---|---|
| dsp 100 MHz, grade 8, 26 lanes | 121.67, 113.33, 112.46, 117.23 MHz (seeds 1 to 4), at least 1.108 ns of slack | met on every seed | run 76 |
| comb 90 MHz, grade 8 | 114.10, 107.18, 104.42, 103.12 MHz | met on every seed | run 76 |
| sram 100 MHz, grade 8 | 122.01, 123.87, 118.20, 125.91 MHz | met on every seed | run 76 |
| adc0, adc1, link, edge, host clocks, both grades | met on every seed with 1.341 ns or more | met | run 76 |
| Every clock, grade 7, same outputs and delay | seeds 1 and 3 meet every clock with the comb clock at 80 MHz (dsp 104.88 and 103.00 MHz, +0.465 and +0.291 ns; comb 87.24 and 88.25 MHz; sram 104.33 and 104.92 MHz, least slack 0.291 ns); seeds 2 and 4 miss dsp by 1.180 and 0.158 ns; link frames of the 22 cases and `train_full` equal to the grade-8 image word for word | met on the committed seed and one other (known issue 1) | run 76; `compare_images` in `make release` and CI |
| Hold, from the routed SDF | met on every routed run (worst 51 ps at grade 8, 78 ps at grade 7, 150 ps assumed skew) | met | run 76 |
| Every clock crossing within its routed-delay bound | met on every routed run with 0.15 ns skew added, the comb bounds at the 90 MHz period on both images (the tightest 5.11 of 7.00 ns) | met | run 76 |
| Inter-channel group-delay spread under 1% of a channel sample (model, two samples of dispersion) | ten probes: 0.00032 to 0.00086 frame over four smooth front-end shapes at L = 26, seeds 1 to 5, 0.01169 to 0.02068 for a step inside a passband; dense probes (specification, section 4.5): up to 0.0079 for cosine, slope and edge, 0.0285 for ripple, up to 0.099 for the step | met for cosine, slope and edge on both measures; missed for ripple on the dense measure (a change of measure) and for the step on both (known issue 3) | `runs/training` sections 2, 9 to 13 |
| Pin-to-link delay constant and under 20 us | 533 samples (5.33 us) in every case, from either link divider phase, after every domain reset and on the netlist | met | Javelina PFB Channelizer Specification, section 5.1 |
| 3.125 Msps per channel, 2.6 Gb/s payload in 3.2 Gb/s | 3.125000 Msps, 3.200000 Gb/s line, 2.600000 Gb/s payload at the link pins (`train_full`, 52 channels) | met | `runs/release` |
| Comb 50 M words/s with capture 12.5 M words/s | 50.000 and 12.500 M words/s at the SRAM pins at once | met | `runs/release` |
| Snapshot 38 ms | 1,900,544 words in 38.011 ms at 50.0 M words/s | met | `runs/release` |
| Realignment within 10 ms without the host | 1.258 ms after an ADC clock return, 1.928 ms after a reference return; 7.64 and 8.31 ms with the assumed 6.379 ms board relock | met | `runs/release` |
| Top-level cases bit-exact against the model, 26 lanes | 22 of 22 (smoke, smoke24, drift, adc_gap_short, adc_gap_1, adc_gap_4, adc_gap_8, ref_los, bin_flip, reset_link, reset_comb, train_short, registers, strobe_fail, strobe_late, realign, comb_dac, adc_loss, ref_return, realign_apply, realign_drop, strobe_at_target); every case at 26 lanes drives 52 distinct channels, `registers` 51; link frames of every case and of `train_full` equal to release 2.0 word for word, except the six listed changes (`realign_apply`, whose apply release 2.0 drops, the three clock gap cases, and `adc_gap_short` and `adc_loss` in flagged frames, known issue 38) | met | `tools/run_cases.sh`, `make compare-release`, `runs/release` section 1.6 |
| Top-level cases on both images | 22 of 22 at the 90 and at the 80 MHz comb clock, with the lane bank of every stage checked against the distributor at every frame boundary; every frame equal between the two images | met | `tools/run_cases.sh`, `tools/compare_images.sh`, CI |
| Full-length training at P = 13 in RTL | `train_full` 59,604 frames bit-exact at the 90 and at the 80 MHz comb clock, with `LANE_STATE` of all 52 channels read back against the model, and every frame equal between the two | met | `runs/release` sections 1.1 and 1.6 |
| Each reset alone, in traffic, and an access in the first cycle after it | 45 of 45 results at the 90 and at the 80 MHz comb clock over host, comb (by request and by a PLL C lock loss), sram, link, adc0 and adc1, at 26 lanes, among them the dsp-counted comb hold (to t + 80 and t + 88 after a request, u + 79 and u + 88 after a relock), the comb register write gate, a comb reset swept over a window start and an apply frame and a comb read swept over the release, with equal outcomes on both clocks outside their order-free windows | met | `make resets` in CI |
| RTL line coverage at least 90% | 96.3% (3,679 of 3,822 lines), merged over the 22 cases at the 90 MHz comb clock | met | `runs/release` section 1.6 |
| Smoke test on the synthesized netlist | 400 of 400 frames, delay 533 samples; every one of the 22 cases on the 90 MHz netlist, each dumped frame equal to its RTL run; the 80 MHz netlist is not simulated at gate level (known issue 33) | met | `make gate`, `tb/gate/run_cases.sh` in `make release` (run 76) |
| Four-state run without unknown control outputs | no X or Z on any control output after reset, 200 us of traffic | met | `make icarus` in CI |
| Every port pinned with its I/O standard | 119 port bits, 9 clock constraints | met | `make pins` |
| Each external interface has a timing budget | every interface, assumed figures marked; every worst case non-negative by design or by a stated board rule (strobe copies 0.922 / 0.889 ns with the phase chosen once for the board; QSPI data in the I/O cells) | written (known issue 6) | Javelina PFB Interface Timing Budgets |
| QSPI host port at 50 MHz with a plain mode-0 host | data pins in the I/O cells: host-to-FPGA setup 6.98 ns and hold 6.64 ns (7.07 and 6.27 ns at grade 7), read setup 9.12 ns and hold 5.26 ns at the host (8.40 and 5.67 ns); enable and `qspi_cs_n` routes held to 5.0 and 7.0 ns by `tools/pin_paths.py` after every route | met, with the host release rule of known issue 6 | Interface Timing Budgets, section 8; `tb/unit/host` |
| Bitstream packs | packed for each routed run of the release (`ecppack --compress`), 4 at each grade | met | run 76 |
| Every unit a third faster than its clock out of context | every unit at both grades on seeds 1 to 3 at the release 2.1 RTL; grade 8 met by every unit (update loop dsp 143.43 to 148.43, comb 125.13 to 147.73 MHz); at grade 7 the update loop misses dsp on two seeds (124.58, 129.80) and comb on one (116.20), and the SRAM subsystem sram on one (132.57) | met at grade 8, missed by two units at grade 7 (known issue 26) | `runs/ooc`, section "Release 2.1 RTL" |
| Update protocol model-checked | eleven Murphi runs, among them the split of frame F into the resolve and the lane stages' take of F with a realignment, a crossing reset and a bin flip between them, no error; thirteen planted faults caught, among them the former drop of a resolved apply (commit `fe7d0a4`, every core) | met (`messages_mixed` 177 s on every core, 443 s on four threads, known issue 16) | `make model` |
| CI near 20 minutes | 15 stages in 3,268 s on a clean clone of commit `c202c15` with an empty HOME, beside a release run on the same machine (mutants 1,489 s, unit tests 523 s, resets at both comb clocks 328 s, the grade-7 cases 249 s); 3,509 s on `dc0d597`; 1,851 s on `5d7ebc9` before the grade-7 image | met within the 180-minute limit, over the 20-minute aim (known issue 32) | `.ci/run` |

## Known issues

Each entry gives what is missed or weak, the best figure and its cause.

1. **Grade 7 meets on two seeds of four, by its placement.** With the
   flow of commit `a993e3e` (run 75, RTL of `1e8fa83`) grade 7 meets every
   clock on seeds 1 and 3 (dsp +0.465 and +0.291 ns) and misses dsp on
   seed 2 by 1.180 ns and on seed 4 by 0.158 ns. Seed 2 fails on the
   play-out's falling-edge `period_held` register (reset copy to
   `comb_playout.sv:60`), a half-cycle path that has failed on that seed
   in runs 69, 73, 74 and 75; seed 4 on the distributor's status slots into
   the backlog (`coef_distributor.sv:572`), the family of runs 67, 68 and
   70. Without timing-driven rip-up the same netlists met seed 3 alone
   (run 69: seed 1 dsp -0.896 and comb -1.080 ns on single long routes);
   rip-up alone met seeds 1, 3 and 4 (run 73) but stops once its own
   estimate has no failing arc, so margins of 0.150 to 0.465 ns are what
   it leaves, and each moved cell changes which seeds meet (run 74). Runs
   67 to 72 tried RTL stages on the paths of the day (the tap's period
   decodes and residues, reset copies, the filterbank negation, three
   filterbank copies and the distributor backlog write, the last two
   reverted after grade 8 seed 1 missed comb). Release 2.2 met grade 7 on
   seeds 1 and 2 (run 64). Every dsp group below the bar since run 60 has
   one routed hop of 3 to 7 ns ahead of two to six LUT levels (Javelina
   PFB Floorplan, section 6). Earlier attempts: four rounds of registers on
   long routes (runs 40 to 43), anchors by unit part (run 51), logic
   regions, which stalled the placer (runs 47, 49, 50 and 52), a half-rate
   distributor, which lost grade 8 (run 55), and the HeAP placer, which
   routed no seed in 60 minutes (runs 58 and 59). A lane-path clock locked
   to the frame cannot be made within `ecppll`'s limits for 26, 28 or 30
   slots per frame. The register stages R1 and R3 to R7 of the Floorplan,
   section 6.4, are not in the RTL.
2. **Routed timing holds no clock skew and no slice register setup.**
   nextpnr and `tools/setup_paths.py` agree on every clock of the release
   runs since the tool reads setup from the first `SETUPHOLD` field; it
   had read each slice register's hold field as its setup (Javelina PFB
   Interface Timing Budgets, section 1.3). Both take the Trellis setup of
   zero for slice registers and zero clock insertion delay, so a clock
   counts as met only where both views leave at least the 150 ps of skew
   that the hold and crossing checks assume. That skew is an assumed
   figure, and the slice register setup is not checked against the data
   sheet. Timed again by this rule, the reports of run 45 give the same
   verdicts. In run 54 the rule fails grade-7 seed 1, whose dsp slack is
   0.132 ns, and the closest met clock at grade 8 has 1.101 ns.
   `tools/hold_check.py` still takes the larger field as the hold limit,
   which errs on the safe side.
   The static placer stalls after its tenth refinement iteration on some
   netlists and seeds (runs 11, 17 and 43), and router2 diverges on some,
   so every run stops after 60 minutes and a stopped run counts as missed.
   The rip-up of router2 works from its own delay estimate, which can
   differ from the final figures: grade 8 seed 3 of run 74 ended with no
   failing arc in that estimate and missed comb by 0.071 ns.
3. **Group-delay spread with a step inside a passband is not met by the
   RTL.** The equalizer of the RTL gives each channel one delay and one
   phase, so the in-channel variation remains: on the ten probes the step
   gives 0.01169 to 0.02068 frame at the drawn positions and up to 0.040
   swept across the bin, against 0.01, and 0.032 to 0.137 on the dense
   probes of the specification, section 4.5, where the ripple misses too
   (0.0285 frame, a change of measure). The in-channel design chosen for a
   later release (a 12-tap equalizer in place of the Farrow fraction, 32
   tones per bin) is now specified in integer arithmetic (specification,
   section 4.6) and modelled bit for bit in `model/inchannel.py`. On that
   model all 200 runs of the step sweep (17 offsets, seeds 1 to 5), the
   four smooth shapes and the fine sweep of 95 runs meet both measures on
   each of the last four passes at 1 LSB rms of ADC noise, worst 0.00890
   frame (11.0% margin), and at 64 LSB rms 2 of 10 runs at the worst
   offsets miss on one pass (up to 0.01199, review G9) (`runs/training`,
   section 14). The design has no RTL. Its window end needs a pipelined
   CORDIC and two lanes in flight to fit `P = 12` (known issue 27), its
   pseudo-inverse table and comb pattern are computed in floating point at
   load (G10), and the cases and engine tests below `P = 12` are not yet
   moved (Q1).
4. **The 24-lane build of the release 2.0 RTL is not closed.** Release 1.2
   (`1ea4581`) is the closed 24-lane image. Later RTL is simulated at 24
   lanes by `smoke24` only; the QSPI change alone moved the 24-lane grade-8
   placement so that seeds 1 and 4 missed dsp (90.51 and 78.31 MHz).
5. **Multipliers**: 126 of 156 (81%) against 118 in the plan. The FFT uses
   12 per band instead of 8 and the update loop 14 instead of 12.
6. **Interface budgets rest on board rules and assumed figures** (Javelina
   PFB Interface Timing Budgets). Every worst case is now non-negative by
   design or by a stated board rule. The strobe copies use both `IDDRX1F`
   outputs, and the host chooses the phase and the delay of each copy once
   for the board (Javelina PFB Interface, section 3.5), which leaves
   0.922 ns (grade 8) and 0.889 ns (grade 7) on the ADC copies with delay
   steps 30% short. That margin rests on the set-up sweep not being
   repeated on a board in service, because a new sweep can move the delay
   by one sample, and on the `IDDRX1F` giving its falling-edge sample with
   the rising-edge sample of the same cycle, taken from a simulation
   library model and not from the ECP5 data sheet. The QSPI data pins use
   the registers of their I/O cells, so setup (6.98 ns, 7.07 ns at grade
   7), hold (6.64, 6.27 ns) and read timing hold for every placement. The
   output enable stays a falling-edge fabric register, because nextpnr
   0.11 packs a falling-edge tristate register beside a rising-edge data
   register without error and clocks both on the rising edge;
   `tools/pin_paths.py` holds its route to 5.0 ns and `qspi_cs_n` to 7.0 ns
   after every route. The host must release `qspi_io` within `t_EN_min`
   (5.363 ns, 5.693 ns at grade 7, plus 0.4 ns of trace) of the falling
   edge after edge 21, and a write must have exactly 14 SCK edges. nextpnr
   does not time the I/O-cell registers, so their figures come from the
   Trellis database, and the host testbench still models `t_EN` as
   9.907 ns against the budget's 11.907 ns. The ADC data budget leaves
   26 ps at grade 7 at the worst delay corner. Read nibbles leave a cycle
   ahead of the host's rising sampling edge, so a host that samples half a
   cycle late misses hold. Every board and device figure of the budgets is
   assumed.
7. **Checks that rest on assumed figures**: the hold check and the
   crossing check allow 150 ps of clock skew within a global network,
   because nextpnr reports neither; the SRAM, DAC, link and board-relock
   figures and the `ODDRX2F` latency are marked as assumed in their
   documents.
8. **The floorplan holds only block RAMs and multipliers, by band.** Held
   by unit part instead, with cells selected by the `hdlname` that a
   synthesis mapping each unit alone keeps, the parts with multipliers
   became compact but grade 7 met on no seed (run 51), and exact-fit part
   regions stalled the static placer (runs 47 and 49). With the logic of
   the crossbars, distributor, alignment controller and requantizers also
   held in regions of their own, the static placer of nextpnr 0.11 stopped
   in its last legalisation on every seed (runs 50 and 52), as it did in
   run 8 with every logic cell held by net name (Javelina PFB Floorplan,
   section 5). nextpnr 0.11 times a multiplier that shares a DSP block with
   another clock on the wrong clock, which the floorplan avoids and
   `flow/check_dsp_clocks.py` checks after every route.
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
    reads.
11. **Model limits**: the chip runner rejects a strobe off the frame grid
    (a failed commutator check) other than a repeat of the global
    alignment, and a marker that comes early at a released band. A repeat
    at timeline frame F + k drops the apply of F for k <= 2 and lands it
    for k >= 3 (cases `realign_drop` and `realign_apply`); the signal path
    document's cancel table still gives that row as `[S, F)`. An apply is
    cancelled by the last strobe check decided before its resolve, which
    is the check at the strobe of F when F lies on the grid
    (`strobe_at_target`); a check at F that releases a band is covered by
    a model test and one RTL run outside the cases. No case input can slow the update engine, so overruns are
    checked by the model tests and the engine unit test only; the loop
    FIFOs are filled only in the loop unit test (`fifo_full`). The
    testbench numbers the link frames in one ascending sequence, so the
    `realign` case repeats the alignment nine frames after the first. The
    probe measurement of the training run uses a floating-point correlator
    on bit-exact equalizer outputs, and the comb image and stimulus tones
    are computed in floating point, so a regeneration on another machine
    could move a sample by one LSB (vectors and frames are always generated
    together). The step position of the front-end shapes was not swept in
    the bit-exact model.
12. **Comb register writes are gated, with an order-free window.** A write
    to a comb loop register is refused until `TRAIN_ENABLE` has been clear
    for 1024 dsp cycles (Javelina PFB Interface, section 3.4), so no window
    mixes two settings on either image. A write whose request leaves the
    host port within 50 ns before the end of the 1024th cycle may end either
    way, and the two images can then differ; the bridge release after a
    comb reset has such a window of 30 ns either side. The host must still
    keep `TRAIN_ENABLE` clear for a comb period after a `TONE_OFFSET` write,
    because the correlator takes the offsets one frame ahead. The
    top-level testbench fails the read after a refused write, so no case
    holds one; the gate is tested in the reset testbench. The host unit
    testbench leaves the gate open.
13. **The gate-level runs rest on the Yosys description of the block
    RAM.** The `DP16KD` model places narrow words and gives the synchronous
    reset priority over the clock enable as the Yosys memory mapping
    assumes, and it is checked against a reference built on the same
    description. Neither point was checked against the ECP5 memory usage
    guide or the silicon. Every case runs on the netlist against its RTL
    run (step `gate_cases` from the next release, run once at commit
    `83f7003`), `comb_dac` playing the comb from the SRAM model and
    `strobe_fail` and `strobe_late` cancelling an apply, but no case
    overruns an apply on the netlist, because no case input can slow the
    update engine.
14. **Cases the reset testbench cannot make**: the exact coincidence of a
    CS_N fall and the host release is not tested. A PLL C lock loss is made
    in the PLL model and not by a disturbed reference, and the model
    relocks with the lock synchronizer high 20 ns after `LOCK` every time,
    so the relock bound of 0.91 us is reached at 900 ns only and each write
    gate offset is tried at one comb clock phase. The host sees a loss
    as `STATUS` bit 9 low and the sticky `EVENT` bit 10 (Javelina PFB
    Interface, section 3.6), read over QSPI at their latencies in
    `pll_c_lock_bits`; a `LOCK` low pulse shorter than one dsp cycle can
    reset the comb domain without either bit. Training across a comb reset
    and across a PLL C loss resumes with the first full window and applies
    at its F (`training_comb_reset`, `training_pll_c_loss`, at `P = 8` in
    CI and once at `P = 12`), each at one release cycle per run. The release
    cycle within a frame is swept in the comb tap unit test only
    (`tap_L26_reset`, 32 cycles by 3 subsets). After a reset each band of
    the tap starts with a whole frame, which needs band 1 never to lead
    band 0 and to lag it by less than a frame; a band queue overflow, which
    raises `loop_fault`, can still leave the merge a frame out of step until
    the next comb reset.
15. **The host registers are timed alone with a changed LUT mapping.**
    Synthesized alone, `host_regs` stops yosys-abc 0.69 on an assertion in
    the `&mfs` step of the abc9 script, so its out-of-context run maps it
    with the default script less `&mfs` (`tb/unit/host/abc9_nomfs.abc`,
    `runs/ooc`). The whole design maps with the default script and its log
    has no failed step (`tools/check_synth_log.sh`).
16. **The status backlog of the distributor is eight entries deep.** While
    the status FIFO is full, the distributor keeps its status entries in a
    backlog and sends them in the order of rule 5 (Coefficient Update
    Protocol, section 4.1). `status_backlog_full` holds exactly eight
    entries there and sends every one in order with no fault. A ninth entry
    raises the distributor's protocol error two cycles and `loop_fault`
    three cycles after the event of an entry alone in the slots (section
    4.3), checked exactly in `status_backlog_overflow`, and `EVENT[9]` is
    set a cycle later, read over QSPI in `status_backlog_overflow_event` of
    the reset testbench through the `status_hold` force, which holds the
    engine's `status_empty` high (Top-Level Testbench, section 12.7). No
    case input can stall the engine at the top level. The stalled Murphi
    run lets an entry wait across one frame boundary at most, with three
    waiting entries and no reset or alignment. `messages_mixed` (111,622,553
    states) took 97 to 145 s on every core, 443 s on four checker threads
    at a load near 15 and 456 s at a load near 50, so it fits the
    five-minute rule only on an idle machine with every core
    (Coefficient Update Protocol, section 9). In operation the engine takes
    a status entry every cycle, so the FIFO does not fill.
17. **Retimings are compared with their former RTL under stated input
    rules.** `make equiv` (CI) and the `equiv` step of `make release` run
    every retiming of runs 15 to 42 beside its previous version from git
    history, cycle by cycle with stated per-output shifts and random
    resets (Top-Level Testbench, section 18). The comparisons hold for the
    input rules of section 18.5; in particular the framer releases a late
    frame, where the former RTL did not, if the timeline restarts at a
    frame other than 0. Since the 26-lane closure the equalizer's idle-cycle
    outputs differ from earlier versions (the history RAM is read a slot
    ahead), and the rows compare them only in valid cycles. Not compared:
    the host, SRAM and comb register decodes, which lengthen accesses on
    purpose, the snapshot FIFO's registered full flag, and run 10 and
    before. The engine alone reaches few states and the distributor rows
    apply only inside the loop rows.
18. **The SRAM unit test's host-window rate bound is 5.4 M words/s** (it was
    5.6). The registered register decode makes each access two cycles
    longer, and the testbench master retries a refused window write after
    the eight-cycle acknowledge wait. The window's slot capacity
    (6.25 M words/s) is unchanged.
19. **Both loop FIFOs report full one word early** (`FULL_AHEAD`), the
    status FIFO at seven entries and the coefficient FIFO at 15, because
    their writers pass through a register, as the unit document states.
    `fifo_full` holds each FIFO full for thousands of cycles and checks the
    flags at 15 and 7 entries.
20. **Planted-fault verdicts rest on the exit status of each check.** A
    row counts as caught only when its faulted copy builds and its check
    exits 1, and a build failure (exit 3, or no elaboration in Verilator)
    is a verdict of its own (Top-Level Testbench, section 17.1). A crash is
    told from a failed comparison only by the shell's report of a signal, a
    Python traceback or a Verilator internal error in the check's output,
    so a checker that turns a crash into an ordinary failure would still
    count it as a catch. M5 is equivalent and listed as such. No fault
    operator moves the frame-flag boundary test a frame late, and that
    shift was checked with a hand-planted fault.
21. **Lane coverage.** Every case at 26 lanes puts each lane on its own
    bin, and `tests/cases/generate.py` and `tests/model/test_lane_cases.py`
    require every channel to carry a non-zero sample and differ from every
    other channel in the compared frames. `registers` leaves channel 31 at
    zero for its capture and `smoke24` runs 24 lanes, each with its reason
    in the case file. `tools/lane_faults.sh`, run outside CI, showed a swap
    of band 1 lanes 24 and 25 and a zeroed band 0 lane 25 caught by all 15
    cases at 26 lanes; both faults are planted only in the framer. The
    interface leaves the flag of a `CAPTURE_SELECT` of 52 to 63 and bit 0
    of an error read's status byte unstated, so neither is checked. The
    host unit test still builds `host_regs` at 24 lanes.
22. **The strobe sweep test models the capture, not the board.** It
    (`tb/unit/capture`, Top-Level Testbench, section 19) takes the whole
    `IDDRX1F` setup and hold window as random, runs the clocks at 50% duty
    (the budget's 0.25 ns duty-cycle error is not simulated), drives the
    host fields directly and relocks both ADC domains together. A fault
    that resets the ADC domain's copy of `PHASE` with the ADC domain is not
    caught, because no test puts a strobe edge in the three ADC cycles
    after a reset release. The `PHASE` select adds a LUT in front of each
    marker register.
23. **`make compare-release` drives the release 2.0 RTL with the working
    tree's testbench**, so a later change of the top-level ports will stop
    the release build, and two runs at once share one extracted RTL
    folder. It is run by `make release`, not by CI.
24. **Timing figures live in two tools.** The 150 ps of skew is a constant
    of `tools/timing_summary.py` and the default of `tools/hold_check.py`.
    nextpnr's figure covers the one path that sets each clock's frequency,
    so only the SDF view covers every endpoint. The filterbank testbench
    builds with warnings not fatal; `make lint` checks the RTL alone.
25. **A realignment near an apply, what is left.** A resolved apply is
    held through a global alignment and a crossing reset (Coefficient
    Update Protocol, section 5.1; review R55, closed). The sweeps
    `realign_after_resolve` (-34 to +84 cycles) and
    `comb_reset_after_resolve`, `realign_at_take` and the cases
    `realign_apply` and `realign_drop` pass, and every case checks the bank
    of each lane in crossbar, resampler and equalizer against the
    distributor at every frame boundary. What remains: the dsp side of the
    crossing reset alone, which the chip cannot make, ends in `loop_fault`
    (`dsp_reset_after_resolve`, a listed miss, R61). The Murphi message
    model (`SPLIT = 1`) leaves out the resampler, the second band, frame
    numbers (the release by equality with F, a new count passing F) and the
    order of two events in one dsp cycle, and it relies on the next window
    ending after the lanes have taken F. Only its liveness runs catch a
    lost `OUTCOME`. The unit sweep's synthetic equalizer stream runs 52
    cycles ahead of a real lane path, so its release comes at r + 71
    against r + 83 in the chip, and the top-level lane-bank check is left
    out of the gate-level and four-state builds.
26. **Out of context at grade 7 two units are not a third above their
    clocks on every seed** (`runs/ooc`, release 2.1 RTL): the whole update
    loop reaches dsp 124.58 and 129.80 MHz on two seeds of three (the
    distributor's write decision into the comb tap FIFO's write enable,
    about 74% routing) and comb 116.20 MHz on one (the correlator's band
    decode, judged against 90 MHz; the grade-7 image now runs the comb clock
    at 80 MHz, of which 116.20 MHz is 45% above), and the SRAM subsystem sram 132.57 MHz on one (the register
    bus decode). Every unit meets at grade 8. The capture harness times band
    0 only, and the QSPI harness times requests and answers on one clock.
27. **The window end of the in-channel design rests on RTL changes not yet
    made.** With a pipelined CORDIC (one phase per cycle) and two lanes in
    flight, the window end takes 13,706 comb cycles, 46.5% of the `P = 12`
    budget at 90 MHz and 52.3% at 80 MHz, so one shortest period of 12
    holds for both grades; today's order would take 28,138 cycles (107.3%
    at 80 MHz), and `P = 11` holds at no clock (Comb Correlator and Update
    Engine, section 14; `runs/schedule`). The pipeline's 3,496 LUTs and
    2,000 flip-flops are estimated, the FFT working memory and lane buffers
    are not designed, and with operands over 18 bits the schedule uses
    96.3% at 80 MHz. The fixed-point reading of the design (review rows E4
    and E5) found that the FFT operands are wider than 18 bits, which puts
    the window end at 52.3 to 54.8% at 80 MHz, or 71.2% with the FFT in
    place in the accumulator memory, and that the FFT memory is not yet
    designed or counted.
28. **A comb reset leaves training enabled with the comb registers at their
    reset values** (review R62). The first full window after a comb reset or
    a PLL C loss is computed with zero tone offsets, fit weights and
    `TARGET_DELAY` unless the host clears `TRAIN_ENABLE` and writes them
    again (specification, section 4.7). The training-frozen flag does not
    show the reset, and the model's case runner keeps the comb registers
    across a comb reset, so no top-level case trains across one. In the
    in-channel design of the next release the same window moves every lane
    of its subset by about 5 frames, because `TARGET_DELAY` resets to 0
    (review row E1, `tools/inchannel_disturbances.py`, which fails and is
    not run in CI).
29. **The comb reset hold of the model rests on the testbench's write
    latency.** The model holds the dsp ends of the comb crossings from
    sample `i + 35` for 88 samples after a `RESET_REQUEST` write at `i`,
    the RTL's dsp cycles `t + 1` to `t + 88` with `t = i + 34` as measured
    in the testbench (interface 5.2, rule 13). A comb `reset` fault made of
    repeated requests is modelled from its start and end, while the RTL
    holds about 30 samples longer. After every dsp reset the comb domain is
    held about 82 dsp cycles, because the PLL C lock synchronizer reads low
    for two cycles after the release. The retiming row `resets_39` no longer
    compares the comb outputs of `reset_ctrl`, whose hold is a change of
    behaviour; the reset testbench checks them.
30. **Tests below the comb-period floor of the next release.** Every case
    and test that runs below `P = 12` has a `P = 12` version outside CI
    (`tests/cases/p12` from `generate.py --period 12`, `make tb-p12`, and
    `P=12` for the engine, reset and SRAM scripts and two model tests;
    Top-Level Testbench, section 21). On the present RTL all pass but three
    model-test points that have no form at `P = 12`, where every apply frame
    lies on the strobe grid. With the placement proposed there, CI would
    take about 2,400 s (estimated from single runs). `test_frontend`,
    `test_group_delay`, the host test's period write and the equivalence
    rows that draw P from 8 are not moved, and the SRAM planted faults were
    not run at `P = 12`.
31. **The in-channel design has open review rows before its RTL** (rows E1
    to E12): training on reset comb registers (E1), periods below 12 that
    the interface still accepts and at which the two images would differ
    (E2), a shape state that is not banked with the lane (E3), documents
    that disagree on the window-end work and FFT widths (E4, E5, E12), a
    band multiplier region that would be exactly full (E6), a LUT estimate
    of at least about 47,050 against the 44,900 of the requirements (E7),
    history before a band's release (E8), old-bin samples marked valid after
    a bin change (E9), a front-end-to-link delay of 1125.5 samples (E10) and
    an `APPLY` that reaches the distributor 18.9 us later at 80 MHz (E11).
32. **CI takes about an hour on a loaded machine.** On `c202c15` it took
    3,268 s beside a release run (3,509 s on `dc0d597` beside two): the
    planted faults take 1,489 s (four of them run the reset testbench, at
    90 MHz alone), the unit tests 523 s, and the reset testbench now runs
    at both comb clocks (328 s) and every case again on the grade-7 image
    (249 s). No CI run on an idle machine was timed. The `P = 12` versions of
    known issue 30 would add about 550 s more. The stages are not split
    between CI and the release run beyond what is listed there. The
    alignment sweep (about 170 s measured alone) and the crossing check
    (about 20 s) came later, and planted fault M10 took 1,613 s in a run of
    its own. CI on commit `e9015e0` passed in 5,478 s. On a fresh clone of
    `40e598e` (present RTL) 16 of 17 stages passed in 5,996 s beside other
    runs (unit tests 841 s, resets 472 s, images 430 s, testbench 371 s,
    equiv 297 s), and the planted faults failed after 2,775 s: M10, the
    flipped period compare of the comb tap, ran past the 1,800 s limit in
    the engine unit tests, with every other fault on its listed verdict.
    M10 now runs the alignment case `align_14001`, as M59 does, and is caught in 138 s alone;
    no full CI of the final commit was timed.
33. **The gate-level steps simulate the grade-8 netlist only.** Release
    2.3 ran every case on the 90 MHz netlist; the 80 MHz netlist of the
    grade-7 image is simulated in RTL only (`compare_images`). The netlist
    builds are single-threaded and took 2,145 s for 26 lanes in the release
    run. In the release run of `e5ce546`, run beside a gate-level smoke
    run in the same build folder, the netlist run of `adc_gap_8` stopped
    after its cell-model check with no message and passed when run alone;
    `make release` runs the two one after the other.
34. **The clock gap check rests on the phase wander of the ADC clocks.**
    It allows a wander within 2.5 ns either way of the mean (the `drift`
    case). A wander of more than 5 ns from end to end, or a sampling
    aperture that straddles both edges at once, can fault a band with no
    gap, and the band is then released at the next strobe. It adds a
    falling-edge synchronizer of the band FIFO write pointer, whose path to
    the rising edge has half a period.
35. **A frame of the old timeline after a global alignment takes the new
    comb period at the tap.** Its window is one that the alignment cancels,
    and the distributor decodes the frames it sees with the period in
    force, so neither reaches an output. The alignment sweep covers one
    reference phase for each sample phase, because `S mod 10` follows
    `S mod 32` over consecutive strobe samples.
36. **The crossing check is structural and partly by listed exception.**
    It reads the netlist before mapping, so a LUT that mapping put in front
    of a synchronizer would not be seen. Gray coding of a bus is taken from
    its written exception, not proven. Paths from pins, PLL `LOCK` outputs
    and the control pins of `DELAYF`, `ECLKSYNCB` and `CLKDIVF` are not
    checked. The exclusive OR of the read and write toggles in front of
    each host request synchronizer is excepted, because a transaction moves
    one toggle at one SCK edge; that was read from the RTL, not simulated.
    `SNAPSHOT_FRAME` can read a mix of two frame numbers while it changes,
    and the snapshot band and length are static only because host
    transactions cannot change them while a snapshot starts.
37. **Case rules behind the documents.** The model accepts an ADC clock gap
    of 96 to 99 samples, which the RTL may declare a loss, and no case rule
    refuses one. The `P = 12` case files of `tests/cases/p12` do not all
    match their generator (the first `CONTROL` write and the `changed`
    entry of `realign_apply`); their runs pass as committed.
38. **Two cases differ from release 2.0 in flagged frames, by reasoning.**
    `adc_gap_short` (13 frames) and `adc_loss` (14 frames) differ from
    release 2.0 after the band restarts. In every such frame the header and
    both flag words are equal and all channels of the restarted band are
    flagged; only that band's samples and the check word differ. Their
    `changed` entries give the two-flop pointer decode of the band FIFO as
    the cause, which was reasoned from the change and not traced in a
    waveform.
39. **Four retiming rows are retired.** `loop_28`, `loop_39`, `farrow_39`
    and `capture_15` compare with versions from before the mends, which
    change behaviour (a coefficient written one dsp cycle later, `LANE_STATE`
    read-back after a reset, a new capture port). The release stage skips
    them with a line each; `loop_68` and `farrow_68` compare the update loop
    and the Farrow against `e9015e0`, and the capture is compared by no row.
    `loop_28` passes at its CI length and seed and differed only at the
    release length with seed 2. The equivalence rows of the present tree
    do not change the comb period inside a frame, which only the 33
    alignment cases do.
40. **The QSPI enable placement is a distance rule.** nextpnr times
    neither the enable route nor the `qspi_cs_n` reset gate, so
    `flow/enable_place.py` moves the enable register to the free tile
    midway, by tile count, between its pins and the gate, and
    `tools/pin_paths.py` checks both limits after every route. In run 75
    the enable took at most 3.401 ns of 5.000 and `qspi_cs_n` at most
    6.438 ns of 7.000. The gate stays among its 91 other loads in the
    host-port logic, so the `qspi_cs_n` margin rests on where the placer
    puts that logic. In runs 69 and 73 the enable route of grade-7 seeds 1
    and 2 was 5.071 and 5.095 ns, over its limit, which the run 69 record
    did not list.
41. **Findings from reading, not checked by simulation.** In the update
    engine (`update_engine.sv`), an `UNTRAINED` entry taken in the cycle in
    which a held window moves into the idle front stage overrides the
    front stage's load of the held window's cancel mask, so the window
    takes the former front mask with the untrained lanes added. That mask
    also holds the lanes that only the earlier window left out, so lanes
    of the held window would be cancelled that the rule keeps. Whether a
    test reaches that cycle was not checked, and the model was not
    consulted. The retiming rows `lanes_16` to `lanes_39` drive host reads
    over addresses 0 to 1023, and in 40,000 traced cycles of such a row no
    read returned a written entry, so their comparison of host reads is
    empty. The distributor rows never see an on-time `APPLY`, so the
    distributor's apply path is compared only through the update-loop rows.
