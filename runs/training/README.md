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

## 5. Checks and Gaps

The run fails (exit status 1) when the final spread is not below 0.01 frame, and it was seen to fail once on a bad input. With the fit weights negated (`--set 1008=0x2c79b --set 1009=0x395a7 --set 100a=27225 --set 100b=79973` at `P = 8`) the loop diverged to a spread of 10.1 frames and the command exited with 1.

The probe measurement uses a floating-point correlator on the bit-exact equalizer outputs, not the engine's own fixed-point correlator. The training run takes each lane's new coefficients as active from the next window of its subset, which is exact because a subset's apply lands `2**(P-2)` frames into the following window, long before the subset is measured again. The link framer, the flags and the cancel rules are left to the chip-level case runner. Only one front-end model was tried (three cosine terms of group-delay variation per band), and dispersion beyond two frames was not run.
