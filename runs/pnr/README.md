# Place-and-Route Runs of the Whole Design

Every run places and routes the whole top level on LFE5U-85F CABGA554 with
`make pnr` (`flow/pnr.sh`: `nextpnr-ecp5 --placer static`, no
`--timing-allow-fail`, no `--lpf-allow-unconstrained`), checks every clock
from the routed log, the clock crossings against `flow/crossings.tsv` and
hold from the SDF with `tools/hold_check.py` (150 ps skew allowance, an
assumed figure). From run 9 it also places with `flow/floorplan.py`, checks
every DSP block for one clock with `flow/check_dsp_clocks.py`, and from run
11 packs a bitstream whatever the timing. From run 73 the router rips up
arcs that fail their slack (`--tmg-ripup`), and from run 74 the QSPI enable
register is moved before routing by `flow/enable_place.py` (in its present
form from run 75). Figures are the post-route ones.

## Runs

The table below lists each run. Runs 1 to 3 had neither the update loop nor
the SRAM subsystem in the top level, which held their outputs at idle values.

| Run | Design | Flow | Grade | Seed | dsp (MHz) | comb (MHz) | Other clocks | Hold slack | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 | `bb47645` plus in-progress multiplier edits | default | 8 | 1 | 97.92 | 195.35 | met | 51 ps | dsp misses |
| 2 | `63d03ac` plus in-progress multiplier edits | default | 8 | 1 | 90.01 | 191.42 | met | 119 ps | dsp misses |
| 2b | `e5b8409` | `-nowidelut` | 8 | 1 | 103.83 | 167.59 | met | not run | met |
| 3 | `3c700e4` | `-nowidelut` | 8 | 2 | 86.87 | 175.01 | met | 116 ps | dsp misses |
| 3 | `3c700e4` | `-nowidelut` | 7 | 1 | 78.83 | 149.77 | met | 78 ps | dsp misses |
| 3 | `3c700e4` | `-nowidelut` | 8 | 1 | none | none | none | none | stopped after 30 min of routing |
| 4 | `4459300` (whole design) | `-nowidelut` | 8 | 1, 2 | none | none | none | none | router1 did not converge, 147,000 arcs left after 27 min |
| 4 | `4459300` | `-nowidelut`, router2 | 8 | 1, 3 | none | none | none | none | router2 stuck at 400 and 1,900 overused wires after 70 and 48 iterations |
| 5 | `09364ae` | `-nowidelut`, router2 | 8 | 1, 2, 3 | none | none | none | none | clk_dsp on a global; overuse 1,800 to 3,500 after 14 to 102 iterations |
| 6 | `1d7a099` plus the update-loop pipelining of `1d585e0` in progress | `-nowidelut`, router2 | 8 | 1 | 74.77 | 75.80 | sram 109.83, others met | not run | routed; dsp and comb miss |
| 7 | `1d585e0` | `-nowidelut`, router2 | 8 | 1 | 74.77 | 75.80 | sram 109.83, others met | 209 ps | routed; dsp and comb miss; one crossing over its bound |
| 7 | `1d585e0` | `-nowidelut`, router2 | 7 | 1 | 60.38 | 72.92 | sram 83.02, others met | 78 ps | routed; dsp, comb and sram miss; three crossings over their bounds |
| 7 | `1d585e0` | `-nowidelut`, router2 | 8 | 2, 3 | none | none | none | none | not converged when stopped (overuse 738 and 1,092 after 66 and 119 router2 iterations) |
| 8 | `a9ad9f7` working tree (reset and timeline copies) | no regions | 8 | 1, 2 | none | none | none | none | router2 diverged (overuse 132 at iteration 49, 4,226 at 99) |
| 8 | same | every LUT and FF in regions | 8, 7 | 1 to 4, 1 | none | none | none | none | static placer stalled in strict legalisation over 20 min |
| 8 | same | flip-flops in regions | 8 | 1 | none | none | none | none | static and HeAP placers stalled in legalisation over 20 min |
| 8 | same | block RAMs and multipliers in regions | 8 | 1 | 76.53 | 87.37 | sram 106.66, others met | not run | routed in 135 iterations |
| 9 | `8ffbbae` | DSP blocks by clock | 8 | 1 | 79.51 | 96.08 | sram 102.23, others met | 51 ps | dsp misses |
| 9 | `8ffbbae` | DSP blocks by clock | 8 | 2 | 80.13 | 71.31 | sram 106.68, others met | 51 ps | dsp and comb miss |
| 9 | `8ffbbae` | DSP blocks by clock | 8 | 3 | 75.11 | 94.87 | sram 97.28, others met | 51 ps | dsp and sram miss |
| 9 | `8ffbbae` | DSP blocks by clock | 8 | 4 | 78.46 | 93.55 | sram 105.76, others met | 51 ps | dsp misses |
| 9 | `8ffbbae` | DSP blocks by clock | 7 | 1 | 66.86 | 87.08 | sram 85.11, others met | 78 ps | dsp, comb and sram miss |
| 10 | `612177d` | DSP blocks by clock | 8 | 1 | 81.74 | 98.51 | sram 99.01, others met | 51 ps | dsp and sram miss |
| 10 | `612177d` | DSP blocks by clock | 8 | 2 | 79.46 | 87.87 | sram 106.54, others met | 51 ps | dsp and comb miss |
| 10 | `612177d` | DSP blocks by clock | 8 | 3 | 84.65 | 107.19 | sram 89.01, others met | 116 ps | dsp and sram miss |
| 10 | `612177d` | DSP blocks by clock | 8 | 4 | 75.95 | 96.14 | sram 109.79, others met | 51 ps | dsp misses |
| 10 | `612177d` | DSP blocks by clock | 7 | 1 | 75.44 | 86.36 | sram 86.23, others met | 78 ps | dsp, comb and sram miss |
| 11 | `7b8feef` (release run) | DSP blocks by clock | 8 | 1 | 82.31 | 99.03 | sram 102.51, others met | 119 ps | dsp misses |
| 11 | `7b8feef` | DSP blocks by clock | 8 | 2 | 83.44 | 98.00 | sram 102.05, others met | 51 ps | dsp misses |
| 11 | `7b8feef` | DSP blocks by clock | 8 | 3 | none | none | none | none | placement refinement stalled after its iteration 10; stopped after 45 min |
| 11 | `7b8feef` | DSP blocks by clock | 8 | 4 | 77.30 | 92.27 | sram 84.15, others met | 209 ps | dsp and sram miss |
| 11 | `7b8feef` | DSP blocks by clock | 7 | 1 | 73.80 | 86.87 | sram 98.81, others met | 78 ps | dsp, comb and sram miss; dsp to edge crossing 5.77 ns over 5.0 |
| 11 | `7b8feef` | DSP blocks by clock | 7 | 2 | 73.24 | 88.46 | sram 88.18, others met | 78 ps | dsp, comb and sram miss; dsp to edge crossing 6.79 ns over 5.0 |
| 11 | `7b8feef` | DSP blocks by clock | 7 | 3 | 72.43 | 82.36 | sram 92.32, others met | 78 ps | dsp, comb and sram miss |
| 11 | `7b8feef` | DSP blocks by clock | 7 | 4 | 70.58 | 87.33 | sram 92.99, others met | 108 ps | dsp, comb and sram miss |
| 12 | release netlist of `7b8feef` | `--tmg-ripup` | 8 | 1 | 97.69 | 95.56 | sram 102.03, others met | not run | routed in 62 iterations; dsp misses |
| 12 | same | `--tmg-ripup` | 8 | 2 | none | none | none | none | still ripping up after 1,443 router2 iterations (no overused wire, 115 arcs failing slack); stopped |
| 12 | `5dedf2b` (release run, stopped) | `--tmg-ripup` | 8, 7 | 1 to 4 | none | none | none | none | every seed still ripping up after 31 to 111 iterations; stopped |
| 13 | `7f5c98f` (release run) | DSP blocks by clock | 8 | 1 | 80.68 | 102.16 | sram 95.04, others met | 116 ps | dsp and sram miss |
| 13 | `7f5c98f` | DSP blocks by clock | 8 | 2 | 76.14 | 96.39 | sram 94.63, others met | 51 ps | dsp and sram miss |
| 13 | `7f5c98f` | DSP blocks by clock | 8 | 3 | 83.00 | 102.24 | sram 84.42, others met | 119 ps | dsp and sram miss |
| 13 | `7f5c98f` | DSP blocks by clock | 8 | 4 | 80.23 | 106.79 | sram 97.12, others met | 79 ps | dsp and sram miss |
| 13 | `7f5c98f` | DSP blocks by clock | 7 | 1 | 63.59 | 92.63 | sram 92.07, others met | 78 ps | dsp and sram miss |
| 13 | `7f5c98f` | DSP blocks by clock | 7 | 2 | 72.58 | 85.70 | sram 88.59, others met | 108 ps | dsp, comb and sram miss |
| 13 | `7f5c98f` | DSP blocks by clock | 7 | 3 | 70.95 | 86.57 | sram 83.38, others met | 78 ps | dsp, comb and sram miss |
| 13 | `7f5c98f` | DSP blocks by clock | 7 | 4 | 67.48 | 76.88 | sram 78.78, others met | 78 ps | dsp, comb and sram miss |

Run 2b was a synthesis-option comparison on a copy of the sources, without
the SDF hold check. Utilization of run 3 at grade 8 was 20,994 of 83,640
logic cells (25.1%), 21,083 flip-flops, 45 of 208 block RAMs, 112 of 156
multipliers and 119 I/O.

## Cause of the dsp misses

In every run the worst dsp path starts at a registered copy of the
filterbank timeline (`slot_last` of band 1), runs through a carry-chain
comparison and then through logic of band 0's filterbank, the link framer
and a host register, with three quarters of the delay in routing across the
die:

    clk-to-q  0.40  0.40 Source g_band[1].u_filterbank.slot_last_TRELLIS_FF_Q_4.Q
    routing   1.64  4.82 Net g_band[0].u_filterbank.hold_bad_... (105,47) -> (80,48)
    routing   3.01  8.00 Net u_link_framer.ram_wdata_... -> (13,50)
    routing   2.64 10.83 Net u_link_framer.release_late_... (13,50) -> (51,41)
    1.94 ns logic, 9.57 ns routing   (run 3, grade 8, seed 2)

Yosys merges identical flip-flops and identical timeline comparisons of
different units after flattening, so the units share one copy of the
timeline decode and its fan-out spans the die. Synthesis without wide LUT
multiplexers (`-nowidelut`) shortened it enough to pass on one seed (run 2b)
but not on another (run 3). The fix being made is to give each unit its own
registered timeline decisions, so that no single-cycle path leaves a unit.

## Whole design

Run 4 was the first with the update loop and the SRAM subsystem: 42,918 of
83,640 logic cells (51%), 34,490 flip-flops, 70 block RAMs, 126
multipliers. Neither router converged. The log showed nine clock nets
promoted to global networks but only eight routed on them:

    Info:     routing clock net $glbnet$qspi_cs_n$TRELLIS_IO_IN using global 0
    ...
    Info:     routing clock net $glbnet$clk_comb using global 7

clk_dsp, with 34,000 loads, was left to the general routing. The QSPI write
was issued by a flip-flop clocked on the CS_N rise, which made CS_N the
ninth clock. The write now leaves on its last SCK edge and CS_N only
resets, so run 5 has eight clock nets and clk_dsp on global 7. The placer's
estimates of run 5 were dsp 62.6 to 63.4 MHz, comb 75.9 to 87.9 MHz and
sram 103.7 to 107.2 MHz, and router2 still left 1,800 to 3,500 overused
wires after up to 102 iterations. The congested resource had not been
found when this record was written.

Run 6 was the first whole-design run to route (overuse reached zero at
router2 iteration 97), on a snapshot of the working tree taken while the
update loop was being pipelined. Run 7 is the landed commit `1d585e0`; its
netlist equals that snapshot's and gave the same figures. Utilization is
42,998 of 83,640 logic cells (51.4%), 35,158 flip-flops (42.0%), 70 of 208
block RAMs (33.7%), 126 of 156 multipliers (80.8%) and 119 I/O.

The worst paths of run 7 at grade 8 are routing across the die, not logic:

    comb: u_reset.g_domain[4].held -> rst_comb net 12.51 ns -> u_update_loop.u_engine.front_mask
          0.68 ns logic, 12.51 ns routing
    dsp:  g_band[0].u_lane_path.u_farrow.coef_mem output register -> host register bus write
          decode -> crossbar lane_bin logic -> Farrow coefficient memory
          1.84 ns logic, 11.54 ns routing

The comb path is the comb-domain reset distributed from one register to
the whole update loop; it needs per-unit reset copies with synchronous
release. The dsp path joins the register-bus write decode with the lane
path's coefficient and bin-table logic after Yosys merged their decodes;
it needs registered decodes kept per unit. One crossing is over its bound at
grade 8 (comb to dsp, 10.05 ns against 10.0 ns) and three at grade 7 (comb
to dsp 10.35 ns, dsp to adc1 14.35 ns, dsp to the 200 MHz detector
5.57 ns). Hold is met on both grades.

## Run 8: reset copies, timeline copies and regions

Run 8 placed the netlist with per-unit reset copies, per-unit timeline
counters and kept lane-path bus registers (commit `a9ad9f7`). The largest
reset net fell from 8,759 loads to about 1,400. Without regions, router2
diverged on both seeds: overuse fell to 132 by iteration 49 and then rose
to 4,226 by iteration 99 while the wire count grew. The congestion maps
(`--router2-heatmap`) put the overuse in the horizontal hex and the short
wires around the multiplier rows 34 and 58 at columns 40 to 64, where the
static placer had packed the multipliers of both bands and of the update
loop:

    WIRE_TYPE_H06  overused 2,171   WIRE_TYPE_V02  1,601   WIRE_TYPE_H02  1,272
    rows with most overuse: 45 to 56 (x), columns 32 to 37 and 57 to 63 (y)

Region constraints on every logic cell, and then on the flip-flops alone,
stalled both placers in legalisation for over 20 minutes. The static placer
spreads without regard to regions and then searches at random for a legal
site, and a LUT named after another unit's net alias can be packed with a
flip-flop of a region it cannot reach. Holding only the block RAMs and
multipliers in regions let the placer finish and anchored each unit by its
blocks: router2 reached zero overuse in 135 iterations, and seed 1 routed at
dsp 76.53, comb 87.37 and sram 106.66 MHz.

## Run 9: one clock per DSP block

The worst comb path of run 8 ended at a correlator multiplier that nextpnr
timed on clk_dsp. The four multipliers of a DSP block share its clock
inputs, and nextpnr 0.11 placed a comb multiplier in a block with dsp
multipliers, moved it to the block's second clock input and kept timing it
on the first. A two-multiplier test placed by hand in one block shows the
same false crossing, and in two blocks none (`tests/flow`). The floorplan now
gives each clock whole DSP blocks, and `flow/check_dsp_clocks.py` fails a
routed run with a mixed block; every run 9 seed reports `0 mixed`.

Run 9 (commit `8ffbbae`) routed every seed in 41 to 125 iterations. The
comb clock meets on three seeds of four and sram on three; dsp misses on
all four, and the worst dsp path is the same on every seed:

    active_period_TRELLIS_FF_Q -> u_update_loop.u_distributor frame mask carry chain
        -> bad-window and bad-head enables (band_ok)
    12.48 to 13.31 ns, 1.84 to 2.74 ns logic, 9.83 to 11.48 ns routing (seeds 1 to 4)

The distributor formed its frame mask from the period register through a
32-bit subtract in the same cycle as every frame compare. The worst comb
path of seed 2 is the comb register bus from the bridge by the host pins to
the fit-weight registers by the update loop (7.26 ns on one net), and the
worst sram path of seed 3 is the SRAM register write decode. Hold is met on
every seed (51 ps worst, 78 ps at grade 7). No crossing exceeds its bound.

| Clock, grade 8 | Run 7, seed 1 | Run 9, seeds 1 to 4 |
|---|---|---|
| dsp (100 MHz) | 74.77 | 79.51, 80.13, 75.11, 78.46 |
| comb (90 MHz) | 75.80 | 96.08, 71.31, 94.87, 93.55 |
| sram (100 MHz) | 109.83 | 102.23, 106.68, 97.28, 105.76 |

## Run 10: period decode, bus registers, update-loop retiming

Run 10 (commit `612177d`) decodes the distributor's frame masks bit by bit
from the period, gives the update loop its own copy of the period
register, registers the apply port of each lane path and the bus of the
comb registers, and includes the update-loop retiming that brought the
loop to 128.9 to 135.0 MHz (comb) and 140.9 to 151.7 MHz (dsp) out of
context (`runs/ooc`). The period path is gone from every seed. The comb
clock meets on three seeds of four and sram on two; dsp improves on three
seeds and misses on all four, now on a different path on each seed:

    seed 1  lane path 1 state read: req_addr -> state slot subtract -> Farrow
            coefficient RAM -> read word        12.23 ns, 10.22 ns routing
    seed 2  crossbar 0 frame collection: in_frame compare -> count -> buffer
            address at (24,36)                  12.59 ns, 10.93 ns routing
    seed 3  host register decode from the bridge address to the own
            registers                           11.81 ns,  9.62 ns routing
    seed 4  loop period copy -> bad-frame parity select -> window flags
                                                13.17 ns, 11.33 ns routing

Four fifths of every worst path is routing, and the routes detour around
the multiplier rows, where the design is densest. Hold is met on every seed
(51 ps worst). No crossing exceeds its bound with the 0.15 ns skew added.

| Clock, grade 8 | Run 9, seeds 1 to 4 | Run 10, seeds 1 to 4 |
|---|---|---|
| dsp (100 MHz) | 79.51, 80.13, 75.11, 78.46 | 81.74, 79.46, 84.65, 75.95 |
| comb (90 MHz) | 96.08, 71.31, 94.87, 93.55 | 98.51, 87.87, 107.19, 96.14 |
| sram (100 MHz) | 102.23, 106.68, 97.28, 105.76 | 99.01, 106.54, 89.01, 109.79 |

At grade 7, seed 1 reaches dsp 75.44 (run 9: 66.86), comb 86.36 (87.08)
and sram 86.23 (85.11) MHz.

## Run 11: the release run

Run 11 is the place and route of `make release` on a fresh clone of commit
`7b8feef` (eight runs side by side). Beside run 10 it decodes the lane
path's read selects before the bus register, gives the host registers a
kept copy of the bus, and compares the crossbar's incoming frame a cycle
ahead. At grade 8 the comb clock and the sram clock meet on seeds 1 and 2,
and dsp reaches 82.31 and 83.44 MHz. Seven runs routed, and `flow/pnr.sh`
packed a bitstream for each. Grade 8 seed 3 did not finish: the simulated
annealing refinement after the static placer printed its iteration 10 and
then made no progress for over 45 minutes, where the other seeds take about
8 s per iteration (seed 1: 29 iterations in 235 s). A second run of the same
netlist and seed stopped at the same iteration with the same costs, so the
stall is deterministic; both were stopped, and the release run reports the
seed as missed. The worst dsp paths are again spread over
units:

    grade 8 seed 1  host bridge address -> lane path 1 read decode     12.15 ns, 10.49 ns routing
    grade 8 seed 2  ADC1 FIFO read side -> alignment control            11.99 ns, 10.11 ns routing
    grade 8 seed 4  ADC1 FIFO write pointer sync -> overflow -> align   12.94 ns, 10.63 ns routing
    grade 7 seed 3  loop period copy -> bad-frame parity select         13.81 ns, 10.53 ns routing

The ADC1 read side and the alignment control sit at opposite ends of the
top half of the die (columns 108 and 68), so the band read loop crosses it
twice in one cycle. At grade 7 the dsp-to-edge crossing of the link phase
detector exceeds its 5.0 ns bound on seeds 1 and 2 (5.77 and 6.79 ns with
skew).

| Clock | Run 10, seeds 1 to 4 | Run 11, seeds 1 to 4 |
|---|---|---|
| dsp, grade 8 | 81.74, 79.46, 84.65, 75.95 | 82.31, 83.44, none, 77.30 |
| comb, grade 8 | 98.51, 87.87, 107.19, 96.14 | 99.03, 98.00, none, 92.27 |
| sram, grade 8 | 99.01, 106.54, 89.01, 109.79 | 102.51, 102.05, none, 84.15 |
| dsp, grade 7 | 75.44 (seed 1) | 73.80, 73.24, 72.43, 70.58 |

The 26-lane build (commit `55bd3fc` RTL, `L = 26`, grade 8, seed 1) routed
at dsp 71.04, comb 90.02 and sram 81.19 MHz, with no mixed DSP block and a
packed bitstream.

## Run 12: timing-driven rip-up

Run 12 routed the release netlist of run 11 with router2's timing-driven
rip-up (`--tmg-ripup`) on seeds 1 and 2, outside the flow. Seed 1 ended at
iteration 62 with dsp 97.69, comb 95.56 and sram 102.03 MHz, the best dsp
figure of any run. Its worst dsp path ran from the ADC1 FIFO read side
through the early reference-loss clear of run 11 into the link framer
(10.24 ns, 8.36 ns routing); commit `5dedf2b` keeps that clear to the band
samples. Seed 2 reached no overused wire at about iteration 150 and was
still ripping up 115 to 333 arcs that failed their slack at iteration
1,443, when it was stopped:

    Info:     iter=1443 wires=911643 overused=0 overuse=0 tmgfail=115 archfail=NA

Router2 of nextpnr 0.11 keeps ripping up while any arc fails its slack, so
it ends only on a seed that comes close to meeting timing. A release run
of commit `5dedf2b` with the option had every one of its eight seeds still
ripping up after 31 to 111 iterations and was stopped. The flow routes
without it (commit `7f5c98f`), and every run now stops after 90 minutes.

## Run 13: the release run of the release commit

Run 13 is the place and route of `make release` on a fresh clone of commit
`7f5c98f`, eight runs side by side. It differs from run 11 in the
reference-loss output of `align_ctrl` and the 90-minute limit. All eight
runs routed, with no mixed DSP block, no crossing over its bound at either
grade (the grade-7 dsp-to-edge crossing of run 11 is within its bound
here), hold met and a packed bitstream each. The comb clock meets on every
grade-8 seed; dsp and sram miss on all four:

    grade 8 seed 1  dsp  ADC1 FIFO write-pointer sync -> band read logic    12.39 ns, 9.73 ns routing
    grade 8 seed 2  dsp  distributor apply_frame -> lane path 0 (41,73)     13.13 ns, 11.12 ns routing
    grade 8 seed 3  dsp  loop period copy -> bad-frame parity select        12.05 ns, 9.19 ns routing
    grade 8 seed 3  sram rst_sram_unit[0] -> DAC output registers (126,89)  11.85 ns, 11.35 ns on one net
    grade 8 seeds 1, 2, 4  sram  SRAM register write decode                 10.30 to 10.57 ns

The SRAM subsystem takes one reset copy for all its blocks, and on seed 3
that net reaches the DAC output registers in bank 3 across the die; the
play-out needs a copy of its own. The SRAM register decode has the same
cause as the other register buses, a decode that starts from the far end
of its bus.

| Clock | Run 11, seeds 1 to 4 | Run 13, seeds 1 to 4 |
|---|---|---|
| dsp, grade 8 | 82.31, 83.44, none, 77.30 | 80.68, 76.14, 83.00, 80.23 |
| comb, grade 8 | 99.03, 98.00, none, 92.27 | 102.16, 96.39, 102.24, 106.79 |
| sram, grade 8 | 102.51, 102.05, none, 84.15 | 95.04, 94.63, 84.42, 97.12 |
| dsp, grade 7 | 73.80, 73.24, 72.43, 70.58 | 63.59, 72.58, 70.95, 67.48 |

## Run 14: every failing endpoint of the release netlist

Run 14 placed and routed the release netlist of run 13 again (commit
`7f5c98f`, same seeds) and gave the same figures to the last digit, so the
flow is deterministic for a given netlist and seed. nextpnr reports one
critical path per clock, so `tools/setup_paths.py` was written to time
every endpoint from the routed SDF, trace each failing one to its start
register and group them by the RTL lines of both registers. Its worst slack
is within 0.12 ns of nextpnr's figure (it takes the larger of the two
setup fields). On grade 8 it lists 644 to 1,150 failing dsp endpoints per
seed in about 20 groups, and the same groups appear on every seed:

    seed 1   858 endpoints  -2.626 ns  worst of 17 groups
       508  -1.490  align_ctrl.sv:94 -> align_ctrl.sv:145    alignment into the timeline copies
         4  -2.626  cdc_sync.sv:24 -> align_ctrl.sv:196      FIFO level into the band fault
       200  -0.536  requantizer.sv:65 -> link_framer.sv:259  lane streams into the framer
        14  -1.082  lane_path.sv:110 -> lane_path.sv:152     lane register read
        22  -0.562  javelina_top.sv:444 -> coef_distributor.sv:374
         8  -0.617  coef_distributor.sv:572 -> coef_distributor.sv:572

Every group is control logic between units: the alignment decision, the
ADC FIFO flags, the register buses, the distributor's frame and period
decodes and the framer's write control. No filterbank, Farrow or equalizer
data path misses at grade 8.

## Run 15: alignment decision and FIFO flags from registers

Run 15 (commit `e1dba26`, seeds 1 and 2 at grade 8, seed 1 at grade 7)
forms `decide`, `global_pass` and `global_align` a cycle early and holds
them in registers, gives each timeline copy its own alignment register, and
builds the ADC FIFO level and empty flag from the first synchronizer stage
(`READ_AHEAD`). The two alignment groups are gone from both seeds.

| Clock | Run 14, seeds 1, 2 | Run 15, seeds 1, 2 |
|---|---|---|
| dsp, grade 8 | 80.68, 76.14 | 85.04, 91.88 |
| comb, grade 8 | 102.16, 96.39 | 101.01, 97.50 |
| sram, grade 8 | 95.04, 94.63 | 98.71, 98.66 |
| dsp, grade 7, seed 1 | 63.59 | 75.99 |

## Run 16: lane path

Run 16 (commit `c85495b`, four seeds at grade 8 and two at grade 7) adds
the registered lane path: the register read in four cycles, registered
Farrow and equalizer write decisions, an active and a shadow crossbar table,
the equalizer products registered in the fabric, and a registered
commutator select in the filterbank. The lane-path groups are gone. What
remains on every seed is the framer's write control (up to 288 endpoints,
-1.28 to -3.52 ns), the loop period into the distributor (-0.62 to
-1.74 ns), and on seeds 2 and 4 the comb clock misses by 0.06 to 0.36 ns
on the update engine's protocol check into the correlator read.

| Clock | Run 16, seeds 1 to 4 |
|---|---|
| dsp, grade 8 | 74.60, 87.06, 81.71, 89.57 |
| comb, grade 8 | 91.42, 89.29, 100.62, 89.01 |
| sram, grade 8 | 107.72, 99.42, 110.53, 101.38 |
| dsp, grade 7, seeds 1, 2 | 77.27, 78.70 |

## Run 17: framer, register buses and SRAM

Run 17 (commit `8ddf44b`) adds the framer's registered lane streams and
release, the registered decodes of `sram_regs` and `host_regs`, a reset
copy for the comb play-out and the DAC pads, the registered play-out limits,
the capture ring input register, a registered full flag on the snapshot
FIFO and the registered FIFO head word. The sram clock now meets with a
fifth of margin on every grade-8 seed, and the dsp clock misses by 0.46 to
1.60 ns on 4 to 76 endpoints, all of them in the loop period and
comb-period boundary logic of the top level and the distributor, which the
next change replaces:

    seed 3   4 endpoints  -0.458 ns
         2  -0.458  javelina_top.sv:446 -> coef_distributor.sv:262
         2  -0.187  javelina_top.sv:440 -> javelina_top.sv:473

Grade-8 seed 4 stalled in the simulated-annealing refinement after the
static placer, at iteration 10, as seed 3 did in run 11, and was stopped
after 20 minutes without progress.

| Clock | Run 17, seeds 1 to 4 |
|---|---|
| dsp, grade 8 | 87.97, 92.62, 97.79, stalled |
| comb, grade 8 | 88.75, 99.57, 98.28, stalled |
| sram, grade 8 | 122.17, 119.35, 119.90, stalled |
| dsp, grade 7, seeds 1, 2 | 77.51, 77.07 |
| comb, grade 7, seeds 1, 2 | 71.99, 86.75 |
| sram, grade 7, seeds 1, 2 | 99.86, 92.82 |

## Run 18: update loop decodes; grade 8 met on three seeds

Run 18 placed the netlist of commit `432e50e` (four seeds at grade 8, two
at grade 7). Beside run 17 it registers the loop period decodes beside the
distributor logic that uses them, takes the comb-period boundary test a
cycle ahead in the top level, registers the bin streams and the equalizer
frames on their arrival at the distributor, compares the apply release
from registers, reads the pre-twiddle table a cycle ahead with one register
per multiplier, and tests the FFT halving clamp a stage earlier.

Every clock meets on seeds 1, 2 and 3 at grade 8, with hold met (51 to
116 ps), no crossing over its bound, no mixed DSP block and a packed
bitstream each. Seed 4 misses dsp by 1.13 ns on 32 endpoints, inside the
distributor (its bad-window flags and the coefficient FIFO read side):

    seed 4   32 endpoints  -1.129 ns
        16  -1.129  coef_distributor.sv:202 -> coef_distributor.sv:209
         2  -0.943  cdc_fifo.sv:117 -> coef_distributor.sv:308
         4  -0.648  g_band[0].u_lane_path.u_equalizer -> equalizer.sv:151

At grade 7 the dsp clock misses on 16 and 68 endpoints (seeds 1 and 2),
in the distributor, the crossbar, the host registers and the framer, and
the comb clock on the update engine's status decode.

| Clock | Run 18, seeds 1 to 4 |
|---|---|
| dsp, grade 8 | 100.46, 109.10, 102.30, 90.80 |
| comb, grade 8 | 107.08, 92.73, 99.36, 93.98 |
| sram, grade 8 | 128.77, 116.00, 110.46, 124.38 |
| dsp, grade 7, seeds 1, 2 | 92.31, 79.28 |
| comb, grade 7, seeds 1, 2 | 80.65, 82.63 |
| sram, grade 7, seeds 1, 2 | 103.50, 115.07 |

Run 19 (commit `9d5e9d9`) was stopped in placement, because a later commit
superseded its netlist before it finished.

## Run 20: second round at grade 7

Run 20 (commit `ce9e0d9`) adds a second round of changes aimed at grade 7:
a registered comb register decode, the update engine's status decode and
error stop from registers, read-ahead FIFO flags on the comb side, the
framer's release from a frame OR and registered hit bits, a rotating copy
of the crossbar table, the equalizer tap RAM without read-during-write
logic, the prototype tables read a cycle ahead, and the play-out FIFO level
as a register. The comb clock now meets at grade 7 on both finished seeds
(93.69 and 95.32 MHz), but dsp fell on every grade-8 seed, to 81.85 to
98.46 MHz. The report shows why: the distributor's bin-stream registers had
the same input as the crossbar's frame register, and synthesis had merged
them into one register between the two units, 7.3 ns of routing from
either.

    seed 3   34 endpoints  -2.333 ns
        16  -2.333  coef_distributor.sv:202 -> coef_distributor.sv:209
         2  -0.956  coef_distributor.sv:667 -> coef_distributor.sv:651

Seeds 1 and 4 at grade 7 and seed 4 at grade 8 were still routing after 35
minutes and were stopped for run 21.

| Clock | Run 20, grade 8, seeds 1 to 3 | Grade 7, seeds 2, 3 |
|---|---|---|
| dsp | 87.44, 98.46, 81.85 | 67.16, 79.35 |
| comb | 103.77, 101.25, 96.27 | 93.69, 95.32 |
| sram | 123.29, 119.09, 120.95 | 115.02, 111.56 |

## Run 21: distributor registers of its own

Run 21 (commit `4a9f023`) gives the distributor bin-stream registers of its
own, registers its frame tests and the crossbar frame before the boundary
frame, reads the coefficient FIFO ahead and registers the SYNC word. Every
clock meets on seeds 2 and 3 at grade 8 (dsp 114.77 and 105.80 MHz, the
best of the flow). Seed 1 misses dsp by 0.48 ns on 8 endpoints and seed 4
by 1.26 ns on 2; at grade 7 seed 3 misses dsp by 0.39 ns:

    grade 8 seed 1   8 endpoints  -0.484 ns
         2  -0.484  coef_distributor.sv:486 -> u_update_loop.u_status_fifo
         2  -0.310  u_capture0 -> align_ctrl.sv:232
    grade 8 seed 4   2 endpoints  -1.255 ns
         2  -1.255  coef_distributor.sv:712 -> coef_distributor.sv:696
    grade 7 seed 3 (sram) 1,018 endpoints  -3.292 ns
        88  -3.292  reset_copies.sv:23 -> cdc_sync.sv:24

The seed-4 path is the distributor's copy of the apply frame for its release
compare, which synthesis had merged with the apply frame sent to the
crossbars; only the copy was kept. On grade-7 seed 3 one sram reset copy
reached the SRAM blocks after 12.5 ns on one net.

| Clock | Run 21, grade 8, seeds 1 to 4 | Grade 7, seeds 1 to 4 |
|---|---|---|
| dsp | 97.47, 114.77, 105.80, 90.72 | 83.28, 94.06, 97.46, 77.86 |
| comb | 95.35, 110.12, 107.78, 100.85 | 88.67, 74.55, 93.49, 85.73 |
| sram | 123.40, 125.61, 130.50, 120.05 | 99.91, 112.42, 75.23, 107.11 |

## Run 22: grade 8 met with a seventh of margin

Run 22 (commit `f45cb97`) adds a third lane-path round (kept copies of the
equalizer's operand selects and bypass words, of the coefficient slot and
of the crossbar's read sequencer), reset copies for every SRAM block and for
each FFT, registered status writes before their FIFO, `FULL_AHEAD` on both
loop FIFOs, and the apply frame and its release copy kept apart. Synthesis
had also merged three of the six alignment registers of the timeline
copies, because only the copies were kept; the decision block is kept now.

Every clock meets on seeds 1, 2 and 3 at grade 8, with dsp at 115.10,
114.18 and 107.40 MHz, hold met (51 to 116 ps), every crossing within its
bound (the closest is dsp to the link edge clock, 4.22 ns against 5.0 ns
with skew) and no mixed DSP block. Seed 4 misses dsp on 6 endpoints.
Grade 7 seed 1 misses dsp by 0.56 ns on 4 endpoints and meets comb and sram;
seed 3 was still routing at iteration 355 (183 overused wires) and was
stopped:

    grade 8 seed 4   6 endpoints  -2.472 ns
         2  -2.472  coef_distributor.sv:486 -> coef_distributor.sv:486
         2  -1.909  crossbar.sv:118 -> crossbar.sv:130
    grade 7 seed 1   4 endpoints  -0.559 ns
         2  -0.559  filterbank.sv:258 -> crossbar.sv:130
         2  -0.162  align_ctrl.sv:143 -> align_ctrl.sv:177
    grade 7 seed 4   132 endpoints  -1.434 ns
         2  -1.434  coef_distributor.sv:164 -> coef_distributor.sv:351
         2  -1.410  filterbank.sv:258 -> crossbar.sv:130
        26  -0.995  g_band[0].u_lane_path.u_equalizer (first adder stage)
        52  -0.414  g_band[0].u_lane_path.u_requantizer -> requantizer.sv:95

The crossbar's frame compare takes the filterbank's frame after a long
route in both grades, and the distributor's status entry select has one
route of 9.7 ns on grade-8 seed 4.

| Clock | Run 22, grade 8, seeds 1 to 4 | Grade 7, seeds 1, 2, 4 |
|---|---|---|
| dsp | 115.10, 114.18, 107.40, 81.70 | 97.17, 78.43, 89.56 |
| comb | 105.32, 105.13, 104.09, 104.58 | 90.69, 78.97, 92.52 |
| sram | 105.94, 133.17, 129.05, 120.28 | 112.55, 105.20, 106.24 |

## Run 23: a release run of the run 22 RTL

Run 23 is the place and route of `make release` on a fresh clone of commit
`3d6d118` (the RTL of run 22), eight runs side by side. That release run
failed its four-state step on an Icarus build error, fixed in commit
`3a4bd12`, which leaves the netlist identical (run 25). Every figure equals
run 22 to the last digit, so the flow is repeatable from a clean checkout.
At grade 8 every clock meets on seeds 1, 2 and 3 (the committed seed and
two others), hold and every crossing too, and seed 4 misses dsp; the rule
of the committed seed and one other is met. At grade 7 no seed meets every
clock. Grade-7 seed 3 was still routing after 365 iterations, with the
overuse rising from 19 to 703 wires, and was stopped, so the release
reports it as failed.

| Clock | Grade 8, seeds 1 to 4 | Grade 7, seeds 1 to 4 |
|---|---|---|
| dsp | 115.10, 114.18, 107.40, 81.70 | 97.17, 78.43, stopped, 89.56 |
| comb | 105.32, 105.13, 104.09, 104.58 | 90.69, 78.97, stopped, 92.52 |
| sram | 105.94, 133.17, 129.05, 120.28 | 112.55, 105.20, stopped, 106.24 |
| worst hold slack (ps) | 51, 116, 51, 119 | 78, 78, stopped, 78 |

## Run 24: 26 lanes per band

Run 24 placed the 26-lane build (`L = 26`) of the same RTL (commit
`3d6d118`) at grade 8 on seeds 1 and 2. Seed 2 meets every clock (dsp
105.12, comb 113.77, sram 129.63 MHz) with hold met (51 ps), every crossing
within its bound and no mixed DSP block. Seed 1 misses dsp by 0.88 ns on 42
endpoints, in the equalizer's first adder stage and the distributor's
status logic:

    seed 1   42 endpoints  -0.881 ns
         6  -0.881  g_band[0].u_lane_path.u_equalizer (first adder stage)
        34  -0.801  coef_distributor.sv:169 -> coef_distributor.sv:486
         2  -0.613  equalizer.sv:184 -> mult18.sv:24

| Clock, L = 26 | Run 11 (`55bd3fc`), seed 1 | Run 24, seeds 1, 2 |
|---|---|---|
| dsp | 71.04 | 93.90, 105.12 |
| comb | 90.02 | 96.28, 113.77 |
| sram | 81.19 | 131.54, 129.63 |

Seeds 3 and 4 and grade 7 were not run at L = 26.

## Run 25: the release run of release 1.1

Run 25 is the place and route of `make release` on a fresh clone of commit
`3a4bd12`, whose netlist is byte-identical to that of run 23. Its figures
equal those of runs 22 and 23 on every finished seed, and grade-7 seed 3
again did not converge in routing and was stopped. The grade-8 rule (the
committed seed and one other) is met on seeds 1, 2 and 3; grade 7 is
missed.

## Run 26: reset copies per lane-path block

Run 26 (commit `8333dcb`) gives each lane path eight dsp reset copies and
each FFT stage its own, after the crossbar's single copy had reached about
400 registers with up to 2.75 ns of negative slack at grade 7 (release
run, seed 2). Only grade 7 was run. dsp met on seed 1 for the first time
at grade 7 (102.00 MHz), but comb missed there: the correlator's window
end reached the engine's window match through the lane select and a
32-lane reduction, 7.0 ns of routing after the first register:

    grade 7 seed 1   clk_comb, 8 endpoints  -2.124 ns
         2  -2.124  comb_correlator.sv:531 -> update_engine.sv:260
    grade 7 seed 2   clk_comb, 28 endpoints  -1.184 ns
        28  -1.184  comb_correlator.sv:161 -> comb_correlator.sv:161

Seed 3 diverged in routing (overuse 1,008 at iteration 77) and was
stopped.

## Runs 27 to 29: four rounds of unit retiming

Four units were retimed side by side against the groups of the release
run, each keeping its ports cycle-exact (16 of 16 cases, 27 reset tests,
unit tests, four-state run after every merge):

- crossbar: frame taken a cycle ahead from the filterbank (`fb_frame_next`)
  into a local register beside the frame compare, four reset copies by
  block, an own done copy for the apply frame;
- capture, host and FFT: alignment decision registered a cycle earlier,
  FIFO flags entering the last levels of the take logic, a kept LOADN
  register by each input delay, host address compares registered with the
  bus, FFT slot tags without reset;
- lane path: equalizer operands as the OR of two registers, products
  counted into rows straight from the multipliers, requantizer half
  decoded before its register;
- update loop: fill start enables from a registered quiet flag, window
  tag and target registered ahead, own UNTRAINED lane copy for the front
  mask, the engine's window match selecting between flags reduced apart.

Run 27 (commit `07acda0`) placed the first two rounds, run 28 (commit
`859c9dc`) all four, and run 29 (commit `d65f1be`) added the filterbank's
commutator selects as four kept registers (synthesis had merged each two-bit
pair into one register with 72 loads), an own realign copy for the loop, the
crossbar's changed mask taken from `frame_changed`, correlator operands read
a cycle ahead and a local copy of the requantizer's shift table.

Three of the changes made their paths worse on the routed die, on every
seed that routed:

    run 29, grade 7 seed 1   dsp, 128 endpoints  -3.433 ns
       128  -3.433  requantizer.sv:104 -> requantizer.sv:112
    run 29, grade 7 seed 3   comb, 150 endpoints  -2.790 ns
       150  -2.790  comb_correlator.sv:57 -> comb_correlator.sv:366
    run 29, grade 7 seed 4   dsp
         2  -2.728  mult18.sv:24 -> equalizer.sv:298

The requantizer's table read now sat between the bus side and the
datapath, with routes of 4 ns between neighbouring tiles; the correlator's
dispatch decode reached the new operand registers; and LUTs straight after
the multiplier outputs took routes of up to 10.4 ns. These three changes
were backed out in commit `78d040c`. Router2 diverged on two to three of
the eight seeds of each of these runs.

| Clock, grade 7 | Run 27, seeds 2, 3 | Run 28, seeds 2, 3 | Run 29, seeds 1 to 4 |
|---|---|---|---|
| dsp | 95.27, 94.39 | 73.66, 83.08 | 74.44, 93.76, 90.55, 79.53 |
| comb | 82.07, 95.07 | 90.04, 93.99 | 79.90, 83.22, 73.35, 91.28 |
| sram | 110.66, 101.63 | 111.73, 100.82 | 102.00, 99.38, 101.44, 109.88 |

Run 28's grade-7 seed 3 also had the dsp to link-edge crossing at 5.46 ns
against its 5.0 ns bound.

## Run 30: every clock met at grade 7 on one seed

Run 30 (commit `78d040c`) placed the design after the back-out. Grade-7
seed 3 meets every clock (dsp 102.06, comb 91.53, sram 108.60 MHz), hold
(78 ps), every crossing (closest dsp to the link edge clock, 4.72 ns
against 5.0 ns) and has no mixed DSP block; it is the first routed run to
meet grade 7. `tools/setup_paths.py`, which times the SDF on its own, puts
six endpoints of that run between -0.08 and -0.02 ns, where nextpnr
reports them met. Grade-7 seed 2 diverged in routing.

    grade 7 seed 1   dsp 93.71, comb 86.99 MHz
        36  -0.939  g_band[1].u_lane_path.u_equalizer (first adder stage)
         2  -0.930  coef_distributor.sv:169 -> coef_distributor.sv:490
        40  -0.458  reset_copies.sv:23 -> comb_correlator.sv:177
    grade 7 seed 4   dsp 82.54 MHz
        26  -2.383  farrow_path.sv:21 -> farrow_path.sv:31 (9.1 ns route)
    grade 8 seed 1   dsp 92.45 MHz
         4  -1.049  crossbar.sv:530 -> coef_distributor.sv:490

On grade-8 seed 1 the crossbar's event registers, which now took a local
late reset from a register of the crossbar, were placed by the crossbar,
so the long route moved behind them into the distributor; commit
`9751848` gives them a reset copy of their own again. The correlator's
scaled start phase had no reset value inside a reset block, so the reset
copy reached its clock enables (commit `3cbd7ae`).

The congested area of every diverging seed lies at columns 40 to 70 and
rows 30 to 60. `flow/unit_extent.py`, now run before routing, shows what is
placed there: band 0's equalizer, whose block RAMs and multipliers the
placer took from the ends of the band-0 regions nearest the middle, band 1's
equalizer, the distributor, its status entries, the comb tap and band 1's
requantizer. A second floorplan that stopped both band regions 15 columns
short of the middle (band 0 to column 47, band 1 from column 70) raised the
wirelength after placement by 11 to 15% and diverged on three of four
grade-7 seeds; seed 1 reached dsp 99.54 and comb 90.91 MHz. It was not
kept.

| Clock | Run 30, grade 7, seeds 1, 3, 4 | Grade 8, seed 1 | Second floorplan, grade 7 seed 1 |
|---|---|---|---|
| dsp | 93.71, 102.06, 82.54 | 92.45 | 99.54 |
| comb | 86.99, 91.53, 91.12 | 102.60 | 90.91 |
| sram | 103.09, 108.60, 95.10 | 119.26 | 115.37 |

## Run 31: grade 8 met on every seed

Run 31 (commit `9751848`) gives the crossbar's event registers their own
reset copy again. Grade 8 meets every clock on all four seeds, with hold
and every crossing, for the first time: dsp 100.57, 103.57, 108.35 and
115.61 MHz. Grade-7 seed 3 meets every clock again (dsp 100.55, comb
91.84, sram 106.95 MHz), seed 4 misses dsp by 0.27 ns and sram by 0.01 ns,
seed 2 misses dsp in band 0's equalizer adders, and seed 1 diverged in
routing (overuse 60 at iteration 264, 343 at 292).

    grade 7 seed 2   dsp 76.80 MHz
        72  -3.289  g_band[0].u_lane_path.u_equalizer -> equalizer.sv:315
        92  -3.122  g_band[0].u_lane_path.u_equalizer (first adder stage)
        34  -0.964  g_band[0].u_lane_path.u_requantizer -> requantizer.sv:95
    grade 7 seed 4   dsp 97.33, sram 99.95 MHz
        12  -0.274  align_ctrl.sv:198 -> g_band[0].u_filterbank.branches
         6  -0.273  sram_regs.sv:259 -> comb_playout.sv:235

The equalizer paths of seed 2 have routes of 5.8 and 7.9 ns between two
registers of the same unit, whose sixteen multipliers the placer spread
over two multiplier rows and 36 columns.

| Clock | Grade 8, seeds 1 to 4 | Grade 7, seeds 2, 3, 4 |
|---|---|---|
| dsp | 100.57, 103.57, 108.35, 115.61 | 76.80, 100.55, 97.33 |
| comb | 102.88, 109.64, 107.67, 109.24 | 91.90, 91.84, 91.95 |
| sram | 132.08, 128.88, 122.62, 107.27 | 112.37, 106.95, 99.95 |
| worst hold slack (ps) | 51, 51, 51, 51 | 78, 78, 78 |

## Run 32: a floorplan without the inner multiplier blocks

Run 32 placed the run-31 netlist with a third floorplan: the block-RAM
regions of the second floorplan of run 30 (band 0 to column 47, band 1
from column 70) and, in place of its shortened multiplier rows, the band
regions less their innermost DSP blocks (band 0 rows 34 and 58 at base
columns 40 and 49, band 1 row 34 at base columns 58 and 69), so that the
band equalizers could not take multipliers at the middle of the die.

| Clock, grade 7 | Seed 2 | Seed 3 |
|---|---|---|
| dsp | 86.90 | 101.94 |
| comb | 88.34 | 89.54 |
| sram | 101.97 | 101.64 |

Grade-7 seeds 1 and 4 and grade-8 seed 1 had high overuse in routing and
were stopped. Seed 3, the seed that met with the committed floorplan,
now misses comb, and seed 2 misses dsp and comb. The floorplan was not
kept.

## Run 33: a release run of commit `f002432`

`make release` on a fresh clone of commit `f002432` (the RTL of run 31)
with an empty build folder placed the same netlist as run 31 and gave the
same figures on every routed seed: grade 8 met on all four seeds, grade 7
met on seed 3 only. Grade-7 seed 1 was still diverging (overuse rising) at
the 60-minute limit of `flow/pnr.sh` and was stopped. The run's logs were
lost with the machine it ran on; run 35 repeats it.

## Run 34: 26 lanes per band on the release RTL

The RTL of commit `f002432` at L = 26, with the same floorplan:

| Clock | Grade 8 seed 1 | Grade 8 seed 2 | Grade 7 seed 1 |
|---|---|---|---|
| dsp | **93.70** | 103.03 | **73.34** |
| comb | not kept | 108.26 | 94.43 |
| sram | not kept | 126.49 | 107.76 |

Grade-8 seed 2 meets every clock with hold (116 ps); seed 1, the
committed seed, misses dsp by 0.90 ns in the equalizer's first adder
stage, as at L = 24 on some seeds (run 31, grade 7 seed 2). Grade-7 seed 3
was stopped in routing. Seeds 3 and 4 of grade 8 were not run.

## Run 35: the same netlist on another machine

`make release` on a fresh clone of commit `d153126` (the RTL of `f002432`)
on another machine of the same kind, with the same Yosys 0.69 and
nextpnr-ecp5 0.11.1, gave every figure of run 31 to the last digit on the
seven seeds that routed: grade 8 dsp 100.57, 103.57, 108.35 and 115.61 MHz,
grade 7 seed 3 dsp 100.55, comb 91.84, sram 106.95 MHz, seed 4 dsp 97.33
and sram 99.95 MHz, seed 2 dsp 76.80 MHz. Grade-7 seed 1 diverged again
(overuse 60 at iteration 252) and was stopped at 60 minutes. The flow is
deterministic for a given netlist and seed across machines too.
`tools/setup_paths.py` gives the same groups as before:

    grade 8 seed 1   dsp   4  -0.175  coef_distributor.sv:355 -> coef_distributor.sv:490
    grade 7 seed 3   comb  2  -0.045  update_engine.sv:843 -> update_engine.sv:318
                     dsp   2  -0.013  clock_monitor.sv:74 -> align_ctrl.sv:265

nextpnr reports these three runs met.

## Run 36: correlator start phase without reset; grade 7 met on the committed seed

Commit `1ea4581` takes the correlator's scaled start phase (`fill_scaled`)
out of its reset block. It is loaded in every idle cycle before it is
read, so it needs no reset, and the domain reset copy no longer reaches
its clock enables (run 30, grade 7 seed 1: `reset_copies.sv:23 ->
comb_correlator.sv:177`, -0.458 ns). The register had no reset value in
a reset block, so the reset only held it through its enable logic. The
synthesized netlist keeps its 40,549 flip-flops (15,702 with a reset) and
has 82 fewer LUTs (28,314), and every seed placed differently.

| Clock | Grade 8, seeds 1 to 4 | Grade 7, seeds 1 to 4 |
|---|---|---|
| dsp | 114.48, 106.08, 105.95, 102.05 | 100.44, **76.73**, 105.05, **92.38** |
| comb | 105.55, 108.25, 111.82, 104.17 | 98.43, 96.74, 99.05, 90.33 |
| sram | 118.33, 132.66, 127.34, 103.42 | 110.19, 120.85, 109.73, 103.44 |
| worst hold slack (ps) | 51, 51, 51, 116 | 78, 78, 78, 78 |
| dsp to link edge (ns, bound 5.0) | 2.68, 3.71, 2.73, 3.87 | 2.33, 3.08, 4.40, 4.21 |

Every seed routed within the limit. Grade 8 meets every clock, hold and
every crossing on all four seeds, and grade 7 on seeds 1 and 3, so the
rule of the committed seed and one other holds on both grades for the
first time. Every DSP block has one clock on every seed. The grade-7 comb
clock rose from 91.84 to 91.95 MHz on the seeds of run 31 to 90.33 to
99.05 MHz. The comb path of run 31's grade-7 seed 3 was in the update
engine, not in the correlator, so part of the gain comes from the
different placement of the whole netlist rather than from the removed
route alone.

    grade 7 seed 2   dsp 76.73 MHz
         2  -3.301  farrow.sv:81 -> equalizer.sv:97
         2  -2.183  requantizer.sv:95 -> requantizer.sv:123
        14  -0.922  coef_distributor.sv:340 -> coef_distributor.sv:490
    grade 7 seed 4   dsp 92.38 MHz
        20  -0.825  reset_copies.sv:23 -> g_band[1].u_filterbank.branches
         6  -0.759  lane_path.sv:123 -> lane_path.sv:176

The margins are thin. The committed seed meets dsp at grade 7 by 0.4%
(100.44 MHz), and `tools/setup_paths.py`, which times the SDF with the
larger of the two setup fields and no clock tree, puts four endpoints of
band 0's equalizer at -0.224 ns on that seed, where nextpnr reports them
met; grade-8 seed 4 has four filterbank endpoints at -0.031 ns by the same
tool. The release takes nextpnr's figures.

The same RTL at L = 26 is in the next section.

## Run 36 at 26 lanes per band

The RTL of commit `1ea4581` at L = 26 (`make pnr L=26`), same floorplan:

| Clock | Grade 8, seeds 1, 2, 3 | Grade 7, seed 1 |
|---|---|---|
| dsp | **91.60, 92.18, 97.09** | **72.91** |
| comb | 99.12, 107.56, 111.27 | 106.37 |
| sram | 133.58, 124.33, 128.88 | **98.89** |
| worst hold slack (ps) | 51, 151, 116 | 78 |

    grade 8 seed 1   dsp
        52  -1.148  g_band[0].u_lane_path.u_equalizer (first adder stage)
         2  -1.042  coef_distributor.sv:490 -> coef_distributor.sv:490
    grade 8 seed 3   dsp
        10  -0.300  reset_copies.sv:23 -> link_framer.sv:386
    grade 7 seed 1   dsp
       116  -3.716  reset_copies.sv:23 -> link_framer.sv:152

Grade-8 seed 4 diverged in routing (overuse 1,764 wires at iteration 20,
7,230 at 44) and was stopped by hand. No seed meets dsp. Beside the
equalizer and distributor paths seen at L = 24, the framer's one reset
copy (`rst_dsp_unit[26]`) reaches its lane-pair, flag and release
registers, which grow with the lane count, over routes of up to 3.7 ns at
grade 7. Splitting that copy, as the lane-path copies were split in run
26, is the next step at L = 26; it was not made, because it changes the
L = 24 netlist after its release run.

## Run 37: the release run of release 1.2

`make release` on a fresh clone of commit `1ea4581` with an empty build
folder (`runs/release`) passed every step. Its eight place-and-route runs
gave the figures of run 36 to the last digit: grade 8 met on all four
seeds, grade 7 met on seeds 1 and 3, and both timing rules passed.

## Runs 38 and 39: four reset copies for the framer

At L = 26 the framer's one reset copy was the failing dsp path on grade-8
seed 3 and grade-7 seed 1 of run 36. In run 38 the framer took four copies
of its reset, equal in every cycle (port registers; buffer writes and slot
checks; release; read pipeline), at both lane counts (`DSP_COPIES` 31 to
34); in run 39 it took four at L = 26 and one at L = 24. Both passed the
link unit test, lint and, for run 38, the 16 top-level cases. Neither was
committed.

| Build | Grade 8, seeds 1 to 4: dsp (comb) | Grade 7: dsp (comb) |
|---|---|---|
| run 38, L = 24 | 106.88, 109.51, 110.74, stopped | **90.26 (75.40), 82.75 (80.80)**, 103.55 (**87.01**), stopped (seeds 1 to 4) |
| run 38, L = 26 | 116.32, 118.67, 111.72, not run | **83.06 (84.77)** (seed 1) |
| run 39, L = 24 | 108.93, **98.32**, 112.98, 109.23 | stopped, 104.08, **72.62**, **90.38** (seeds 1 to 4) |
| run 39, L = 26 | 116.32, 118.67, 111.72, 111.79 (comb **88.83**) | **83.06, 84.94, 93.53** (seeds 1 to 3) |

At L = 26 grade 8 now meets every clock on seeds 1, 2 and 3, the committed
seed among them (run 39 gave run 38's figures on the seeds both ran), with
hold 51 to 116 ps; grade 7 still misses dsp by 7 to 17%, in the
distributor and the alignment controller, and comb in the update engine's
reset copy.
At L = 24 the change moved the whole placement: synthesis gave a different
netlist even where the framer kept one copy (75,140 cells against
75,069), and grade 7 lost its committed seed in both runs (run 38: comb
75.40 MHz, `reset_copies.sv:23 -> update_engine.sv:318` -2.15 ns; run 39:
router2 diverged, overuse 677 wires at iteration 30 and 2,479 at 55, and
was stopped). Grade-8 seed 4 and grade-7 seed 4 of run 38 diverged and
were stopped. Release 1.2 keeps the framer of commit `1ea4581`.

## Run 37 timed again: the two timing views

`tools/setup_paths.py` had put two release runs below their dsp clock where
nextpnr reported them met (run 36). Both runs of run 37 were compared term
by term, from nextpnr's critical path (`report.json`) and the SDF entries
of the same cells and nets. Every clock-to-output, LUT, carry and routing
delay agreed to the picosecond, and the clock nets carry no delay in
either view. The one difference was the setup term. The tool took the
larger of the two `SETUPHOLD` fields, and for a slice register input that
is the hold figure:

    (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
    Info:      setup  0.00  9.96 Source g_band[0].u_lane_path.u_equalizer.part_i[0]_TRELLIS_FF_Q_43.M

nextpnr writes setup first and hold second, field for field as the Trellis
database holds them, so the tool now takes the first field. It also counts
each endpoint once (nextpnr writes a check for each data edge) and
launches a register with falling-edge checks on the falling edge. The same
SDFs, timed again:

| dsp clock, SDF view | Grade 7 seed 1 | Grade 8 seed 4 |
|---|---|---|
| former tool | -0.224 ns, 4 endpoints | -0.031 ns, 4 endpoints |
| corrected tool | +0.044 ns | +0.201 ns |
| nextpnr | +0.044 ns (100.44 MHz) | +0.201 ns (102.05 MHz) |
| endpoints below 0.3 ns | 2 (`part_i[0]` of band 0's equalizer) | 2 (`filterbank.sv:290`, band 1's equalizer) |

Every other clock of both runs now agrees with nextpnr's critical path
too. `flow/pnr.sh` now counts a clock as met only where both views meet
it. Run on the release's own reports of the former tool, that rule failed
both runs:

    FAIL: clock $glbnet$clk_dsp misses by 0.224 ns in the SDF setup report, where nextpnr meets it

and on the corrected reports of the same SDFs it passed. Both views still
take the setup of a slice register as zero and the clock skew as none
(Javelina PFB Interface Timing Budgets, section 1.3).

One route was made with the new flow, `make pnr L=26 GRADE=8 SEED=1` on
commit `fbd2a7f` (the RTL of `1ea4581`). It gave the figures of run 36 at
26 lanes (dsp 91.60 MHz, hold 51 ps), and the two views agreed on every
clock, dsp at -0.917 ns in both, so the run failed on both:

    FAIL: clock $glbnet$clk_dsp at 91.60 MHz misses 100.00 MHz
    FAIL: clock $glbnet$clk_dsp misses by 0.917 ns in the SDF setup report
        18    -0.917  g_band[0].u_lane_path.u_equalizer -> g_band[0].u_lane_path.u_equalizer
         1    -0.810  coef_distributor.sv:490 -> coef_distributor.sv:490

## Runs 40 to 43: structural rules at 26 lanes

At 26 lanes the release 1.2 RTL missed dsp at grade 7 by 7 to 17%, also
with four framer reset copies (runs 36, 38 and 39). `tools/path_causes.py`
sorted the failing paths of those ten routed seeds, timed again with the
corrected setup view: 99 endpoints of reset fan-out, 112 of arithmetic, 24
of control decodes, 8 behind block RAM or multiplier outputs and 8 of plain
routing between regions, each 80 to 96% routing, with one route of 3 to
13 ns on nearly every path (Javelina PFB Floorplan, section 4). The fixes
were therefore made as rules for the whole design rather than path by
path, each without a change of an output bit or of the pin-to-link delay:

- run 40: reset copies split by unit part (framer, host registers, the
  distributor's pending apply, the engine CORDICs), equalizer products
  registered twice, Farrow range test beside its adder, distributor APPLY
  compares kept apart, host delay steps through a register on each side;
- run 41: band resets and ADC loss flags copied for the alignment
  controller, filterbank timeline counters on copies of their own,
  requantizer shift carried in a register, equalizer look-ahead slot
  registered from the Farrow, equalizer history read a slot ahead, framer
  slot decodes registered beside the words;
- run 42: equalizer tap sums before the pair sums, a history slot copy of
  its own, engine window counts a cycle after their events, and the QSPI
  read launch of the same commit range (host clock only);
- run 43: Farrow bank words registered by the RAM and by the select,
  requantizer tags reset in their valid bits only, crossbar lane-bin load
  enable a cycle ahead.

The lane path's latency grew from 72 to 75 cycles (Lane Path, section 6),
and the framer absorbs it: every case keeps the 533-sample delay. The
table gives each run from `flow/pnr.sh` at 26 lanes, with the dsp and comb
slack of the SDF setup view (a clock is met only where both views meet it;
run 40 was timed again with the corrected view).

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack (ns) | comb slack (ns) | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|
| 40 | 8 | 1 | 100.43 | 107.10 | 115.86 | +0.043 | +1.774 | 51 ps | every clock met |
| 40 | 8 | 2 | 107.23 | 97.88 | 104.93 | +0.674 | +0.894 | 51 ps | every clock met |
| 40 | 8 | 3 | 105.17 | 95.72 | 126.33 | +0.278 | +0.664 | 116 ps | every clock met |
| 40 | 8 | 4 | 117.56 | 108.34 | 129.45 | +1.494 | +1.881 | 113 ps | every clock met |
| 40 | 7 | 1 | 90.93 | 88.94 | 103.51 | -0.998 | -0.133 | 78 ps | comb, dsp miss |
| 40 | 7 | 2 | 92.54 | 96.65 | 101.28 | -0.806 | +0.764 | 78 ps | dsp miss |
| 40 | 7 | 3 | 74.92 | 105.65 | 106.34 | -3.348 | +1.646 | 78 ps | dsp miss |
| 40 | 7 | 4 | 103.54 | 99.03 | 113.40 | +0.342 | +1.013 | 78 ps | every clock met |
| 41 | 8 | 1 | 114.36 | 111.69 | 115.86 | +1.256 | +2.158 | 51 ps | every clock met |
| 41 | 8 | 2 | 113.87 | 94.43 | 123.90 | +1.218 | +0.521 | 116 ps | every clock met |
| 41 | 8 | 3 | 108.23 | 99.90 | 118.51 | +0.760 | +1.101 | 164 ps | every clock met |
| 41 | 8 | 4 | 118.67 | 111.61 | 118.16 | +1.104 | +2.151 | 116 ps | every clock met |
| 41 | 7 | 1 | 96.58 | 95.94 | 111.53 | -0.354 | +0.688 | 78 ps | dsp miss |
| 41 | 7 | 2 | 87.22 | 82.94 | 103.98 | -1.465 | -0.946 | 78 ps | comb, dsp miss |
| 41 | 7 | 3 | 100.92 | 89.17 | 108.98 | +0.091 | -0.103 | 78 ps | comb miss |
| 41 | 7 | 4 | 102.29 | 97.07 | 104.17 | +0.224 | +0.809 | 78 ps | every clock met |
| 42 | 8 | 1 | 113.22 | 106.85 | 120.29 | +1.168 | +1.752 | 116 ps | every clock met |
| 42 | 8 | 2 | 116.12 | 103.08 | 121.68 | +1.388 | +1.410 | 116 ps | every clock met |
| 42 | 8 | 3 | 123.78 | 100.95 | 131.65 | +1.910 | +1.205 | 51 ps | every clock met |
| 42 | 8 | 4 | 114.04 | 106.15 | 127.42 | +1.231 | +1.690 | 51 ps | every clock met |
| 42 | 7 | 1 | 94.80 | 87.62 | 116.99 | -0.548 | -0.302 | 78 ps | comb, dsp miss |
| 42 | 7 | 2 | 96.84 | 91.99 | 102.59 | -0.326 | +0.240 | 80 ps | dsp miss |
| 42 | 7 | 3 | 103.77 | 98.86 | 101.62 | +0.363 | +0.996 | 78 ps | every clock met |
| 42 | 7 | 4 | 94.57 | 95.36 | 114.72 | -0.574 | +0.624 | 78 ps | dsp miss |
| 43 | 8 | 1 | none | none | none | none | none | none | placement refinement stalled after its iteration 10; stopped after 14 min |
| 43 | 8 | 2 | 115.45 | 114.64 | 121.20 | +0.701 | +2.388 | 119 ps | every clock met |
| 43 | 8 | 3 | none | none | none | none | none | none | placement refinement stalled after its iteration 10; stopped after 14 min |
| 43 | 8 | 4 | 110.17 | 103.01 | 117.76 | +0.923 | +1.403 | 51 ps | every clock met |
| 43 | 7 | 1 | none | none | none | none | none | none | placement refinement stalled after its iteration 10; stopped after 14 min |
| 43 | 7 | 2 | 96.56 | 95.94 | 110.79 | -0.356 | +0.688 | 78 ps | dsp miss |
| 43 | 7 | 3 | 94.09 | 90.18 | 113.55 | -0.628 | +0.022 | 108 ps | dsp miss |
| 43 | 7 | 4 | 104.06 | 88.87 | 115.35 | +0.390 | -0.141 | 78 ps | comb miss |


Run 40 met every clock at grade 8 on all four seeds for the first time at
26 lanes, and grade 7 on seed 4. The failing endpoints fell from 259 to 117
over the same causes, and no path of routing between regions was left.
Later runs met grade 8 with 8 to 24% of dsp margin on every seed. At grade
7 the misses of runs 41 and 42 were 0.1 to 1.5 ns, each on a different
path (the engine's window decode, the distributor's cancel count behind the
global alignment, a Farrow RAM output, a lane-path reset copy, the
crossbar's lane-bin enable), and the seed that met moved from 4 to 3.

Run 43 met grade 8 on the two seeds that routed and no clock at grade 7,
and the static placer stalled after its tenth refinement iteration on seed
1 at both grades and on grade-8 seed 3, the failure of runs 11 and 17. The
committed seed cannot stall in a release, so the changes of run 43 were not
kept. The release RTL is that of run 42: its netlist, synthesized again from
commit `32f687d` (run 44), placed and routed to the same figures on every
seed and grade, to the last digit.

Grade 7 thus meets on one seed of four at 26 lanes (seed 3 of run 42),
against the rule of the committed seed and one other, and the misses of the
other seeds are 0.33 to 0.57 ns on dsp and 0.30 ns on comb. The failing
paths of run 42 are one long route each (4.3 to 5.4 ns): the distributor's
cancel count behind the alignment controller's realign, a Farrow RAM output
into its bank register, a lane-path reset copy into the requantizer, the
crossbar's lane-bin enable and the engine's window decode. Run 43's fixes
for three of them moved the misses to other paths on the seeds that
routed. What is left is the spread of the design over the multiplier rows
(Floorplan, sections 1 and 4) rather than one cause.

![Run 42, grade 7 seed 3](run42_L26_g7_s3_placement.png)

## Run 45: the release run of release 2.0

`make release` on a fresh clone of commit `e57fe29` with an empty build
folder placed the 26-lane netlist of run 42 again (the commits between
change tests, documents and one RTL comment), and gave the figures of runs
42 and 44 to the last digit. Grade 8 met every clock on all four seeds,
grade 7 on seed 3 only, so the release's timing rule failed at grade 7.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack (ns) | comb slack (ns) | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|
| 45 | 8 | 1 | 113.22 | 106.85 | 120.29 | +1.168 | +1.752 | 116 ps | every clock met |
| 45 | 8 | 2 | 116.12 | 103.08 | 121.68 | +1.388 | +1.410 | 116 ps | every clock met |
| 45 | 8 | 3 | 123.78 | 100.95 | 131.65 | +1.910 | +1.205 | 51 ps | every clock met |
| 45 | 8 | 4 | 114.04 | 106.15 | 127.42 | +1.231 | +1.690 | 51 ps | every clock met |
| 45 | 7 | 1 | 94.80 | 87.62 | 116.99 | -0.548 | -0.302 | 78 ps | comb, dsp miss |
| 45 | 7 | 2 | 96.84 | 91.99 | 102.59 | -0.326 | +0.240 | 80 ps | dsp miss |
| 45 | 7 | 3 | 103.77 | 98.86 | 101.62 | +0.363 | +0.996 | 78 ps | every clock met |
| 45 | 7 | 4 | 94.57 | 95.36 | 114.72 | -0.574 | +0.624 | 78 ps | dsp miss |

![Run 45, grade 8 seed 1](run45_L26_g8_s1_placement.png)

The reports of run 45 were summarized again by `tools/timing_summary.py`
after a clock came to need 150 ps of setup slack in both views (Javelina
PFB Interface Timing Budgets, section 1.3). Every verdict stayed as above.
In these runs nextpnr's slack and the SDF view's agree to 11 ps on every
clock but `qspi_sck`, where nextpnr's figure comes from a full-period path
(11.14 ns at grade 7 seed 1) and the SDF view's worst endpoint is a
half-period path (5.62 ns). The met clocks closest to the new rule are
listed below.

| Grade | Seed | Clock | nextpnr slack (ns) | SDF slack (ns) | Result |
|---|---|---|---|---|---|
| 7 | 3 | sram | 0.159 | 0.159 | met |
| 7 | 2 | comb | 0.240 | 0.240 | met |
| 7 | 2 | sram | 0.252 | 0.252 | met |
| 7 | 3 | dsp | 0.363 | 0.363 | met |
| 8 | 1 | dsp | 1.168 | 1.168 | met |

## QSPI pin registers in the I/O cells

The routed QSPI pin paths of the earlier runs exceeded the 3.0 ns of
routing that the interface budget assumed, so its setup and `qspi_cs_n`
recovery margins rested on the placement. Commit `17652fd` moves the
input and read data registers of each `qspi_io` pin into its I/O cell
(`syn_useioff` flip-flops, packed by nextpnr-ecp5 0.11 as `IREG_OREG` in
the `SIOLOGIC` of bank 0) and adds `tools/pin_paths.py` to `flow/pnr.sh`.
The output enable stays a fabric register on the falling edge, because the
I/O cell has one output clock polarity for data and tristate. A test
design with a falling-edge tristate register beside a rising-edge data
register in one cell was packed and routed without an error, and its
configuration set the output clock to the rising edge for both, so nextpnr
0.11 silently moves such an enable half a cycle. `make pnr` ran at grade 8
and grade 7 on seed 1 side by side with L = 26.

```
pin_paths: 6 ports matching '^qspi_', delays in ns from pad to register pin or back, routing and logic only
qspi_cs_n            in        92  TRELLIS_FF               3.054    6.203
qspi_io[0]           in         1  SIOLOGIC                 0.050    0.050
qspi_io[0]           out        1  SIOLOGIC                 0.100    0.100      -
qspi_io[2]           enable     1  TRELLIS_FF               3.619    4.462  0.460
pin_paths: PASS 14 pin paths
```

The lines above are from the grade-7 run. The worst QSPI pin paths in ns
before (run 45, commit `e57fe29`) and after are listed below.

| Path | Run 45 grade 8 | Run 45 grade 7 | `17652fd` grade 8 | `17652fd` grade 7 |
|---|---|---|---|---|
| `qspi_io` pad to first register | 4.395 | 4.614 | 0.050 | 0.050 |
| First register to `qspi_io` pad | 3.463 | 4.022 | 0.100 | 0.100 |
| Enable register to tristate input | 3.777 | 4.240 | 4.034 | 4.462 |
| `qspi_cs_n` pad to first registers | 5.217 | 5.875 | 4.612 | 6.203 |

| Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | qspi_sck (MHz) | Hold | Result |
|---|---|---|---|---|---|---|---|
| 8 | 1 | 119.77 | 100.80 | 126.65 | 111.07 | 51 ps | every clock met |
| 7 | 1 | 97.17 | 94.78 | 112.85 | 86.62 | 78 ps | dsp misses by 0.291 ns (`capture_ring.sv` line 78 to 148) |

The routing limits of the budget were added to `flow/pnr.sh` after these
runs, and `tools/pin_paths.py` with those limits passed on both SDFs and
failed on the grade-7 SDF of run 45 (every `qspi_io` data path outside its
I/O cell and over its limit). Both bitstreams packed and every crossing
stayed within its bound. The
grade-7 miss is in the SRAM capture ring, not in the host port, and seed 1
missed dsp in run 45 as well (94.80 MHz). Seeds 2 to 4 were not run, so the
change is not closed on the release rule of four seeds.

## Runs 46 to 52: anchors by unit part and logic regions

Runs 40 to 43 were all registers on long routes, and each left one 4 to
5 ns route in a different unit. Runs 46 to 52 tried two changes of another
kind (Javelina PFB Floorplan, section 5): multipliers and block RAMs held
by unit part along each band's data flow, and the logic of the units that
carry the misses held in regions of its own. Both need cells selected by
their unit, so synthesis kept each unit's `hdlname` on its cells. All ran
at 26 lanes with `flow/pnr.sh`; several shared the machine with other work
at a load of up to 50, and some were stopped by the 60-minute limit.

| Run | Commit (flow) | RTL | Synthesis | Floorplan | Outcome |
|---|---|---|---|---|---|
| 46 | `9763a5e` | `2ce52ce` (release 2.0) | every module mapped alone | section 2 | 3 of 8 routed within 60 minutes (load 50) |
| 47 | `53cb525` | `2ce52ce` | every module mapped alone | one exact-fit region per part | grade 7 only; seeds 1 to 3 stalled in static legalisation (over 3,300 iterations), seed 4 routed |
| 48 | `2acbd42` | `2acbd42` | flat | section 2 | baseline of the release 2.1 RTL |
| 49 | `6213f5a` + unit list | `2acbd42` | units mapped alone | one exact-fit region per part | all 5 stalled (2,200 iterations, 21% of multipliers overlapping), stopped after 30 minutes |
| 50 | `4f94bd4` + unit list | `2acbd42` | units mapped alone | as run 49 and logic regions | stalled as run 49, stopped |
| 51 | `f0a32c4` | `2acbd42` | units mapped alone | part regions by row with spares | routed, below |
| 52 | `1e437d8` | `2acbd42` | units mapped alone | as run 51 and logic regions | all 5 stopped in strict legalisation for 14 minutes, stopped |

The unit list of runs 49 to 52 is that of commit `49e982f`, and their
netlist was synthesized by its command from the RTL of `2acbd42`.

The slack columns are the worst setup slack of the SDF view in ns.
From this release a clock counts as met only where both views leave
0.150 ns of slack (`tools/timing_summary.py`).

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | Result |
|---|---|---|---|---|---|---|---|---|
| 46 | 8 | 2 | 110.83 | 106.55 | 94.13 | +0.977 | +1.726 | sram miss (reset copy into `sram_ctrl`) |
| 46 | 7 | 2 | 105.78 | 88.03 | 89.87 | +0.546 | -0.249 | comb, sram miss |
| 46 | 7 | 3 | 90.35 | 97.12 | 96.43 | -1.068 | +0.814 | dsp, sram miss |
| 47 | 7 | 4 | 108.00 | 83.26 | 88.60 | +0.741 | -0.899 | comb, sram miss |
| 48 | 8 | 1 | 112.75 | 104.87 | 122.59 | +1.131 | +1.575 | every clock met |
| 48 | 7 | 1 | 101.34 | 92.18 | 111.26 | +0.132 | +0.263 | dsp below 0.150 ns |
| 48 | 7 | 2 | 89.88 | 86.23 | 108.50 | -1.126 | -0.486 | comb, dsp miss |
| 48 | 7 | 3 | 95.38 | 88.69 | 108.66 | -0.484 | -0.164 | comb, dsp miss |
| 48 | 7 | 4 | 99.85 | 86.90 | 106.36 | -0.015 | -0.397 | comb, dsp miss |
| 51 | 8 | 1 | 117.47 | 104.17 | 102.53 | +1.487 | +1.511 | every clock met (sram +0.247) |
| 51 | 7 | 1 | 104.47 | 90.45 | 110.22 | +0.428 | +0.055 | comb below 0.150 ns |
| 51 | 7 | 2 | 96.39 | 88.63 | 110.71 | -0.374 | -0.172 | comb, dsp miss |
| 51 | 7 | 3 | 93.42 | 90.11 | 119.52 | -0.704 | +0.013 | comb below 0.150 ns, dsp miss |
| 51 | 7 | 4 | 91.81 | 92.30 | 111.27 | -0.892 | +0.277 | dsp miss |
| 56 | 8 | 1 | 117.47 | 104.17 | 102.53 | +1.487 | +1.511 | every clock met (sram +0.247), as run 51 |
| 56 | 8 | 2 | 112.79 | 102.18 | 139.78 | +1.134 | +1.324 | every clock met |
| 56 | 8 | 3 | 123.24 | 111.61 | 132.66 | +1.886 | +2.151 | every clock met |
| 56 | 8 | 4 | 113.48 | 101.49 | 127.67 | +1.188 | +1.258 | every clock met |

Run 51 placed grade 8 on seed 1 only. Run 56 placed its netlist again at
grade 8 on all four seeds, in a worktree of `f0a32c4` with the synthesis
command of `49e982f`, on another machine. Seed 1 repeated run 51 to the
last digit, and seeds 2 to 4 met every clock with at least 1.134 ns of dsp
slack (hold 51 to 116 ps), so the part regions keep grade 8 on every seed.
Against run 54, which placed the netlist of run 48 on every seed, the
grade-8 dsp figure rose on seeds 1 to 3 and fell on seed 4, and the sram
margin of seed 1 stays the smallest.

The failing paths of the grade-7 seeds, sorted by `tools/path_causes.py`:

| Run | Reset fan-out | Arithmetic | Control decode | Longest routes over 3 ns |
|---|---|---|---|---|
| 48 | 13 endpoints, -1.126 ns | 22, -0.397 ns | 13, -0.549 ns | 11 |
| 51 | none | 17, -0.892 ns | 20, -0.704 ns | 5 |

In run 48 the misses were a filterbank reset copy, the correlator's pop of
the comb tap FIFO (comb clock, seeds 3 and 4), an equalizer output into
the comb tap and the distributor's new status backlog (seed 4, -0.015 ns).
Run 51 removed the reset fan-out and the filterbank reset copy, and made
the parts with multipliers compact (the crossbars to a third of their
area, the FFTs and the correlator to about half). Its misses were the
status backlog's write address (seeds 2 and 4), a filterbank output stage
(seed 4), an equalizer output into the requantizer (seed 3) and the tap
FIFO pop (seed 2). The requantizers and the alignment controller, which
join the parts, spread further. Neither floorplan met grade 7 on any seed,
the worst clock of the best seed was 0.132 ns (run 48) and 0.055 ns (run
51), and run 51's grade-8 sram margin fell to 0.247 ns, so release 2.1
keeps the synthesis and regions of release 2.0.

The logic regions (runs 50 and 52) ended in the static placer's last
legalisation, the failure of run 8, now with cells selected by unit rather
than by net name and with regions that do not overlap:

    Info: iter=619 steplen=1.888162 a=311.931976 penalty=[110.93, 110.93, 110.93, 110.93]
    Info: overlap: COMB=5.9%, FF=3.5%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 54842 cells...

Nothing more was printed for 14 minutes on any of the five seeds. The
heap placer was not tried with these regions.

![Run 48, grade 7 seed 1](run48_L26_g7_s1_placement.png)
![Run 51, grade 7 seed 1](run51_L26_g7_s1_placement.png)

## Runs 53, 54 and 57: the release runs of release 2.1

`make release` ran on fresh clones of commit `1c4e75d` (run 53) and of
`ffce9e3` (run 54), each with an empty build folder, an empty HOME and
`PNR_JOBS=8`. Both use the flat synthesis and the regions of release 2.0,
and the RTL of `2acbd42`, so they placed the netlist of run 48. The
bitstreams of the two runs are equal, file for file, and so are their
figures, which repeat run 48 on the seeds it ran. Run 53's release failed
only in the frame comparison, where release 2.0's RTL failed the host reads
of the registers added since (the frames were equal), which commit
`ffce9e3` allows for the listed registers.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|
| 54 | 8 | 1 | 112.75 | 104.87 | 122.59 | +1.131 | +1.575 | 51 ps | every clock met |
| 54 | 8 | 2 | 112.37 | 103.27 | 118.40 | +1.101 | +1.428 | 148 ps | every clock met |
| 54 | 8 | 3 | 116.96 | 106.13 | 133.42 | +1.450 | +1.689 | 119 ps | every clock met |
| 54 | 8 | 4 | 117.83 | 107.65 | 131.75 | +1.513 | +1.822 | 51 ps | every clock met |
| 54 | 7 | 1 | 101.34 | 92.18 | 111.26 | +0.132 | +0.263 | 78 ps | dsp below 0.150 ns |
| 54 | 7 | 2 | 89.88 | 86.23 | 108.50 | -1.126 | -0.486 | 78 ps | comb, dsp miss |
| 54 | 7 | 3 | 95.38 | 88.69 | 108.66 | -0.484 | -0.164 | 78 ps | comb, dsp miss |
| 54 | 7 | 4 | 99.85 | 86.90 | 106.36 | -0.015 | -0.397 | 78 ps | comb, dsp miss |

Grade 8 meets every clock on every seed with at least 1.1 ns of setup
slack, and grade 7 on no seed. Seed 1 misses only by the rule of this
release: its dsp slack of 0.132 ns is positive but under the 0.150 ns of
skew, so `tools/timing_summary.py` fails it:

    FAIL: clock $glbnet$clk_dsp has 0.132 ns of setup slack in nextpnr's figure, below the 0.150 ns skew bar
    FAIL: clock $glbnet$clk_dsp has 0.132 ns of setup slack in the SDF setup report, below the 0.150 ns skew bar

Release 2.0 met grade 7 on seed 3; the changes of this release moved the
placement, and its misses are one long route each in other units (runs 48
and 51 above). The grade-7 image is the grade-8 netlist.

![Run 54, grade 8 seed 1](run54_L26_g8_s1_placement.png)

Run 57 is `make release` on a fresh clone of commit `8713bcb`, whose RTL
and flow are those of `ffce9e3`, on another machine with an empty build
folder and HOME and `PNR_JOBS=8`. Every seed of both grades gave the
figures and hold slacks of run 54 to the last digit, and the two product
images have the SHA-256 sums of run 54 (`3dfc13b5...badedb` at grade 8,
`1556b0a4...c3d449a` at grade 7). The eight runs took about 20 minutes
beside the simulation steps.

## Run 55: the half-rate distributor placed

The half-rate form of the coefficient distributor (review row R56) runs
its records and decisions on `clk_half`, 50 MHz from the free output of
PLL R, each edge stepping two dsp cycles. It was specified, model-checked
and simulated on branch `half-rate` (commit `806cc26`, on the release 2.0
RTL of run 45) and not kept after review rows H1 to H7. Run 55 placed it
so that the attempt has figures: `make synth HALF_RATE=1` and
`make pnr HALF_RATE=1` at `806cc26` on all four seeds of both grades, with
the floorplan and flat synthesis of release 2.0 (29,676 LUTs, 46,785
flip-flops, 126 multipliers). Its own `tools/timing_summary.py` found no
SDF figure for `clk_half`, whose 50 MHz is derived by nextpnr from the PLL
and is not in the LPF, so the reports were timed again by the tools of
`246c234` with a copy of the LPF that adds `clk_half` at 50 MHz. The table
below compares it with run 45, the same RTL with the dsp-clock
distributor.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | clk_half slack | dsp slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|
| 45 | 8 | 1 to 4 | 113.22 to 123.78 | 100.95 to 106.85 | 120.29 to 131.65 | none | +1.168 or more | 51 ps | every clock met |
| 55 | 8 | 1 | 95.64 | 104.12 | 122.88 | +8.135 | -0.456 | 119 ps | dsp miss |
| 55 | 8 | 2 | 85.76 | 102.66 | 116.09 | +8.126 | -1.661 | 116 ps | dsp miss |
| 55 | 8 | 3 | 96.20 | 98.88 | 109.49 | +7.407 | -0.395 | 51 ps | dsp miss |
| 55 | 8 | 4 | 99.78 | 106.12 | 118.85 | +7.590 | -0.022 | 51 ps | dsp miss |
| 45 | 7 | 1 to 4 | 94.57 to 103.77 | 87.62 to 98.86 | 101.62 to 116.99 | none | -0.574 to +0.363 | 78 ps | seed 3 met |
| 55 | 7 | 1 | 91.66 | 95.23 | 96.90 | +6.202 | -0.910 | 78 ps | dsp, sram miss |
| 55 | 7 | 2 | none | none | none | none | none | none | router2 diverged (overuse 326 at iteration 70, 15,211 at 100), stopped at 60 minutes |
| 55 | 7 | 3 | 75.65 | 98.23 | 109.81 | +5.988 | -3.219 | 78 ps | dsp miss |
| 55 | 7 | 4 | 82.62 | 84.53 | 104.13 | +4.175 | -2.103 | 78 ps | comb, dsp miss |

The `clk_half` domain met by 4.2 ns or more, and every crossing between it
and `clk_dsp` stayed within its bound with 0.15 ns of skew (at most 5.92 ns
of 10.0 on the rising edges, 1.48 ns of 5.0 from the falling dsp edge).
The dsp clock lost grade 8 on every seed and grade 7 got worse on every
seed that routed. At grade 7 the worst paths were new ones, from the phase
unit's even-cycle select into the distributor's records (three of the
worst endpoint groups):

    3    -3.219  half_phase.sv:76 -> coef_distributor_half.sv:926
   13    -2.915  half_phase.sv:76 -> coef_distributor_half.sv:814
   51    -1.924  half_phase.sv:76 -> coef_distributor_half.sv:1050

The select says which of the two dsp steps of a `clk_half` edge a cycle
belongs to. It is decoded from five registers of the phase unit and
steers the capture of every step input and the multiplexer of every
result word in `half_rate_pipe`, whose outputs load the distributor's
dsp-side registers. It is a dsp-domain control decode with the width of
both words as its fan-out, and it replaced the paths that the attempt was
to remove. At grade 8 the misses were filterbank
commutator paths (`filterbank.sv:103 -> filterbank.sv:138`, -1.661 ns on
seed 2) and the reset copy into the filterbank, which met on every seed of
run 45; the added logic and clock moved the placement. By
`tools/path_causes.py` the grade-7 misses were 39 endpoints of control
decode (worst -3.219 ns), 35 of reset fan-out (-1.946 ns) and 14 of
arithmetic (-1.262 ns), 81 to 94% of each path in routing. A half-rate
control needs its phase as a registered copy per record group, and it
would still carry rows H1 to H7, so the attempt gained nothing and was not
carried onto the release 2.1 RTL.

![Run 55, grade 7 seed 1](run55_L26_half_g7_s1_placement.png)

## Runs 58 and 59: the HeAP placer on the release 2.1 netlist

Run 58 placed the netlist of run 54 (release 2.1, synthesis of `ffce9e3`)
with nextpnr 0.11's timing-driven HeAP placer and its default settings
(`PLACER=heap make pnr`, commit `a24fb58`), on all four seeds of both
grades, with the regions, router and checks of the release flow. Every
miss of run 54 is one long route, 85 to 96% of each failing path in
routing (`tools/path_causes.py` on run 57: reset fan-out 13 endpoints at
-1.126 ns, control decode 13 at -0.549 ns, arithmetic 22 at -0.397 ns),
so a placer that weighs critical nets while it spreads could shorten them.

HeAP spread the cells over the whole die, to its corners, where the static
placer leaves the edges free (pictures below). After refinement its
wirelength was 596,316 to 672,255 against 393,298 to 424,102 for the static
placer on the same seeds, 41 to 62% more, and on the five seeds that finished it the placer's own estimate of the
dsp clock was lower (58.94 to 87.71 MHz against 83.74 to 106.12 for the
static placer on those seeds).
Three seeds of eight stalled in the refinement and had not reached the
router at 60 minutes. The other five routed slowly, with more wire and an
overuse that did not fall, where the static placements converge in 40 to
129 iterations and under five minutes:

| Run | Grade | Seed | HeAP (s) | Wirelength after refinement | Router at 60 minutes | Result |
|---|---|---|---|---|---|---|
| 58 | 7 | 1 | 241 | 638,398 | iteration 17, 1,086,532 wires, overuse 10,137 | not routed |
| 58 | 7 | 2 | 191 | 638,899 at iteration 15, not finished | not reached | refinement stalled |
| 58 | 7 | 3 | 193 | 596,316 | iteration 21, 1,083,108 wires, overuse 11,134 | not routed |
| 58 | 7 | 4 | 253 | 614,837 | iteration 15, 1,081,074 wires, overuse 12,867 | not routed |
| 58 | 8 | 1 | 287 | 628,456 | iteration 12, 1,068,004 wires, overuse 8,054 | not routed |
| 58 | 8 | 2 | 178 | 672,255 at iteration 15, not finished | not reached | refinement stalled |
| 58 | 8 | 3 | 189 | 639,027 | iteration 11, 1,075,125 wires, overuse 16,197 | not routed |
| 58 | 8 | 4 | 238 | 646,636 at iteration 10, not finished | not reached | refinement stalled |

The runs were stopped at 60 minutes, the limit of `flow/pnr.sh`, on a
machine at a load of 14 to 29. The overuse of every routed seed rose again
after its tenth iteration, so none was near the end.

Run 59 tried settings of the HeAP placer chosen from these reports. The
spreading more than doubled the solved wirelength on every seed (for
example 413,249 solved, 713,227 spread and 848,670 legal at iteration 8 of
grade 7 seed 1), and the router met a congested placement, so a lower
target density (`--placer-heap-beta 0.7`) was run on all eight seeds of run
58. Its placements were equal to those of run 58, line for line of the
placer log, through 5 to 10 iterations on every seed, and the runs were
stopped. Short placements of grade 7 seed 2 without routing then showed
which settings act at all in this build: `--placer-heap-beta 0.5` and
`--placer-heap-critexp 4` left the first four iterations unchanged to the
last digit, `--placer-heap-timingweight 30` stopped the placer in its
strict legalisation (no legal bel for a flip-flop of the band-0 lane path
after 10,001 attempts), and `--placer-heap-alpha 0.2` changed the placement
but made it worse (927,018 legal at iteration 4 against 849,274). No
setting of HeAP that acts was found that reaches the static placer's
wirelength, and the static placer of nextpnr 0.11 takes no setting of its
own from the command line, so the release flow keeps `--placer static`.

![Run 58, grade 7 seed 1](run58_L26_heap_g7_s1_placement.png)

## Runs 60 and 61: the RTL after release 2.1

Run 60 placed and routed commit `698c406` (the distributor that holds a
resolved apply through a realignment, the PLL C lock bit) and run 61 commit
`5d7ebc9`, which adds the whole-frame start of the comb tap after a reset,
with the release flow (`make synth`, `make pnr`, static placer) on all four
seeds of both grades. Both netlists grew by 20 and 63 cells over release
2.1 (77,117 cells in run 61). In run 60 seed 1 of both grades stalled in
the static placer's refinement after its tenth iteration and was stopped
at 60 minutes.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|
| 60 | 8 | 1 | none | none | none | none | none | none | refinement stalled |
| 60 | 8 | 2 | 113.51 | 103.11 | 121.94 | +1.190 | +1.413 | 119 ps | every clock met |
| 60 | 8 | 3 | 107.03 | 95.57 | 120.80 | +0.657 | +0.648 | 116 ps | every clock met |
| 60 | 8 | 4 | 102.98 | 99.31 | 124.52 | +0.289 | +1.042 | 119 ps | every clock met |
| 60 | 7 | 1 | none | none | none | none | none | none | refinement stalled |
| 60 | 7 | 2 | 98.97 | 93.75 | 106.16 | -0.104 | +0.444 | 78 ps | dsp miss |
| 60 | 7 | 3 | 81.10 | 92.37 | 114.30 | -2.330 | +0.285 | 78 ps | dsp miss |
| 60 | 7 | 4 | 103.31 | 91.05 | 106.75 | +0.320 | +0.128 | 78 ps | comb below 0.150 ns |
| 61 | 8 | 1 | 102.20 | 94.36 | 118.64 | +0.215 | +0.513 | 51 ps | every clock met |
| 61 | 8 | 2 | 105.70 | 107.10 | 125.74 | +0.539 | +1.774 | 116 ps | every clock met |
| 61 | 8 | 3 | 121.48 | 109.05 | 130.65 | +1.768 | +1.941 | 51 ps | every clock met |
| 61 | 8 | 4 | 111.98 | 108.18 | 128.42 | +1.070 | +1.867 | 119 ps | every clock met |
| 61 | 7 | 1 | 98.71 | 83.28 | 102.77 | -0.131 | -0.897 | 78 ps | comb, dsp miss |
| 61 | 7 | 2 | 100.64 | 82.32 | 99.40 | +0.064 | -1.037 | 78 ps | comb, sram miss, dsp below 0.150 ns |
| 61 | 7 | 3 | 99.32 | 98.24 | 110.60 | -0.068 | +0.932 | 78 ps | dsp miss |
| 61 | 7 | 4 | 101.28 | 90.67 | 111.37 | +0.126 | +0.082 | 78 ps | comb, dsp below 0.150 ns |

Grade 8 keeps every clock on every seed of run 61, with less margin than
release 2.1 on seed 1 (dsp +0.215 ns against +1.131 ns). Grade 7 meets on
no seed. Seed 4 misses only by the 150 ps bar, and the worst failing groups
of the others are again single routes in different units:

    7    -0.897  update_engine.sv:96 -> update_engine.sv:319      (seed 1, comb)
   34    -1.037  comb_correlator.sv:75 -> comb_correlator.sv:177  (seed 2, comb)
    8    -0.068  filterbank.sv:253 -> filterbank.sv:290           (seed 3, dsp)

In run 60 seed 3 the distributor's status backlog took the worst dsp path
(48 endpoints, `coef_distributor.sv:572 -> u_update_loop.u_distributor.backlog`,
-2.330 ns). A backlog held in flip-flops with one-hot pointers was timed out
of context with `tb/unit/engine/ooc_timing.sh` on seeds 1 to 3, outside
the tree: it took the backlog off every worst path and raised
grade 7, but lowered the update loop at grade 8 on two seeds of three
(140.19 and 140.98 against 151.10 and 154.01 MHz), so it was not merged.

![Run 61, grade 7 seed 1](run61_L26_g7_s1_placement.png)

## Run 62: grade 7 of run 61 timed with an 80 MHz comb clock

The grade-7 image is to run the comb clock at 80 MHz (Javelina PFB Clock
and Reset Plan, section 6). Before that RTL existed, run 62 placed and
routed the run-61 netlist (`5d7ebc9`, the same RTL as `5d96cab`) on all four
grade-7 seeds with one change to the constraint file, `FREQUENCY NET
"clk_comb" 80.0 MHz`, and the PLL C dividers still at 90 MHz. nextpnr logs
"constraining clock net 'clk_comb' to 80.00 MHz" and a warning that it
overrides the constraint that it derives from the PLL, and it checks the
comb clock against 80 MHz. Neither the static placer nor router2 is driven
by that constraint here: every routed configuration is byte for byte that of
run 61, so run 62 is run 61 judged at 80 MHz.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack at 80 MHz | Result |
|---|---|---|---|---|---|---|---|---|
| 62 | 7 | 1 | 98.71 | 83.28 | 102.77 | -0.131 | +0.492 | dsp miss |
| 62 | 7 | 2 | 100.64 | 82.32 | 99.40 | +0.064 | +0.352 | sram miss, dsp below 0.150 ns |
| 62 | 7 | 3 | 99.32 | 98.24 | 110.60 | -0.068 | +2.321 | dsp miss |
| 62 | 7 | 4 | 101.28 | 90.67 | 111.37 | +0.126 | +1.471 | dsp below 0.150 ns |

The comb clock meets 80 MHz with at least 0.352 ns on every seed, so the
lower clock removes every grade-7 comb miss of run 61 (-0.897 and -1.037 ns
at 90 MHz on seeds 1 and 2). The dsp domain is unchanged and misses the bar
on every seed, by 0.024 to 0.281 ns; its worst groups are those of run 61
(`equalizer.sv:344` on seed 1, `filterbank.sv:253 -> filterbank.sv:290` on
seed 3). The sram miss of seed 2 (-0.060 ns, an sram reset copy) is also
that of run 61. Hold is met with 78 ps on every seed. The picture is that of
run 61.

## Runs 63 and 64: the grade-7 image on its own 80 MHz comb clock

The grade-7 image now runs the comb clock at 80 MHz and the grade-8 image
at 90 MHz, from the same RTL built with `COMB_MHZ` 80 and 90 (Javelina PFB
Clock and Reset Plan, section 6). `make synth` writes the two netlists to
`L26_c80` and `L26`, and `flow/pnr.sh` routes grade 7 on the first with
`clk_comb` at 80.0 MHz in the run's own constraint file, after checking
that the netlist's PLL C matches the grade. Both runs used the release flow
(static placer) on all four seeds of both grades. Run 63 placed commit
`baa315a`, run 64 commit `a3fa130`, which adds the comb write-gate
synchronizer that the comb reset no longer clears and the PLL C frequency
attribute under `SYNTHESIS` only. The RTL change since run 61 is the comb
hold counted in dsp cycles and the comb register write gate.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 63 | 8 | 1 | 119.36 | 103.34 | 131.44 | +1.622 | +1.434 | +2.392 | 116 ps | every clock met |
| 63 | 8 | 2 | 116.47 | 97.59 | 123.33 | +1.414 | +0.864 | +1.892 | 119 ps | every clock met |
| 63 | 8 | 3 | 117.33 | 102.08 | 132.70 | +1.477 | +1.315 | +2.464 | 113 ps | every clock met |
| 63 | 8 | 4 | 109.97 | 110.39 | 119.25 | +0.907 | +2.052 | +1.614 | 51 ps | every clock met |
| 63 | 7 | 1 | 99.58 | 80.08 | 107.16 | -0.042 | +0.012 | +0.668 | 78 ps | dsp miss, comb below 0.150 ns |
| 63 | 7 | 2 | 90.93 | 91.32 | 101.85 | -0.997 | +1.549 | +0.182 | 78 ps | dsp miss |
| 63 | 7 | 3 | 90.56 | 84.44 | 101.81 | -1.042 | +0.657 | +0.178 | 78 ps | dsp miss |
| 63 | 7 | 4 | 101.81 | 91.65 | 106.55 | +0.178 | +1.589 | +0.615 | 108 ps | every clock met |
| 64 | 8 | 1 | 115.11 | 101.15 | 119.77 | +1.313 | +1.225 | +1.651 | 116 ps | every clock met |
| 64 | 8 | 2 | 126.66 | 96.10 | 120.74 | +2.105 | +0.705 | +1.718 | 116 ps | every clock met |
| 64 | 8 | 3 | 108.40 | 109.67 | 118.75 | +0.775 | +1.993 | +1.579 | 119 ps | every clock met |
| 64 | 8 | 4 | 101.86 | 108.34 | 119.75 | +0.183 | +1.881 | +1.649 | 51 ps | every clock met |
| 64 | 7 | 1 | 109.05 | 93.29 | 102.29 | +0.830 | +1.781 | +0.224 | 78 ps | every clock met |
| 64 | 7 | 2 | 104.31 | 95.45 | 109.84 | +0.413 | +2.023 | +0.896 | 78 ps | every clock met |
| 64 | 7 | 3 | 96.68 | 94.43 | 102.20 | -0.343 | +1.910 | +0.215 | 78 ps | dsp miss |
| 64 | 7 | 4 | 97.90 | 80.40 | 105.25 | -0.215 | +0.062 | +0.499 | 108 ps | dsp miss, comb below 0.150 ns |

In run 64 grade 7 meets every clock with at least 150 ps of setup slack in
both timing views on seeds 1 and 2, the committed seed and one other, with
hold met and every crossing within its bound, and grade 8 meets on every
seed. This is the first run since release 2.0 that meets grade 7 on the
committed seed. The nextpnr and SDF slacks agree on every clock of both
seeds, and the QSPI pin paths pass. Seed 1 of grade 7 has the least sram
slack, 0.224 ns.

The margin is that of a placement, not of the design. Seeds 3 and 4 of run
64 and three seeds of run 63 miss by up to 1.042 ns, each on one long route
in a different unit again:

    18   -0.343  comb_tap.sv:209 -> comb_tap.sv:249          (run 64, seed 3)
     2   -0.215  capture_ring.sv:78 -> capture_ring.sv:148   (run 64, seed 4)
     6   -0.998  crossbar.sv:452 -> farrow.sv:161            (run 63, seed 2)
    90   -1.043  reset_copies.sv:23 -> requantizer.sv:65     (run 63, seed 3)

Lowering the comb clock removed the comb misses (every comb slack of run 64
is at least 0.062 ns at 80 MHz, and the grade-8 comb slack is unchanged).
It did not act on the dsp paths, which the two runs place differently
although their RTL differs in one synchronizer. The register stages of the
Javelina PFB Floorplan, section 6, are the specified next step for the dsp
domain and are not in the RTL.

![Run 64, grade 7 seed 1](run64_L26_g7_s1_placement.png)

## Run 65: release 2.2

`make release` placed and routed commit `c202c15` on all four seeds of both
grades, from a fresh clone with an empty build folder (`runs/release`,
section 1.1). Its netlists are those of run 64, whose RTL it carries, and
every seed repeated run 64: grade 8 meets on every seed and grade 7 on
seeds 1 and 2, and the bitstreams of grade 8 seed 1 and grade 7 seeds 1 and
2 are bit-identical to run 64's. A release run on commit `769f2d2` (the
same netlists) gave the same place-and-route results.

## Run 66: the RTL after release 2.2

A `make release` on a fresh clone of commit `786d742` placed and routed
all four seeds of both grades with the static placer. The commit holds the
mends of the comb period per frame at the tap, the clock gap check on both
`clk_dsp` edges, the Farrow read-back after a reset, the two-flop pointer
decode of every show-ahead FIFO and the play-out state bits. The release
run was stopped after its place and route, because the dsp clock missed on
six seeds of eight, so its later steps did not run.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 66 | 8 | 1 | 88.04 | 114.44 | 117.80 | -1.359 | +2.373 | +1.511 | 116 ps | dsp miss |
| 66 | 8 | 2 | 95.90 | 105.76 | 135.28 | -0.428 | +1.656 | +2.608 | 116 ps | dsp miss |
| 66 | 8 | 3 | 103.41 | 116.92 | 131.27 | +0.330 | +2.558 | +2.382 | 113 ps | every clock met |
| 66 | 8 | 4 | 105.12 | 106.15 | 115.19 | +0.487 | +1.690 | +1.319 | 51 ps | every clock met |
| 66 | 7 | 1 | 85.79 | 92.86 | 105.91 | -1.656 | +1.731 | +0.558 | 80 ps | dsp miss |
| 66 | 7 | 2 | 86.96 | 92.50 | 107.01 | -1.499 | +1.689 | +0.655 | 78 ps | dsp miss |
| 66 | 7 | 3 | 84.68 | 93.29 | 94.90 | -1.809 | +1.781 | -0.537 | 78 ps | dsp and sram miss |
| 66 | 7 | 4 | 80.01 | 93.67 | 108.31 | -2.498 | +1.824 | +0.767 | 78 ps | dsp miss |

Every failing dsp endpoint group but three small ones of grade 7 seed 1
(filterbank, -0.362 ns, and capture ring, -0.063 ns) is one path. It runs
from the slot register of the band 0 equalizer across the die to the
period decodes of the comb tap. The per-frame period had put the slot test,
the period select and the decode between them, where release 2.2 had the
slot test alone:

    30   -1.359  equalizer.sv:379 -> comb_tap.sv:128   (grade 8, seed 1)
    56   -1.656  equalizer.sv:379 -> comb_tap.sv:128   (grade 7, seed 1)
    44   -2.498  equalizer.sv:379 -> comb_tap.sv:128   (grade 7, seed 4)

Commit `c2bb8f0` registers the decodes of the period each cycle and
selects the decode of a word with the registered slot tests of stage 1, so
the path from the equalizer ends at stage 1 after the slot test again. The
crossings were within their bounds on every seed, and the added
falling-edge synchronizer of the band FIFOs did not appear among the
failing paths.

![Run 66, grade 7 seed 1](run66_L26_g7_s1_placement.png)

## Run 67: the tap's period decodes registered

Commit `c2bb8f0` was placed and routed on all four seeds of both grades
with `flow/pnr.sh` and the static placer, from netlists synthesized in the
working tree. Seeds still running when the session ended are marked as not
finished. Commit `eb9d62a`, which follows, declares the tap's decode arrays
packed for Icarus, and its netlist is not byte-identical to this one, so
these figures are those of `c2bb8f0`.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 67 | 8 | 1 | 105.40 | 104.47 | 121.97 | +0.512 | +1.539 | +1.801 | 51 ps | every clock met |
| 67 | 8 | 2 | 110.80 | 107.20 | 107.90 | +0.975 | +1.783 | +0.732 | 135 ps | every clock met |
| 67 | 8 | 3 | not finished |
| 67 | 8 | 4 | 111.51 | 54.37 | 120.12 | +0.516 | -7.281 | +1.675 | 51 ps | comb miss |
| 67 | 7 | 1 | 93.96 | 94.54 | 107.26 | -0.643 | +1.922 | +0.677 | 78 ps | dsp miss |
| 67 | 7 | 2 | 90.08 | 97.25 | 95.87 | -1.101 | +2.217 | -0.431 | 78 ps | dsp miss, sram miss |
| 67 | 7 | 3 | 86.88 | 95.34 | 111.51 | -1.510 | +2.011 | +1.032 | 78 ps | dsp miss |
| 67 | 7 | 4 | not finished |

Grade 8 now meets every clock on seeds 1 and 2, the committed seed and one
other. Seed 4 misses comb on one route of 11.07 ns inside the update
engine (`update_engine.sv:101 -> update_engine.sv:319`), a unit that this
change does not touch. Grade 7 misses dsp on every finished seed:

    16   -0.643  coef_distributor.sv:572 -> distributor backlog   (seed 1)
    12   -0.552  farrow.sv:143 -> farrow                            (seed 1)
     2   -1.101  comb_tap.sv:145 -> comb_tap.sv:189                (seed 2)
     2   -1.510  comb_tap.sv:145 -> comb_tap.sv:189                (seed 3)

The distributor path lies in a unit that this change does not touch. The
comb tap path now runs from the registered slot test of stage 1
through the decode select and the residue tree to the subset register,
one or two LUT levels longer than in release 2.2. It can be cut by forming
the residue for each candidate decode in parallel and selecting the
residues, or by registering the select one stage earlier. The Farrow path
is the `LANE_STATE` read with the written-since-reset bit in front of the
word select. Neither is in the RTL yet, and no grade-7 seed meets.

![Run 67, grade 7 seed 1](run67_L26_g7_s1_placement.png)

## Run 68: the tap's residues under every candidate period

Commit `26a1714` was placed and routed on all four seeds of both grades with
`flow/pnr.sh` and the static placer, from netlists synthesized in the
working tree at that commit. The commit forms the tap's window residue
under every period a word can take and picks one after the trees, and
registers the Farrow written bits with the bank select. Each run took
about 33 minutes with the eight side by side.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 68 | 8 | 1 | 109.93 | 103.66 | 125.75 | +0.903 | +1.464 | +2.048 | 116 ps | every clock met |
| 68 | 8 | 2 | 109.21 | 107.42 | 117.10 | +0.843 | +1.802 | +1.460 | 116 ps | every clock met |
| 68 | 8 | 3 | 105.27 | 104.08 | 114.31 | +0.501 | +1.503 | +1.252 | 135 ps | every clock met |
| 68 | 8 | 4 | 117.84 | 96.63 | 136.04 | +1.514 | +0.762 | +2.649 | 116 ps | every clock met |
| 68 | 7 | 1 | 94.42 | 98.60 | 105.97 | -0.591 | +2.358 | +0.563 | 108 ps | dsp miss |
| 68 | 7 | 2 | 91.79 | 83.35 | 105.02 | -0.894 | +0.502 | +0.478 | 78 ps | dsp miss |
| 68 | 7 | 3 | 92.44 | 88.35 | 110.00 | -0.818 | +1.181 | +0.909 | 78 ps | dsp miss |
| 68 | 7 | 4 | 96.81 | 87.09 | 110.83 | -0.330 | +1.018 | +0.977 | 78 ps | dsp miss |

Grade 8 meets every clock on all four seeds, with hold met and every
crossing within its bound. No failing path of any seed passes through the
tap or the Farrow read-back. Grade 7 misses dsp on every seed, on four
causes in units that the change does not touch (failing endpoints and
worst SDF slack in ns):

    13   -0.591  reset_copies.sv:23 -> filterbank.sv:273, :138    (seed 1, one 9.78 ns route to LSR)
    39   -0.818  reset_copies.sv:23 -> requantizer.sv:65          (seed 3, one 10.00 ns route to LSR)
    10   -0.895  coef_distributor.sv:455 -> distributor backlog   (seed 2)
     1   -0.329  coef_distributor.sv:572 -> distributor backlog   (seed 4)
   2-4   -0.163 to -0.258  filterbank.sv:253 -> filterbank.sv:290 (seeds 1 to 3)

The first two are the reset removal of one reset copy whose loads, the
filterbank's frame registers and the requantizer's tag line, stretch from
their unit towards the link framer. The last is the quarter-turn register
through the turn select and an 18-bit negation into `fb_i` and `fb_q`,
with a route of 4.4 to 5.4 ns from the register. The distributor path
runs from the backlog control through the join decision into the write
address and data of the backlog's LUT RAM, 5 to 6 LUT levels with routes
of up to 3.25 ns.

![Run 68, grade 7 seed 1](run68_L26_g7_s1_placement.png)

## Run 69: reset copies split and the filterbank negation registered

This is the place and route of the present RTL. Commit `1e8fa83` registers the filterbank's mapped words with their
negations, so that `fb_i` and `fb_q` are selects without an adder, and
gives the filterbank's frame and output registers and the requantizer's
tag stages 3 to 5 reset copies of their own. It was placed and routed on
all four seeds of both grades from the working tree at that commit, about
19 minutes per run with the eight side by side, and again by the release
run on a fresh clone of `e5ce546` (same RTL), which gave the same
netlists and bit-identical bitstreams (grade 8 seed 1 SHA-256
`b899284a978497fdc5a65b04ce2de847848cbf38c45fc7c9e44d2ddefa1bac41`, grade 7
seed 3 `c2a478a45c0db0347b5b46d9ec797d1921f5f7f0b44004e558803e5b450a86d2`).
Every crossing is within its bound on every seed.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 69 | 8 | 1 | 114.81 | 97.08 | 120.16 | +1.290 | +0.810 | +1.678 | 51 ps | every clock met |
| 69 | 8 | 2 | 123.20 | 112.45 | 123.87 | +1.883 | +2.218 | +1.927 | 116 ps | every clock met |
| 69 | 8 | 3 | 116.71 | 106.25 | 125.39 | +1.432 | +1.699 | +2.025 | 51 ps | every clock met |
| 69 | 8 | 4 | 119.42 | 110.77 | 128.04 | +1.626 | +2.083 | +2.190 | 119 ps | every clock met |
| 69 | 7 | 1 | 91.78 | 73.64 | 109.06 | -0.896 | -1.080 | +0.831 | 78 ps | dsp and comb miss |
| 69 | 7 | 2 | 90.53 | 97.63 | 106.36 | -0.523 | +2.257 | +0.598 | 78 ps | dsp miss |
| 69 | 7 | 3 | 105.53 | 87.57 | 105.19 | +0.524 | +1.081 | +0.493 | 78 ps | every clock met |
| 69 | 7 | 4 | 85.65 | 94.32 | 106.51 | -1.675 | +1.898 | +0.611 | 78 ps | dsp miss |

Grade 8 meets on every seed with at least 0.810 ns of slack on every clock.
Grade 7 meets on seed 3 alone. The filterbank negation path is gone from
every seed, and so is the requantizer copy. The failing groups:

    38   -0.896  reset_copies.sv:23 -> filterbank.sv:139, :180, :282  (seed 1)
    15   -1.079  comb_correlator.sv:57 -> comb_correlator.sv:338     (seed 1, comb, one 7.55 ns route)
     1   -0.523  reset_copies.sv:23 -> comb_playout.sv:60            (seed 2, and two more paths into the same register)
    91   -1.675  capture_ring.sv:78 -> capture_ring.sv:148           (seed 4)

The new copy of band 0's filterbank frame registers (copy 40) reaches its
194 loads after 2.4 to 10.1 ns (median 7.1 ns, SDF of seed 1), where the
copy of band 1 reaches its loads after 0.5 to 4.3 ns. The 32-bit frame
registers of band 0 (`hold_frame`, `wait_frame`, `emit_frame`,
`fb_frame`) stretch from the timeline copy to the distributor, which reads
`fb_frame`, and their bits take 2.6 to 10.1 ns each.

![Run 69, grade 7 seed 1](run69_L26_g7_s1_placement.png)

## Run 70: three reset copies for the filterbank frame registers

Commit `a64a902` splits the filterbank's frame and output copy into three
(frame tracker; emit, bin map and turn; output registers). Grade 7 alone
was placed and routed, beside the release run.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 70 | 7 | 1 | 96.13 | 87.97 | 114.23 | -0.403 | +1.132 | +1.246 | 108 ps | dsp miss |
| 70 | 7 | 2 | 101.54 | 90.87 | 92.54 | +0.152 | +1.495 | -0.806 | 80 ps | sram miss |
| 70 | 7 | 3 | 95.67 | 95.56 | 111.88 | -0.453 | +2.035 | +1.062 | 80 ps | dsp miss |
| 70 | 7 | 4 | 87.21 | 91.39 | 103.06 | -1.467 | +1.558 | +0.297 | 78 ps | dsp miss |

No filterbank path fails on any seed. The failing groups:

     1   -0.403  crossbar.sv:288 -> crossbar.sv:422         (seed 1, 5.68 ns route into the distributor's LUTs and back)
     8   -0.806  sram_regs.sv:259 -> comb_playout.sv:243    (seed 2, sram)
     4   -0.453  cdc_fifo.sv:74 -> distributor backlog      (seed 3)
    94   -1.466  coef_distributor.sv:455 -> distributor backlog  (seed 4)

The distributor backlog path has now failed on five grade-7 seeds of runs
67, 68 and 70: from the backlog control or the status FIFO's full flag
through the join decision into the address and data of the backlog's LUT
RAM.

## Run 71: the distributor's backlog write registered

Commit `6352379` adds to run 70 the backlog write of the coefficient
distributor made a cycle after its decision, from registers holding the
address, the entry and the join, with the written word bypassed to a read
of its entry. Grade 7 alone was placed and routed, beside the release run
of `e5ce546`.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 71 | 7 | 1 | 101.28 | 97.48 | 111.83 | +0.126 | +2.241 | +1.058 | 78 ps | dsp below 0.150 ns |
| 71 | 7 | 2 | not finished | | | | | | | static placer stalled after refinement iteration 10; stopped after 50 minutes |
| 71 | 7 | 3 | 105.81 | 94.79 | 113.22 | +0.549 | +1.950 | +1.168 | 78 ps | every clock met |
| 71 | 7 | 4 | 98.76 | 88.38 | 106.04 | -0.126 | +1.185 | +0.570 | 78 ps | dsp miss |

No backlog path fails. Seed 1 has no failing endpoint and 0.126 ns of dsp
slack, 24 ps under the bar. Seed 4 misses on the distributor's apply
record compare into the enable of `present_frame` (`coef_distributor.sv:341
-> :593`, one 5.82 ns route) and a timeline copy into band 1's prototype
ROM address (`align_ctrl.sv:216 -> filterbank`, -0.114 ns).

![Run 71, grade 7 seed 1](run71_L26_g7_s1_placement.png)

## Run 72: the release run of commit `0e953f4`

`make release` on a fresh clone of `0e953f4` (the RTL of run 71, with
`PNR_JOBS=8`) placed and routed both grades. Grade 7 repeated run 71 on
seeds 1, 3 and 4. The release run was stopped after its place and route,
with seed 2 of each grade still in the static placer's refinement, because
grade 8 missed on the committed seed.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 72 | 8 | 1 | 123.26 | 89.04 | 122.88 | +1.887 | -0.120 | +1.862 | 148 ps | comb miss |
| 72 | 8 | 2 | not finished | | | | | | | stopped in placement |
| 72 | 8 | 3 | 113.68 | 111.32 | 132.07 | +1.203 | +2.128 | +2.428 | 113 ps | every clock met |
| 72 | 8 | 4 | 115.42 | 107.63 | 116.25 | +1.336 | +1.820 | +1.398 | 51 ps | every clock met |
| 72 | 7 | 1 | 101.28 | 97.48 | 111.83 | +0.126 | +2.241 | +1.058 | 78 ps | dsp below 0.150 ns |
| 72 | 7 | 2 | not finished | | | | | | | stopped in placement |
| 72 | 7 | 3 | 105.81 | 94.79 | 113.22 | +0.549 | +1.950 | +1.168 | 78 ps | every clock met |
| 72 | 7 | 4 | 98.76 | 88.38 | 106.04 | -0.126 | +1.185 | +0.570 | 78 ps | dsp miss |

Grade 8 seed 1 misses comb by 0.120 ns on one endpoint of the update
engine's front-end control (`update_engine.sv:319 -> :319`, routes of 4.20
and 3.11 ns), a unit that neither change touches. The RTL of `1e8fa83`
(run 69) meets every clock at grade 8 on all four seeds, so commit
`40e598e` returns the RTL to it, and the figures of run 69 stand for the
tree. The filterbank split and the backlog write stay in the history of
merge `7c06b43`.

## Run 73: timing-driven rip-up on the netlists of run 69

The netlists of run 69 (commit `1e8fa83`) were placed and routed again on
all four seeds of both grades with `flow/pnr.sh` and `--tmg-ripup` added to
the nextpnr command. The placements are those of run 69, because the
option acts on the router alone. Router2 ended on every seed after 44 to
107 iterations, about 22 minutes per run with the eight side by side, so
the earlier note that it never ends on a design that misses timing does
not hold for these netlists: seed 2 of grade 7 still misses and ended as
well.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 73 | 8 | 1 | 114.81 | 97.08 | 120.16 | +1.290 | +0.810 | +1.678 | 51 ps | every clock met |
| 73 | 8 | 2 | 123.20 | 112.45 | 123.87 | +1.883 | +2.218 | +1.927 | 116 ps | every clock met |
| 73 | 8 | 3 | 116.71 | 106.25 | 125.39 | +1.432 | +1.699 | +2.025 | 51 ps | every clock met |
| 73 | 8 | 4 | 119.42 | 110.77 | 128.04 | +1.626 | +2.083 | +2.190 | 119 ps | every clock met |
| 73 | 7 | 1 | 101.82 | 88.44 | 107.78 | +0.179 | +1.193 | +0.722 | 78 ps | every clock met; QSPI enable 5.071 ns over 5.000 |
| 73 | 7 | 2 | 90.40 | 94.79 | 106.42 | -0.531 | +1.950 | +0.603 | 78 ps | dsp miss; QSPI enable 5.095 ns over 5.000 |
| 73 | 7 | 3 | 101.52 | 98.94 | 105.45 | +0.150 | +2.393 | +0.517 | 78 ps | every clock met, dsp at the bar |
| 73 | 7 | 4 | 102.97 | 94.32 | 106.51 | +0.288 | +1.898 | +0.611 | 78 ps | every clock met |

No grade-8 arc failed during routing, so grade 8 routed as in run 69 and
its bitstreams are bit-identical to those of run 69. At grade 7 the rip-up
removed the long routes behind the misses of seeds 1 and 4 (run 69: dsp
-0.896 and -1.675 ns, comb -1.080 ns), and took seed 3 from +0.524 to
+0.150 ns. It stops once its own estimate has no failing arc, without
aiming at the 150 ps bar. Seed 2 still misses on the falling-edge
`period_held` register of the play-out, a half-cycle path:

     1   -0.531  reset_copies.sv:23 -> comb_playout.sv:60
     1   -0.420  comb_playout.sv:51 -> comb_playout.sv:60

The QSPI enable of seeds 1 and 2 exceeds the 5.000 ns routing limit of
the Interface Timing Budgets, section 8, in run 73 and equally in run 69,
whose record did not list it (`tools/pin_paths.py` fails those runs). The
route runs from the enable register, placed by its host-port loads,
through the inverter of `qspi_io[0]` to the tristate input. Run 74 moves
the register and the inverters beside their pins before routing.

## Run 74: the QSPI enable register moved beside its pins

The netlists of run 69 were placed and routed again with `--tmg-ripup` and
a second pre-route script, which moved the QSPI enable register (with the
LUT of its data input, which shares its slice) from the host-port logic at
columns 53 to 59 to the free logic tile nearest the middle of the four
`qspi_io` pins (columns 4 to 9, rows 2 and 3). The inverters in front of
the tristate inputs lay within two columns of their pins on every seed. The first
two attempts of this run stopped before routing: the script called
`isBelLocationValid` without its second argument, and then moved the
register without the LUT that drives its `DI` input inside the slice, so
that arc could not be routed.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 74 | 8 | 1 | 112.73 | 113.79 | 114.63 | +1.129 | +2.323 | +1.276 | 51 ps | every clock met |
| 74 | 8 | 2 | 117.87 | 106.01 | 117.04 | +1.516 | +1.678 | +1.456 | 116 ps | every clock met |
| 74 | 8 | 3 | 106.17 | 89.43 | 127.58 | +0.581 | -0.071 | +2.162 | 51 ps | comb miss |
| 74 | 8 | 4 | 100.55 | 114.89 | 125.91 | +0.055 | +2.407 | +2.058 | 119 ps | dsp below 0.150 ns |
| 74 | 7 | 1 | 101.65 | 92.41 | 108.77 | +0.162 | +1.679 | +0.806 | 108 ps | every clock met; `qspi_cs_n` 7.661 ns over 7.000 |
| 74 | 7 | 2 | 90.19 | 90.65 | 108.47 | -0.544 | +1.469 | +0.781 | 78 ps | dsp miss |
| 74 | 7 | 3 | 103.15 | 91.24 | 102.86 | +0.305 | +1.540 | +0.278 | 78 ps | every clock met; `qspi_cs_n` 7.212 ns over 7.000 |
| 74 | 7 | 4 | 102.06 | 89.13 | 107.67 | +0.202 | +1.280 | +0.712 | 78 ps | every clock met |

The enable paths fell to 0.8 to 2.0 ns on every seed. The moved register,
however, is cleared by the `qspi_cs_n` reset gate (`qspi_cs_n ||
held_reset`), which stays among its 91 other loads in the host-port logic,
and the route from that gate back to the pins took the `qspi_cs_n` path of
grade-7 seeds 1 and 3 over its 7.000 ns limit. Grade 7 thus met every
clock on seeds 1, 3 and 4 again, but passed the pin paths only on seed 4.
Grade 8 seed 3 missed comb on one correlator path
(`comb_correlator.sv:57 -> u_tap.u_crossing`, -0.071 ns) and seed 4 kept
0.055 ns of dsp slack, both with the routing perturbed by the five moved
cells. Seed 2 of grade 7 missed on the play-out's falling-edge register as
in run 73.

## Run 75: the enable register between its pins and its reset gate

`flow/enable_place.py` now moves the enable register to the free tile
nearest the middle between the centre of the four `qspi_io` pins and the
`qspi_cs_n` reset gate, so that the enable limit (5.000 ns) and the
`qspi_cs_n` limit (7.000 ns) share that distance. The register went from
columns 53 to 59 to columns 28 to 33, rows 2 to 9. The netlists are again
those of run 69, routed with `--tmg-ripup`, about 25 minutes per run with
the eight side by side.

| Run | Grade | Seed | dsp (MHz) | comb (MHz) | sram (MHz) | dsp slack | comb slack | sram slack | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 75 | 8 | 1 | 121.67 | 114.10 | 122.01 | +1.781 | +2.347 | +1.804 | 51 ps | every clock met |
| 75 | 8 | 2 | 113.33 | 107.18 | 123.87 | +1.176 | +1.781 | +1.927 | 116 ps | every clock met |
| 75 | 8 | 3 | 112.46 | 104.42 | 118.20 | +1.108 | +1.534 | +1.540 | 51 ps | every clock met |
| 75 | 8 | 4 | 117.23 | 103.12 | 125.91 | +1.470 | +1.414 | +2.058 | 119 ps | every clock met |
| 75 | 7 | 1 | 104.88 | 87.24 | 104.33 | +0.465 | +1.037 | +0.415 | 78 ps | every clock met |
| 75 | 7 | 2 | 80.91 | 92.76 | 106.03 | -1.180 | +1.719 | +0.569 | 78 ps | dsp miss |
| 75 | 7 | 3 | 103.00 | 88.25 | 104.92 | +0.291 | +1.169 | +0.469 | 108 ps | every clock met |
| 75 | 7 | 4 | 98.44 | 94.41 | 113.29 | -0.158 | +1.908 | +1.173 | 78 ps | dsp miss |

Grade 8 meets every clock on all four seeds and grade 7 on seeds 1 and 3,
the committed seed and one other, with at least 150 ps of setup slack in
both timing views, hold met, every crossing within its bound and every
QSPI pin path within its limit. The worst pin paths in ns are listed below.

| Path | Limit | Grade 8, seeds 1 to 4 | Grade 7, seeds 1 to 4 |
|---|---|---|---|
| enable register to tristate input | 5.000 | 2.888, 2.558, 2.658, 3.064 | 3.401, 2.900, 3.146, 3.138 |
| `qspi_cs_n` pad to its registers | 7.000 | 5.042, 5.209, 4.745, 4.878 | 6.272, 6.438, 5.480, 6.224 |

Seed 2 of grade 7 misses on the play-out's falling-edge `period_held`
register again (`reset_copies.sv:23 -> comb_playout.sv:60`, -1.180 ns), a
half-cycle path that has failed on this seed in runs 69, 73, 74 and 75.
Seed 4 misses on the distributor's status slots into the backlog
(`coef_distributor.sv:572 -> backlog`, -0.158 ns, four endpoints), the
family of runs 67, 68 and 70. Seed 1's dsp slack of +0.465 ns is the
largest that seed has had since run 64.

![Run 75, grade 7 seed 1](run75_L26_g7_s1_placement.png)

## Run 76: release 2.3

`make release` on a fresh clone of commit `a993e3e` with an empty build
folder and HOME and `PNR_JOBS=8` (`runs/release`, section 1.6) synthesized
netlists byte-identical to those of run 69 and placed and routed all four
seeds of both grades. Every bitstream is bit-identical to that of the same
seed in run 75, so the figures of run 75 are those of the release: grade 8
meets every clock on all four seeds and grade 7 on seeds 1 and 3, with
hold, every crossing and every QSPI pin path within its limit.

| Grade | Seed | SHA-256 of `javelina.bit` |
|---|---|---|
| 8 | 1 | `e6b0f4976e4103bc857186b51ec9419187b2e9d33b9b799408a68ccbe22c0264` |
| 7 | 1 | `84c7c59066cd6aa8f7cbe81b8e7d076c4a675ea76ec1528692d260d3457f1b5c` |
| 7 | 3 | `cb4ea4f394b14bb53ecd92a322a73d83929ab6f0fd94e5e3413eb0809c5a3eee` |

## Pictures

`run01_g8_s1_placement.png`, `run02_g8_s1_placement.png`,
`run03_g8_s2_placement.png`, `run07_g8_s1_placement.png`,
`run09_g8_s1_placement.png`, `run10_g8_s1_placement.png`,
`run11_g8_s1_placement.png`, `run13_g8_s1_placement.png`,
`run15_g8_s2_placement.png`, `run16_g8_s2_placement.png`,
`run17_g8_s3_placement.png`, `run18_g8_s1_placement.png`,
`run21_g8_s2_placement.png`, `run22_g8_s1_placement.png`,
`run24_L26_g8_s2_placement.png`, `run30_g7_s3_placement.png`,
`run31_g8_s1_placement.png`, `run36_g7_s1_placement.png`,
`run39_L26_g8_s1_placement.png`, `run40_L26_g7_s4_placement.png`,
`run41_L26_g7_s4_placement.png`, `run42_L26_g7_s3_placement.png`,
`run43_L26_g7_s4_placement.png`, `run45_L26_g8_s1_placement.png`,
`run46_L26_g7_s3_placement.png`, `run47_L26_g7_s4_placement.png`,
`run48_L26_g7_s1_placement.png`, `run51_L26_g7_s1_placement.png`,
`run54_L26_g8_s1_placement.png`, `run55_L26_half_g7_s1_placement.png`,
`run58_L26_heap_g7_s1_placement.png`, `run61_L26_g7_s1_placement.png`,
`run64_L26_g7_s1_placement.png`,
`run68_L26_g7_s1_placement.png`,
`run69_L26_g7_s1_placement.png`,
`run71_L26_g7_s1_placement.png` and `run75_L26_g7_s1_placement.png`
show the density of placed cells (darker is denser), made from the
placer's SVG by `tools/placement_png.py`.
Runs 32 to 34 have no picture: their files were lost with the machine they
ran on. Runs 35 and 37 placed the netlists of runs 31 and 36 with the same
result.
