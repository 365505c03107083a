.. ===========================================================================
.. floorplan.rst   unit regions of javelina_top on LFE5U-85F
.. ===========================================================================

==========================================
Javelina PFB Floorplan
==========================================

1. Device
=========

LFE5U-85F has logic tiles in columns 2 to 124 and rows 2 to 93, four slices
(eight LUTs and eight flip-flops) in each. The multipliers lie in three
rows across the die (rows 10, 34 and 58, 52 multipliers each) and the
block RAMs in four (rows 22, 46, 70 and 82, 52 each). Nothing below row 58
has a multiplier, so every unit with multipliers must reach one of the
upper three quarters.

The pins of each interface fix one edge of the die for it. The coordinates
of the banks follow from the pin plan (Javelina PFB Pin and Bank Plan,
section 1).

====  ============================  ======================
Bank  Edge                          Interface
====  ============================  ======================
0, 1  top, left and right halves    SRAM, QSPI, REF_10M
2     right, upper half             ADC1
3     right, lower half             DAC, dsp strobe
6     left, lower half              link
7     left, upper half              ADC0
====  ============================  ======================

2. Regions
==========

The block RAMs of each unit are held in a rectangle and its multipliers in
a set of DSP blocks by ``flow/floorplan.py``, which nextpnr-ecp5 runs before placement
(``--pre-place``). The placer keeps each unit's logic next to the blocks it
feeds, so these anchors place the unit. A region is sized so that it holds
the unit's blocks in the rows it covers and leaves its logic room at a fill
of about 40% or less, with the tenth more that the growth to 26 lanes per
band needs.

The regions are listed below with their tile rectangles.

=======  ====================  ==================================================
Region   Columns, rows         Units
=======  ====================  ==================================================
band0    2 to 63, 2 to 66      ADC0 capture, band 0 filterbank and lane path
band1    62 to 124, 2 to 66    ADC1 capture, band 1 filterbank and lane path
loop     30 to 95, 40 to 93    update loop (comb tap, correlator, engine,
                               distributor), comb registers
link     2 to 44, 56 to 93     link framer, link transmitter, PPS timer
=======  ====================  ==================================================

The four multipliers of a DSP block share the block's clock, clock-enable
and reset inputs. nextpnr-ecp5 0.11 places multipliers of two clocks in
one block and gives them different clock inputs of the block, but its
timing analysis then times them on the first clock of the block, which
hides their real paths. The multipliers are therefore held in whole DSP
blocks by clock, listed below by the row and the first column of each
block, and ``flow/check_dsp_clocks.py`` fails a routed run in which any
block carries more than one clock, clock-enable or reset net.

===========  ==============================================  ==========  ==========
Region       Blocks                                          Blocks      Needed
                                                             (mults)     (mults)
===========  ==============================================  ==========  ==========
mult_band0   rows 10, 34, 58 at columns 4 to 49              18 (72)     56, dsp
mult_band1   rows 10, 34 at columns 58 to 114, row 58 at     17 (68)     56, dsp
             columns 96 to 114
mult_loop    row 58 at columns 58 to 87                      4 (16)      14, comb
===========  ==============================================  ==========  ==========

Regions may overlap, except that no DSP block is in two multiplier
regions. The update loop lies between the bands and below them,
so that it reaches the block RAM rows 70 and 82 for its correlator and
engine memories and the middle of multiplier row 58 for its 14
multipliers, while the two lane paths that it writes lie on either side.
The link region sits by bank 6. The SRAM subsystem has no block RAM or
multiplier and is held by its pins along banks 0 and 1, and the comb
play-out spans the SRAM read port at the top and the DAC output registers
in bank 3.

Logic cells are not constrained. With every LUT and flip-flop of a unit in
its region, and again with the flip-flops alone, both placers of
nextpnr-ecp5 0.11 stalled in legalisation for over 20 minutes (run 8 of
``runs/pnr``). A LUT takes its name from whichever net alias synthesis kept,
which can be another unit's, and a cell packed together with a cell of a
region it cannot reach has no legal site. The static placer also spreads
cells without regard to regions and only meets them in legalisation.

3. Derivation
=============

The load of each region is taken from synthesis of commit ``a9ad9f7``
(``synth_ecp5 -nowidelut``, ``L = 24``). LUTs count each carry cell as two
and each distributed RAM as four. Capacity is counted from the device
database inside each rectangle.

=======  =========  =========  ===========  ===========  =========
Region   LUTs       FFs        Capacity     Multipliers  Block RAM
=======  =========  =========  ===========  ===========  =========
band0    9,823      10,739     29,760       56 of 84     26 of 54
band1    9,321      10,610     30,240       56 of 78     26 of 52
loop     15,074     10,227     26,400       14 of 28     17 of 84
link     1,753      998        12,040       0            1 of 38
=======  =========  =========  ===========  ===========  =========

The band regions are filled to about 36% by flip-flops and the loop region
to 57% by LUTs. The regions were sized for the crossbar, the resampler and
the equalizer to grow by up to a tenth at 26 lanes per band, about 600 LUTs
and 600 flip-flops for each band region. Synthesized, the growth is far
smaller, because every lane unit is built for 32 slots: each lane path gains
under 20 LUTs and 7 flip-flops and the update loop 28 LUTs, with no block
RAM or multiplier (Resource Run Record, section 2). The band
regions need 56 multipliers each, which the left and right halves of the
three multiplier rows hold with 22 to 28 to spare.

4. Timing at 26 Lanes
=====================

4.1 Causes
----------

At 26 lanes per band the dsp clock missed at grade 7 by 7 to 17% on the
RTL of release 1.2, after several rounds of path-by-path retiming in which
the worst path moved to another unit on every seed. The failing paths of
every routed seed were therefore sorted by cause with
``tools/path_causes.py``, which reads the pin-by-pin paths of
``tools/setup_paths.py``. A path whose start is a reset copy, or whose end
is a register's reset with no logic before it, is reset fan-out. A path
from a block RAM or multiplier output is counted as such, one through a
carry chain as arithmetic, one through two or more LUTs as a control
decode, and the rest as routing between regions. The share of routing is
the routed delay over the whole path delay, and a route is long above
3 ns, a third of the grade-8 period.

The table below sorts the failing paths of runs 36, 38 and 39 (ten routed
seeds of both grades, timed again with the corrected setup view of the
Javelina PFB Interface Timing Budgets, section 1.3).

============================  ======  =========  ========  =======  ===========
Cause                         Groups  Endpoints  Worst     Routing  Long route
============================  ======  =========  ========  =======  ===========
reset fan-out                 8       99         -3.716    95%      8 of 8
block RAM or multiplier out   5       8          -0.774    54%      5 of 5
arithmetic                    15      112        -1.485    80%      13 of 15
control decode                17      24         -2.039    87%      15 of 17
routing between regions       2       8          -1.656    96%      2 of 2
============================  ======  =========  ========  =======  ===========

Every cause is mostly routing, and nearly every failing path holds one
route of 3 to 13 ns. The logic depth is not the limit. The paths cross
from one unit's area to another's, or fan out from one register to loads
spread across the die, because the multipliers of each unit lie in rows
across the die (section 1) and pull its logic apart.

4.2 Rules
---------

The RTL follows the rules below at 26 lanes. None of them changes an
output bit, the pin-to-link delay or a clock.

1. A reset copy reaches one compact part of a unit. Units that spread
   over the die take several copies, one for each part (Javelina PFB
   Clock and Reset Plan, section 3.1).
2. A signal that crosses between units far apart leaves a register and
   enters a register, with no logic at either end of the long route. Where
   the receiving logic needs the value in the same cycle, the receiver
   keeps a copy loaded as the original is (band resets and ADC loss flags
   at the alignment controller, the Farrow look-ahead slot at the
   equalizer). Elsewhere the latency grows and is absorbed by the framer,
   whose release is timed by the timeline alone (products of the
   equalizer, the requantizer's lane shift, the delay steps).
3. A block RAM output is registered before it leaves the RAM's area. The
   equalizer history is read a slot ahead for this.
4. Range tests and selects sit beside an adder or compare, not behind it
   (the Farrow range test, the distributor's APPLY compares).

4.3 Results
-----------

The runs below were made at 26 lanes with ``flow/pnr.sh``, grade 8 and
grade 7 on seeds 1 to 4 each. A clock is met only where nextpnr and the
SDF setup report both meet it.

=====  =========================================  ==================  ===========  ===========
Run    RTL                                        Grade 8 met         Grade 7 met  Grade 7
                                                                                   worst dsp
=====  =========================================  ==================  ===========  ===========
36     release 1.2                                none (3 routed)     none         -3.716 ns
38/39  four framer reset copies                   4 of 4              none of 3    -2.039 ns
40     rules 1, 2 (products), 4                   4 of 4              seed 4       -3.348 ns
41     rules 1 to 4 (copies, RAM reads ahead)     4 of 4              seed 4       -1.465 ns
42     tap sums, window counts                    4 of 4              seed 3       -0.574 ns
43     Farrow RAM words, requantizer tags         2 (2 routed)        none         -0.628 ns
=====  =========================================  ==================  ===========  ===========

The release RTL is that of run 42. Grade 8 meets every clock on every seed
with 8 to 24% of dsp margin. Grade 7 meets every clock on seed 3 and misses
by 0.33 to 0.57 ns on the others, each on one long route of a different
unit, so the rule of the committed seed and one other is not met at grade 7
(``runs/pnr``, runs 40 to 44). The placer stalled on three seeds of run 43,
whose changes were not kept.

5. Unit Parts and Logic Regions
===============================

Two floorplans of a different kind from section 4 were tried for grade 7
and not kept. Release 2.1 keeps the regions of section 2.

5.1 Cell selection by hierarchy
-------------------------------

Synthesis that flattens the design first names each LUT after a net, and
a net can carry the name of another unit. For these runs the units named in
the ``UNITS`` list of the attempt's Makefile were mapped on their own and
flattened afterwards with ``flatten -scopename``, so every LUT, flip-flop,
block RAM and multiplier kept the ``hdlname`` of its unit into nextpnr,
where ``flow/floorplan.py`` and ``flow/unit_extent.py`` read it. Against the
flat netlist this costs 0.6% more LUTs, 0.8% more flip-flops and 3.8% more
carry cells. Mapping every module on its own (run 46) cost 2% more LUTs,
and the SRAM clock then missed at grade 8 (seed 2, 94.13 MHz) and, on a
path of nine cells through three SRAM modules, at grade 7, so the list holds
only the units and their parts.

5.2 Anchors by unit part
------------------------

Each band runs down its half of the die, from its ADC bank to the link
bank. The multiplier and block RAM regions of the attempt are listed
below. Exact-fit regions, one per part (run 47 and run 49), made the static
placer stall in legalisation on eight of nine seeds, so parts on one row
share a region with at least one spare block in eight.

============  ================================  ======================  ==================
Region        Parts                             DSP blocks (row: cols)  Block RAMs
============  ================================  ======================  ==================
b0_front      band 0 branches, pretwiddle       10: 4 to 49             row 22, 4 to 56
b0_middle     band 0 FFT, Farrow, crossbar      34: 4 to 49             row 46, 31 to 56
b0_eq         band 0 equalizer                  58: 4 to 40             row 46, 4 to 29
loop          correlator, update engine         58: 49 to 69, 34: 58    row 70, 31 to 85
b1_front      band 1 branches, pretwiddle       10: 69 to 114           row 22, 69 to 121
b1_middle     band 1 FFT, Farrow, crossbar      34: 69 to 114           row 46, 58 to 85
b1_eq         band 1 equalizer                  58: 78 to 114           row 46, 87 to 121
============  ================================  ======================  ==================

The placed extent of each part, as the columns and rows that hold the
middle 80% of its logic cells and the tiles of that box, is given below for
grade 7 seed 3 of run 46 (regions of section 2) and seed 1 of run 51 (the
regions above).

====================================  ======  ====================  =====  ====================  =====
Part                                  Cells   Run 46 box            Tiles  Run 51 box            Tiles
====================================  ======  ====================  =====  ====================  =====
band 0 branches                       1926    4-23, 32-53           440    22-43, 8-21           308
band 0 FFT                            5542    7-30, 9-39            744    21-43, 18-39          506
band 0 crossbar                       2774    18-44, 15-62          1296   27-51, 40-56          425
band 0 Farrow                         5480    8-37, 31-76           1380   4-47, 27-61           1540
band 0 equalizer                      4265    31-46, 42-65          384    5-27, 47-67           483
band 0 requantizer                    894     28-59, 23-77          1760   19-56, 24-86          2394
band 1 branches                       1926    93-108, 11-31         336    78-100, 8-21          322
band 1 FFT                            5542    105-123, 32-62        589    81-104, 19-38         480
band 1 crossbar                       2774    67-113, 36-62         1269   68-95, 40-55          448
band 1 Farrow                         5480    69-110, 25-78         2268   68-121, 28-68         2214
band 1 equalizer                      4266    65-83, 13-36          456    88-120, 44-64         693
band 1 requantizer                    895     38-71, 28-77          1700   32-67, 27-85          2124
correlator                            8283    47-99, 55-90          1908   34-82, 60-78          931
update engine                         12928   49-108, 62-91         1800   42-107, 62-90         1914
distributor                           3681    50-64, 41-65          375    54-74, 36-60          525
comb tap                              1853    35-53, 36-74          741    28-48, 48-81          714
alignment controller                  1017    20-67, 15-74          2880   14-73, 16-78          3780
link framer                           1990    8-31, 65-76           288    5-25, 69-80           252
====================================  ======  ====================  =====  ====================  =====

The parts with multipliers became compact (the crossbars to a third, the
FFTs and the correlator to about half), but the units without multipliers
that join the bands and the loop (requantizers, alignment controller) grew,
and the grade-7 misses moved to the distributor's status backlog, a
filterbank output stage and the correlator's pop of the tap FIFO. Grade 7
met on no seed (run 51).

5.3 Logic regions
-----------------

The logic of the crossbars, the distributor, the alignment controller and
the requantizers was held in rectangles that do not overlap, sized for a
fill of about 45%, selected by ``hdlname``. The feed-in cell that nextpnr
adds in front of a carry chain has no ``hdlname`` and took the region of
the chain it feeds. The static placer of nextpnr 0.11 then stopped in
its last legalisation on every seed (runs 50 and 52), as in run 8::

    Info: overlap: COMB=5.9%, FF=3.5%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 54842 cells...

and printed nothing more for 14 minutes, so the runs were stopped.

6. Grade-7 dsp Paths
====================

Grade 7 misses the dsp clock by a few tenths of a nanosecond on every seed
of the RTL after release 2.1, on one route each in a different unit. This
section gives those paths, their causes and the register stages that are
specified to remove them. None of the stages changes a clock, an output
bit or the pin-to-link delay.

6.1 Paths
---------

The paths were read from the routed grade-7 runs 60 (commit ``698c406``,
seeds 2 to 4, seed 1 stalled in placement) and 61 (commit ``5d7ebc9``,
seeds 1 to 4) of ``runs/pnr``. The run-61 netlist was also routed at grade
7 with ``clk_comb`` at 80 MHz. Its placement equals that of run 61 on
every seed (final wirelength 426,021, 418,384, 410,811 and 409,004), so
its dsp paths and slacks are those of run 61. Every dsp endpoint below
+0.150 ns in the SDF view was listed with ``tools/setup_paths.py --margin
0.150`` and grouped by start and end line. The tile of each cell comes
from a placement-only run of the same netlist and seed (``nextpnr-ecp5
--no-route --write``), which reached the final wirelength of the routed
run on all six seeds. A hop is the routed delay from one cell to the
next.

The groups are listed below. Levels count the LUTs between the registers,
and carry cells separately. The region column names the regions of section
2 that hold the start and the end cell.

=====  ======  ====  =====================================  ========  ===========  ========  ==================  ===========
Run,   Slack   Ends  Start and end (RTL line)               Levels    Logic,       Longest   Start and end tile  Region
seed   (ns)                                                           route (ns)   hop (ns)
=====  ======  ====  =====================================  ========  ===========  ========  ==================  ===========
60, 2  -0.104  1     ``lane_path.sv:123`` bus decode to     3         1.08, 9.02   6.93      (50, 30) to         band0 to
                     ``lane_path.sv:176`` read registers,                                    (78, 42)            band1, loop
                     through the crossbar table read
60, 2  +0.063  1     ``capture_ring.sv:78`` lane register   4         1.29, 8.64   3.63      (47, 15) to         band0
                     to ``capture_ring.sv:148``                                              (49, 9)
60, 3  -2.330  70    ``coef_distributor.sv:572`` status     6         1.50, 10.83  4.18      (51, 44) to         band0, loop
                     slots to the backlog write port                                         (54, 50)
                     (line 449)
60, 3  -1.424  1     ``farrow.sv:98`` bank bits to          5         1.50, 9.92   6.33      (89, 35) to         band1
                     ``farrow.sv:132`` LANE_STATE bank bit                                   (82, 37)
60, 3  -0.441  2     ``equalizer.sv:359`` slot to           5         1.50, 8.94   6.32      (32, 33) to         band0
                     ``requantizer.sv:79`` shift look-up                                     (34, 35)
60, 3  -0.032  1     ``coef_distributor.sv:572`` status     6         1.71, 8.32   3.44      (51, 44) to         loop
                     slots to ``coef_distributor.sv:455``                                    (64, 45)
                     backlog pointers
61, 1  -0.131  2     ``equalizer.sv:326`` half sums to      2 and 30  2.75, 7.38   3.87      (41, 56) to         band0, loop
                     ``equalizer.sv:344`` saturated output  carry                            (39, 57)
61, 2  +0.064  1     ``cdc_fifo.sv:72`` status FIFO level   6         1.50, 8.44   2.98      (86, 60) to         loop
                     to the backlog write port                                               (47, 57)
61, 3  -0.068  11    ``filterbank.sv:253`` quarter-turn     4         1.71, 8.36   4.36      (71, 47) to         band1
                     select to ``filterbank.sv:290``                                         (108, 14)
                     negated output
61, 4  +0.126  1     ``coef_distributor.sv:572`` staged     6         1.71, 8.17   3.21      (48, 45) to         band0, loop
                     lane bit to ``protocol_error``                                          (55, 53)
                     (line 675)
=====  ======  ====  =====================================  ========  ===========  ========  ==================  ===========

Seed 4 of run 60 has no dsp endpoint below +0.150 ns (worst +0.320 ns, a
reset copy into ``align_ctrl.sv:215``). With the comb clock at 80 MHz the
comb clock meets on every seed of the run-61 netlist, and the dsp groups of
seeds 1 to 4 above are the only misses besides the sram clock of seed 2
(-0.060 ns). The same families recur below +0.5 ns on other seeds: the
equalizer output on seeds 2 and 3 of run 61 (+0.177 and +0.265 ns), the
lane-path bus decode on seed 4 (+0.380 ns), and the crossbar frame compare
``crossbar.sv:92`` to ``crossbar.sv:145`` on three seeds (+0.207 to
+0.454 ns).

6.2 Causes
----------

Routing takes 73 to 89% of every path. Each path holds one hop of 2.98 to
6.93 ns behind which two to six LUT levels or a carry chain follow, while
the same units placed alone reach 127 to 159 MHz at grade 7 (section 6.6).
Two kinds of hop occur.

* Long hops between distant cells. The lane-path bus decode register of
  band 1 sits at column 50 in the band-0 region and drives 106 loads across
  columns 37 to 93, the filterbank's quarter-turn select sits 36 columns
  and 35 rows from the 18 output registers it steers, and the status FIFO
  level crosses 37 columns to the distributor.
* Detours between near cells. Seven of the ten longest hops span at most
  five columns and five rows, for example 6.33 ns from (89, 35) to
  (85, 39) on a net of three loads. Every one of them lies within five rows
  of a multiplier row (10, 34, 58) or of block RAM row 46, where the hard
  blocks take part of the routing and the band and loop regions overlap
  (section 2). A route this slow over so few tiles is a detour around
  wires already in use. The router's overuse, summed over the iterations
  of run 61 seed 1, is highest in the loop region next to multiplier row
  58 (columns 80 to 87).

A route of this kind cannot be predicted per path, because it moves with
the placement. The period leaves 9.85 ns to the path with the 0.150 ns
bar. After a hop of 7 ns, the clock-to-output time and setup leave room
for about two LUT levels. The paths above therefore fail because of the
logic that follows the hop, and each change below ends the hop at a
register or removes the logic behind it.

6.3 Options not taken
---------------------

A clock of its own for the lane path must stay locked to the frame, so it
would run a whole number ``S`` of slots per 320 ns frame, at ``S`` times
3.125 MHz. With feedback from CLKOP a PLL on ``ref_10m`` gives ``10 MHz *
CLKFB_DIV / CLKI_DIV``, and the PFD of at least 3.125 MHz limits
``CLKI_DIV`` to 3, so the clock is a multiple of 10/3 MHz. ``S`` times
3.125 MHz is such a multiple only for ``S`` a multiple of 16, so no slot
count from 26 to 31 can be made. The table below gives the candidates.

=====  =========  ========================  ============================
Slots  Clock      Divider pair              Result
=====  =========  ========================  ============================
26     81.25 MHz  CLKI_DIV 8, CLKFB_DIV 65  PFD 1.25 MHz, below the limit
28     87.5 MHz   CLKI_DIV 4, CLKFB_DIV 35  PFD 2.5 MHz, below the limit
30     93.75 MHz  CLKI_DIV 8, CLKFB_DIV 75  PFD 1.25 MHz, below the limit
32     100 MHz    PLL R CLKOP               today's dsp clock
=====  =========  ========================  ============================

PLL R's free output CLKOS3 gives 800 MHz divided by 9, 88.89 MHz, which is
28.44 cycles per frame and not locked to it. A lane path on that clock
would need a Gray FIFO per band for the bins and one for the link samples,
crossings for the coefficient port, the apply and untrained masks, the
register bus and the equalizer stream to the comb tap, and a framer that
no longer receives both bands in the same cycle. It would add 1.25 ns to
the lane-path paths alone, which are four of the ten groups, and the
Farrow read of run 60 would still miss (-1.424 + 1.25 = -0.174 ns). The
distributor, filterbank and capture groups would be unchanged.

A half-rate distributor lost grade 8 and worsened grade 7 (run 55), and a
filterbank taking two samples per cycle needs twice the multipliers of its
branches, where 126 of 156 are in use. Logic regions stopped the static
placer (runs 50 and 52), and the HeAP placer did not route (runs 58 and
59). None of these acts on the detours next to the hard-block rows.

6.4 Change
----------

Seven register changes are specified, one for each family of section 6.1.
Each is either a register at the end of the long hop (rule 2 of section
4.2) or logic moved in front of an existing register. The table below lists
them.

====  ==========================  ==================================================  ========
Name  Family (section 6.1)        Change                                              Latency
====  ==========================  ==================================================  ========
R1    equalizer output            bits 39 to 16 of the two 40-bit sums registered,    +1 cycle
                                  saturation in the next cycle (``DEPTH`` 10)
R2    filterbank quarter-turn     ``map_neg_i`` and ``map_neg_q``, the saturating     none
      select                      negations of the mapped word, registered with it,
                                  so the output stage selects among four registers
R3    requantizer shift look-up   ``lookup_slot``, a kept copy of ``eq_slot`` loaded  none
                                  from the equalizer's ``eq_slot_next``, addresses
                                  the shift table
R4    lane-path bus reads         the crossbar registers its table read from its own  none
                                  copies of the read strobe and slot, and the Farrow
                                  ``LANE_STATE`` bit reads ``bank_copy``, a kept
                                  copy of the bank bits loaded as they are
R5    distributor status backlog  the entry leaving the slots registered with its     +1 cycle
                                  kind and band, and the push, join, pop and
                                  overflow decision taken from that register
                                  (section 6.6)
R6    distributor APPLY check     ``apply_checked`` and ``apply_unwritten``           error
                                  registered with the take, ``protocol_error`` set    +1 cycle
                                  from them
R7    capture lane select         the eight lane-select compares made against         none
                                  ``rq_slot`` before the lane register, and
                                  registered there as match bits
====  ==========================  ==================================================  ========

R1 to R6 were written as a prototype (commit ``2ed7aad``, reverted in the next
commit so that the tree keeps the present RTL) and R7 was not. R5 first
read the joined entry from the backlog memory, which put that read into the
worst path of the update loop out of context (dsp 118.88 MHz at grade 7,
seed 1). The prototype takes the lanes of a join from ``join_lanes``
instead, and section 6.6 shows why R5 is then specified as a slot stage.

The crossbar frame compare of section 6.1, the alignment controller's
release (``align_ctrl.sv:215``, +0.309 and +0.320 ns) and the distributor's
window compares (``coef_distributor.sv:304``, +0.195 and +0.357 ns) are the
next families by slack. They are left as they are, because no seed takes
them below the bar, and they are the first to watch in the grade-7 runs of
the change.

6.5 Effects
-----------

R1 adds one dsp cycle to the equalizer. In section 6 of the lane path
document ``EQ`` becomes 71 and ``RQ`` 76, the requantizer samples the shift
at 71 and ``UNTRAINED_INVALID`` at 72, and slot 31 leaves the unit 76
cycles after the last bin of its frame. The framer still releases frame
``f`` at ``LINK_RELEASE = 512`` cycles after sample ``32f``, and the last
lane word now reaches it one cycle later, about 339 cycles before the
release. The pin-to-link delay stays 533 samples, and the link frames are
bit-identical, because no arithmetic changes. The equalizer stream reaches
the comb tap one cycle later, so every figure counted from it moves by one
cycle, for example the tap release after a comb reset at ``r + 84``
instead of ``r + 83``. The distributor's boundary (90 cycles after sample
``32m``) and the crossbar's slot 0 (106 cycles) lie before the equalizer
and do not move, and neither do the bank flips of section 5 of the lane
path document.

The change adds no clock and no clock crossing, so the crossing table of
the Javelina PFB Clock and Reset Plan (section 2) and its bounds are
unchanged. R2 to R4 and R7 change no cycle of any port. The host read of the lane
path is still acknowledged four cycles after ``rb_rd`` with every field
sampled in the cycle after it. R5 in its slot-stage form delays every
status entry by one dsp cycle and the overflow by one cycle (section
6.6). The status FIFO crosses to the comb domain, where the engine takes
the entries in their order, and the timing assumptions of section 4.2 of
the Coefficient Update Protocol keep their margin, because a frame start
and the next boundary stay 16 cycles apart.

R6 raises ``protocol_error`` two cycles after the take of an on-time
``APPLY`` whose lanes lack their last tap write, one cycle later than
today, and ``loop_fault`` and ``EVENT[9]`` follow a cycle later as well.
In that cycle the distributor can take one more coefficient entry. The
message model asserts that every applied lane has its shadow complete,
so the check fires only on an engine fault and the model is not changed.
The engine pipeline model is not affected by any of the changes.

6.6 Resources and figures out of context
----------------------------------------

The resources of each changed unit are listed below before and after the
prototype, from synthesis of the unit alone (``synth_ecp5 -nowidelut``,
``L = 26``).

=============================  ==========================  ==========================
Unit alone                     LUT4, CCU2C, FF before      LUT4, CCU2C, FF after
=============================  ==========================  ==========================
filterbank (R2)                1,626, 1,066, 4,742         1,689, 1,057, 4,778
lane path (R1, R3, R4)         3,603, 749, 8,830           3,619, 749, 8,930
distributor (R5, R6)           1,940, 75, 1,672            1,984, 75, 1,782
update loop (R5, R6)           12,290, 1,472, 10,916       12,461, 1,472, 11,026
=============================  ==========================  ==========================

The distributor's distributed RAM falls from 18 to 10 ``TRELLIS_DPR16X4``
cells and the update loop's from 208 to 200. Both grade images add the
filterbank and lane-path figures twice. No block RAM or multiplier is
added.

Every changed unit was placed and routed out of context before and after
the change, on seeds 1 to 3 at both grades, with the scripts of
``runs/ooc`` and at most four runs side by side. The figures before the
change are those of ``runs/ooc`` for the filterbank and the lane path,
whose sources have not changed since, and new runs of commit ``5d7ebc9``
for the distributor and the update loop. The table below gives the
achieved clock in MHz.

=====================  =====  =========================  =========================
Unit and clock         Grade  Before, seeds 1 to 3       After, seeds 1 to 3
=====================  =====  =========================  =========================
filterbank, dsp        8      188.54, 189.86, 189.18     187.55, 186.32, 185.56
filterbank, dsp        7      158.91, 158.53, 149.50     161.71, 156.37, 157.65
lane path, dsp         8      175.87, 181.19, 180.05     181.46, 180.77, 181.49
lane path, dsp         7      152.25, 155.11, 154.94     154.39, 154.18, 154.27
distributor, dsp       8      168.27, 168.92, 165.45     159.16, 172.03, 170.15
distributor, dsp       7      140.88, 136.89, 143.04     151.93, 145.58, 148.65
update loop, dsp       8      156.40, 154.30, 158.68     145.24, 141.90, 137.76
update loop, dsp       7      135.03, 133.89, 126.69     121.92, 120.96, 135.78
=====================  =====  =========================  =========================

The runs before the change of the filterbank and the lane path were
repeated on the same machine and gave the figures of ``runs/ooc`` to the
last digit.

Out of context the filterbank and the lane path are limited by paths that
the change does not touch (the filterbank by its coefficient ROM reads),
so their figures show only that neither unit loses margin. The long hops
of section 6.1 arise in the whole design alone. The distributor alone
gains 5 to 11 MHz at grade 7, and the backlog memory leaves every worst
path of the distributor and of the update loop. Inside the update loop,
however, the dsp clock falls at grade 8 by 11 to 21 MHz and at grade 7 on
two seeds of three, because the worst path now runs from the slot decode
through the join decision into ``join_lanes`` (2.12 ns of logic and 6.08 ns
of routing at grade 7, seed 1). R5 in this form is therefore not accepted.
The push, join and overflow decision itself is five to six LUT levels deep,
and moving its end from the memory to flip-flops does not shorten it.

R5 is specified instead as a slot stage. The entry that leaves the slots
is registered together with its kind and band, and the push, join, pop and
overflow decision is taken from that register in the next cycle, with the
backlog memory written as today. Every status entry then reaches the status
FIFO or the backlog one dsp cycle later, and the overflow of section 4.3 of
the Coefficient Update Protocol comes one cycle later, so that
``protocol_error`` rises three cycles and ``loop_fault`` four cycles after
the event of an entry alone in the slots. The order of the entries is
unchanged, so rule 5 and the Murphi message model are not affected, but
the cycle counts of section 4.3, the ``status_backlog_overflow`` test and
the ``EVENT[9]`` read of the reset testbench move by one cycle. This form
has not been written or timed.

6.7 Checks before the change is merged
--------------------------------------

The prototype passes the filterbank, lane path and update loop unit tests
bit for bit, with the lane path testbench's ``EQ_OUT``, ``SHIFT_SAMPLE``,
``FLAG_SAMPLE`` and ``RQ_OUT`` moved by one cycle for R1. On the prototype
the 19 top-level cases (``make tb``) passed against the model, ``smoke``
with a pin-to-link delay of 533.000 samples on all 400 frames. The reset
testbench, the gate-level run, ``make compare-release`` and the Murphi
models were not run on it. With the head bypass of the prototype's R5
removed, the update loop tests still pass, so no test reaches a pop in the
cycle after a push into the empty backlog. The slot stage
of R5 needs a directed test that holds the status FIFO full while one entry
enters the empty backlog and releases it in the next cycle. Removing the
join lanes of the prototype fails ``status_full_target`` and
``status_backlog_full``.

The change is accepted by ``make pnr`` at grade 7 on seeds 1 to 4 and at
grade 8 on seeds 1 to 4. Each run lists every dsp endpoint below +0.5 ns
with ``tools/setup_paths.py --margin 0.5``, and a family that falls below
the bar is added to section 6.1 with its tiles. The retiming equivalence
rows of ``make equiv`` need a row for each of R1 to R7, with the shift of
one cycle on the equalizer outputs for R1.

6.8 Routing with timing-driven rip-up
-------------------------------------

Since commit ``a993e3e`` the router rips up the arcs that fail their slack
(``--tmg-ripup``), which reroutes most of the detours of section 6.2. The
RTL of commit ``1e8fa83``, which holds R2 alone, then meets every clock at
grade 7 on seeds 1 and 3 and at grade 8 on every seed (run 75 of
``runs/pnr``). The two grade-7 misses of that run are listed below.

=====  =======  ===================================================  ===================
Seed   Slack    Start and end (RTL line)                             Family
=====  =======  ===================================================  ===================
2      -1.180   reset copy to ``comb_playout.sv:60``, the falling-   play-out period,
                edge ``period_held`` register                        half a cycle
4      -0.158   ``coef_distributor.sv:572`` status slots to the      R5
                backlog write port
=====  =======  ===================================================  ===================

The stages of section 6.4 other than R2 remain specified and are not in
the RTL. The play-out path is not among them. It can be cut by a
rising-edge register beside the play-out that takes the period when the
boundary is decided, so that the falling-edge register copies a register
and nothing else. The reset of the falling-edge registers still has half
a cycle.
