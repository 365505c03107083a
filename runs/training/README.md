# Training Run Record

## 1. Setup

The bit-exact model trained both bands from a cold start (every lane untrained, `D = 4`, `f = 0`, default taps) against the synthetic front end of `model/frontend.py`. Each band had its own random dispersion of 64 samples (two frames) peak to peak over 0 to 50 MHz, a common delay of 48 samples, 0.5 dB of gain ripple and 1 LSB rms of ADC noise. The lanes sat on bins spread from 0 to 31, so both band edges were trained. The comb registers were the defaults of `model.loop.default_registers` (`k = 1`, phase loop on, target 15.015625 frames) at `P = 13`, and one pass is three windows (7.86 ms).

The commands were:

    python3 -m model.train --passes 16 --lanes 24 --out runs/training/l24_p13
    python3 -m model.train --passes 16 --lanes 26 --out runs/training/l26_p13

Each takes about 30 s. After every pass, ten probe tones per bin at -0.2, -0.175, -0.125, -0.075, -0.025, 0.025 to 0.2 of the channel rate (none of them a training tone) were sent through the same front end and the bit-exact path with the active coefficients. The group delay of a channel is the least-squares phase slope over its probes, from the comb timeline to the equalizer output. The spread is the maximum minus the minimum over all channels. `result.json` in each folder holds the per-pass figures, the per-channel delays and the trained `D` and `f`.

## 2. Results

The spread per pass is given below. The target is 0.01 frame (3.2 ns).

| Pass | L = 24 (frames) | L = 24 (ns) | L = 26 (frames) | L = 26 (ns) |
|-----:|----------------:|------------:|----------------:|------------:|
| 0    | 2.27408         | 727.7       | 2.25948         | 723.0       |
| 1    | 1.13702         | 363.8       | 1.12962         | 361.5       |
| 2    | 0.56820         | 181.8       | 0.56452         | 180.6       |
| 4    | 0.14263         | 45.6        | 0.14173         | 45.4        |
| 6    | 0.03597         | 11.5        | 0.03571         | 11.4        |
| 8    | 0.00923         | 2.95        | 0.00913         | 2.92        |
| 10   | 0.00252         | 0.81        | 0.00248         | 0.79        |
| 12   | 0.00092         | 0.30        | 0.00085         | 0.27        |
| 16   | 0.00040         | 0.128       | 0.00046         | 0.146       |

The target is met from pass 8 on (63 ms of training) and the loop settles near 0.0004 frame, 25 times below it. The mean delay ends within 3e-5 frame of the target. With `k = 1` the error halves at every pass, as designed. The trained integer delays span `D = 2` to 5, so 2 frames of range remain on each side.

Three more seeds at `L = 24` gave the same figures, which are listed below with the two diagnostic runs.

| Run                                         | Spread after 16 passes (frames) |
|---------------------------------------------|--------------------------------:|
| seed 2                                      | 0.00040                         |
| seed 3                                      | 0.00042                         |
| seed 4                                      | 0.00041                         |
| no dispersion (`--dispersion 0`)            | 0.00023                         |
| `k = 0` (`--set 1000=0x100`), after 1 pass  | 0.00047                         |

## 3. What Limits the Spread

The floor has three parts. The Farrow resampler with the tap table has a residual group delay of up to 7e-5 frame across fractions (1.3e-4 frame peak to peak). Without the table the cubic Farrow alone would leave 6.9e-3 frame peak to peak on the probe measure, and 0.037 frame pointwise at 0.2 of the channel rate, which is why the table is fitted to the Farrow's response at each fraction. The front end's group-delay curvature inside a channel is weighted differently by the four training tones and by the ten probes, which adds about 0.0002 frame at two frames of dispersion (0.00023 without dispersion against 0.0004 with it). The rest is ADC noise and the rounding of the 18-bit path, which the window of 8192 frames averages down.

The loop gain sets the training time, not the floor. `k = 0` reaches the floor in one pass because the delay estimate is almost exact at this noise level, and the reset value `k = 1` was kept because it halves the effect of a disturbed window.

## 4. Pin-to-Link Delay

Every channel is trained to the same delay from the comb timeline to the equalizer output, 15.015625 frames (480.5 samples). The link emits frame `f` 512 samples after sample `32f` enters the filterbank, so the delay from the front-end input to the link is 992.5 samples (9.925 us) on every channel, plus the capture latency from the ADC pins to the filterbank (`R = 12` dsp cycles after the dsp strobe plus the I/O and synchronizer stages, which the model does not resolve). Measured from the ADC pins, the delay per channel is 906 to 979 samples plus the capture latency, because the training takes out the front end's own dispersion. The impulse peak is therefore near 10 us, under the limit of 20 us.

## 5. Front-End Shapes

Four more group-delay shapes of the synthetic front end were trained in the same way, each with 64 samples (two frames) peak to peak over 0 to 50 MHz: a linear slope (`slope`), a Lorentzian peak at the top band edge with a 6 dB gain roll-off (`edge`), a ripple of nine cycles across the band (`ripple`) and a smoothed step of 62.5 kHz scale inside the passband of one lane (`step`). They are defined in the update engine document, section 13. Nine ripple cycles were used rather than eight, because a period of exactly four bins would give every lane one of only four delays. The runs were made on commit `65d054e` with the shape code added as uncommitted changes to `model/frontend.py` and `model/train.py`, seed 1, `P = 13`, by

    for shape in slope edge ripple step; do
        for lanes in 24 26; do
            python3 -m model.train --passes 16 --lanes $lanes --shape $shape --out runs/training/${shape}_l${lanes}_p13
        done
    done

Each run took 17 to 24 s with four running side by side. The default shape was run again with `--shape cosine` on the same code and reproduced every figure of `l24_p13` and `l26_p13`.

The results after 16 passes are given below. The peak-to-peak group delay is that of the front end at the bin centres of the lanes, in frames (channel samples), for band 0, band 1 and all 48 or 52 lanes.

| Shape  | L  | Passes | Peak to peak, band 0 / band 1 / all (frames) | Spread (frames) | Target 0.01 frame |
|--------|---:|-------:|---------------------------------------------:|----------------:|:-----------------:|
| cosine | 24 | 16     | 1.978 / 1.978 / 2.281                        | 0.00040         | pass              |
| cosine | 26 | 16     | 1.974 / 1.972 / 2.266                        | 0.00046         | pass              |
| slope  | 24 | 16     | 1.938 / 1.938 / 1.938                        | 0.00041         | pass              |
| slope  | 26 | 16     | 1.938 / 1.938 / 1.938                        | 0.00042         | pass              |
| edge   | 24 | 16     | 1.666 / 1.773 / 1.773                        | 0.00029         | pass              |
| edge   | 26 | 16     | 1.666 / 1.773 / 1.773                        | 0.00032         | pass              |
| ripple | 24 | 16     | 1.994 / 1.990 / 1.994                        | 0.00072         | pass              |
| ripple | 26 | 16     | 1.994 / 1.993 / 1.994                        | 0.00073         | pass              |
| step   | 24 | 16     | 2.000 / 2.000 / 2.052                        | 0.01167         | **fail**          |
| step   | 26 | 16     | 2.000 / 2.000 / 2.052                        | 0.01169         | **fail**          |

The smooth shapes reach the target by pass 8 and settle between 0.0003 and 0.0008 frame. The step shape misses at both lane counts, and both step runs exited with status 1. More seeds at `L = 24` (`--seed 2` and so on, results not kept) are listed below.

| Run            | Spread after 16 passes (frames) | Target 0.01 frame |
|----------------|--------------------------------:|:-----------------:|
| slope, seed 2  | 0.00039                         | pass              |
| edge, seed 2   | 0.00032                         | pass              |
| ripple, seed 2 | 0.00079                         | pass              |
| step, seed 2   | 0.02068                         | **fail**          |
| step, seed 3   | 0.01450                         | **fail**          |
| step, seed 4   | 0.01182                         | **fail**          |
| step, seed 5   | 0.01248                         | **fail**          |

## 6. Why the Step Shape Misses

The equalizer has four taps taken from the fractional-delay table and rotated by the lane's phase, so each channel gets one delay and one phase. Group-delay variation inside a channel's passband stays in the output. The loop zeroes the delay that the four training tones see (least-squares slope at 0.061 and 0.183 of the channel rate on each side of the bin centre), while the probe measure takes the slope over ten other frequencies out to 0.2 of the channel rate. For a group delay that is linear inside the channel both fits give the delay at the bin centre, because both tone sets are symmetric. A curvature term enters each fit through the ratio of the fourth to the second moment of its offsets, which is 0.03059 for the tones and 0.03042 for the probes (in squared channel rates), so it cancels to within 0.6%. A step is neither, and the two fits weight its two sides differently.

The run prints this difference for the front end alone as the probe fit minus the tone fit (`fit_disagreement_frames` in `result.json`). It accounts for the whole miss:

| Shape  | Largest in-channel peak to peak (frames) | Probe fit minus tone fit, peak to peak (frames) |
|--------|-----------------------------------------:|------------------------------------------------:|
| cosine | 0.323                                    | 0.00004                                         |
| slope  | 0.050                                    | 0.00000                                         |
| edge   | 0.771                                    | 0.00017                                         |
| ripple | 1.295                                    | 0.00079                                         |
| step   | 1.312                                    | 0.01179                                         |

At seed 1 the band 0 step lies in bin 22, 0.194 of the channel rate above its centre, between the training tone at 0.183 and the outer probe at 0.2. That channel (16 at `L = 24`, 18 at `L = 26`) ends 0.01075 frame below the median, against a predicted 0.01080. The other channels span 0.00099 frame (0.00102 at `L = 26`), and the spread with the prediction removed is 0.00015 frame. At seeds 2 to 5 the prediction (0.02032, 0.01453, 0.01165 and 0.01249 frame) is within 0.0004 frame of the measured spread. Over seeds 6 to 10 the prediction alone gives 0.0109, 0.0208, 0.0042, 0.0219 and 0.0301 frame, so the step passes only where both fits happen to weight its two sides alike, as near the bin centre or beyond the outer probes.

The loop, the delay range and the unwrap are not the cause. The spread holds between 0.0109 and 0.0117 frame from pass 8 to pass 16, so the loop has converged. The trained integer delays span `D = 3` to 5 of 0 to 7, so no lane reached a limit. A delay error of two frames moves the residual phase between adjacent training tones by at most 0.24 turn, inside the half turn of the unwrap. Meeting the target with a step inside a passband would need equalization of the in-channel response, meaning more taps per lane trained from more tones per bin, which the present equalizer and comb do not have. The shape was kept as defined, and the miss stands in the known issues of the README.

## 7. Checks and Gaps

The run fails (exit status 1) when the final spread is not below 0.01 frame, and it was seen to fail once on a bad input. With the fit weights negated (`--set 1008=0x2c79b --set 1009=0x395a7 --set 100a=27225 --set 100b=79973` at `P = 8`) the loop diverged to a spread of 10.1 frames and the command exited with 1.

The probe measurement uses a floating-point correlator on the bit-exact equalizer outputs, not the engine's own fixed-point correlator. The training run takes each lane's new coefficients as active from the next window of its subset, which is exact because a subset's apply lands `2**(P-2)` frames into the following window, long before the subset is measured again. The link framer, the flags and the cancel rules are left to the chip-level case runner. Five front-end shapes were run at seed 1 and both lane counts, and at `L = 24` the slope, edge and ripple shapes also at seed 2 and the step at seeds 2 to 5. The step position was not swept in the bit-exact model, and seeds 6 to 10 are a prediction from the front-end phase alone. Dispersion beyond two frames was not run. The shape definitions (peak to peak over the band and over the lanes, the phase integral, the seeding and the step placement) are checked by the model unit tests.

## 8. Five Shapes at 26 Lanes

With 26 lanes per band the product default, the bit-exact model trained the
five front-end shapes again at `L = 26`, at seeds 1 to 5, 16 passes each, by

    for shape in cosine slope edge ripple step; do
        for seed in 1 2 3 4 5; do
            python3 -m model.train --passes 16 --lanes 26 --shape $shape --seed $seed --out runs/training/NAME
        done
    done

where `NAME` is `l26_p13` for the cosine shape and `SHAPE_l26_p13` for the others, with `_sSEED` added from seed 2 on. Each run took 22 to 57 s with three running side by side on a loaded machine. The seed-1 runs reproduced the figures of section 5 to the last digit, and their `result.json` files gained the keys that the shape code added. The spread after 16 passes is given below in frames, with the lanes on the bins of `model.train.lane_bins(26)` in both bands.

| Shape  | Seed 1  | Seed 2  | Seed 3  | Seed 4  | Seed 5  | Range over seeds  | Target 0.01 frame |
|--------|--------:|--------:|--------:|--------:|--------:|------------------:|:-----------------:|
| cosine | 0.00046 | 0.00039 | 0.00043 | 0.00041 | 0.00046 | 0.00039 to 0.00046 | pass, 5 of 5      |
| slope  | 0.00042 | 0.00039 | 0.00038 | 0.00036 | 0.00040 | 0.00036 to 0.00042 | pass, 5 of 5      |
| edge   | 0.00032 | 0.00032 | 0.00038 | 0.00040 | 0.00039 | 0.00032 to 0.00040 | pass, 5 of 5      |
| ripple | 0.00073 | 0.00086 | 0.00077 | 0.00071 | 0.00071 | 0.00071 to 0.00086 | pass, 5 of 5      |
| step   | 0.01169 | 0.02068 | 0.01450 | 0.01182 | 0.01248 | 0.01169 to 0.02068 | **fail, 0 of 5**  |

The smooth shapes stay at 0.0009 frame or less on every seed, eleven times below the target or better. The step misses on every seed and every step run exited with status 1. Its spread at seeds 2 to 5 equals the 24-lane figures of section 5 to the fifth digit, and the front end's probe fit minus its tone fit (0.01179, 0.02032, 0.01453, 0.01165 and 0.01249 frame) again accounts for it within 0.0004 frame, so the miss of section 6 does not depend on the lane count. The trained integer delays span `D = 2` to 5 over all 25 runs. Dispersion beyond two frames and step positions other than those the seeds draw were not run.
