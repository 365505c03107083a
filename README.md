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

It installs what it needs, lints, checks the documents, runs the model's
self-check and unit tests, the unit testbenches, the top-level cases against
the model, the four-state run, the pin and constraint checks, synthesizes and
packs the whole design, and plants the faults of `tests/mutants.tsv`. Its
last line is `ci: N passed, N failed`.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface, clock and reset plan, pin plan, review table, unit documents |
| `model/` | bit-exact model, case runner, training run |
| `rtl/` | the design; `flow/rtl_files.f` lists the sources of the top level |
| `tb/` | unit testbenches, top-level testbench, gate-level run, primitive models |
| `tests/` | model unit tests, case definitions, planted faults, known misses |
| `formal/murphi/` | update protocol models (`make model`) |
| `flow/`, `tools/` | constraints, place-and-route scripts, checks |
| `runs/` | records of the runs that decided something |

## Targets

| Target | What it does |
|---|---|
| `make lint`, `make model-test`, `make unit`, `make tb` | checks run by CI |
| `make icarus` | four-state run of the smoke case |
| `make gate` | smoke case on the synthesized netlist |
| `make synth`, `make pack` | synthesis, packing for the device |
| `make pnr GRADE=8 SEED=1` | one full place and route with timing, hold and crossing checks |
| `make release` | every seed and grade, full-length simulations and coverage |
| `make model` | Murphi model checking (rumur), outside CI |

`build/` is a link to a folder outside the checkout, made by hand.

## Status

Status at the commit that carries this file.

### Met

### Open
