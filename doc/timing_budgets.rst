.. ===========================================================================
.. timing_budgets.rst   timing budgets of the external interfaces
.. ===========================================================================

==========================================
Javelina PFB Interface Timing Budgets
==========================================

1. Design
=========

Every external interface of ``javelina_top`` has one budget in this
document. A budget states the clock and data relationship at the pins, the
FPGA figures of the registers and buffers that serve the pins, the board and
external device figures, and the margin that remains, with its arithmetic.
A positive margin means the requirement is met by that amount.

Place and route does not check these paths. The constraints carry pins, I/O
standards and clock frequencies only, because nextpnr takes no input setup
or clock-to-output constraint, so the routed timing report checks the
registers behind the pins but never the pins themselves. Where a pin is
served by an I/O register the path is fixed by the silicon. Where it is
served by a fabric register, the routing between pin and register is an
assumed figure. For the QSPI port ``tools/pin_paths.py`` reads every such
path from the routed SDF and holds it to the limits of section 8, and
section 8.3 gives its figures.

1.1 Sources of figures
----------------------

Figures marked Trellis are the cell delays of the ECP5 timing database of
Project Trellis for speed grades 8 and 7, which is the database that
nextpnr times the design with. That database gives one value for the I/O
register cells and a minimum to maximum range for the buffers. The ECP5
family data sheet was not available to the project, so every other FPGA
figure is assumed and must be confirmed from it. Board and external device
figures are assumed, at values typical of such parts, and must be confirmed
from the board design and the chosen parts.

The FPGA figures used below are listed with their sources. Times are in ns.

=============================================  =============  =============  ========
Figure                                         Grade 8        Grade 7        Source
=============================================  =============  =============  ========
LVDS input buffer                              0.437          0.466          Trellis
LVCMOS33 input buffer                          0.921-0.970    0.956-1.055    Trellis
LVCMOS33 output buffer                         1.819-2.193    1.903-2.433    Trellis
LVCMOS33 output enable to pad                  2.113-2.542    2.158-2.783    Trellis
``IDDRX1F`` setup, hold                        0.305, 0.197   0.353, 0.215   Trellis
``ODDRX1F`` clock to output                    0.739-0.743    0.861-0.865    Trellis
I/O cell ``IREG`` setup, hold                  0.317, 0.258   0.378, 0.285   Trellis
I/O cell ``OREG`` clock to output              1.018          1.109          Trellis
Fabric register clock to output                0.329-0.395    0.379-0.460    Trellis
Fabric register setup (``DI``, ``M``, ``CE``)  0              0              Trellis
Fabric register hold, reset recovery           0.232, 0.287   0.268, 0.356   Trellis
PCLK pin to register, primary clock tree       2.0-3.0        2.2-3.3        assumed
Skew of two PLL clock nets at I/O registers    0.2            0.2            assumed
Clock tree and delay drift after set-up        0.25           0.25           assumed
``DELAYF`` or ``DELAYG`` step                  0.025 +-30%    0.025 +-30%    assumed
``DELAYF`` or ``DELAYG`` at step 0             0.1-0.3        0.1-0.3        assumed
Pin to fabric register, or back, routed        0.5-3.0        0.5-3.0        assumed
=============================================  =============  =============  ========

The PLL clocks reach the I/O registers through the same primary clock tree,
so their insertion delay ``T_ins`` is common to launch and capture and
cancels out of the SRAM, DAC and link budgets, apart from the skew of
0.2 ns between two nets.

1.2 Pin registers
-----------------

The register that serves each pin was read from the RTL and is listed
below. It fixes which figures apply to the pin.

=================================  ==================================  ===============  ================
Ports                              Register at the pin                 Clock            Delay cell
=================================  ==================================  ===============  ================
``adc0_data_p``, ``adc1_data_p``   ``IDDRX1F``                         ADC data clock   ``DELAYF``, host
``adc0_clk_p``, ``adc1_clk_p``     none, drives the primary clock      \-               \-
ADC strobe copies                  ``IDDRX1F``, output by ``PHASE``    ADC data clock   ``DELAYF``, host
``dsp_strobe_p``                   ``IDDRX1F``, output by ``PHASE``    ``clk_dsp``      ``DELAYF``, host
``dac_data_p``                     ``ODDRX1F``                         ``clk_sram``     none
``dac_clk_p``                      ``ODDRX1F`` with inputs 1, 0        ``clk_sram``     ``DELAYG``, 100
``link_data_p``, ``link_frame_p``  ``ODDRX2F``                         edge clock       ``DELAYG``, 0
``link_clk_p``                     ``ODDRX2F`` with pattern 1010       edge clock       ``DELAYG``, 50
``sram_clk``                       ``ODDRX1F`` with inputs 1, 0        ``clk_dsp``      none
SRAM address and controls          ``ODDRX1F`` with equal inputs       ``clk_sram``     none
``sram_dq`` out                    ``ODDRX1F``, fabric output enable   ``clk_sram``     none
``sram_dq`` in                     ``IDDRX1F``, rising output only     ``clk_sram``     none
``sram_adv_n``                     none, tied low                      \-               \-
``qspi_sck``                       none, drives the primary clock      \-               \-
``qspi_io`` in                     I/O cell ``IREG``, rising edge      ``qspi_sck``     none
``qspi_io`` out                    I/O cell ``OREG``, rising edge      ``qspi_sck``     none
``qspi_io`` output enable          fabric, falling edge                ``qspi_sck``     none
``qspi_cs_n``                      asynchronous reset, two flops       ``clk_dsp``      none
``host_irq``                       fabric                              ``clk_dsp``      none
Front-end outputs                  fabric (``FE_SPI``, ``FE_CTRL``)    ``clk_dsp``      none
Front-end input, PPS, REF_LOS      two-flop synchronizer               ``clk_dsp``      none
``ref_10m``                        none, PLL R and PLL C reference     \-               \-
=================================  ==================================  ===============  ================

The ADC and strobe ``DELAYF`` cells are stepped by the ``DELAY`` registers of
the interface document. The ``DELAYG`` cells have fixed settings.

1.3 Routed register timing
--------------------------

The paths between registers inside the device are timed after routing, in
two views that read the same Trellis figures. nextpnr-ecp5 times the routed
design itself and gives the worst path of each clock in its log.
``tools/setup_paths.py`` times every endpoint again from the SDF file that
nextpnr writes with the routed design. A clock is taken as met only where
the worst path of each view has a setup slack of at least 150 ps, the skew
within one global network that the hold and crossing checks assume
(Javelina PFB Clock and Reset Plan, section 2). Neither view holds clock
skew, so a path met by less could fail on silicon. The rule is applied by
``tools/timing_summary.py``, which ``flow/pnr.sh`` runs after every route.

nextpnr gives a frequency for each clock, not a slack. Its slack is taken
as the period less the inverse of that frequency, and as half of that where
the critical path report of the clock runs between opposite edges, because
nextpnr doubles the delay of such a path. A clock without a critical path
report in the log fails. The figure covers only the path that limits the
frequency, and the SDF view times every endpoint. Both slacks are compared
in whole picoseconds, the resolution of the two reports.

The SDF view applies the rules below, which match the timing model of
nextpnr-ecp5 0.11.

* A cell or interconnect delay is the maximum of its ``min:typ:max``
  triple, rise or fall, whichever is larger. nextpnr writes the mean of the
  minimum and the maximum as the middle figure, so that figure is no corner
  of the database.
* The setup requirement is the first field of a ``SETUPHOLD`` check and
  the hold requirement the second, in the SDF order. nextpnr writes each
  check once for each data edge, and the endpoint is counted once.
* The clock insertion delay is zero at the launch and at the capture
  register. nextpnr-ecp5 gives every net on a global clock network no
  delay, in its own analysis and in the SDF, so neither view holds clock
  skew. The tool stops on an SDF whose clock nets carry a delay.
* A register whose checks are on the falling clock edge launches on that
  edge, and a path between opposite edges has half a period.

Before the second rule the tool took the larger of the two fields, which
for a slice register input is its hold figure. On the routed SDFs of run 37
(``runs/pnr``) it put grade-7 seed 1 and grade-8 seed 4 below their dsp
clock where nextpnr reported both met. The worst dsp path of each run is
listed below term by term in ps, from nextpnr's critical path report and
the SDF entries of the same cells and nets.

==========================================  ============  ============  ==========================
Term                                        Grade 7       Grade 8       SDF entry
                                            seed 1        seed 4
==========================================  ============  ============  ==========================
Clock insertion, launch and capture         0             0             ``INTERCONNECT`` 0:0:0
Clock to output                             460           395           ``IOPATH CLK Q``, maximum
Routing                                     8,204         8,324         ``INTERCONNECT``, maximum
LUT and carry logic                         1,292         1,080         ``IOPATH``, maximum
Arrival, both views                         9,956         9,799
Setup, nextpnr and first field              0             0             ``SETUPHOLD``, ``M`` and
                                                                        ``DI`` inputs
Hold, second field                          268           232
Slack, nextpnr and corrected tool           +44           +201
Slack, former tool                          -224          -31
==========================================  ============  ============  ==========================

Every arrival term agrees to the picosecond, and the views differ in the
setup term alone. The SDF order is the right one for this device model.
The fields of every check in these SDFs equal the Trellis database entries
in that order, for example setup 229:292:356 ps and hold 0 on the reset
input ``LSR`` against setup 0 and hold 215:241:268 ps on ``M`` at grade 7,
and setup 132 ps and hold 228 ps on the block RAM ``DIB`` inputs. The
database holds these figures as Lattice Diamond writes them to its own
SDF. With the first field the tool gives nextpnr's critical path on every
clock of both runs. On ``qspi_sck`` its worst endpoint is a half-period
path into the falling-edge output registers, and its worst full-period
path is the 7.64 ns path that sets nextpnr's figure at grade 7. At grade 8
the half-period path itself (3.11 ns) sets it. The endpoints of the grade-7 run are two registers of
band 0's equalizer (``part_i`` bits on ``M`` inputs), and those of the
grade-8 run one filterbank register (``filterbank.sv`` line 290, from line
253) at +0.201 ns and one of band 1's equalizer at +0.229 ns. The former
tool counted each endpoint twice.

Two limits remain, and they are common to both views. A setup time of
zero for the slice registers is the database figure, and the ECP5 family
data sheet was not read (section 1.1). No path timing includes clock skew,
which the setup rule above covers with its 150 ps of slack, an assumed
figure and not a measured one. Only two endpoints of each of these runs
lie within 0.3 ns of their clock, and the grade-7 pair, at 44 ps, fails
that rule.

2. Summary
==========

The smallest margin of each budget is listed below in ns. Every budget has
a positive margin in its worst case.

==============================================  ========  ========  =======
Interface                                       Grade 8   Grade 7   Section
==============================================  ========  ========  =======
ADC data, worst delay corner                    0.359     0.026     3
Strobes, ADC copies, short delay steps          0.922     0.889     4
Strobe, dsp copy, short delay steps             1.222     1.189     4
SRAM read (setup)                               2.989     2.494     5
SRAM write (hold)                               1.522     1.366     5
DAC                                             0.450     0.450     6
Link                                            0.175     0.175     7
QSPI, host to FPGA (setup)                      6.984     7.073     8
QSPI, host to FPGA (hold)                       6.643     6.266     8
QSPI, ``qspi_cs_n`` recovery                    4.064     4.145     8
QSPI read, FPGA to host (setup)                 9.119     8.403     8
QSPI read, FPGA to host (hold)                  5.258     5.668     8
Front-end SPI, per host write                   457       457       9
PPS, ``REF_LOS``, ``REF_10M``                   rules     rules     10
==============================================  ========  ========  =======

3. ADC Data and Clock
=====================

Each ADC sends its data clock (100 MHz) and seven data pairs at 200 Mb/s,
with every clock edge centred in a data bit. The clock enters a PCLK pin of
the ADC's own bank and drives the primary clock tree of its domain. Each
data pair passes its ``DELAYF`` into an ``IDDRX1F``, whose rising edge takes
bit ``2i`` and falling edge bit ``2i + 1`` of the same sample. The word
register behind it is a fabric path of the ADC domain, which the routed
timing report covers.

3.1 Eye
-------

The clock reaches the ``IDDRX1F`` through the primary tree and the data
through the short pin path, so the capture point lags the clock edge by the
difference. ``DELAYF`` delays the data by the same amount. The budget
assumes that the host sets each pair's step count to the middle of the eye
it measures on the board with a test pattern of the ADC, so only drift and
quantization remain after set-up. The eye budget per edge is listed below.

=================================================  ========  ========  ========
Item                                               Grade 8   Grade 7   Source
=================================================  ========  ========  ========
Bit time                                           5.000     5.000
ADC data valid before and after its clock edge     1.900     1.900     assumed
Board skew, data pair to clock pair                0.100     0.100     assumed
Half eye at the FPGA pins                          1.800     1.800
``IDDRX1F`` setup                                  0.305     0.353     Trellis
``IDDRX1F`` hold                                   0.197     0.215     Trellis
Clock tree and delay drift after set-up            0.250     0.250     assumed
Half a delay step                                  0.013     0.013     assumed
Clock duty-cycle error at the falling edge         0.250     0.250     assumed
Setup side, 1.800 - setup - 0.513                  0.982     0.934
Hold side, 1.800 - hold - 0.513                    1.090     1.072
Margin each side with the eye centred              1.036     1.003
=================================================  ========  ========  ========

The duty-cycle error is that of a 45 to 55% clock. It applies to the bit
taken on the falling edge, and it is charged to both bits because one delay
serves both.

3.2 Delay range
---------------

The delay must reach the middle of the eye. The delay needed is the clock
insertion less the delay of ``DELAYF`` at step 0. The corner below combines
the slowest clock tree with the shortest delay step.

=================================================  ===========  ===========
Item                                               Grade 8      Grade 7
=================================================  ===========  ===========
PCLK pin to register, primary clock tree           2.0-3.0      2.2-3.3
``DELAYF`` at step 0                               0.1-0.3      0.1-0.3
Delay needed                                       1.7-2.9      1.9-3.2
127 steps of 25 ps, -30% to +30%                   2.223-4.128  2.223-4.128
Shortfall in the corner                            0.677        0.977
Hold-side margin in the corner, 1.036 - 0.677      0.359        0.026
=================================================  ===========  ===========

The corner leaves 26 ps at grade 7. It pairs a fast delay line with a slow
clock tree, which come from opposite process corners, so it is pessimistic,
but both figures are assumed and must be confirmed before it can be closed.

4. Alignment Strobes
====================

The board launches the three strobe copies together from its reference
distribution, and each arrives at a fixed, board-dependent phase to its
capture clock: the ``adc0`` and ``adc1`` copies to the ADC data clocks and
the dsp copy to ``clk_dsp``. Each copy passes its ``DELAYF`` into an
``IDDRX1F``, which samples it at the rising capture edge (``Q0``) and at the
falling edge half a period later (``Q1``). ``PHASE`` selects the output that
marks the sample (Javelina PFB Interface, section 3.5). The marked sample is
the same after every power cycle only if the edge stays out of the aperture
of the chosen output over temperature and voltage. The budget assumes that
the host chooses the phase and the delay of each copy once for the board by
the sweep of that section, so that only drift remains after it.

The sweep leaves the edge at a distance ``D`` from the nearest sampling
instant of the chosen phase, and its table has two kinds of outcome.

* The class changes inside the delay range. The edge is then placed on a
  sampling instant of the phase that is not chosen, half a period from
  those of the chosen phase, less the duty-cycle error of the clock
  (0.25 ns for a 45 to 55% clock, assumed). Where the aperture lies at an
  end of the range, the edge is placed within an aperture of that instant,
  so ``D`` is at least 5 - 0.25 - 0.568 = 4.182 ns.
* The class does not change. The rising phase is chosen, and the delay at
  the end of the range away from its sampling instant keeps the edge at
  least the whole delay range ``R`` from it.

The worst board phase is therefore the second kind, with ``D = R``, because
``R`` is less than ``T/2 - 0.25`` ns at every step corner. ``R`` is 127 steps
of 25 ps plus or minus 30%, which is 2.223 ns short, 3.175 ns nominal and
4.128 ns long. Even the long range plus a whole aperture (0.568 ns at
grade 7) stays under ``T/2 - 0.25`` ns, so the sweep meets at most one
aperture. The margin is

    margin = D - drift - (setup + hold) / 2

with half the aperture of 0.251 ns at grade 8 and 0.284 ns at grade 7. The
drift of each copy is listed below.

=================================================  ========  ========  ========
Drift, each side                                   ADC       dsp       Source
=================================================  ========  ========  ========
ADC clock to data clock delay, over temperature    0.50      \-        assumed
PLL R phase against ``ref_10m``                    \-        0.20      assumed
Strobe distribution, skew between outputs          0.15      0.15      assumed
Board skew, strobe copy to its clock               0.10      0.10      assumed
Clock tree drift                                   0.25      0.25      assumed
Delay line drift                                   0.05      0.05      assumed
Total                                              1.05      0.75
=================================================  ========  ========  ========

The margins in the worst board phase are listed below in ns.

=======================================  ========  ========  ========  ========
Case                                     ``D``     Drift     Grade 8   Grade 7
=======================================  ========  ========  ========  ========
ADC copy, steps 30% short                2.223     1.05      0.922     0.889
ADC copy, nominal steps                  3.175     1.05      1.874     1.841
ADC copy, steps 30% long                 4.128     1.05      2.827     2.794
dsp copy, steps 30% short                2.223     0.75      1.222     1.189
dsp copy, nominal steps                  3.175     0.75      2.174     2.141
dsp copy, steps 30% long                 4.128     0.75      3.127     3.094
=======================================  ========  ========  ========  ========

Every margin is positive, so no board rule on the strobe edge is needed.
Where the class changes, ``D`` is at least 4.182 ns and the margin at least
2.8 ns. With the rising output alone, as in release 2.0, the worst board
phase put the aperture in the middle of the range, ``D`` was ``R / 2``, and
the ADC copies had -0.190 ns at grade 8 and -0.223 ns at grade 7 with short
steps. A capture that chose its phase again at each alignment would not
reach these margins, because an edge that drifts across the point where
the choice changes moves the marked sample by one. The choice is therefore
held until the host writes it (Javelina PFB Interface, section 3.5.3).

5. SRAM
=======

``sram_clk`` is forwarded from ``clk_dsp`` by an ``ODDRX1F``, and every
address, control and data register runs on ``clk_sram``, 2.5 ns later. Read
data launched by SRAM clock edge ``k`` are taken by the ``IDDRX1F`` at the
``clk_sram`` edge 12.5 ns after ``clk_dsp`` edge ``k``. Times below are
counted from ``clk_dsp`` edge ``k`` at the PLL output. Every pad is an I/O
register, so the figures are fixed by the silicon except the fabric output
enable of the data bus. The figures are listed below.

=================================================  =============  =============  ========
Figure                                             Grade 8        Grade 7        Source
=================================================  =============  =============  ========
``ODDRX1F`` and output buffer                      2.558-2.936    2.764-3.298    Trellis
Input buffer                                       0.921-0.970    0.956-1.055    Trellis
Board trace, each way                              1.0            1.0            assumed
SRAM clock to data valid (max), data hold (min)    3.1, 1.0       3.1, 1.0       assumed
SRAM setup, hold                                   1.4, 0.4       1.4, 0.4       assumed
SRAM clock to high impedance (max)                 3.0            3.0            assumed
SRAM clock to low impedance (min)                  1.0            1.0            assumed
FPGA output enable to pad, on and off              4.0-5.5        4.0-5.5        assumed
=================================================  =============  =============  ========

The margins are derived below. ``T_ins`` is common to every term and is
left out, and each formula shows the grade-8 figures.

==============================================================================  ========  ========
Step                                                                            Grade 8   Grade 7
==============================================================================  ========  ========
Read data at the ``IDDRX1F``, latest, 2.936 + 1.0 + 3.1 + 1.0 + 0.970           9.006     9.453
Capture edge, earliest, 12.5 - 0.2                                              12.300    12.300
Read setup margin, 12.300 - 9.006 - 0.305                                       2.989     2.494
Read data change at the ``IDDRX1F``, earliest, 10 + 2.558 + 3 x 1.0 + 0.921     16.479    16.720
Read hold margin, 16.479 - (12.5 + 0.2) - 0.197                                 3.582     3.805
Write launch at the SRAM, latest, 2.5 + 2.936 + 1.0                             6.436     6.798
SRAM clock edge ``k + 1``, earliest, 10 + 2.558 + 1.0                           13.558    13.764
Write setup margin, 13.558 - 0.2 - 6.436 - 1.4                                  5.522     5.366
Write hold margin, (12.5 + 2.558 + 1.0) - (10 + 2.936 + 1.0) - 0.2 - 0.4        1.522     1.366
==============================================================================  ========  ========

The bus turnaround is scheduled with the last three figures of the first
table of this section, as derived in section 2.3 of the SRAM subsystem
document. An
earlier form of this budget compared pin times with the capture edge and
left out the capture clock's own insertion delay and the input buffer, and
gave 1.9 ns of read setup and 4.5 ns of read hold before the FPGA figures.

6. DAC
======

The DAC data leave ``ODDRX1F`` registers on ``clk_sram`` at 200 Mb/s, with
bit ``2i`` launched on the rising edge and bit ``2i + 1`` on the falling
edge. The DAC clock leaves an ``ODDRX1F`` of the same clock with inputs 1
and 0 and passes a ``DELAYG`` of 100 steps, so each of its edges follows
the data transition by about half a bit. The data pairs have no ``DELAYG``,
so its delay at step 0 delays the clock alone. Both grades give the same
result, because the ``ODDRX1F`` delay is common to clock and data. The
budget is listed below.

==========================================================  =========  ========
Item                                                        Value      Source
==========================================================  =========  ========
Bit time                                                    5.000
``DELAYG`` at 100 steps, 2.5 +-30%, plus step 0             1.85-3.55  assumed
Output skew between pairs of one bank                       0.20       assumed
Board skew between pairs                                    0.10       assumed
``clk_sram`` duty-cycle error                               0.10       assumed
DAC setup, hold                                             0.6, 0.6   assumed
Setup margin, 1.85 - 0.20 - 0.10 - 0.6                      0.95
Hold margin, 5.0 - 0.10 - 3.55 - 0.20 - 0.10 - 0.6          0.45
==========================================================  =========  ========

The duty-cycle error shortens a bit and so only reduces the hold side. The
clock's own delay at step 0 moves it later, which also costs hold.

7. Link
=======

Each data pair, the frame pair and the clock pair has an ``ODDRX2F`` on
the 200 MHz edge clock followed by a ``DELAYG``. The clock pair sends the
pattern 1010, and its ``DELAYG`` of 50 steps moves its edges half a bit
into the data eye, while the other pairs are set to 0 steps. Every pair has
the same cells in its path, so their fixed delays cancel. The budget per
edge, for the bit time of 2.5 ns, is listed below and holds for both grades.

==========================================  ==========  ===================
Item                                        Value       Source
==========================================  ==========  ===================
Half bit, nominal window each side          1.250
``DELAYG`` 50 steps, step tolerance         0.375       assumed (30%)
Output skew between pairs of one bank       0.200       assumed
``ODDRX2F`` output variation                0.100       assumed
Board skew between pairs                    0.100       assumed
Receiver setup or hold                      0.300       assumed
Margin each side                            0.175
==========================================  ==========  ===================

8. QSPI Host Port
=================

The host port runs in mode 0 at up to 50 MHz. ``qspi_sck`` enters PCLKT0_0
and drives the primary clock tree of the host domain. The host drives
command, address and write data on the falling edge, and the input register
in the I/O cell of each ``qspi_io`` pin takes them on the rising edge. The
output register in the same I/O cell drives each read nibble on the rising
edge, one cycle ahead of the edge at which the host samples it. A fabric
register on the falling edge drives the output enable through an inverter
into the tristate input of the pad, because the I/O cell has one output
clock polarity for its data and tristate registers (Host Port, section
2.3). ``qspi_cs_n`` is an asynchronous reset of the transaction registers.
The figures specific to the port are listed below. Times are counted from a
rising SCK edge at the host, with a period of 20 ns.

=================================================  ========  ========
Figure                                             Value     Source
=================================================  ========  ========
Board trace, each way                              0.2-0.8   assumed
Host output delay after its falling edge           0.5-4.0   assumed
Host input setup, hold                             2.0, 1.0  assumed
=================================================  ========  ========

The pad of each ``qspi_io`` pin reaches its I/O cell registers on fixed
wires, which nextpnr times at 0.050 ns into the input register and 0.100 ns
from the output register. These paths are the same in every placement. The
enable and ``qspi_cs_n`` paths pass fabric routing, and the budget takes
the limits below for them. ``tools/pin_paths.py`` reads every QSPI pin path
from the routed SDF after each route (``flow/pnr.sh``) and fails the run if
a path is missing, if a ``qspi_io`` data register is not in its I/O cell or
if a path exceeds its limit. The limits are given in ns and include the
inverter in front of the tristate input and the reset gate of ``qspi_cs_n``.
Before routing, ``flow/enable_place.py`` moves each enable inverter to the
free logic tile nearest its pin and the enable register to the one nearest
the middle of the four pins, because nextpnr does not time the enable.

=================================================  ========
Path                                               Limit
=================================================  ========
``qspi_io`` pad to input register                  0.050
``qspi_io`` output register to pad                 0.100
Enable register to the tristate input of the pad   5.000
``qspi_cs_n`` pad to its first registers           7.000
=================================================  ========

nextpnr-ecp5 0.11 writes placeholder timing for the I/O cell registers
(0.5 ns from clock to ``INFF``, 0.1 ns setup on ``TXDATA0`` and ``TSDATA0``,
no clock-to-output arc to the pad and no check on the pad input). The
register figures below are therefore the Trellis entries of the ``IREG``
and ``OREG`` modes (section 1.1).

8.1 Host to FPGA
----------------

The command, address and write data budget is listed below, with the
grade-8 figures in each formula.

==========================================================================  ========  ========
Step                                                                        Grade 8   Grade 7
==========================================================================  ========  ========
Data at the register, latest, 10 + 4.0 + 0.8 + 0.970 + 0.050                15.820    15.905
SCK at the register, earliest, 20 + 0.2 + 0.921 + 2.0                       23.121    23.356
Setup margin, 23.121 - 15.820 - 0.317                                       6.984     7.073
Next data at the register, earliest, 30 + 0.5 + 0.2 + 0.921 + 0.050         31.671    31.706
SCK at the register, latest, 20 + 0.8 + 0.970 + 3.0                         24.770    25.155
Hold margin, 31.671 - 24.770 - 0.258                                        6.643     6.266
==========================================================================  ========  ========

The write's last nibble stays in the input register, which has no reset,
until the first SCK edge of the next transaction, and the target takes it
within 160 ns (Host Port, section 3.2).

``qspi_cs_n`` must fall at least 10 ns before the first rising SCK edge at
the host. The reset is removed at the fabric registers at most 8.770 ns
(8.855 ns at grade 7) after that fall, through 0.8 ns of board, the input
buffer and the 7.000 ns limit. The first SCK edge reaches the registers no
sooner than 13.121 ns (13.356 ns), so the recovery margin is 4.064 ns
(4.145 ns) after the 0.287 ns (0.356 ns) recovery time. When ``qspi_cs_n``
rises, the enable register is cleared and the pins are released within
16.707 ns (17.098 ns), through the same path, a clear time taken equal to
the clock-to-output time (assumed), the 5.000 ns enable limit and the
enable buffer. That is far inside the 200 ns between transactions.

8.2 FPGA to host
----------------

Each read nibble leaves its I/O cell register on the rising SCK edge one
cycle ahead of the rising edge at which the host samples it, so the nibble
launched at edge ``n - 1`` is sampled at edge ``n`` (section 2.1 of the
interface document). A nibble reaches the FPGA pins after the rising SCK
edge at the pins, through the input buffer, the clock tree, the register,
the 0.100 ns wire and the output buffer. The pins begin to change no sooner
than ``t_HO`` after the edge and carry the new nibble no later than ``t_V``.
The round trip on the board adds 0.4 to 1.6 ns. Setup takes ``t_V`` against
a whole period, and hold takes ``t_HO`` of the nibble launched at the
sampling edge itself. The enable figures are counted from the falling edge
that switches the enable. The budget is listed below, with the grade-8
figures in each formula.

==========================================================================  ========  ========
Step                                                                        Grade 8   Grade 7
==========================================================================  ========  ========
``t_HO``, pins change, earliest, 0.921 + 2.0 + 1.018 + 0.100 + 1.819        5.858     6.268
``t_V``, pins valid, latest, 0.970 + 3.0 + 1.018 + 0.100 + 2.193            7.281     7.997
Data at the host after the launching edge, latest, 7.281 + 1.6              8.881     9.597
Setup margin at the next rising edge, 20 - 8.881 - 2.0                      9.119     8.403
Next data at the host after the sampling edge, earliest, 5.858 + 0.4        6.258     6.668
Hold margin, 6.258 - 1.0                                                    5.258     5.668
``t_EN``, ``t_DIS``, latest, 0.970 + 3.0 + 0.395 + 5.000 + 2.542            11.907    12.598
``t_EN_min``, least enable time, 0.921 + 2.0 + 0.329 + 0 + 2.113            5.363     5.693
Highest SCK for read data, 1 / (8.881 + 2.0), MHz                           91.9      86.2
==========================================================================  ========  ========

A plain mode-0 host therefore meets both sides at 50 MHz on both grades,
with every path between the pins and the data registers fixed by the I/O
cell. The hold margin rests on the shortest clock tree (2.0 ns, assumed).
With no clock tree it is still 3.258 ns (3.468 ns at grade 7). A host may
move its sample point up to 5.2 ns after the rising edge, but one that
samples on the falling edge, half a cycle late, misses hold by 4.7 ns
(4.3 ns at grade 7). The path spans a whole period, so the SCK duty cycle
does not enter it.

The output enable turns on at the falling edge after edge 21, half a cycle
ahead of the first nibble, which leaves at edge 22. The enable takes effect
at the host no later than ``t_EN`` + 1.6 = 13.507 ns (14.198 ns at grade 7)
after that falling edge, which is 3.5 ns (4.2 ns) after edge 22 and ahead
of the first nibble at 8.881 ns (9.597 ns), so the first nibble is limited
by its data path like every other. Until it arrives the pins carry ``0h``.
The enable turns off at the falling edge after edge 32 and keeps the last
status nibble on the pins for at least ``t_EN_min`` after that edge, which
is 15.4 ns after its sampling edge.

``t_EN_min`` takes no routing at all, so it holds for every placement. The
pins can be driven 5.363 ns (5.693 ns) after the falling edge after edge 21
at the FPGA, which is 5.763 ns (6.093 ns) after that edge at the host with
the shortest trace both ways. The host must have released ``qspi_io`` by
then (board rule). A host that releases the lines at the falling edge after
the last address nibble, as the host model of the testbench does, does so
15 cycles earlier. ``t_DIS`` leaves the lines free at least 182 ns before a
host can drive them again, in the next transaction after 200 ns of CS_N
high.

``host_irq`` is a level from a ``clk_dsp`` register and has no timing
relationship to SCK.

8.3 Routed pin paths
--------------------

The largest routed delay of each QSPI pin path, as ``tools/pin_paths.py``
reads it from the SDF, is listed below in ns for run 45 (release 2.0,
commit ``e57fe29``) and for the I/O cell registers (commit ``17652fd``), each
at grade 8 and grade 7 on seed 1 with L = 26. The figure is the worst pin
of the four ``qspi_io`` pins.

=================================================  ========  ========  ========  ========  ========
Path                                               Run 45    Run 45    I/O cell  I/O cell  Limit
                                                   grade 8   grade 7   grade 8   grade 7
=================================================  ========  ========  ========  ========  ========
``qspi_io`` pad to first register                  4.395     4.614     0.050     0.050     0.050
First register to ``qspi_io`` pad                  3.463     4.022     0.100     0.100     0.100
Enable register to the tristate input              3.777     4.240     4.034     4.462     5.000
``qspi_cs_n`` pad to its first registers           5.217     5.875     4.612     6.203     7.000
=================================================  ========  ========  ========  ========  ========

In run 45 the input paths ran through the decode logic into five fabric
registers per pin and the read data left a fabric register, so the setup
of section 8.1 and the read figures depended on the placement. The
shortest enable paths of the new runs are 2.873 ns at grade 8 and 3.102 ns
at grade 7, so their pins are driven no sooner than 8.236 ns and 8.795 ns
after the falling edge, later than the ``t_EN_min`` of section 8.2.
Grade 8 met every clock on that run. Grade 7 missed ``clk_dsp`` by
0.291 ns in the SRAM capture ring, away from the host port, and met hold
and every crossing bound.

9. Front-End SPI and Controls
=============================

``fe_spi_sck``, ``fe_spi_mosi``, ``fe_spi_cs_n`` and ``fe_ctrl`` come from
the ``FE_SPI`` and ``FE_CTRL`` registers, so the host makes every edge with
a register write and every pin of one write changes on the same
``clk_dsp`` edge. The host must therefore change SCK in a write of its own,
never together with MOSI or a chip select. ``fe_spi_miso`` is read through
a two-flop synchronizer as ``FE_SPI`` bit 8. Two writes are at least one
write transaction apart, 14 SCK cycles and 200 ns of CS_N high (480 ns at
50 MHz), less one ``clk_dsp`` cycle of crossing uncertainty. The budget is
listed below.

=================================================  ========  ========  ========
Item                                               Grade 8   Grade 7   Source
=================================================  ========  ========  ========
Shortest interval between two pin changes          470       470
Skew between pins of one write                     2.874     3.030     see note
Device setup, hold                                 10, 10    10, 10    assumed
Device SCK high or low time                        25        25        assumed
Setup or hold margin, 470 - skew - 10              457       457
SCK high or low margin, 470 - skew - 25            442       442
=================================================  ========  ========  ========

The skew is the spread of the assumed routing (2.5 ns) and of the Trellis
output buffer (0.374 ns, 0.530 ns at grade 7).

MISO must be valid when the host's next read samples it. That read is
issued at least 300 ns after the last edge of the write that moved SCK,
which lands within 160 ns of that edge. With 3 ns to the pin, 20 ns of
device output delay, 2 ns of board and 20 ns of synchronizer (assumed
device and board figures), MISO is settled 95 ns before it is sampled.

``fe_ctrl`` carries static levels. Its four bits change within 3.0 ns of
each other and have no timing relationship. ``FE_SPI`` resets to chip
selects high and SCK low. Before configuration the pins float, so the board
must pull the chip selects high (assumed board rule).

10. PPS, REF_10M and REF_LOS
============================

10.1 PPS
--------

``pps`` passes a two-flop synchronizer on ``clk_dsp``, and its rising edge
is detected two to three cycles after the pin, plus up to 4.0 ns of buffer
and routing. A pulse is seen if it is high for two ``clk_dsp`` cycles
(20 ns) and the assumed source pulse is at least 1 us wide. The tag has a
resolution of one frame, and the edge acts on the frame that holds timeline
sample ``tau - S - 8`` (section 2.1.1 of the specification). Because the
synchronizer leaves one cycle of uncertainty, an edge that is detected in
the last or first cycle of a frame can be tagged in either frame. PPS is
locked to the station reference, so its phase to the frame grid is fixed by
the strobe timing, and the tag can then alternate between two values from
one second to the next. The station must keep the PPS edge within the
window of rule 4 of the interface document's timing rules, ``(tau - S - 8)
mod 32`` from 8 to 23, which leaves eight samples to each frame boundary.

10.2 REF_10M
------------

``ref_10m`` enters the dedicated input of the upper-left PLL and is the
reference of PLL R and PLL C. It has no data relationship. The requirements
placed on the board are listed below against the assumed source.

==============================  ======================  ==================  ========
Item                            PLL input (assumed)     Source (assumed)    Margin
==============================  ======================  ==================  ========
Frequency                       8 to 400 MHz            10 MHz              met
Duty cycle                      40 to 60%               45 to 55%           5%
Period jitter, peak to peak     0.5 ns                  0.05 ns             0.45 ns
Level                           LVCMOS33                LVCMOS33            met
==============================  ======================  ==================  ========

The board holds ``ref_10m`` over on its local oscillator while the station
reference is absent, so the PLLs never lose lock (assumed board figure of
the clock and reset plan).

10.3 REF_LOS
------------

``ref_los`` passes a two-flop synchronizer on ``clk_dsp`` and acts on the
frame that holds timeline sample ``tau - S - 8``. It has no filter, so any
pulse longer than about 20 ns flags every channel and starts the 1 ms
qualification after it ends. The board must keep ``ref_los`` free of
glitches and asserted for the whole loss (assumed board rule).

11. Open Items
==============

The items below are unmet or unchecked.

* The strobe margins of section 4 rest on the host's one-time sweep and on
  the ``IDDRX1F`` presenting its falling-edge sample with the rising-edge
  sample of the same cycle, which was taken from the vendor's simulation
  library and not from the ECP5 family data sheet.
* The ADC data budget leaves 26 ps at grade 7 in its delay-range corner
  (section 3.2).
* Every FPGA figure that is not from the Trellis database is assumed,
  because the ECP5 family data sheet was not consulted. The Trellis figures
  themselves carry no minimum to maximum spread for the I/O registers.
* Routed register timing holds no clock skew and takes the slice register
  setup as zero, in nextpnr and in the SDF view alike (section 1.3). The
  150 ps of setup slack that every clock needs stands for an assumed skew,
  and the setup of the slice registers is not checked against the data
  sheet.
* The routing between a pin and a fabric register (front end, ``pps``,
  ``ref_los``, ``host_irq``) is assumed at 3.0 ns at most, and the flow
  does not check it. The QSPI data pins use I/O cell registers, and the
  QSPI enable and ``qspi_cs_n`` routes are held to the limits of section 8
  after every route.
* The QSPI enable keeps ``t_EN`` and ``t_DIS`` within 11.907 ns
  (12.598 ns at grade 7) only through its 5.000 ns routing limit, and the
  host port testbench still models ``t_EN`` as 9.907 ns (10.598 ns), the
  figure of the former 3.0 ns assumption (section 8.2).
* The host must release ``qspi_io`` within ``t_EN_min`` of the falling
  edge after edge 21 (board rule of section 8.2).
* No board simulation, eye measurement or part selection stands behind the
  board and device figures.
