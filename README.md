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

Release 1.2 is commit `1ea4581`, checked by `make release` on a fresh clone
with an empty build folder (run 37 of `runs/pnr`, `runs/release`). Every
clock meets at grade 8 on all four seeds and at grade 7 on the committed
seed and on seed 3, hold too, with every crossing within its bound, so the
rule of the committed seed and one other holds on both grades. The grade-7
image is the grade-8 netlist, so its outputs and pin-to-link delay are the
same. Grade-7 seeds 2 and 4 miss dsp, and the committed grade-7 seed meets
dsp by 0.4% (known issues 1 and 2). Later commits change only documents
and run records. Release 1.1 (commit `3a4bd12`, runs 23 and 25) met grade
8 on three seeds of four and grade 7 on none; release 1.0 (commit
`7f5c98f`, run 13) missed its clocks on both grades. Figures below come
from the commits and runs named with them; runs 36 and 37 placed the same
netlist and gave the same figures.

### Targets of the requirements

The table below gives each target beside its best figure.

| Target | Figure | Result | Source |
|---|---|---|---|
| dsp 100 MHz, grade 8 | 114.48, 106.08, 105.95, 102.05 MHz (seeds 1 to 4) | met on every seed | runs 36, 37 |
| comb 90 MHz, grade 8 | 105.55, 108.25, 111.82, 104.17 MHz | met on every seed | runs 36, 37 |
| sram 100 MHz, grade 8 | 118.33, 132.66, 127.34, 103.42 MHz | met on every seed | runs 36, 37 |
| adc0, adc1, link, edge, host clocks, both grades | met on every seed | met | runs 36, 37 |
| Every clock, grade 7, same outputs and delay | seed 1 (committed) dsp 100.44, comb 98.43, sram 110.19 MHz and seed 3 dsp 105.05, comb 99.05, sram 109.73 MHz meet every clock; seeds 2 and 4 miss dsp (76.73, 92.38 MHz); the grade-7 image is the grade-8 netlist, so its outputs and delay are the same | met on the committed seed and one other (known issues 1, 2) | runs 36, 37 |
| Hold, from the routed SDF | met on every routed run (worst 51 ps at grade 8, 78 ps at grade 7, 150 ps assumed skew) | met | runs 36, 37 |
| Every clock crossing within its routed-delay bound | met on every routed run with 0.15 ns skew added (closest: dsp to the link edge clock, 4.40 ns against 5.0 ns, grade 7 seed 3) | met | runs 36, 37 |
| Inter-channel group-delay spread under 1% of a channel sample (model, two samples of dispersion) | 0.00029 to 0.00073 over four smooth front-end shapes at L = 24 and 26; 0.01167 for a step inside a passband | met for smooth shapes, missed for the step (known issue 3) | `runs/training` |
| Pin-to-link delay constant and under 20 us | 533 samples (5.33 us) in every case, from either link divider phase, after every domain reset and on the netlist | met | Javelina PFB Channelizer Specification, section 5.1 |
| 3.125 Msps per channel, 2.4 Gb/s payload in 3.2 Gb/s | 3.125000 Msps, 3.200000 Gb/s line, 2.400000 Gb/s payload at the link pins | met | `runs/release` |
| Comb 50 M words/s with capture 12.5 M words/s | 50.000 and 12.500 M words/s at the SRAM pins at once | met | `runs/release` |
| Snapshot 38 ms | 1,900,544 words in 38.011 ms at 50.0 M words/s | met | `runs/release` |
| Realignment within 10 ms without the host | 1.258 ms after an ADC clock return, 1.928 ms after a reference return; 7.64 and 8.31 ms with the assumed 6.379 ms board relock | met | `runs/release` |
| Top-level cases bit-exact against the model | 16 of 16 (smoke, smoke26, drift, adc_gap_short, ref_los, bin_flip, reset_link, reset_comb, train_short, registers, strobe_fail, strobe_late, realign, comb_dac, adc_loss, ref_return) | met | `tools/run_cases.sh`, release run 37 |
| Full-length training at P = 13 in RTL | `train_full` 59,456 frames bit-exact | met | `runs/release` |
| Each reset alone, in traffic, and an access in the first cycle after it | 27 of 27 tests over host, comb, sram, link, adc0 and adc1 | met | `make resets` in CI |
| RTL line coverage at least 90% | 96.3% (3,495 of 3,630 lines), merged over the 16 cases | met | `runs/release` |
| Smoke test on the synthesized netlist | 400 of 400 frames, delay 533 samples, frames identical to the RTL run | met | `make gate`, release run 37 |
| Four-state run without unknown control outputs | no X or Z on any control output after reset, 200 us of traffic | met | `make icarus` in CI |
| Every port pinned with its I/O standard | 119 port bits, 9 clock constraints | met | `make pins` |
| Each external interface has a timing budget | every interface, assumed figures marked; two worst cases negative (known issue 6) | written | Javelina PFB Interface Timing Budgets |
| Bitstream packs | packed for each routed run of the release (`ecppack --compress`), 4 at each grade | met | run 37 |
| Every unit a third faster than its clock out of context, grade 8 | every unit on three seeds (update loop dsp 144.26 to 156.05, comb 135.94 to 144.47, correlator 157.98 to 161.08, filterbank 188.54 to 189.86, lane path 168.72 to 179.95, host registers 197.6 to 221.4, SRAM subsystem with registered ports 163.6 to 168.7 MHz) | met | `runs/ooc` |
| Update protocol model-checked | six Murphi runs, no error; nine planted faults caught | met | `make model` |
| 26 lanes per band, both grades | simulated bit-exact (`smoke26`); grade 8 dsp 91.60, 92.18, 97.09 MHz on seeds 1 to 3, seed 4 stopped in routing; grade 7 seed 1 dsp 72.91 MHz | missed (known issue 4) | runs 34, 36 |
| CI near 20 minutes | 13 stages in 805 s on a clean clone with an empty HOME, nothing else running | met | `.ci/run`, commit `fe99441` |

## Known issues

Each entry gives what is missed or weak, the best figure and its cause.

1. **Grade 7 meets on two seeds of four, with a thin margin.** The rule of
   the committed seed and one other is met (runs 36 and 37): seed 1 meets
   dsp at 100.44 MHz (0.4%), comb at 98.43 and sram at 110.19 MHz, seed 3
   at 105.05, 99.05 and 109.73 MHz. Seed 2 misses dsp at 76.73 MHz (the
   Farrow output into the equalizer, -3.30 ns, and the requantizer's shift
   lookup, -2.18 ns) and seed 4 at 92.38 MHz (a reset copy into band 1's
   filterbank, -0.83 ns). Which paths miss differs by seed, and router2
   diverged on one to three of eight seeds in each of runs 26 to 35; the
   congested area of those seeds lies at columns 40 to 70 and rows 30 to
   60 (`flow/unit_extent.py`), where both bands' equalizers, the
   distributor, its status entries, the comb tap and band 1's requantizer
   meet. Two floorplans that kept the bands out of that area (runs 30 and
   32) raised the wirelength by 11 to 15% and diverged on more seeds, and
   were not kept. Out of context the whole update loop misses its grade-7
   dsp margin by up to 12% (`runs/ooc`). No grade-7 architecture change
   was made, so the grade-7 image is the grade-8 netlist, with the same
   outputs and delay.
2. **The project's own SDF timing is more pessimistic than nextpnr's.**
   `tools/setup_paths.py` times the routed SDF with the larger of the two
   setup fields and no clock tree. Where nextpnr reports every clock met,
   it puts four endpoints of band 0's equalizer at -0.224 ns on grade-7
   seed 1 and four filterbank endpoints at -0.031 ns on grade-8 seed 4
   (run 36). The release takes nextpnr's figures. The static placer's
   refinement stalled at iteration 10 on one seed of run 11 (twice) and of
   run 17, and router2 diverges on some seeds (issue 1), so every run stops
   after 60 minutes and a stopped run counts as missed.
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
4. **The 26-lane build does not close.** It passes `smoke26` in simulation
   and synthesizes with the same 126 multipliers and 70 block RAMs. On the
   release RTL (run 36) grade 8 misses dsp on seeds 1 to 3 at 91.60, 92.18
   and 97.09 MHz, in band 0's equalizer adders (-1.15 ns), the
   distributor's status select (`coef_distributor.sv` line 490, -1.04 ns)
   and the framer's reset copy into its lane-pair and release registers
   (-0.30 ns); seed 4 diverged in routing (overuse rising from 1,764 wires
   at iteration 20 to 7,230 at 44) and was stopped. Grade-7 seed 1 reaches
   dsp 72.91 MHz, with the framer's reset copy 3.72 ns over, and sram
   98.89 MHz. On the RTL of
   `f002432` grade-8 seed 2 met every clock (run 34). The framer has one
   reset copy for all its registers, lane pairs included, which the growth
   to 26 lanes lengthens. Four framer copies met grade 8 at L = 26 on seeds
   1, 2 and 3 (runs 38 and 39, dsp 116.32, 118.67 and 111.72 MHz; seed 4
   missed comb at 88.83 MHz), but grade 7 still missed dsp by 7 to 17%, and
   the change moved the L = 24 placement so that grade 7 lost its committed
   seed, even with one copy kept at L = 24. It was not committed.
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
15. **The host registers are timed alone with a changed LUT mapping.**
    Synthesized alone, `host_regs` stops yosys-abc 0.69 on an assertion in
    the `&mfs` step of the abc9 script, so its out-of-context run maps it
    with the default script less `&mfs` (`tb/unit/host/abc9_nomfs.abc`,
    `runs/ooc`). The whole design maps with the default script and its log
    has no failed step (`tools/check_synth_log.sh`). The cause in the
    retimed decode was not looked for.
16. **The top-level cases do not detect a one-frame shift of the
    comb-period boundary.** With the boundary test moved by a frame on
    purpose, `comb_dac` and `train_short` still passed. The boundary test
    was taken a cycle ahead in this release and checked against the former
    logic in a side-by-side simulation that is not in the repository.
17. **Retimings checked outside the repository.** The framer, distributor,
    lane-path, play-out and capture-ring retimings, and those of runs 27 to
    31 (crossbar frame compare and event registers, capture alignment
    decision, host address compares, FFT slot tags, equalizer operands,
    update-loop flags, filterbank commutator selects), were compared cycle
    by cycle with the former RTL in simulations that are not committed; the
    committed checks are the unit and top-level testbenches, the reset
    testbench and the four-state run. The engine's registered window match
    is checked in every cycle by the loop testbench, but no loop scenario
    puts a window end or an UNTRAINED entry just before a decision, so that
    check is thin. Only four top-level cases write coefficients. The
    message of commit `27f37c3` says that the flattened loop netlist merges
    the correlator's `window_done_copy` with `window_done`; in the synthesized
    full design of run 35 two flip-flops take `window_end_next`, the copy
    under a name that synthesis derived from its loads, so it is kept.
18. **The SRAM unit test's host-window rate bound is 5.4 M words/s** (it was
    5.6). The registered register decode makes each access two cycles
    longer, and the testbench master retries a refused window write after
    the eight-cycle acknowledge wait, so its rate fell from 5.707 to 5.507
    M words/s. The window's slot capacity (6.25 M words/s) is unchanged.
19. **Both loop FIFOs report full one word early** (`FULL_AHEAD`), the
    status FIFO at seven entries and the coefficient FIFO at 15, because
    their writers pass through a register. No test fills either FIFO.
