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

## 9. Dense Probe Measure of Release 2.0

Specification section 4.5 now defines the group delay of a channel as the least-squares phase slope with uniform weight over plus or minus 0.25 of the channel rate, the half bin spacing that each channel owns. The 64 dense probes per bin (odd multiples of 32 grid steps at `P = 13`, out to 0.246) measure it beside the ten probes of section 1, which reach only 0.2 and place two of their ten points at each end. `--dense-probes` of `model/train.py` plays the dense probe comb through the same front end and bit-exact path after every pass, takes the probe phases from an FFT of the window, and fails the run unless both spreads are below 0.01 frame. The release 2.0 model was run on the `model/train.py` of commit `d41b989` by

    for shape in cosine slope edge ripple step; do
        for seed in 1 2 3 4 5; do
            python3 -m model.train --passes 16 --lanes 26 --shape $shape --seed $seed --dense-probes \
                --out build/dense/${shape}_s$seed
        done
    done

and each `result.json` is kept as `runs/training/dense_release/SHAPE_sSEED.json`. The ten-probe figures equal those of section 8 to the last digit. The spread after 16 passes is given below as ten probes / dense probes, in frames.

| Shape  | Seed 1            | Seed 2            | Seed 3            | Seed 4            | Seed 5            | Verdict, ten / dense |
|--------|-------------------|-------------------|-------------------|-------------------|-------------------|----------------------|
| cosine | 0.00046 / 0.00402 | 0.00039 / 0.00403 | 0.00043 / 0.00397 | 0.00041 / 0.00445 | 0.00046 / 0.00428 | met / met            |
| slope  | 0.00042 / 0.00335 | 0.00039 / 0.00333 | 0.00038 / 0.00331 | 0.00036 / 0.00330 | 0.00040 / 0.00333 | met / met            |
| edge   | 0.00032 / 0.00791 | 0.00032 / 0.00792 | 0.00038 / 0.00787 | 0.00040 / 0.00772 | 0.00039 / 0.00775 | met / met            |
| ripple | 0.00073 / 0.02848 | 0.00086 / 0.02842 | 0.00077 / 0.02844 | 0.00071 / 0.02845 | 0.00071 / 0.02845 | met / **missed**     |
| step   | 0.01169 / 0.08055 | 0.02068 / 0.03206 | 0.01450 / 0.09938 | 0.01182 / 0.07731 | 0.01248 / 0.04166 | **missed** / **missed** |

The new definition alone changes one verdict. The ripple shape, met on the ten probes, misses on the dense probes on every seed. This is a change of measure and not of the design. The four training tones and the ten probes have nearly the same ratio of fourth to second moment of their offsets (0.03059 and 0.03042 squared channel rates), so a group-delay curvature inside a channel cancels between the training and the ten-probe measure (section 6). The dense probes have 0.03748, so curvature no longer cancels. The front end's dense fit minus its ten-probe fit (`front_end_dense_minus_probe_frames`) spans 0.0013 to 0.0016 frame peak to peak for the cosine shape, 0.0071 to 0.0074 for the edge, 0.0277 to 0.0278 for the ripple and 0.048 to 0.084 for the step, and accounts for most of each dense spread. The slope shape has no curvature, and its dense spread of 0.0033 frame is inferred to be the Farrow and tap-table error between 0.2 and 0.25 of the channel rate, where the tap table is not fitted. A run without dispersion was not made to confirm it.

The ten-probe and dense measures of one step channel differ by up to 0.084 frame of the front end alone, so for some step positions no single delay per channel can bring both spreads under 0.01 frame. Only an equalizer that flattens the in-channel group delay makes the two measures agree.

## 10. Attempts at the Step

Each attempt was run on the bit-exact path of `model/gdstudy.py`, which trains like `model/train.py` (`L = 26`, `P = 13`, 16 passes, default loop gain) and measures both spreads after every pass. The step was placed at 17 offsets from -0.25 to +0.25 of the channel rate in steps of 1/32, in the drawn bin of each band, at seeds 1 to 5. The four smooth shapes ran at seeds 1 to 5. That is 105 runs per attempt, made by

    python3 -m model.gdstudy --attempt NAME --sweep all --out runs/training/gd_NAME/sweep.json

with `NAME` one of `tones`, `long`, `merged` and `merged12` (three or four runs side by side). The step sweep of the release model is `--attempt release --sweep step`. The figures of `tones`, `long` and `merged` come from commit `d41b989`, those of `merged12` from `380cac8`, which adds that attempt only, and the release sweep from `39670e2`, which adds only the fine sweep of section 12. Each `sweep.json` holds the command, the settings, the spread of both measures after every pass and a summary.

All three attempts share one comb. Each bin gets 32 training tones, evenly spaced over plus or minus 0.25 of the channel rate at the offsets `(2t - 31) * 2**(P-7)` grid steps, with the comb phases `i*i / 2048` turns (`i = 32k + t`). None of them is a dense probe. The fit weights are the least-squares slope and centre over the 32 offsets, which is the weighting of the definition. The unwrap then holds for delay errors up to 32 frames. The DAC peak is unchanged, so each tone is 4.4 dB weaker than a tone of the four-tone comb.

* **A (`tones`), more tones with one delay.** The equalizer and the Farrow are those of release 2.0, so each channel still gets one delay and one phase, now fitted as the definition weights the band.
* **B (`long`), a 12-tap equalizer after the Farrow.** The engine splits each lane's unwrapped residual into the line, which drives the delay and phase as before, and the rest, the in-channel shape. The shape is accumulated with the loop gain, and 12 complex taps are fitted by least squares to the tap-table response, the phase rotation and the shape correction at the 32 tones. 28 points from 0.25 to 0.45 of the channel rate with weight 0.03 hold the response outside the band. The shape kept for the next window is the one the rounded taps realize, less its line. The equalizer adds 4 frames of delay.
* **C (`merged` and `merged12`), an equalizer in place of the Farrow's fraction.** The Farrow keeps only whole frames (`f = 0`), and the equalizer realizes the fraction as well as the shape, so the tap table is not needed. `merged` has 9 taps with four multipliers for each complex product, the most that the free multipliers allow, and weight 0.01 outside the band. `merged12` has 12 taps with 17-bit samples and taps (units of `2**-15`), whose sums fit the 18-bit multiplier ports, so each complex product takes three multipliers. They add 2 and 3.5 frames of delay.

The taps of B and C are solved in floating point in the model and rounded, so their arithmetic is not yet specified bit for bit. The spreads after 16 passes are given below as the maximum over positions and seeds (step) or over shapes and seeds (smooth), ten probes / dense probes, in frames, with the number of runs that met 0.01 frame on both.

| Attempt                     | Step, max            | Step met  | Smooth, max         | Smooth met | Passes to target |
|-----------------------------|----------------------|-----------|---------------------|------------|-----------------:|
| release 2.0 (sections 8, 9) | 0.02068 / 0.09938    | 0 of 5    | 0.00086 / 0.02848   | 15 of 20   | never (ripple)   |
| release 2.0, swept step     | 0.04015 / 0.13656    | 15 of 85  |                     |            | never (step)     |
| A, `tones`                  | 0.11182 / 0.00078    | 15 of 85  | 0.02923 / 0.00033   | 15 of 20   | never (ripple)   |
| B, `long`                   | 0.00730 / 0.00038    | 85 of 85  | 0.00051 / 0.00023   | 20 of 20   | 11               |
| C, `merged` (9 taps)        | 0.01464 / 0.00032    | 77 of 85  | 0.00214 / 0.00014   | 20 of 20   | never (step)     |
| C, `merged12` (12 taps)     | 0.00854 / 0.00034    | 85 of 85  | 0.00092 / 0.00016   | 20 of 20   | 11               |

The worst step spread over the five seeds at each offset is given below, ten probes / dense probes.

| Offset  | release 2.0     | A, `tones`      | B, `long`       | C, `merged`     | C, `merged12`   |
|--------:|-----------------|-----------------|-----------------|-----------------|-----------------|
| -0.2500 | 0.0004 / 0.0090 | 0.0082 / 0.0004 | 0.0006 / 0.0003 | 0.0010 / 0.0003 | 0.0010 / 0.0003 |
| -0.2188 | 0.0040 / 0.0570 | 0.0519 / 0.0008 | 0.0018 / 0.0003 | 0.0067 / 0.0003 | 0.0019 / 0.0003 |
| -0.1875 | 0.0252 / 0.1356 | 0.1088 / 0.0008 | 0.0072 / 0.0002 | 0.0145 / 0.0001 | 0.0085 / 0.0001 |
| -0.1562 | 0.0046 / 0.1073 | 0.1112 / 0.0007 | 0.0045 / 0.0002 | 0.0055 / 0.0001 | 0.0040 / 0.0001 |
| -0.1250 | 0.0401 / 0.0611 | 0.1004 / 0.0007 | 0.0007 / 0.0002 | 0.0097 / 0.0002 | 0.0013 / 0.0001 |
| -0.0938 | 0.0257 / 0.0558 | 0.0807 / 0.0006 | 0.0016 / 0.0002 | 0.0089 / 0.0002 | 0.0021 / 0.0002 |
| -0.0625 | 0.0075 / 0.0660 | 0.0579 / 0.0004 | 0.0018 / 0.0002 | 0.0068 / 0.0001 | 0.0029 / 0.0001 |
| -0.0312 | 0.0084 / 0.0392 | 0.0305 / 0.0003 | 0.0005 / 0.0002 | 0.0032 / 0.0001 | 0.0006 / 0.0001 |
| 0.0000  | 0.0004 / 0.0031 | 0.0028 / 0.0002 | 0.0002 / 0.0002 | 0.0032 / 0.0001 | 0.0014 / 0.0002 |
| +0.0312 | 0.0084 / 0.0393 | 0.0306 / 0.0002 | 0.0006 / 0.0002 | 0.0028 / 0.0001 | 0.0006 / 0.0001 |
| +0.0625 | 0.0075 / 0.0653 | 0.0575 / 0.0004 | 0.0019 / 0.0002 | 0.0068 / 0.0002 | 0.0029 / 0.0002 |
| +0.0938 | 0.0259 / 0.0546 | 0.0797 / 0.0005 | 0.0016 / 0.0002 | 0.0087 / 0.0002 | 0.0020 / 0.0002 |
| +0.1250 | 0.0402 / 0.0606 | 0.0995 / 0.0006 | 0.0007 / 0.0002 | 0.0097 / 0.0001 | 0.0014 / 0.0001 |
| +0.1562 | 0.0046 / 0.1085 | 0.1118 / 0.0007 | 0.0045 / 0.0002 | 0.0054 / 0.0001 | 0.0044 / 0.0001 |
| +0.1875 | 0.0253 / 0.1366 | 0.1095 / 0.0008 | 0.0073 / 0.0004 | 0.0146 / 0.0001 | 0.0084 / 0.0001 |
| +0.2188 | 0.0041 / 0.0579 | 0.0528 / 0.0008 | 0.0018 / 0.0004 | 0.0069 / 0.0002 | 0.0021 / 0.0003 |
| +0.2500 | 0.0004 / 0.0099 | 0.0091 / 0.0004 | 0.0006 / 0.0003 | 0.0013 / 0.0003 | 0.0009 / 0.0003 |

The release model meets both only with the step at the bin centre or edge. Attempt A brings the dense spread of every shape under 0.0008 frame, but the ten probes then see the step and the ripple as the dense probes saw them before (up to 0.112 and 0.029 frame), so A moves the miss from one measure to the other. It meets both only with the step near the centre or the bin edge. With in-channel equalization the two measures agree. B and `merged12` meet both at every offset and seed, with the worst case near 0.19 of the channel rate, where the step falls between the outer ten probes. The 9-tap `merged` misses at plus or minus 0.1875 on eight runs. The trained integer delays span `D = 2` to 5 in every attempt.

## 11. Costs

The costs below are estimates from the RTL units that each attempt would change, against the release 2.0 netlist of 126 multipliers, 70 block RAMs and 39,104 LUTs (Resource Run Record, section 5). No RTL was written.

The 32-tone comb of all three attempts keeps the 12 correlator multipliers if the correlator is folded. Because the tones lie on a grid of `2**(P-6)` steps, each sample is rotated once by the lowest tone (4 products against 16 today) and added into one of 64 accumulators by its frame number modulo 64. A 64-point FFT of each lane's accumulators at the end of the window gives all 32 tone correlations, in 1,728 cycles for 18 lanes on the two processors that the rotation leaves free. The 576 CORDIC phases take about 3,500 cycles and the fit about 1,200. The accumulators grow from 4 to 64 per lane and bank, from 12 to 24 `DP16KD`. The weights of a symmetric even grid are a ramp and a constant, so the 8 weight registers can give way to two. The comb image keeps its size, because it holds one comb period whatever the tone count.

The equalizer of `rtl/lanes/equalizer.sv` holds one tap RAM per tap and a history RAM of `K - 1` samples, `2K - 1` block RAMs per band (7 at 4 taps), and `4K` multipliers (16). The tap solve of B and C runs in the engine on the FFT processors, about 5,600 products per lane at 12 taps, 101,000 for a subset, which is 12,600 cycles, plus the CORDIC of the realized phases. Its pseudo-inverse (taps by 60 points) and the shape state of 52 lanes take about 6 block RAMs. C drops the Farrow's Horner stages and its 8 multipliers per band, and the tap table of `engine_lane`. The three-multiplier product of `merged12` forms the sample sums after the history read and the tap sums after the tap read, so its RAMs stay 36 bits wide.

The estimates are given below. LUTs are rounded to hundreds and carry an uncertainty of about half of the change. The shortest comb period is the smallest `P` whose window-end budget (`2**(P-2)` frames of 28.8 comb cycles) holds the window-end work.

| Attempt              | Multipliers     | Block RAMs      | LUTs              | Shortest `P` | Training time to target | Front end to link |
|----------------------|----------------:|----------------:|------------------:|-------------:|------------------------:|------------------:|
| release 2.0          | 126 of 156      | 70 of 208       | 39,104            | 8            | not reached             | 1013.5 samples    |
| A, `tones`           | 126 (+0)        | 82 (+12)        | 41,400 (+2,300)   | 10           | not reached             | 1013.5 samples    |
| B, `long`            | 190 (+64)       | 120 (+50)       | 48,600 (+9,500)   | 12           | 86.5 ms (11 passes)     | 1141.5 samples    |
| C, `merged`          | 150 (+24)       | 106 (+36)       | 43,800 (+4,700)   | 12           | not reached             | 1077.5 samples    |
| C, `merged12`        | 150 (+24)       | 118 (+48)       | 46,200 (+7,100)   | 12           | 86.5 ms (11 passes)     | 1125.5 samples    |

B needs 64 more multipliers, more than twice the 30 that are free, so it does not fit the device. `merged12` fits with 6 multipliers to spare and takes 57% of the block RAMs. It passes the LUT estimate of the requirements (44,900) by about 1,300 and uses 55% of the device's LUT4.

The 533-sample pin-to-link delay is set by the release point and does not change in any attempt. The lane path delivers slot 31 of frame `m` under 200 dsp cycles after sample `32f` enters the filterbank (Filterbank, section 3, and Lane Path, section 6), so the 512-cycle release point leaves over 300 cycles for a longer adder tree. What grows is the trained delay from the front-end input to the link, by the equalizer's added delay (4, 2 and 3.5 frames). It stays under 12 us, against the limit of 20 us. The shortest comb period rises from 8 to 10 for A and to 12 for B and C, so `train_short` (`P = 8`) could train none of them, and the testbench would need its training case at `P = 12` or more CORDICs and engine multipliers.

## 12. Choice

Attempt C in its 12-tap form (`merged12`) is chosen for the RTL of a later release. It is the only attempt that meets 0.01 frame on both measures at every step offset and seed and on every smooth shape, and that fits the device's multipliers. B meets the target with a little more margin but needs 190 multipliers of 156. A leaves one delay per channel, so it can satisfy only one measure of the two. The 9-tap form of C fits but misses near 0.19 of the channel rate.

The chosen design contains:

* a comb of 32 tones per bin on a grid of `2**(P-6)` steps, with the comb phases `i*i / 2048` turns and the weights of a uniform least-squares fit;
* a folded correlator (one rotation per sample, 64 accumulators per lane and bank, a 64-point FFT at the window end) on the present 12 multipliers;
* a Farrow resampler that delays by whole frames only, and a 12-tap equalizer with 17-bit samples and taps and three multipliers for each complex product;
* an engine that splits the residual into line and shape and solves the taps from a fixed pseudo-inverse on the correlator's FFT processors, with a shortest comb period of `P = 12`.

A finer sweep around the worst offsets, 0.1625 to 0.2125 either side in steps of 0.00625 at seeds 1 to 5, and the offsets that seeds 1 to 5 draw (95 runs), was made on commit `39670e2` by

    python3 -m model.gdstudy --attempt merged12 --sweep fine --out runs/training/gd_merged12/fine.json

Every run met both measures. The worst was 0.00874 / 0.00014 frame at an offset of -0.19375 (seed 2), a margin of 13%, and the drawn offsets gave 0.0018 to 0.0043 frame. Section 13 lists what the model does not yet show.

## 13. Checks and Gaps

`model/train.py --dense-probes` exits with status 1 unless both spreads are below 0.01 frame, and did so on every ripple and step run of section 9. `model/gdstudy.py` exits with status 1 when any run of a sweep misses on either measure, as it did for `merged` and for the release sweep. The unit tests in `tests/model/test_group_delay.py` check that a linear phase gives its slope on the dense probes, that the uniform fit weights a half-band step by one half, that bad probe sets, phases and step offsets are refused, that the study engine with the four release tones writes exactly what the release engine writes, and that the K-tap and narrow equalizers match the lane equalizer. With the unwrap taken out of `phase_slope`, the linear-phase test failed at a delay of 3.9 frames, and with a wrong shift in the study's reference phase the two engine comparisons failed. Both changes were undone.

The following were not run or not shown:

* No RTL was written, and the costs of section 11 are estimates. The fixed-point form of the tap solve, the folded correlator's FFT and the three-multiplier equalizer were not specified, and the model solves the taps in floating point. Only the equalizer's 17-bit arithmetic is modelled exactly.
* The comb phases of the 32-tone comb, the weaker tones (4.4 dB) and the noise were run only as in the model's front end (1 LSB rms). Dispersion beyond two frames, a step sharper than 62.5 kHz and two steps in one channel were not run. A sharp enough step defeats any finite tone grid.
* The tap fit holds the equalizer's gain outside plus or minus 0.25 of the channel rate only lightly. After training, the `merged12` taps stay within -0.13 to +0.28 dB inside that band and reach +2.0 dB outside it with the worst step (`gain_step.json`) and +0.85 dB with the ripple (`gain_ripple.json`, commit `fd3720c`, each file naming its command). The gains of the other attempts were not recorded.
* The shortest comb period of 12 means that `train_short` at `P = 8` cannot exercise the chosen design, and the choice changes the architecture, so it needs the review that the requirements ask for before any RTL.

## 14. Bit-Exact In-Channel Loop

The `merged12` design of section 12 is now specified in integer arithmetic (specification, section 4.6) and modelled bit for bit in `model/inchannel.py`. `model/inchannel_train.py` trains it as `model/gdstudy.py` does (`L = 26`, `P = 13`, 16 passes, default loop gain, 1 LSB rms of ADC noise) and measures both spreads after every pass. Against the floating-point study the model changes the following: the comb image is computed from the sine table, the correlator folds each window into 64 accumulators and transforms them with the 64-point FFT of the specification, the phases come from the CORDIC, the line and shape are split with integer weights, and the taps are solved from the rounded pseudo-inverse at 60 points on the grid of 1/128 of the channel rate (the study held the outside of the band at 28 points spaced 0.015). The whole-frame delay is exact and applied where the equalizer reads its history. Each window starts 40 frames of history earlier instead of 32, because the 12-tap path reaches 34 frames back at `D = 4`, so the study's first frames of each window began from a partly empty filterbank history. A run counts as met when both measures are under 0.01 frame on every one of the last four passes, the rule that specification section 4.5 now states.

The sweeps were made on commit `31fca70`, worst first, four runs side by side at a machine load of 10 to 23, each run taking 14 to 49 s, by

    python3 -m model.inchannel_train --sweep step --jobs 4 --out runs/training/inchannel/step.json
    python3 -m model.inchannel_train --sweep smooth --jobs 4 --out runs/training/inchannel/smooth.json
    python3 -m model.inchannel_train --sweep fine --jobs 4 --out runs/training/inchannel/fine.json

and every one of the 200 runs met both measures. The worst step spread over the five seeds at each offset is given below, ten probes / dense probes, in frames, as judged (the largest of the last four passes), at pass 16, and from the floating-point study at pass 16 (`gd_merged12/sweep.json`, section 10).

| Offset   | Bit-exact, last four passes | Bit-exact, pass 16 | Floating point, pass 16 | Met    |
|---------:|-----------------------------|--------------------|-------------------------|--------|
| -0.25000 | 0.00110 / 0.00042           | 0.00110 / 0.00034  | 0.00098 / 0.00030       | 5 of 5 |
| -0.21875 | 0.00199 / 0.00048           | 0.00189 / 0.00030  | 0.00191 / 0.00032       | 5 of 5 |
| -0.18750 | 0.00870 / 0.00049           | 0.00857 / 0.00012  | 0.00854 / 0.00015       | 5 of 5 |
| -0.15625 | 0.00396 / 0.00051           | 0.00392 / 0.00012  | 0.00398 / 0.00013       | 5 of 5 |
| -0.12500 | 0.00144 / 0.00047           | 0.00118 / 0.00015  | 0.00130 / 0.00015       | 5 of 5 |
| -0.09375 | 0.00211 / 0.00045           | 0.00210 / 0.00020  | 0.00210 / 0.00019       | 5 of 5 |
| -0.06250 | 0.00297 / 0.00046           | 0.00291 / 0.00015  | 0.00287 / 0.00013       | 5 of 5 |
| -0.03125 | 0.00093 / 0.00045           | 0.00065 / 0.00012  | 0.00059 / 0.00012       | 5 of 5 |
| 0.00000  | 0.00152 / 0.00047           | 0.00140 / 0.00015  | 0.00138 / 0.00015       | 5 of 5 |
| +0.03125 | 0.00092 / 0.00047           | 0.00066 / 0.00014  | 0.00062 / 0.00014       | 5 of 5 |
| +0.06250 | 0.00306 / 0.00049           | 0.00297 / 0.00015  | 0.00293 / 0.00016       | 5 of 5 |
| +0.09375 | 0.00216 / 0.00046           | 0.00199 / 0.00017  | 0.00201 / 0.00020       | 5 of 5 |
| +0.12500 | 0.00143 / 0.00052           | 0.00127 / 0.00015  | 0.00137 / 0.00014       | 5 of 5 |
| +0.15625 | 0.00434 / 0.00050           | 0.00434 / 0.00015  | 0.00442 / 0.00013       | 5 of 5 |
| +0.18750 | 0.00871 / 0.00048           | 0.00852 / 0.00014  | 0.00844 / 0.00014       | 5 of 5 |
| +0.21875 | 0.00236 / 0.00045           | 0.00212 / 0.00030  | 0.00205 / 0.00031       | 5 of 5 |
| +0.25000 | 0.00101 / 0.00046           | 0.00101 / 0.00033  | 0.00091 / 0.00034       | 5 of 5 |

The smooth shapes are given below in the same way, as the worst of seeds 1 to 5.

| Shape  | Bit-exact, last four passes | Bit-exact, pass 16 | Floating point, pass 16 | Met    |
|--------|-----------------------------|--------------------|-------------------------|--------|
| cosine | 0.00083 / 0.00032           | 0.00064 / 0.00012  | 0.00056 / 0.00013       | 5 of 5 |
| slope  | 0.00074 / 0.00031           | 0.00062 / 0.00013  | 0.00055 / 0.00014       | 5 of 5 |
| edge   | 0.00071 / 0.00024           | 0.00067 / 0.00010  | 0.00054 / 0.00012       | 5 of 5 |
| ripple | 0.00115 / 0.00022           | 0.00097 / 0.00015  | 0.00092 / 0.00016       | 5 of 5 |

The fine sweep of section 12 (95 runs) met on every run. Its worst run is the step at +0.19375 at seed 5, 0.00890 / 0.00036 frame over the last four passes, and it is the worst of all 200 runs. That leaves a margin of 11.0% to the target, against 13% in floating point (0.00874 at -0.19375, seed 2, which reads 0.00887 here). The drawn offsets of seeds 1 to 5 gave 0.0018 to 0.0044 frame.

At pass 16 the bit-exact ten-probe spread is within -0.00018 to +0.00017 frame of the floating-point spread of the same run over all 200 runs, and the dense spread within 0.00008. The dense figures judged over the last four passes are up to 0.00052 against 0.00034 at pass 16, because the shape still settles with `k = 1` after pass 12. The ten-probe spread moves by up to 0.0004 frame between the last four passes. Every run reached both measures under 0.01 frame by pass 11, and the trained delays span `D = 2` to 5.

### 14.1 Noise and Comb Period

The worst offsets of the fine sweep, plus and minus 0.19375 at seeds 1 to 5, were trained again at 64 LSB rms of ADC noise, and the two worst runs also alone at 1 LSB, on the same commit, by

    python3 -m model.inchannel_train --shape step --seed SEED --step-offset OFFSET --noise 64 \
        --out runs/training/inchannel/noise64/step_sSEED_OFFSET.json
    python3 -m model.inchannel_train --shape step --seed SEED --step-offset OFFSET --noise 1 \
        --out runs/training/inchannel/noise1_sSEED.json

The figures are given below as ten probes / dense probes over the last four passes.

| Offset, seed   | 1 LSB rms         | 64 LSB rms        | Ten probes, passes 13 to 16 at 64 LSB | Met at 64 LSB |
|----------------|-------------------|-------------------|---------------------------------------|:-------------:|
| +0.19375, 5    | 0.00890 / 0.00036 | 0.00879 / 0.00211 | 0.00855, 0.00879, 0.00719, 0.00618    | yes           |
| -0.19375, 2    | 0.00887 / 0.00049 | 0.01199 / 0.00181 | 0.01199, 0.00873, 0.00792, 0.00887    | **no**        |
| +0.19375, 1    |                   | 0.01052 / 0.00185 | 0.00828, 0.00846, 0.01052, 0.00831    | **no**        |
| -0.19375, 1    |                   | 0.00974 / 0.00209 | 0.00821, 0.00974, 0.00768, 0.00645    | yes           |
| other six runs |                   | 0.00667 to 0.00905 / up to 0.00207 |                      | yes           |

At 64 LSB rms two of the ten runs miss on one pass each, and the ten-probe figure of one run scatters by up to 0.0041 frame from pass to pass. The measure of specification section 4.5 is taken at 1 LSB, so these runs do not decide the target, but the 11% margin does not hold against that noise. The probe windows carry the same noise as the training windows, and the share of the scatter that is measurement rather than trained state was not separated.

The two worst runs were also trained at `P = 12`, the shortest period of the design, with `--comb-period 12` (`runs/training/inchannel/p12`). They gave 0.00893 / 0.00037 (+0.19375, seed 5) and 0.00889 / 0.00046 frame (-0.19375, seed 2), so the shorter window costs under 0.0001 frame.

### 14.2 Checks and Gaps

`model/inchannel_train.py` exits with status 1 unless every run of a sweep meets both measures over the last four passes. It exited with 1 on the 64 LSB run at -0.19375, seed 2, which was run again alone to read the status and gave the same figures to the last digit. `tests/model/test_inchannel.py` compares the integer comb, correlator, FFT, CORDIC, line split, tap solve and realized shape with floating-point forms within stated bounds, checks the three-multiplier product and the exact whole-frame delay bit for bit, trains one lane across a whole frame from `D = 4` to 3 and back to 4 with no glitch at either flip, and finds that a bad input frame changes the outputs of exactly 35 frames at `D = 7`. Each of eight faults planted in the model and in `model.train` made its test fail.

The following were not run or not shown:

* No RTL was written. The training bench, like that of section 7, takes each lane's new coefficients as active for the whole next window of its subset and leaves the flags and cancel rules aside, so a flip inside a window is exercised only by the lane test.
* The pseudo-inverse table and the twiddles are rounded from floating point when the model loads. A test holds their digests, but they were computed on one machine only.
* Dispersion beyond two frames, a step sharper than 62.5 kHz, two steps in one channel and the noise levels between 1 and 64 LSB were not run. `P = 12` was run only at the two worst offsets.
* The probe measure is still a floating-point correlator on the bit-exact outputs, and the front end is floating point, as in section 7.

### 14.3 Resources Implied

The integer design fixes the word widths and memory sizes of specification section 4.6, and the table below sets what they imply beside the estimates of section 11. Figures are per design, both bands, with the unit breakdown of release 2.0 (126 multipliers, 70 `DP16KD`). No RTL was written, so the bank arrangement is an assumption and LUTs were not estimated again.

| Item                                  | Section 11 estimate | Integer design                                             |
|---------------------------------------|--------------------:|------------------------------------------------------------|
| Multipliers                           | 150 of 156          | 150: filterbanks 64, equalizers 72 (12 taps x 3, both bands), update loop 14 |
| Equalizer `DP16KD`, per band          | 23                  | 28: 12 tap RAMs (768 words x 34 bits), 16 history banks (640 words x 34 bits used) |
| Lane path `DP16KD`, both bands        |                     | 58, against 24 (the Farrow banks and 4-tap equalizer go)   |
| Correlator accumulators               | 24 `DP16KD`         | 12 `DP16KD`: 2,304 words x 50 bits (52 for the FFT in place) |
| Shape state, pending shape, solve     | about 6 `DP16KD`    | 8: 1,664 and 576 words x 20 bits, 720 words x 36 bits; the tap table goes |
| Block RAMs, whole design              | 118 of 208          | 111 of 208 (53%)                                           |
| Window-end work at 90 MHz             | about 19,000 cycles (its items summed) | 18,024 cycles, `P = 12` or 13           |
| LUTs                                  | about 46,200        | not estimated again                                        |

The history banks follow the Farrow's banking by frame number, here modulo 16, so the 12 samples of one lane lie in 12 different banks and are read in one cycle. Banking modulo 12 would save four `DP16KD` per band. The accumulators stay at 12 `DP16KD`, because the folded correlator keeps 64 words of 50 bits per lane and bank where the release keeps four of 96. The widest accumulators are 39 bits in the equalizer and the tap response, 42 bits in the tap solve and 45 bits in the FFT products, and the correlator accumulators shrink from 48 to 25 bits.
