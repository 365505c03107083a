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
