# Out-of-Context Timing of the Units

Each unit was synthesized alone with `synth_ecp5 -nowidelut`, as the full
design is, and placed and routed out of context on LFE5U-85F CABGA554
(`nextpnr-ecp5 --out-of-context --placer static`). The target is about a
third above the unit's clock, because the full device takes that margin
back: 133 MHz for the 100 MHz domains, 120 MHz for the 90 MHz comb domain
and 67 MHz for the 50 MHz host clock. A unit with two clocks gets a target
per clock. The scripts are the `synth.sh` and `timing.sh` files of each unit
testbench folder and `tb/unit/engine/ooc_timing.sh`. No more than four
nextpnr runs were placed side by side.

## Results

The figures below are from commit `65d054e` with the changes of this
record, except the rows of the CORDIC, the engine lane arithmetic, the
update engine, the distributor and the whole update loop, which are from
commit `0c3e141` with the retiming of the last section. They are the
achieved clock in MHz for seeds 1, 2 and 3 at grade 8, and for seed 1 at
grade 7 where it was run. Figures in bold miss their target.

| Unit | Clock | Target | Grade 8, seeds 1 to 3 | Grade 7, seed 1 | Script |
|---|---|---|---|---|---|
| filterbank (one band) | dsp | 133 | 144.5, 156.0, 155.9 | 125.9 | `tb/unit/filterbank/synth.sh` |
| lane path (one band) | dsp | 133 | 142.8, 146.0, 146.7 | 131.0 | `tb/unit/lanes/synth.sh` |
| link framer | dsp | 133 | 151.2, 148.9, 140.1 | not run | `tb/unit/link/timing.sh` |
| link transmitter | link SCLK | 133 | 318.5, 366.7, 333.8 | not run | `tb/unit/link/timing.sh` |
| link transmitter | dsp | 133 | 221.1, 198.1, 180.4 | not run | `tb/unit/link/timing.sh` |
| link phase detector | 200 MHz | 267 | 336.7, 348.9, 392.6 | not run | `tb/unit/link/timing.sh` |
| PPS timer | dsp | 133 | 285.1, 291.0, 278.2 | not run | `tb/unit/link/timing.sh` |
| QSPI slave | host | 67 | 189.1, 166.4, 187.9 | not run | `tb/unit/host/timing.sh` |
| host registers | dsp | 133 | 165.9, 170.5, 165.2 | not run | `tb/unit/host/timing.sh` |
| comb registers | comb | 120 | 200.0, 207.3, 210.9 | not run | `tb/unit/host/timing.sh` |
| SRAM registers | sram | 133 | 204.7, 215.8, 196.2 | not run | `tb/unit/sram/timing.sh` |
| capture ring | sram | 133 | 211.6, 218.2, 206.7 | not run | `tb/unit/sram/timing.sh` |
| capture ring | dsp | 133 | 196.0, 194.2, 184.2 | not run | `tb/unit/sram/timing.sh` |
| snapshot | sram | 133 | 187.1, 196.8, 174.5 | not run | `tb/unit/sram/timing.sh` |
| snapshot | dsp | 133 | 159.7, 144.5, 147.8 | not run | `tb/unit/sram/timing.sh` |
| SRAM subsystem (on its pins) | sram | 133 | 137.9, 143.3, 140.7 | not run | `tb/unit/sram/timing.sh` |
| SRAM subsystem (on its pins) | dsp | 133 | 139.8, 146.2, 140.7 | not run | `tb/unit/sram/timing.sh` |
| comb tap | dsp | 133 | 175.9, 167.6, 186.5 | not run | `tb/unit/engine/ooc_timing.sh` |
| comb tap | comb | 120 | 182.6, 197.9, 180.0 | not run | `tb/unit/engine/ooc_timing.sh` |
| correlator | comb | 120 | 158.5, 156.9, 165.0 | not run | `tb/unit/engine/ooc_timing.sh` |
| CORDIC | comb | 120 | 183.2, 180.6, 180.7 | not run | `tb/unit/engine/ooc_timing.sh` |
| engine lane arithmetic | comb | 120 | 146.6, 156.0, 149.6 | not run | `tb/unit/engine/ooc_timing.sh` |
| update engine | comb | 120 | 136.6, 136.2, 130.1 | not run | `tb/unit/engine/ooc_timing.sh` |
| distributor | dsp | 133 | 144.8, 154.7, 147.9 | not run | `tb/unit/engine/ooc_timing.sh` |
| whole update loop | comb | 120 | 135.0, 128.9, 131.3 | **115.5** | `tb/unit/engine/ooc_timing.sh` |
| whole update loop | dsp | 133 | 140.9, 142.8, 151.7 | **126.5** | `tb/unit/engine/ooc_timing.sh` |

The SRAM subsystem and the link transmitter cannot be placed out of context,
because their DDR and delay cells need real pins. They were placed on their
own pins of `flow/javelina.lpf`, and only those unit runs used
`--lpf-allow-unconstrained` for the unit's internal ports. The QSPI slave
has one clock, because CS_N is an asynchronous reset of its logic and no
longer a clock.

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

The figures before this record were synthesized without `-nowidelut`, and
the whole loop ran with one target for both clocks. Synthesized as the full
design is and with a target per clock, commit `65d054e` gives the whole
loop 121.1, 106.4 and 117.2 MHz on the comb clock and 117.6, 122.4 and 123.9
MHz on the dsp clock. Every dsp seed was limited by the crossing FIFO of
the comb tap, from the read-pointer synchronizer through the Gray decode,
the level subtraction and the full compare into the write enable of all 38
distributed-RAM cells:

    Source u_tap.u_crossing.u_rd_ptr_sync.stage_TRELLIS_FF_Q_11.Q
    Sink u_tap.u_crossing.memory.0.28$DPRAM_COMB3.WRE
    2.84 ns logic, 5.66 ns routing

The FIFO now has a `FULL_AHEAD` parameter, which is 1 for the crossing of
the comb tap and 0 (the former behaviour) for every other instance. With
it, the full flag and the guard of the memory write are registers, formed
from the next write pointer and the synchronized read pointer of the cycle
before, and the full flag is raised one entry early because the merge
reaches the write enable through one register. The memory write enable is
then formed from registers alone. The argument that no word is refused or
overwritten is in the update engine RTL document, section 2.3, and the new
stalled tap tests fill the FIFO and check every word across it. The dsp
path then moved into the distributor, first to its boundary decode and then
to its frame-order compare of the apply release. The boundary flag became a
register loaded a cycle ahead from its count, and the compare tests the sign
of the difference beside an equality compare instead of a zero test behind
the carry chain. Both give exactly the former logic values.

| Whole update loop, grade 8, seeds 1 to 3 | comb (MHz) | dsp (MHz) |
|---|---|---|
| commit `65d054e` | 121.1, 106.4, 117.2 | 117.6, 122.4, 123.9 |
| registered FIFO flags | 114.8, 108.1, 114.0 | 137.2, 113.3, 135.1 |
| and the registered boundary flag | 113.2, 115.3, 110.1 | 134.7, 137.6, 130.4 |
| and the frame-order compare (this record) | 114.0, 110.8, 114.8 | 125.3, 140.0, 132.8 |

The crossing FIFO appears in no limiting path after the change, and the
comb tap alone reaches 168 to 187 MHz on the dsp clock, against 151 and
156 MHz in the earlier record (synthesized without `-nowidelut`). The spread
between seeds is as large as the effect of the later two changes, so those
rows show which path limits rather than a gain.

## Update loop retiming

At commit `0c3e141` the whole loop reached 111.3, 114.1 and 110.3 MHz on
the comb clock and 142.0, 139.1 and 139.0 MHz on the dsp clock. The figures
recorded above for nearly the same sources (114.0, 110.8 and 114.8 MHz, and
125.3, 140.0 and 132.8 MHz) were not reproduced, and the cause was not
looked for. Every comb seed was
limited by the square term of the lane arithmetic:

    Source u_engine.lane_bin_TRELLIS_FF_Q.Q
    Sink u_engine.u_lane.rho[3]_TRELLIS_FF_Q_19.DI
    3.02 ns logic, 5.96 ns routing

Yosys maps the shift and add of `(4 bin + t)**2 mod 256` to carry chains,
which sat in front of the 20-bit subtraction of step 6. The square is now a
table of the five bin bits, looked up in step 5 into a register, so step 6
keeps only the subtraction. The step decodes of the operand multiplexer are
registered from the step count a cycle before the issue. The update engine
alone then showed the status decode, the selection of `front_mask` and a
64-bit reduction in front of its non-zero flag (125.9 to 127.5 MHz). The flag
is now reduced from each source of the mask beside the selection. On the dsp
side, the `APPLY` match is a register, compared a cycle early from the
FIFO's head against the record that the same edge leaves in place.

With these, seed 3 was limited by the CORDIC's angle table in front of the
22-bit angle add, and the angle of the add stage became a register loaded
with its step. Seed 1 then fell to 119.4 MHz on the capture row counter,
whose output also addressed the correlator's accumulator RAMs:

    Source u_engine.row_TRELLIS_FF_Q_1.Q
    Sink u_engine.row_TRELLIS_FF_Q_4.CE
    1.88 ns logic, 6.50 ns routing

The correlator's row address is now a second counter that steps with the
row counter. The figures of each step are given below.

| Whole update loop, grade 8, seeds 1 to 3 | comb (MHz) | dsp (MHz) |
|---|---|---|
| commit `0c3e141` | **111.3, 114.1, 110.3** | 142.0, 139.1, 139.0 |
| square table, step decodes, mask flag, registered `APPLY` match | 134.6, 133.4, **116.2** | 144.5, 144.1, 150.4 |
| and the CORDIC angle register | **119.4**, 136.8, 122.6 | 136.5, **126.0**, 143.4 |
| and the row address counter (this record) | 135.0, 128.9, 131.3 | 140.9, 142.8, 151.7 |

The dsp loss of the third row came from a change on the comb side alone.
That seed was limited by the distributor's bad-frame flags, from the frame
compare of the bin stream into the flag enables, with 6.46 ns of routing
and 2.67 ns on one net. That logic was not changed, so the spread between
seeds (up to 16%) is larger than the final margins of 7% (comb) and 6%
(dsp). The limiting paths of the last row are the coefficient FIFO's full
flag into the engine's spare entry register on the comb side and the
distributor's record logic into the status entry on the dsp side:

    Source u_coefficient_fifo.u_rd_ptr_sync.stage_TRELLIS_FF_Q_2.Q
    Sink u_engine.spare_entry_TRELLIS_FF_Q_25.CE
    2.30 ns logic, 5.45 ns routing

    Source train_enable_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Sink u_status_fifo.wr_data_LUT4_Z_10_A_LUT4_C_Z_LUT4_Z_21_C_LUT4_A_B_LUT4_B_Z_LUT4_Z_B_TRELLIS_FF_Q.CE
    1.48 ns logic, 5.62 ns routing

Every change keeps the logic values of every cycle and the lane schedule
of 46 cycles. The engine unit tests, the loop tests and the 13 top-level
cases pass on the last row. The loop testbench checks the registered match,
the mask flag and the row address against the logic that they replace in
every cycle. A copy of the distributor whose early compare ignores the
record loaded at a window start fails the match check, but in a single
cycle of the plain loop test, so that check is thin.

## Misses

No unit misses its grade-8 target on the three seeds. At grade 7 the whole
loop reaches 115.5 MHz (comb) and 126.5 MHz (dsp) on seed 1, against 95.1
and 128.2 MHz before the retiming. Grade 7 was run only for the filterbank,
the lane path and the whole loop, with one seed. The earlier grade-7
figures of the other units were made without `-nowidelut` and were not
rerun. The effect of `-nowidelut` alone on the whole loop was not measured.
Hold time is not reported by out-of-context runs. The full-design runs
check it from the SDF (`tools/hold_check.py`).

## After the full-design closure

The full-design runs 14 to 22 (`runs/pnr`) changed most units again. The
units below were rerun out of context with the same scripts, on the commit
named in each row, at grade 8 (seeds 1 to 3) and at grade 7 where given.

| Unit | Clock | Target | Grade 8 | Grade 7 | Commit |
|---|---|---|---|---|---|
| filterbank (one band) | dsp | 133 | 190.59, 190.48, 180.51 | 158.50, 162.28, 158.63 | `f45cb97` |
| lane path (one band) | dsp | 133 | 174.09, 169.92, 180.38 | 147.91, 151.54, 153.00 | `9b049e2` (lane path as in `f45cb97`) |
| link framer | dsp | 133 | 181 to 186 | not run | `5f69d75` (framer as in `f45cb97`) |
| host registers | dsp | 133 | 231 or more | not run | `68cd1eb` (as in `f45cb97`) |
| comb registers | comb | 120 | 261 to 279 | 237 to 244 | `7e3ce7a` (as in `f45cb97`) |
| update engine | comb | 120 | 148.5, 152.6, 150.4 | 128.7, 134.0, 128.5 | `4a05b84` (as in `f45cb97`) |
| correlator | comb | 120 | 167.64, 158.70, 156.72 | not run | `4a9f023` with the fill-start change |
| distributor | dsp | 133 | 164.20, 159.06, 165.23 | not run | `4a9f023` with the kept apply frame |
| whole update loop | dsp | 133 | 158.88, 151.31, 149.32 | 133.14, **129.57**, 136.09 | `f45cb97` |
| whole update loop | comb | 120 | 139.78, 145.67, 135.83 | 122.61, 123.14, **119.40** | `f45cb97` |
| SRAM subsystem (on its pins) | sram | 133 | **132.3**, met (figure not kept), **128.6** | not run | `e23d437` |

Every unit meets its grade-8 target except the SRAM subsystem on two seeds.
There the bus register of `sram_regs` is placed by the free pins of its
bus ports and its decode at the other side of the die, which cannot happen
in the full design, where the bus comes from a register in the top level
and the sram clock meets with 6% or more on every routed seed (run 22). The
SRAM run was not repeated after its reset copies (commit `f991167`), and
the framer, host and comb register rows were not repeated on `f45cb97`,
whose RTL of those units is unchanged.

## SRAM subsystem with registered ports

The misses of the SRAM subsystem above came from its bus register
(`sram_regs` `bus_addr`), which the placer put by the free pins of the bus
ports, with the decode 3.2 to 3.8 ns of routing away:

    Source u_regs.bus_addr_TRELLIS_FF_Q_11.Q
    Net rb_rd_TRELLIS_FF_DI_Q_LUT4_Z_1_D[0] (3,55) -> (70,35)  3.75 ns
    Sink u_regs.write_select_TRELLIS_FF_Q_4.DI
    1.29 ns logic, 6.50 ns routing

In the full design every internal port of the subsystem comes from or goes
to a register of another unit. `tb/unit/sram/sram_timing_top.sv` now
registers each internal port once in its own clock and gives the subsystem
reset copies as `reset_ctrl` does, so the bus register is free to sit by
its decode. Commit `8333dcb` without and with the harness, grade 8:

| SRAM subsystem (on its pins), seeds 1 to 3 | sram (MHz) | dsp (MHz) |
|---|---|---|
| ports on free pins | **128.2, 128.9, 130.6** | 182.2, 164.0, 170.4 |
| ports registered in the harness | 163.6, 168.7, 166.1 | 177.6, 176.7, 170.9 |

The other SRAM units of the same runs gave 174.9 MHz or more on both
clocks. With this row every unit meets its grade-8 target out of context
on the commit of its row.

## Release RTL of commit `f002432`

The units changed by the grade-7 rounds (`runs/pnr`, runs 26 to 31) were
rerun out of context with the same scripts on commit `f002432`, the RTL of
release 1.2. Every figure is in MHz.

| Unit | Clock | Target | Grade 8, seeds 1 to 3 | Grade 7, seeds 1 to 3 |
|---|---|---|---|---|
| filterbank (one band) | dsp | 133 | 188.54, 189.86, 189.18 | 158.91, 158.53, 149.50 |
| lane path (one band) | dsp | 133 | 168.78, 179.95, 168.72 | 152.53, 150.44, 154.11 |
| whole update loop | dsp | 133 | 149.43, 150.01, 155.28 | **132.93, 130.09, 129.84** |
| whole update loop | comb | 120 | 127.03, 137.02, 145.92 | **115.71**, 122.47, 125.00 |
| QSPI slave | host | 67 | 189.1, 166.4, 187.9 | not run |
| comb registers | comb | 120 | 261.2, 261.2, 279.3 | not run |
| host registers | dsp | 133 | 221.4, 217.1, 197.6 (LUT mapping without `&mfs`) | not run |

Every unit meets its grade-8 target. The host registers synthesized alone
stop ABC on an assertion in the last step of the abc9 script, `&mfs`
(`Abc_LitIsCompl: Lit >= 0`), with and without abc9, and Yosys writes the
netlist mapped before that step anyway; the placed result of such a
netlist is not counted. The scripts now fail on such a log
(`tools/check_synth_log.sh`), and the same check passes on the full design
at L = 24 and 26. `tb/unit/host/timing.sh` therefore maps the host
registers with the default abc9 script less `&mfs`
(`tb/unit/host/abc9_nomfs.abc`); ABC's `&verify` reports the mapped
network equivalent, the log is clean, and the row above comes from that
run (514 to 515 LUTs either way). The host registers of release 1.1
synthesize alone without the failure; the cause in the retimed decode was
not looked for. The whole loop misses its grade-7 figures by up to 4%, as
before the rounds.

## Correlator start phase without reset (commit `1ea4581`)

Commit `1ea4581` takes the correlator's scaled start phase out of its
reset block (`runs/pnr`, run 36). `tb/unit/engine/ooc_timing.sh` with
`ONLY="comb_correlator update_loop"` on that commit, figures in MHz:

| Unit | Clock | Target | Grade 8, seeds 1 to 3 | Grade 7, seeds 1 to 3 |
|---|---|---|---|---|
| correlator | comb | 120 | 160.57, 161.08, 157.98 | 140.08, 133.92, 136.78 |
| whole update loop | dsp | 133 | 150.49, 144.26, 156.05 | **117.23, 128.93, 132.00** |
| whole update loop | comb | 120 | 135.94, 137.21, 144.47 | 125.20, 121.02, 120.70 |

Both units meet every grade-8 target. At grade 7 the loop's comb side now
meets its margin on the three seeds (115.71 to 125.00 before), and its dsp
side still misses, by up to 12% on seed 1. The other units' RTL is that of
the section above.


## Release 2.1 RTL

Every unit of the first table was rerun on commit `2acbd42`, the release
2.1 RTL candidate. Since the section above, that RTL builds 26 lanes
everywhere and has gained the ordered status backlog of the distributor,
the second strobe phase (`adc_capture`, `align_ctrl`, `host_regs`), the
QSPI data registers in the I/O cells (`qspi_slave`) and the closure
retiming of runs 40 to 42 (`runs/pnr`). The RTL is that of `main`, and only the scripts
and their harnesses were changed.

Every script now takes the grade (`GRADES`, 8 and 7 unless set) and the
lane count (`LANES`, 26 unless set). The count is passed with `-G` to each
top that has a lane parameter, and the script first checks that the
parameter exists, because `read_slang` ignores an unknown `-G`. The units
built with a lane count are listed below. The others have no lane
parameter.

| Script | Top and parameter | Lanes built |
|---|---|---|
| `tb/unit/lanes/synth.sh` | `crossbar`, `lane_path` (`L`) | 26 |
| `tb/unit/link/timing.sh` | `link_framer` (`LANES`) | 26 |
| `tb/unit/host/timing.sh` | `host_regs` (`LANES`) | 26 |
| `tb/unit/sram/timing.sh` | `capture_ring`, `sram_timing_top` (`L`, passed to `sram_subsystem`) | 26 |
| `tb/unit/engine/ooc_timing.sh` | `comb_tap`, `coef_distributor`, `update_loop` (`L`) | 26 |

Each script reports grade 7 beside grade 8 and fails on a grade-8 miss or
on a run without a figure. Seeds 1 to 3 were run at both grades, no more
than three nextpnr runs at a time. Seed 1 at both grades was run twice,
and both runs gave the same figures.

Two units needed a new run set-up. The QSPI slave no longer placed out of
context, because nextpnr packs the registers marked `syn_useioff` into I/O
cells only on constrained pins:

    ERROR: Failed to pack flipflop 'qspi_io_out_TRELLIS_FF_Q_3' with 'syn_useioff' set into IOLOGIC.

`tb/unit/host/timing.sh` now places it on its pins of `flow/javelina.lpf`
inside `tb/unit/host/qspi_timing_top.sv`, which drives the pins as the top
level does and holds the answers and requests in shift registers of a dsp
clock. The input and output registers of the four data pins are then
packed into their I/O cells (four `SIOLOGIC` cells in `IREG_OREG` mode, read
from the routed netlist of grade 8, seed 1). The ADC capture and the alignment controller had no script.
`tb/unit/capture/timing.sh` places band 0's `adc_capture` and `align_ctrl`,
with the six timeline copies of the top level, on the ADC0 and strobe pins
inside `tb/unit/capture/capture_timing_top.sv`, where every other port is a
bit of a shift register in its own clock. It gives the adc clock of the
capture and the dsp clock of both units together.

The figures are the achieved clock in MHz for seeds 1, 2 and 3. Figures in
bold are below the target.

| Unit | Clock | Target | Grade 8 | Grade 7 | Commit |
|---|---|---|---|---|---|
| filterbank (one band) | dsp | 133 | 188.54, 189.86, 189.18 | 158.91, 158.53, 149.50 | `2acbd42` |
| lane path (one band) | dsp | 133 | 175.87, 181.19, 180.05 | 152.25, 155.11, 154.94 | `2acbd42` |
| link framer | dsp | 133 | 185.84, 185.84, 187.37 | 160.26, 158.33, 159.06 | `2acbd42` |
| link transmitter (on its pins) | link SCLK | 133 | 328.19, 350.75, 347.10 | 301.39, 314.37, 307.50 | `2acbd42` |
| link transmitter (on its pins) | dsp | 133 | 211.73, 204.33, 274.12 | 185.29, 181.16, 242.72 | `2acbd42` |
| link phase detector (on its pins) | 200 MHz | 267 | 333.00, 341.41, 353.36 | 302.11, 323.83, 361.79 | `2acbd42` |
| PPS timer | dsp | 133 | 285.06, 291.04, 278.24 | 254.45, 238.32, 254.97 | `2acbd42` |
| QSPI slave (on its pins) | host | 67 | 167.39, 166.89, 171.70 | 143.88, 147.69, 154.20 | `2acbd42` |
| host registers | dsp | 133 | 229.78, 196.70, 205.55 | 206.31, 183.02, 184.60 | `2acbd42` |
| comb registers | comb | 120 | 261.23, 261.16, 279.33 | 237.42, 243.66, 240.15 | `2acbd42` |
| SRAM registers | sram | 133 | 211.33, 205.63, 224.77 | 193.39, 184.74, 182.15 | `2acbd42` |
| capture ring | sram | 133 | 207.73, 219.15, 235.57 | 171.26, 187.72, 194.78 | `2acbd42` |
| capture ring | dsp | 133 | 175.41, 185.94, 173.46 | 159.67, 157.21, 141.98 | `2acbd42` |
| snapshot | sram | 133 | 174.89, 177.62, 178.28 | 169.12, 157.36, 158.96 | `2acbd42` |
| snapshot | dsp | 133 | 216.50, 249.07, 236.02 | 208.64, 212.27, 212.36 | `2acbd42` |
| SRAM subsystem (on its pins) | sram | 133 | 156.69, 156.03, 161.50 | 140.63, **132.57**, 143.91 | `2acbd42` |
| SRAM subsystem (on its pins) | dsp | 133 | 152.81, 161.68, 172.65 | 141.32, 140.06, 138.50 | `2acbd42` |
| comb tap | dsp | 133 | 157.85, 160.08, 157.36 | 148.59, 146.28, 143.12 | `2acbd42` |
| comb tap | comb | 120 | 174.25, 181.06, 189.54 | 168.89, 149.61, 140.90 | `2acbd42` |
| correlator | comb | 120 | 160.57, 161.08, 157.98 | 140.08, 133.92, 136.78 | `2acbd42` |
| CORDIC | comb | 120 | 192.12, 191.31, 188.32 | 166.72, 171.35, 162.76 | `2acbd42` |
| engine lane arithmetic | comb | 120 | 151.10, 153.23, 153.59 | 130.70, 134.07, 130.68 | `2acbd42` |
| update engine | comb | 120 | 150.51, 147.45, 149.77 | 137.14, 132.94, 125.91 | `2acbd42` |
| distributor | dsp | 133 | 166.14, 163.40, 168.32 | 150.74, 142.73, 141.26 | `2acbd42` |
| whole update loop | comb | 120 | 125.13, 147.73, 138.58 | 123.38, 125.06, **116.20** | `2acbd42` |
| whole update loop | dsp | 133 | 143.43, 147.60, 148.43 | **124.58**, 133.58, **129.80** | `2acbd42` |
| ADC capture, band 0 (on its pins) | adc | 133 | 188.96, 188.36, 196.85 | 150.11, 162.81, 171.70 | `2acbd42` |
| ADC capture and alignment controller (on their pins) | dsp | 133 | 184.81, 196.43, 173.16 | 172.68, 171.41, 149.48 | `2acbd42` |

Every unit meets its grade-8 target on the three seeds. Two units are not
a third above their clock at grade 7: the whole update loop, on the dsp
clock on seeds 1 and 3 (124.58 and 129.80 MHz) and on the comb clock on
seed 3 (116.20 MHz), and the SRAM subsystem on the sram clock on seed 2
(132.57 MHz).

The loop's dsp misses at grade 7 both end in the comb tap's FIFO write
enable, reached from the distributor's `start_unseen` and `take_write`
logic. The comb miss runs through the correlator's `read_band` decode from
`window_lanes`. Seed 1 (dsp) and seed 3 (comb) give:

    Source u_distributor.event_overrun_..._TRELLIS_FF_Q.Q
    Sink u_tap.fifo_write_..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q.CE
    2.12 ns logic, 5.90 ns routing

    Source u_correlator.window_lanes_TRELLIS_FF_Q_13.Q
    Sink u_correlator.read_band_..._TRELLIS_FF_Q.DI
    2.12 ns logic, 6.48 ns routing

The SRAM subsystem misses by 0.3% in the bus decode of `sram_regs`, from
`bus_addr` through the write control and length logic into the snapshot
band register (1.71 ns logic, 5.84 ns routing). Against the section above,
the loop's grade-7 dsp figures went from 117.23, 128.93 and 132.00 MHz to
124.58, 133.58 and 129.80 MHz, and its comb figures from 125.20, 121.02
and 120.70 MHz to 123.38, 125.06 and 116.20 MHz. The filterbank and the
correlator give exactly the figures of their earlier records (commits
`f002432` and `1ea4581`), and their sources have not changed since.

Not checked by these runs: hold time, which out-of-context runs do not
report; band 1 of the capture and the clock monitor; the pad delays of the
QSPI and ADC pins, which the interface timing budgets give; and the dsp
clock of the QSPI harness (564 MHz and more), which times only harness
registers and has no target. The runs took 37 minutes of wall time on the
shared machine.


## Comb tap start after a reset (commit `b30d1b3`)

Commit `b30d1b3` makes each band of `comb_tap` pass whole frames only after
a reset, band 1 from its first slot 0 once band 0 has started (Comb
Correlator and Update Engine RTL, section 2.1). It adds two start registers
and two slot-0 registers, and the valid bit of the second stage takes two
more inputs. `tb/unit/engine/ooc_timing.sh` with `ONLY=comb_tap` and with
`ONLY=update_loop` was run on that RTL and, in a copy of the tree with the
former `comb_tap.sv`, on the RTL before it, with the same script. Figures
in MHz:

| Unit | Clock | Target | RTL | Grade 8, seeds 1 to 3 | Grade 7, seeds 1 to 3 |
|---|---|---|---|---|---|
| comb tap | dsp | 133 | before | 157.85, 160.08, 157.36 | 148.59, 146.28, 143.12 |
| comb tap | dsp | 133 | with the start | 164.02, 167.79, 152.49 | 143.88, 137.91, 141.60 |
| comb tap | comb | 120 | before | 174.25, 181.06, 189.54 | 168.89, 149.61, 140.90 |
| comb tap | comb | 120 | with the start | 169.52, 181.16, 170.39 | 151.17, 150.01, 148.90 |
| whole update loop | dsp | 133 | before | 143.43, 147.60, 148.43 | **124.58**, 133.58, **129.80** |
| whole update loop | dsp | 133 | with the start | 138.35, 142.63, 144.40 | **122.16, 126.55, 125.22** |
| whole update loop | comb | 120 | before | 125.13, 147.73, 138.58 | 123.38, 125.06, **116.20** |
| whole update loop | comb | 120 | with the start | 141.36, 142.92, 132.80 | 125.60, **118.71**, 122.52 |

The runs before the change give exactly the figures of the release 2.1
section above. The tap alone grows from 726 to 735 `LUT4` and from 734 to
738 flip-flops, and the whole loop from 12333 to 12392 `LUT4` and from
10909 to 10913 flip-flops. No limiting path passes through the new
registers. The tap's dsp paths are the window residue tree into
`s2_subset` and the band queue pointers into the crossing FIFO's level, as
before. Every dsp path of the loop at grade 7 is the distributor's status
decision, from `start_unseen` and `record_equal` through the slot and
backlog select into a clock enable, with the logic of the former path and
a longer route:

    grade 7 seed 1, with the start
    Source u_distributor.stopped_..._TRELLIS_FF_Q.Q
    Sink   ..._LUT4_D_2_Z_TRELLIS_FF_CE.CE
    2.14 ns logic, 6.06 ns routing

    grade 7 seed 1, before
    Source u_distributor.event_overrun_..._TRELLIS_FF_Q.Q
    Sink   u_tap.fifo_write_..._TRELLIS_FF_DI_Q_LUT4_D_Z_T...
    2.14 ns logic, 5.91 ns routing

The comb side is limited by the engine's status decode (`kind_untrained`)
and the correlator's head decode, where the correlator's `read_band`
decode limited it before. Grade 8 meets every target on both RTLs. At
grade 7 the loop now misses dsp on three seeds instead of two and comb on
seed 2 instead of seed 3, which is placement spread on paths that the
change does not touch (README known issue 26). The change was not placed
in the whole design, and hold was not checked. Each loop run took about
six minutes of wall time with four runs side by side.
