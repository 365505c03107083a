# Window-End Schedule Run Record

## 1. Runs

The window end of the 12-tap equalizer (Training Run Record, sections 11
and 12) was scheduled by `model/window_end.py` at commit `9240a3d` for every
CORDIC option, one to three lanes in flight, 90, 85.7 and 80 MHz and
`P = 11` and 12:

    python3 -m model.window_end --clock 90 --clock 85.714 --clock 80 --in-flight 1 --in-flight 2 --in-flight 3
    python3 -m model.window_end --cordic pipelined1 --in-flight 2 --clock 80 --period 12 --steps
    python3 -m model.window_end --cordic pipelined1 --in-flight 2 --clock 90 --clock 80 --period 12 --solve-products 10272

The first command exits with status 1, as it must, because the serial rows
miss their budget. Each run takes about two seconds. The present CORDIC was
synthesized alone for its cost, and `ecppll` was asked for the PLL C
settings:

    yosys -p "read_slang rtl/engine/engine_cordic.sv --top engine_cordic; synth_ecp5 -nowidelut -top engine_cordic; stat"
    ecppll -i 10 -o 85.714 -f /tmp/pll.v

Lines from the outputs:

    in flight cordic         MHz  P  cycles   budget   used holds   LUTs    FFs  shortest P
    1         iterative2   90.00 12   28138  29491.2  95.4% no      2718    912  13
    1         iterative2   80.00 12   28131  26214.4 107.3% no      2718    912  13
    2         pipelined1   90.00 11   13706  14745.6  93.0% no      3496   2000  12
    2         pipelined1   80.00 12   13699  26214.4  52.3% yes     3496   2000  12
    first row: subset 18 lanes, FFT 768 and solve 5136 products per lane, 237 coefficient entries per window, ...
       162   CCU2C
      1035   LUT4
       456   TRELLIS_FF
    clkout0 frequency: 85 MHz

## 2. Cause and Fix

Run in the present engine's order, one lane at a time, with today's CORDIC
pair (four phases in 44 cycles) used twice per lane, the window end of the
12-tap equalizer takes 28,138 comb cycles. That is 95.4% of the `P = 12`
budget at 90 MHz and 107.3% of the 26,214 cycles at 80 MHz, so a lower
grade-7 comb clock would overrun in that order, or the two grades would need
different shortest periods.

The processors that carry the FFT and the tap solve need 13,284 cycles for
18 lanes whatever the CORDIC, and the CORDIC needs 12,672 with today's pair,
so the serial order spends most of its time with one of them idle. A
pipelined CORDIC that takes one phase per cycle, with two lanes in flight,
runs the next lane's FFT, phases and fit during the current lane's solve
and leaves the processors idle for 225 cycles in all. The schedule then
takes 13,706 cycles at 90 MHz and 13,699 at 80 MHz. Two lanes in flight
with today's CORDIC also hold (63.5% and 71.4%).

| Schedule | Cycles | 90 MHz, `P = 12` | 80 MHz, `P = 12` | 80 MHz, `P = 11` |
|---|---:|---:|---:|---:|
| today's CORDIC, one lane at a time | 28,138 | 95.4% | 107.3% | 214.6% |
| today's CORDIC, two lanes in flight | 18,734 | 63.5% | 71.4% | 142.9% |
| pipelined CORDIC, one lane at a time | 17,410 | 59.0% | 66.4% | 132.8% |
| pipelined CORDIC, two lanes in flight (chosen) | 13,706 | 46.5% | 52.3% | 104.5% |

`P = 11` holds at no clock, because the processors alone exceed its 13,107
cycles at 80 MHz and the best schedule uses 91.3% at 90 MHz, over the 90%
that a schedule may use. The shortest comb period of both grades is
`P = 12`, at 90 and at 80 MHz (Comb Correlator and Update Engine, section
14, and Clock and Reset Plan, section 6).

## 3. Not Run or Not Checked

* No RTL was written or simulated. Every step duration is counted from the
  arithmetic of the design, and the latencies before and after the lanes are
  those of the present engine.
* The pipelined CORDIC's 3,496 LUTs and 2,000 flip-flops are an estimate from
  its adder bits. Only the present unit was synthesized, alone, and not
  placed.
* The tap solve is in floating point in the model. A solve whose products
  take two partial products each uses 85.7% at 90 MHz and 96.3% at 80 MHz,
  so the schedule holds at 80 MHz only with 18-bit operands.
* The FFT working memory, the split accumulator banks and the lane buffers
  that the schedule needs were not designed.
* The comb-cycle counts of the Clock and Reset Plan, section 6.2, come from
  reading `reset_ctrl.sv`, `host_bridge.sv`, `comb_regs.sv`, the engine and
  the distributor. The sub-cycle figures of the reset release were not
  measured in the reset testbench. `model/chip.py` holds a requested reset
  for 64 samples, while the RTL releases the dsp end of the comb crossings
  76 to 79 dsp cycles after the request at 90 MHz, so a case whose release
  lies near a frame boundary could put the two in different frames. No case
  was built to show it.
* The 85 MHz setting with `CLKI_DIV = 2` was not checked for its phase after
  relock, and no PLL C setting other than today's was built.
