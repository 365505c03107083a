# Out-of-Context Timing of the Units

Each unit was synthesized alone (`synth_ecp5`) and placed and routed out of
context on LFE5U-85F CABGA554 (`nextpnr-ecp5 --out-of-context --placer
static`). The target is about a third above the unit's clock, because the
full device takes that margin back: 133 MHz for the 100 MHz domains, 120 MHz
for the 90 MHz comb domain and 67 MHz for the 50 MHz host clock. The scripts
are the `synth.sh` and `timing.sh` files of each unit testbench folder.

## Results

The figures below are the achieved clock per seed, in MHz.

| Unit | Clock | Target | Grade 8 | Grade 7 | Script |
|---|---|---|---|---|---|
| filterbank (one band) | dsp | 133 | 152.7, 158.0, 153.9 | 127.2, 130.8, 127.4 | `tb/unit/filterbank/synth.sh` |
| lane path (one band) | dsp | 133 | 159.1, 156.6, 153.1 | 137.3, 135.8, 126.2 | `tb/unit/lanes/synth.sh` |
| link framer | dsp | 133 | 153 | not run | `tb/unit/link/timing.sh` |
| link transmitter | link SCLK | 133 | 321 | not run | `tb/unit/link/timing.sh` |
| link phase detector | 200 MHz | 267 | 382 | not run | `tb/unit/link/timing.sh` |
| PPS timer | dsp | 133 | 290 | not run | `tb/unit/link/timing.sh` |
| QSPI slave | host | 67 | 143 | not run | `tb/unit/host/timing.sh` |
| host registers | dsp | 133 | 164 | not run | `tb/unit/host/timing.sh` |
| comb registers | comb | 120 | 204 | not run | `tb/unit/host/timing.sh` |
| SRAM registers | sram | 133 | 190.0 | not run | `tb/unit/sram/timing.sh` |
| capture ring | sram, dsp | 133 | 235.3, 212.9 | not run | `tb/unit/sram/timing.sh` |
| snapshot | sram, dsp | 133 | 204.4, 167.1 | not run | `tb/unit/sram/timing.sh` |
| SRAM subsystem (on its pins) | sram, dsp | 133 | 136.9, 153.4 | not run | `tb/unit/sram/timing.sh` |
| comb tap | dsp | 133 | 151, 156 | 129, 134 | `tb/unit/engine/ooc_timing.sh` |
| correlator | comb | 120 | 159, 162 | 143, 138 | `tb/unit/engine/ooc_timing.sh` |
| CORDIC | comb | 120 | 180, 183 | 148, 155 | `tb/unit/engine/ooc_timing.sh` |
| engine lane arithmetic | comb | 120 | 139, 134 | 119, 107 | `tb/unit/engine/ooc_timing.sh` |
| update engine | comb | 120 | 124, 124 | 107, 105 | `tb/unit/engine/ooc_timing.sh` |
| distributor | dsp | 133 | 146, 136 | 120, 117 | `tb/unit/engine/ooc_timing.sh` |
| whole update loop | comb | 120 | 122.2, 120.9 | 107.0, 104.2 | `tb/unit/engine/ooc_timing.sh` |
| whole update loop | dsp | 133 | **129** | not run | `tb/unit/engine/ooc_timing.sh` |

The SRAM subsystem and the link transmitter cannot be placed out of context,
because their DDR and delay cells need real pins. They were placed on their
own pins of `flow/javelina.lpf`, and only those unit runs used
`--lpf-allow-unconstrained` for the unit's internal ports.

## Changes that decided the figures

The filterbank first reached 119 to 125 MHz. The exact-twiddle halving of the
FFT had three carry chains in one cycle, and splitting it over two registers
raised it to 145 to 155 MHz at the cost of two cycles of latency. Yosys then
left every multiplier's operand and product registers in fabric
(`REG_INPUTA_CLK` and `REG_OUTPUT_CLK` at `NONE`), which made the multiplier
paths critical. All 56 multipliers of the filterbank and the lane path became
`mult18` instances with the registers inside `MULT18X18D`, which freed 3,015
flip-flops.

| Unit, grade 8 seed 1 | Before | After |
|---|---|---|
| filterbank | 148.6 | 152.7 |
| lane path | 139.0 | 159.1 |

The lane path first reached 125.4 MHz, limited by the flip decision feeding
the bin-table look-up into the reorder-buffer address. Taking the flip one
cycle earlier and registering the table entry gave 139 to 142 MHz.

The whole update loop first reached 109 and 116 MHz on the comb clock, and
118.5 and 118.3 MHz at commit `1d7a099`, with 65 to 90% of every limiting
path in routing across a unit boundary or a wide reduction. Output and
staging registers at the unit boundaries, registered RAM outputs and kept
CORDIC control registers (commit `1d585e0`) gave 122.2 and 120.9 MHz.

## Misses

The whole update loop's dsp side fell from about 135 to 129 MHz against
133 MHz; the path is the full flag of the comb tap's crossing FIFO
(`rtl/lib/cdc_fifo.sv`) driving its memory write enable.
Grade 7 keeps the 100 MHz and 90 MHz clocks on every unit but not the
one-third margin. Hold time is not reported by out-of-context runs; the
full-design runs check it from the SDF (`tools/hold_check.py`).
