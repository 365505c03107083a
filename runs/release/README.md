# Release Run Record

## 1. Runs

### 1.1 Release 2.2

`make release` (`flow/release.sh`) ran on a fresh clone of commit `c202c15`
(release 2.2, 26 lanes) with an empty build folder, an empty HOME and
`PNR_JOBS=8` (run 65 of `runs/pnr`). It took 6,251 s beside a CI run. It synthesized two netlists, the
grade-8 image with the comb clock at 90 MHz and the grade-7 image at
80 MHz, and routed each grade on its own. Every step passed, and so did the
timing rule of both grades. The steps are listed below.

| Step | Result | Time |
|---|---|---|
| synthesis, 90 and 80 MHz netlists | passed | 157 and 162 s |
| all 19 cases at 90 MHz (`tools/run_cases.sh`) | passed, no known miss | 290 s |
| `train_full` at 90 MHz (59,604 frames, `LANE_STATE` of 52 channels) | passed | 189 s |
| all 19 cases and `train_full` at 80 MHz | passed | 251 and 194 s |
| frames at 80 MHz against 90 MHz (`compare_images`) | passed, every word of the 19 cases and `train_full` equal | 13 s |
| `snapshot_full` (118,875 frames) | passed | 345 s |
| frames of the 19 cases against release 2.0 (`e57fe29`) | passed, every word equal but `realign_apply`, whose 212 compared frames differ as its `changed` entry states (release 2.0 drops the resolved apply) | 336 s |
| frames of `train_full` against release 2.0 | passed, every word equal | 209 s |
| merged coverage | passed, 96.2% (3,620 of 3,763 lines), target 90% | 256 s |
| retiming equivalence at ten times each row | passed, 43 rows | 371 s |
| gate-level smoke run | passed, 400 of 400 frames, delay 533 samples | 1,378 s |
| every case on the netlist against its RTL run | passed, 19 of 19, every dumped frame equal | 1,976 s |
| four-state run | passed | 74 s |
| place and route, grade 8, seeds 1 to 4 | met on every seed | |
| place and route, grade 7, seeds 1 to 4 | met on seeds 1 and 2, missed on seeds 3 and 4 | |
| timing rule, both grades (committed seed and one other) | passed | |

An earlier release run on commit `769f2d2` passed every step but the frame
comparison with release 2.0. There `realign_apply` failed, because its
frames differ from release 2.0 by design and the comparison had no way to
list such a case; commit `c202c15` adds the `changed` entry of the case
definition (Javelina PFB Interface, section 5.1). A run before that on
commit `cf72813` had failed the same step on every case, because the
top-level testbench passed `COMB_MHZ` to the release 2.0 RTL, which has no
such parameter. The place-and-route results and product bitstreams of the
three runs are identical.

### 1.2 Release 2.1

`make release` (`flow/release.sh`) ran on a fresh clone of commit `ffce9e3`
(release 2.1, 26 lanes) with an empty build folder, an empty HOME and
`PNR_JOBS=8` (run 54 of `runs/pnr`). It took 3,184 s, the first 20 minutes
beside the end of run 53. Every step passed except the grade-7 timing rule.
Run 53, on commit `1c4e75d` with the same RTL, gave the same results and
bitstreams except that `compare_release` failed on the `registers` case,
whose release 2.0 run failed six host reads of registers added since
(every frame equal); commit `ffce9e3` allows those listed registers.

`make release` ran again on a fresh clone of commit `8713bcb` (run 57),
with the RTL and flow of `ffce9e3` and the new step `gate_cases`, on
another machine with an empty build folder, an empty HOME and
`PNR_JOBS=8`. It took 5,186 s. Every step passed except the grade-7
timing rule, with the figures of run 54: the 16 cases, `train_full`
(59,604 frames), `snapshot_full` (118,875), both frame comparisons with
release 2.0, coverage 96.1% (3,588 of 3,735 lines), 43 equivalence rows,
`make gate` (1,290 s with the netlist build), `gate_cases` (16 of 16
cases on the netlist with every dumped frame equal to the RTL run,
1,920 s), the four-state run (107 s) and the figures of section 2. Place
and route repeated run 54 on every seed, and the bitstreams of the product
images are bit-identical to those of run 54.

The steps of run 54 are listed below.

| Step | Result | Time |
|---|---|---|
| synthesis (`-nowidelut`, L = 26) | passed | 123 s |
| vectors of the 16 cases and of the two release cases | passed | 9, 15 and 8 s |
| all 16 cases (`tools/run_cases.sh`) | passed, no known miss | 195 s |
| `train_full` (P = 13, 59,604 frames, `LANE_STATE` of 52 channels) | passed | 158 s |
| `snapshot_full` (118,875 frames) | passed | 291 s |
| frames of the 16 cases against release 2.0 (`e57fe29`) | passed, every word equal; `registers` with six host reads of changed registers failed on the release side | 248 s |
| frames of `train_full` against release 2.0 | passed, every word equal | 160 s |
| merged coverage | passed, 96.1% (3,588 of 3,735 lines), target 90% | 204 s |
| retiming equivalence, every row at ten times its cycles | passed, 43 rows | 316 s |
| gate-level smoke run | passed, 400 of 400 frames, delay 533 samples | 1,201 s |
| gate-level `train_short` | passed, 2,043 of 2,043 frames against the model, 5,765 of 5,765 dumped frames equal to the RTL run | 194 s |
| four-state run | passed | 61 s |
| figures (`tools/release_figures.py`) | passed, section 2 | 0 s |
| place and route, grade 8, seeds 1 to 4 | met on every seed | |
| place and route, grade 7, seeds 1 to 4 | met on no seed; seed 1 dsp 0.132 ns, under the 0.150 ns bar | |
| timing rule, grade 8 (committed seed and one other) | passed | |
| timing rule, grade 7 | failed | |
| bitstreams | 4 at each grade | |

### 1.3 Release 2.0

`make release` (`flow/release.sh`) ran on a fresh clone of commit `e57fe29`
(release 2.0, 26 lanes) with an empty build folder, an empty HOME and
`PNR_JOBS=8` (run 45 of `runs/pnr`). It took 2,908 s, with a CI run on
another clone sharing the machine for its first 20 minutes. Every step
passed except the grade-7 timing rule.

The steps of the run are listed below.

| Step | Result | Time |
|---|---|---|
| synthesis (`-nowidelut`, L = 26) | passed | 131 s |
| vectors of the 16 cases and of the two release cases | passed | 11, 17 and 8 s |
| all 16 cases (`tools/run_cases.sh`) | passed, no known miss | 202 s |
| `train_full` (P = 13, 59,604 frames, `LANE_STATE` of 52 channels) | passed | 154 s |
| `snapshot_full` (118,875 frames) | passed | 325 s |
| merged coverage | passed, 96.3% (3,528 of 3,663 lines), target 90% | 253 s |
| retiming equivalence, every row at ten times its cycles | passed, 39 rows | 325 s |
| gate-level smoke run | passed, 400 of 400 frames, delay 533 samples | 1,201 s |
| gate-level `train_short` | passed, 2,043 of 2,043 frames against the model, 5,765 of 5,765 dumped frames equal to the RTL run | 196 s |
| four-state run | passed | 84 s |
| figures (`tools/release_figures.py`) | passed, section 2 | 0 s |
| place and route, grade 8, seeds 1 to 4 | met on every seed | |
| place and route, grade 7, seeds 1 to 4 | met on seed 3; dsp missed on seeds 1, 2 and 4, comb on seed 1 | |
| timing rule, grade 8 (committed seed and one other) | passed | |
| timing rule, grade 7 | FAILED (seed 1 misses) | |
| bitstream per grade | passed, 4 at grade 8 and 4 at grade 7 | |

The figures of section 2 below are those of release 1.2 at 24 lanes; the
26-lane figures of this run are in section 7, and they equal those of the
simulation steps run at 26 lanes before it: 3.125000 Msps per channel,
3.200000 Gb/s line and 2.600000 Gb/s payload, comb play-out 50.000 with
capture 12.500 M words/s, snapshot 1,900,544 words in 38.011 ms, and
realignment 1.258 ms after an ADC clock return and 1.928 ms after a
reference return (7.637 and 8.307 ms with the assumed 6.379 ms relock).

### 1.4 Release 1.2

`make release` (`flow/release.sh`) ran on a fresh clone of commit `1ea4581`
(release 1.2) with an empty build folder and `PNR_JOBS=8`, so that the
eight place-and-route runs went side by side with the simulations (run 37
of `runs/pnr`). It took 2,166 s, while other place-and-route runs shared
the machine, and no step failed. Its eight place-and-route runs gave the
figures of run 36, which had placed the same netlist, to the last digit.

The steps of the run are listed below.

| Step | Result | Time |
|---|---|---|
| synthesis (`-nowidelut`, L = 24) | passed | 135 s |
| vectors of the 16 cases and of the two release cases | passed | 16, 27 and 12 s |
| all 16 cases (`tools/run_cases.sh`) | passed, no known miss | 340 s |
| `train_full` (P = 13, 59,456 frames) | passed | 193 s |
| `snapshot_full` (118,875 frames) | passed | 288 s |
| merged coverage | passed, 96.3% (3,495 of 3,630 lines), target 90% | 217 s |
| gate-level smoke run | passed, 400 of 400 frames, delay 533 samples | 837 s |
| four-state run | passed | 100 s |
| figures (`tools/release_figures.py`) | passed, section 2 | 0 s |
| place and route, grade 8, seeds 1 to 4 | met on every seed | |
| place and route, grade 7, seeds 1 to 4 | met on seeds 1 and 3, dsp missed on seeds 2 and 4 | |
| timing rule per grade (committed seed and one other) | passed at both grades | |
| bitstream per grade | passed, 4 at grade 8 and 4 at grade 7 | |

Two earlier release runs placed the netlist of the RTL before the
correlator change (commits `f002432` and `d153126`, runs 33 and 35 of
`runs/pnr`). Run 35 passed every step except the grade-7 timing rule, in
3,717 s, most of it waiting for grade-7 seed 1 until its 60-minute limit;
grade-7 seed 3 was its only seed to meet grade 7. Its rates, depths and
realignment times (section 2) were the same as those of run 37. The frames
of `train_full` carry every channel after each apply and the coefficient
epoch of each frame, so the trained lanes are compared with the model
through their outputs. Their `LANE_STATE` registers were not read.

### 1.5 The RTL after release 2.2 (commit `e5ce546`, not a release)

`make release` ran on a fresh clone of commit `e5ce546` with an empty build
folder and HOME and `PNR_JOBS=8`, beside other runs. Its RTL is that of
`1e8fa83` and of the present tree (`40e598e` returns to it), and its
netlists and bitstreams are bit-identical to those of run 69 of
`runs/pnr`. The run was stopped during its gate-level step, and its last
four steps were then run on the same clone and build folder, the gate-level
smoke run and the netlist cases side by side.
The steps are listed below.

| Step | Result | Time |
|---|---|---|
| synthesis, 90 and 80 MHz netlists | passed | 234 and 256 s |
| all 22 cases at 90 MHz | passed, no known miss | 401 s |
| `train_full` at 90 MHz | passed | 335 s |
| all 22 cases and `train_full` at 80 MHz | passed | 447 and 235 s |
| frames at 80 MHz against 90 MHz (`compare_images`) | passed, every word equal | 20 s |
| `snapshot_full` | passed | 483 s |
| frames of the 22 cases against release 2.0 (`e57fe29`) | failed on `adc_gap_short` (13 frames) and `adc_loss` (14 frames); the 20 others passed, `adc_gap_1`, `adc_gap_4`, `adc_gap_8` and `realign_apply` as listed changes | 537 s |
| the same two cases again with their `changed` entries (commit `52d0365`, `make compare-release` in the main checkout) | passed, both listed changes | 174 s |
| frames of `train_full` against release 2.0 | passed, every word equal | 300 s |
| merged coverage | passed, 96.3% (3,679 of 3,822 lines) | 465 s |
| retiming equivalence at ten times each row | failed on `loop_28`, `loop_39`, `farrow_39` and `capture_15`, which compare with versions before the mends; 43 rows passed | 811 s |
| the same stage with those four rows retired (`bash tb/equiv/run.sh release` in the main checkout at commit `40e598e`, RTL of `1e8fa83`) | passed, 43 rows, 4 retired rows listed as skipped | |
| gate-level smoke run | passed, 400 of 400 frames, delay 533 samples | |
| every case on the netlist against its RTL run | 21 of 22 passed with every dumped frame equal; `adc_gap_8` stopped after the cell-model check with exit 1 and no message, while a gate-level smoke run shared the cell-model folder; run alone afterwards it passed, 4,273 frames equal to its RTL run | about 3,500 s |
| four-state run | passed, no unknown control output after reset | 215 s |
| rates, depths and realignment times | passed (section 2) | |
| place and route, grade 8, seeds 1 to 4 | met on every seed | |
| place and route, grade 7, seeds 1 to 4 | met on seed 3 only | |
| timing rule, grade 8 (committed seed and one other) | passed | |
| timing rule, grade 7 | failed: seed 1 misses dsp by 0.896 ns and comb by 1.080 ns | |

In the 27 differing frames of `adc_gap_short` and `adc_loss` the header
and both flag words are equal, every channel of the restarted band is
flagged, and only that band's sample words and the check word differ. The
pin-to-link delay is 533 samples in every case (`smoke`, 400 frames). The
rates and times of section 2 are unchanged: 3.125000 Msps, 3.200000 Gb/s
line and 2.600000 Gb/s payload, comb 50.000 with capture 12.500 M words/s,
snapshot 1,900,544 words in 38.011 ms, realignment 1.258 and 1.928 ms plus
the assumed 6.379 ms relock.

### 1.6 Release 2.3

`make release` ran on a fresh clone of commit `a993e3e` (release 2.3, RTL
of `1e8fa83`) with an empty build folder and HOME and `PNR_JOBS=8` (run 76
of `runs/pnr`), on an otherwise idle machine, in 10,661 s. Its netlists
are byte-identical to those of run 69 and its bitstreams to those of run
75. Every step passed, and so did the timing rule of both grades. The
steps are listed below.

| Step | Result | Time |
|---|---|---|
| synthesis, 90 and 80 MHz netlists | passed | 254 and 221 s |
| all 22 cases at 90 MHz | passed, no known miss | 411 s |
| `train_full` at 90 MHz | passed | 274 s |
| all 22 cases and `train_full` at 80 MHz | passed | 425 and 272 s |
| frames at 80 MHz against 90 MHz (`compare_images`) | passed, every word equal | 23 s |
| `snapshot_full` | passed | 472 s |
| frames of the 22 cases against release 2.0 (`e57fe29`) | passed, every word equal but the six listed changes (`realign_apply`, `adc_gap_1`, `adc_gap_4`, `adc_gap_8`, `adc_gap_short`, `adc_loss`) | 562 s |
| frames of `train_full` against release 2.0 | passed, every word equal | 321 s |
| merged coverage | passed, 96.3% (3,679 of 3,822 lines) | 545 s |
| retiming equivalence at ten times each row | passed, 43 rows, 4 retired rows listed as skipped | 750 s |
| gate-level smoke run | passed, 400 of 400 frames, delay 533 samples | 2,446 s, of which 2,145 s building the netlist model |
| every case on the netlist against its RTL run | passed, 22 of 22, every dumped frame equal | 3,335 s |
| four-state run | passed, no unknown control output after reset | 226 s |
| rates, depths and realignment times | passed (section 2) | |
| place and route, grade 8, seeds 1 to 4 | met on every seed | |
| place and route, grade 7, seeds 1 to 4 | met on seeds 1 and 3, missed dsp on seeds 2 and 4 | |
| timing rule, both grades (committed seed and one other) | passed | |

The pin-to-link delay is 533 samples in every case. The rates and times
of section 2 are unchanged: 3.125000 Msps, 3.200000 Gb/s line and 2.600000
Gb/s payload, comb 50.000 with capture 12.500 M words/s, snapshot
1,900,544 words in 38.011 ms, realignment 1.258 and 1.928 ms plus the
assumed 6.379 ms relock.

## 2. Stated Rates

The figures below were measured at the pins by the testbench monitors and
checked by `tools/release_figures.py`, which fails on a missed target or a
missing log line. The release runs of commits `7b8feef`, `7f5c98f`,
`3d6d118`, `3a4bd12`, `d153126` and `1ea4581` measured the same figures,
and those of `e57fe29` and `ffce9e3` the same at 26 lanes.

| Figure | Measured | Target | How it was measured |
|---|---|---|---|
| Channel rate | 3.125000 Msps | 3.125 Msps | 59,455 frames between the first and the last aligned frame of `train_full`, 19.0256 ms |
| Link line rate | 3.200000 Gb/s | 3.2 Gb/s | 7,610,240 `link_clk_p` edges on each of 8 pairs over the same span |
| Link payload | 2.400000 Gb/s | 2.4 Gb/s | 48 channels of 16 bits in each of those frames |
| Comb play-out | 50.000 M words/s | 50 | 8,192 SRAM reads below `020000h` in two comb periods (163.84 us) of `comb_dac` |
| Capture during play-out | 12.500 M words/s | 12.5 | 2,048 ring writes in the same window |
| Comb samples at the DAC pins | 34,518 loop samples played, each equal to the comb loop | all compared | 386,516 samples at the DAC pins in `comb_dac`, each compared with the comb loop while a run plays and with zero otherwise; 2 runs of 2 seen |
| Snapshot words | 1,900,544 | 1,900,544 | writes from `020000h` to `1EFFFFh` in `snapshot_full` |
| Snapshot depth | 38.0108 ms | 38.0 ms | first to last snapshot write at the SRAM pins |
| Snapshot rate | 50.000 M words/s | 50 | words over depth, and 50.000 over 71.68 us of `comb_dac` |
| Capture during the snapshot | 12.499 M words/s | 12.5 | 475,208 confined-ring writes over the 38.02 ms window |

The snapshot was simulated whole. Its depth is 118,784 frames of 320 ns
(38.0109 ms) less one SRAM round between its first and last write. The
play-out window of `comb_dac` shows the comb reads and the capture writes in
the same 163.84 us, with no other SRAM traffic, and the DAC clocked 100.000 M
samples/s in it.

## 3. Realignment

Both realignment cases place their strobes every 2048 frames (0.655 ms), the
longest period of the specification. The time runs from the return at the
pins to the first link frame at the pins whose flags are those of the last
frame before the loss, so it includes the pin-to-link delay. The board relock
is the assumed figure of section 4.3 of the clock and reset plan.

| Event | Design (measured) | Board relock (assumed) | Total | Limit |
|---|---|---|---|---|
| ADC1 clock return (`adc_loss`) | 1.258 ms | 6.379 ms | 7.637 ms | 10 ms |
| Reference return (`ref_return`) | 1.928 ms | 6.379 ms | 8.307 ms | 10 ms |

The runs report the lines below.

    INFO    realignment after the ADC1 clock return at sample 72372: 1257.610 us to frame 4127 at the link pins
    INFO    realignment after the reference return at sample 70860: 1928.090 us to frame 6175 at the link pins

Each case measures one phase of the return against the strobes. The board
relock figure is what the 10 ms limit leaves after the worst case of the
design, 1 ms of qualification and four strobe periods (3.621 ms), so the two
cases leave 2.4 ms and 1.7 ms of the limit unused.

## 4. Reference Release

`ref_return` is the first case whose compared frames reach the release of
the reference. On its first run it failed on frame 6175, because
`align_ctrl` cleared `ref_lost` one cycle after the second passing check,
so the sample read in the decision cycle (sample 0 of frame 6144) was bad
and the channel flags covered 32 frames from it. The completing check now
clears the loss for the band samples in its own cycle (commits `d9906fa`
and `5dedf2b`), the case passes, and the realignment after a reference
return ends at frame 6175, 1928.09 us after the return.

## 5. Shared Testbench Build

`tb/top/run.sh` built one Verilator model per `L` in `build/tb/obj/L24` and
rebuilt it in place when the digest of its inputs changed. After an RTL
edit, a case that had passed the digest check but not yet started its model
could find the folder deleted by a later run, and the model read its memory
files from the working tree at time 0. The model is now built from a private copy of its sources, named
by the digest of that copy and renamed into place only when complete, and
it runs in that copy. The table compares the two.

| Property | Before | After |
|---|---|---|
| Model folder | `build/tb/obj/L24`, rebuilt in place | `build/tb/obj/L24-DIGEST`, never changed once made |
| RTL edit during a run | later runs delete and rebuild the folder in use | later runs build a new folder |
| Memory files read at time 0 | working tree | the copy the model was built from |
| First case | run alone before the others | every case starts at once, the first build holds the lock |
| 10 cases of the base commit, 4 jobs, fresh build | 6 min 42 s | |
| 13 cases, 4 jobs, fresh build (release step `testbench`) | | 6 min 11 s |

Both timings were taken while six place-and-route runs shared the machine.
On a quieter machine, `.ci/run` on a copy of the tree with an empty build
folder passed its 11 stages in 656 s, of which the testbench stage took
178 s for the 13 cases and their two model builds.
A copy of the RTL that was edited between two runs gave a second model
folder while the first run kept its own.

## 6. Not Run or Not Checked

The `LANE_STATE` registers of `train_full` were not compared. The capture
words of `comb_dac` were counted but not read back, because the `registers`
case reads the ring. The realignment cases measure one phase of the return
against the strobes each. Grade 7 meets on seeds 1 and 3 of release 2.3 and
misses dsp on seeds 2 and 4 (README known issue 1). The gate-level steps
simulate the 90 MHz netlist only. The release builds 26 lanes; the 24-lane
build is reached only by the `smoke24` case.

## 7. Simulation Steps at 26 Lanes

From the next release the product is the 26-lane image, so `flow/release.sh`
synthesizes and places `L = 26`, every case but `smoke24` runs at 26 lanes,
and `tools/release_figures.py` takes its payload target from the lane count
(2.6 Gb/s). The simulation steps of the release were run one by one in a
working tree of the 26-lane change, with other jobs loading the machine
(load average 20 to 47 on 15 cores). Place and route was not run, and
`make release` as a whole was not run from a clean checkout. The steps are
listed below.

| Step | Command | Result | Time |
|---|---|---|---|
| all 16 cases | `JOBS=3 bash tools/run_cases.sh` | passed, no known miss | about 6 min |
| vectors of the release cases | `python3 -m model.cases tests/cases/release/NAME.json build/cases/NAME` | passed | 7.5 and 15.8 s |
| `train_full` (P = 13, 59,456 frames) | `bash tb/top/run.sh build/cases/train_full --timeout-us 30000` | passed, delay 533 samples | 185 s |
| `snapshot_full` (118,875 frames) | `bash tb/top/run.sh build/cases/snapshot_full --timeout-us 60000` | passed, delay 533 samples | 474 s |
| merged coverage | `JOBS=2 bash tools/coverage.sh` | passed, 96.3% (3,495 of 3,630 lines) | 406 s |
| gate-level smoke run | `make gate` | passed, 400 of 400 frames, delay 533 samples, frames identical to the RTL run | 1,579 s, 1,120 s of it the netlist build |
| four-state run | `make icarus` | passed | 213 s |
| figures | `python3 tools/release_figures.py build/tb/run OUT` | passed | 0 s |
| domain resets | `make resets` | passed, 27 of 27 | 64 s |

The figures below were checked by `tools/release_figures.py` at the pins.

| Figure | Measured | Target | How it was measured |
|---|---|---|---|
| Lanes per band | 26 | 26 | case header of `train_full` |
| Channel rate | 3.125000 Msps | 3.125 Msps | 59,455 frames in 19.0256 ms of `train_full` |
| Link line rate | 3.200000 Gb/s | 3.2 Gb/s | 7,610,240 `link_clk_p` edges on each of 8 pairs over the same span |
| Link payload | 2.600000 Gb/s | 2.6 Gb/s | 52 channels of 16 bits in each of those frames |
| Comb play-out | 50.000 M words/s | 50 | 8,192 SRAM reads in 163.84 us of `comb_dac` |
| Capture during play-out | 12.500 M words/s | 12.5 | 2,048 ring writes in the same window |
| Comb samples at the DAC pins | 34,518 loop samples, 2 runs of 2 | all compared | 386,516 samples checked in `comb_dac` |
| Snapshot words | 1,900,544 | 1,900,544 | writes from `020000h` to `1EFFFFh` in `snapshot_full` |
| Snapshot depth | 38.0108 ms | 38.0 ms | first to last snapshot write at the SRAM pins |
| Snapshot rate | 50.000 M words/s | 50 | words over depth |
| Capture during the snapshot | 12.499 M words/s | 12.5 | 475,208 confined-ring writes |
| Realignment, ADC1 clock return | 1.258 + 6.379 = 7.637 ms | under 10 ms | `adc_loss`, board relock assumed |
| Realignment, reference return | 1.928 + 6.379 = 8.307 ms | under 10 ms | `ref_return`, board relock assumed |

Every figure equals that of release 1.2 except the payload, which is the
2.6 Gb/s that 52 channels give. With `--lanes 24` the same logs fail the
lanes and payload rows, which is how the check was seen to fail. The timing
rule of the release now judges the 26-lane netlist, which missed dsp at
grade 8 on the release RTL (run 36 of `runs/pnr`, README known issue 4), so
`make release` is expected to fail its timing steps until a closure change
for 26 lanes lands.

## 8. Frames against Release 2.0

`tools/compare_release.sh` ran the release 2.0 RTL (`e57fe29`) and the tree
of commit `099201b` on the same case inputs (Top-Level Testbench, section
15.1). The RTL of the two commits is the same, so both runs used one model
build, and every dumped word was equal.

| Command | Cases | Frames compared word for word | Result | Time |
|---|---|---|---|---|
| `make compare-release` | 16 cases of `tests/cases` | 4,333 to 12,053 per case | 16 passed | 263 s |
| `make compare-release COMPARE=build/cases/train_full COMPARE_OPTIONS="--timeout-us 30000"` | `train_full` | 63,301 | passed | 215 s |

Both times include `make cases` and were taken with three runs at a time
while other jobs held the load near 60 on 15 cores. The comparison was seen
to fail on three scratch changes of `link_framer.sv`, none committed. The
first flipped bit 0 of every band-0 sample of an invalid channel. The
testbench, which masks those samples, passed `smoke`, `adc_loss` and
`ref_los` against the model, and the comparison failed them from the first
frame:

    FAIL  smoke  smoke: 369 passed, 3984 failed (4353 frames in the dump, 400 of them compared with the model)
          compare_frames: frame 0 of the dump, words [3, 4, 5, 6, 7, 8]: word 3 00010001, e57fe29 00000000

The second moved band 0's first sample word from 3 to 2 (one bit of a
constant), which failed the tree's run and 391 frames of `smoke`. The third
dropped a semicolon, and the case failed on the tree's build (exit 3) and
its missing dump. `make release` now runs both commands above; the release
itself was not run.

## 9. Every Case on the Netlist

From the next release the step `gate_cases` (`tb/gate/run_cases.sh`) runs
every case of `tests/cases` on the netlist of its lane count in place of
the `train_short` step, each against the model and against the dump of its
RTL run. It ran outside `make release` at commit `83f7003`, whose RTL is
that of release 2.1, after `make tb` and `make gate` in the same build
folder, so the 26-lane netlist model was already built (1,122 s) and the
24-lane netlist was synthesized and built in the step. Other jobs held the
load at 9 to 16 on 15 cores.

| Command | Cases | Result | Time |
|---|---|---|---|
| `make gate` | `smoke` | passed, 400 of 400 frames, delay 533 samples | 1,122 s build, 138 s simulation |
| `bash tb/gate/run_cases.sh build/cases build/tb/run` | 16 | 16 passed, every dumped frame equal to the RTL run | 1,787 s |

`comb_dac` played 34,518 loop samples from the SRAM model on the netlist,
`strobe_fail` and `strobe_late` cancelled an apply, and `ref_return`, the
longest after `comb_dac`, passed 6,300 frames. The cases and their times
are in Top-Level Testbench, section 9.5. `make release` as a whole was not
run with the new step.
