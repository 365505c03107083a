.. ===========================================================================
.. host.rst   QSPI host port and register endpoints
.. ===========================================================================

Host Port
=========

1. Design
---------

The host port is a quad SPI slave clocked by ``qspi_sck``, which runs only
during transactions. ``qspi_slave`` decodes the transactions of section 2 of
the interface document and passes each access to the register endpoint of
its target domain. ``host_regs`` serves ``0000h`` to ``0FFFh`` in the dsp
domain and masters the dsp register bus. ``comb_regs`` serves ``1000h`` to
``1FFFh`` in the comb domain. The addresses ``0400h`` to ``04FFh`` go to a
third ``host_bridge`` in the sram domain, which masters the bus of
``sram_regs``, so ``host_regs`` never sees them. Addresses from ``2000h`` go to the dsp
endpoint, where no unit answers, so they fail. Both endpoints contain the
same crossing logic, ``host_bridge``.

Each access crosses by a request toggle. The host side holds the address,
the write data and the direction stable and flips the toggle of the target
domain. The target synchronizes the toggle, runs one bus cycle, stores the
answer (read data and an error bit) and copies the toggle value into its done
toggle. The host side synchronizes the done toggle back and takes the
answer once both toggles agree. The answer registers are stable from before
the done toggle moves, so they are sampled without a synchronizer.

2. Protocol Timing
------------------

2.1 Transactions
~~~~~~~~~~~~~~~~

The SCK rising edges of a transaction are numbered from 1. The phases are
listed below.

=============  ========  =====================================================
Phase          Edges     Action
=============  ========  =====================================================
Command        1, 2      ``02h`` write, ``0Bh`` read, others ignored
Address        3 to 6    read request issued at edge 7
Write data     7 to 14   write request issued on the last data edge
Turnaround     7 to 22   answer taken at edge 22
Read data      23 to 30  launched on the rising edge before each
Status         31, 32    launched on the rising edge before each
=============  ========  =====================================================

Each ``qspi_io`` pin is served by registers in its I/O cell: an input
register (``pin_nibble``) and the read data register (``qspi_io_out``), both
on the rising edge. Every nibble therefore reaches the decode one edge after
its pin edge, which moves the read request from edge 6 to edge 7. The read
data register takes the top nibble of the answer at edge 22, so the first
data nibble leaves with the answer, and the rest of the answer shifts
through a fabric register behind it. The output enable stays in the fabric
on the falling edge (section 2.3). The read data register takes ``0h`` at
every edge before edge 22, so the pins carry ``0h`` from the enable at the
falling edge after edge 21 until edge 22. The enable falls at the falling
edge after edge 32 or when CS_N rises.

The host timing figures are listed below. ``t_CSS`` is new with this unit,
and the others come from the interface document.

==========  ======================================  =========
Symbol      Parameter                               Value
==========  ======================================  =========
``f_SCK``   SCK frequency                           50 MHz max
``t_CSS``   CS_N low to first SCK rising edge       10 ns min
``t_CSH``   last SCK falling edge to CS_N high      0 ns min
``t_CSW``   CS_N high between transactions          200 ns min
``t_V``     SCK rising edge to read data valid      interface 2.1
``t_HO``    SCK rising edge to read data change     interface 2.1
==========  ======================================  =========

2.2 Resets
~~~~~~~~~~

SCK does not run while CS_N is high, so no reset of the host domain can be
released on SCK. The transaction logic is held in reset whenever CS_N is
high. The state that lives across transactions (request toggles, held
request, sticky write failure) is held by ``arst_host``, which ``reset_ctrl``
releases only while CS_N is high. Both are out of reset before the first SCK
edge, so the first transaction after power-up or after a host reset is
served. CS_N is used as a reset only, never as a clock, which keeps it off
the global clock network.

A host reset returns the request toggles to zero. A target whose done toggle
was one then sees a request with the held registers at zero, a read of
``0000h`` (``ID``), and answers it. This read has no side effect, and it is
over long before the first request of the next transaction arrives, which
comes at least 100 ns after CS_N falls.

2.3 Pin registers
~~~~~~~~~~~~~~~~~

The registers of the I/O cells are written as plain flip-flops with the
``syn_useioff`` attribute, which nextpnr-ecp5 packs into the I/O cell
(``SIOLOGIC`` on the top banks) in its ``IREG_OREG`` mode. The rules that
follow from the cell are listed below.

====================================  ==========================================================
Rule                                  Consequence
====================================  ==========================================================
Input register D from the pad only    every decode reads ``pin_nibble``, one edge later
One reset and one clock enable        neither register has a reset or an enable, and the read
per I/O cell                          data register takes ``0h`` instead of holding
One output clock polarity for the     the output enable, a falling-edge register, stays in the
data and tristate registers           fabric with its inverter in front of the pad
``DDR`` tristate cells                ``TSHX2DQA`` needs a DQS group, which the top banks lack
====================================  ==========================================================

nextpnr-ecp5 0.11 does not report a falling-edge tristate register that
shares an I/O cell with a rising-edge data register. It sets the cell's
output clock to the rising edge and writes a configuration without an error,
so the enable would move half a cycle late. ``tools/pin_paths.py`` runs after
every route and fails if a ``qspi_io`` data register is not in its I/O cell.

3. Crossings
------------

3.1 Latency
~~~~~~~~~~~

The request toggle passes a three-stage synchronizer in the target domain,
so a domain reset of the target can never produce a request. The done toggle
passes a two-stage synchronizer on SCK. The worst-case read latency, from
edge 7 to the answer being visible on SCK, is derived below for the comb
domain at 90 MHz (11.1 ns).

=========================================  ============  =========
Step                                       Cycles        Time
=========================================  ============  =========
Request synchronizer                       4 comb        44.4 ns
Bus cycle start                            1 comb        11.1 ns
Bus answer, at most the time-out           8 comb        88.9 ns
Answer and done registers                  1 comb        11.1 ns
Done synchronizer before edge 22           2 SCK         40.0 ns
Total                                                    195.5 ns
=========================================  ============  =========

The turnaround gives 15 SCK cycles (300 ns) from edge 7 to edge 22, so the
margin is 104.5 ns. The grade-7 image runs the comb clock at 80 MHz
(12.5 ns), where the total is 215 ns and the margin 85 ns. A comb write that
the write gate refuses (section 4.4) ends on the time-out, which the table
already counts. In the dsp domain (10 ns) the total is 180 ns. The testbench counts the answer time
from edge 6 and measures the slowest answer at 8 SCK cycles for the dsp
domain, with a unit answering in four cycles, and at 8 for the comb domain,
so 7 cycles after the request.

3.2 Writes
~~~~~~~~~~

A write is issued on its last data edge (edge 14), where its address and
the first seven data nibbles are registered together with the request
toggle. The last nibble is taken at the same edge by the input register of
the I/O cell, and ``req_wdata[3:0]`` is that register itself, because no
further SCK edge comes before CS_N rises. The input register has no reset,
since its I/O cell shares one reset with the read data register and it must
keep the nibble after CS_N rises. It holds until the first SCK edge of the
next transaction, at least ``t_CSW`` plus ``t_CSS`` (210 ns) after the
write edge, and the address and the rest of the data stay put until the
next write. The write lands within 160 ns of its edge, so the target has
taken the data before the low nibble can change. A host that gives a write
more than 14 SCK edges changes the low nibble with the next edge, and the
word written is then undefined. A read that follows a write to the same register
therefore returns the new value.

The outcome of a write is checked at edge 4 of the next transaction. It has
failed if its done toggle has not come back or if it came back with the error
bit. A failed write sets the sticky bit 2 of the status byte, which is
returned and cleared by the next read.

3.3 Target in reset
~~~~~~~~~~~~~~~~~~~

The answer registers of ``host_bridge`` keep running while their domain is
held in reset. In reset they copy every request toggle into the done toggle
with the error bit set and zero data. The host therefore gets an immediate
refusal: a read returns zero with status bit 1, and a write is dropped and
sets status bit 2. A request that was being served when the reset came is
refused in the same way. A reset of the target at any time between the
request and the moment the host takes the answer (edge 22 for a read, edge 4
of the next transaction for a write) also fails the access, even if it was
served, because the reset overwrites the answer. A domain whose clock has stopped does not answer at
all, and the access fails on the time-out at edge 22.

4. Registers
------------

4.1 Bus
~~~~~~~

``host_regs`` drives ``rb_wr`` or ``rb_rd`` for one cycle with ``rb_addr``
and ``rb_wdata``, which stay stable until the next access. A unit that owns
the address answers with ``rb_ack`` for one cycle within 1 to 4 cycles, with
``rb_rdata`` on reads, and drives zero at all other times. The top level ORs
the units' answers into ``rb_rdata_in`` and ``rb_ack_in``. Writes must be
acknowledged as well. An access without an acknowledgement within 8 cycles
fails. ``comb_regs`` offers the same bus in the comb domain (``cb_*``) for
registers added later.

4.2 Own registers
~~~~~~~~~~~~~~~~~

``host_regs`` owns ``0000h`` to ``0013h`` and ``0020h`` to ``0030h``. It
registers the bus and then its decode into one-hot selects, so a write takes
effect and the acknowledge arrives three cycles after the strobe. Writes to read-only registers are acknowledged and
ignored. The following details are not visible from the register map.

* A ``COMB_PERIOD`` write outside 8 to 13 is ignored.
* ``BIN_FLIP``, ``SAT_COUNT0``, ``SAT_COUNT1`` and ``RESET_REQUEST`` writes
  produce one-cycle pulses. The hold of a reset request, 64 cycles of the
  domain clock or 80 dsp cycles for the comb domain, is made by the reset
  controller.
* A ``DELAY`` write updates the 7-bit step of its entry and pulses its bit
  of ``delay_load``. There are 17 entries (``0020h`` to ``0030h``).
* ``FE_SPI`` bit 8 reads ``fe_spi_miso`` through a two-stage synchronizer.
* ``host_irq`` is registered and is ``IRQ_ENABLE`` and any ``EVENT`` bit.
* ``pll_c_locked`` is the PLL C lock, synchronized to ``clk_dsp`` in the top
  level. It is ``STATUS`` bit 9, and its fall, registered once, sets
  ``EVENT`` bit 10.

``comb_regs`` registers its bus and decode in the same way, so a comb
register write takes effect and its acknowledge arrives three comb cycles
after the strobe. It returns the signed fields sign-extended to 32 bits.

4.4 Comb write gate
~~~~~~~~~~~~~~~~~~~

The top level counts the dsp cycles in which ``TRAIN_ENABLE`` is clear, up to
1024, and sets ``comb_write_open`` from the cycle after the 1024th. The
count is cleared in every cycle in which ``TRAIN_ENABLE`` is set and starts
at 1024 after the dsp reset, so the gate is open until training is first
enabled. ``comb_regs`` takes the level (``write_open``) through a two-flop
synchronizer that the comb reset does not clear, so that a write in the
first cycle after a comb reset sees the level, and samples it at its bus
register, the cycle after the bridge's bus strobe. A write to ``1000h`` to
``100Fh`` while it reads low is passed on as refused. It changes no
register and gets no acknowledge, so the bridge ends it on its time-out
with the error bit and the host sees status bit 2 at its next read. A
refused write to ``WINDOWS`` is acknowledged and ignored, as every write to
a read-only register is, and reads are never gated.

The request of a write crosses to the comb domain through three flops and
two more registers before the sample, and the level through two, so the
gate is order free for a request that leaves the host port from three comb
periods to one before the end of the 1024th cycle, widened by the 11.1 ns
routing bound of each crossing. That is 48.6 ns before the end to the end
itself on either clock (Javelina PFB Interface, section 3.4). In the
testbench, where the SCK edges fall on dsp edges, a write issued 1,028
samples after the write that cleared ``TRAIN_ENABLE`` was served at 80 MHz
and refused at 90 MHz, and writes at 1,027 or fewer were refused and at
1,029 or more served on both.

4.3 Ordering
~~~~~~~~~~~~

The rules below apply where a host write meets another update of the same
register.

===================  ========================================================
Register             Rule
===================  ========================================================
``EVENT``            An event in the cycle of a clearing write stays set.
``SAT_COUNTn``       The counter in the requantizer must take the clear first
                     and then add that cycle's saturations.
``BIN_FLIP``         The pulse goes to the crossbar, which owns the pending
                     bit and the merge of a second flip.
Host-only registers  Writes land in the order of their transactions, because
                     each lands before the next transaction can begin.
dsp and comb         A write to one domain lands before a later access to
                     the other is issued, so the order is the issue order.
===================  ========================================================

5. Ports
--------

The ports of ``qspi_slave`` are listed below. The tristate buffer of
``qspi_io`` is in the top level.

=================  =====  =====  ============================================
Port               Dir    Width  Function
=================  =====  =====  ============================================
``arst_host``      in     1      asynchronous host reset
``qspi_sck``       in     1      host clock
``qspi_cs_n``      in     1      chip select
``qspi_io_in``     in     4      data from the pins
``qspi_io_out``    out    4      data to the pins
``qspi_io_oe``     out    1      output enable
``req_dsp``        out    1      request toggle to ``host_regs``
``req_comb``       out    1      request toggle to ``comb_regs``
``req_write``      out    1      held direction
``req_addr``       out    16     held address
``req_wdata``      out    32     held write data
``done_dsp``       in     1      done toggle from ``host_regs``
``answer_dsp``     in     32     read data from ``host_regs``
``error_dsp``      in     1      error from ``host_regs``
``done_comb``      in     1      done toggle from ``comb_regs``
``answer_comb``    in     32     read data from ``comb_regs``
``error_comb``     in     1      error from ``comb_regs``
``req_sram``       out    1      request toggle to the sram bridge
``done_sram``      in     1      done toggle from the sram bridge
``answer_sram``    in     32     read data from the sram bridge
``error_sram``     in     1      error from the sram bridge
=================  =====  =====  ============================================

The ports of ``host_regs`` are listed below. The request ports connect to
``qspi_slave``, and ``LANES`` and ``VERSION`` are its parameters.

======================  =====  =====  ========================================
Port                    Dir    Width  Function
======================  =====  =====  ========================================
``clk``, ``rst``        in     1      dsp clock and reset
``req_*``               in     \-     request from ``qspi_slave``
``done_toggle``         out    1      to ``done_dsp``
``answer``, ``error``   out    33     to ``answer_dsp``, ``error_dsp``
``rb_wr``, ``rb_rd``    out    1      bus strobes
``rb_addr``             out    16     bus address
``rb_wdata``            out    32     bus write data
``rb_rdata_in``         in     32     OR of the units' read data
``rb_ack_in``           in     1      OR of the units' acknowledgements
``align_enable``        out    1      ``CONTROL`` [0]
``comb_run``            out    1      ``CONTROL`` [1]
``train_enable``        out    1      ``CONTROL`` [2]
``untrained_invalid``   out    1      ``CONTROL`` [3]
``irq_enable``          out    1      ``CONTROL`` [4]
``active_period``       in     4      ``PARAM`` [11:8]
``status``              in     9      ``STATUS`` [8:0]
``pll_c_locked``        in     1      ``STATUS`` [9], sets ``EVENT`` [10]
``frame_count``         in     32     ``FRAME_COUNT``
``comb_period``         out    4      ``COMB_PERIOD``
``bin_flip``            out    2      flip pulses per band
``bin_flip_pending``    in     2      ``BIN_FLIP`` read
``event_set``           in     10     event pulses, ``EVENT`` [9:0]
``sat_count0``, ``1``   in     32     ``SAT_COUNT0``, ``SAT_COUNT1``
``sat_clear0``, ``1``   out    1      clear pulses
``epoch_status``        in     32     ``EPOCH``
``apply_errors``        in     32     ``APPLY_ERRORS``
``strobes``             in     32     ``STROBES``
``adc0_clock``, ``1``   in     32     ``ADC0_CLOCK``, ``ADC1_CLOCK``
``reset_request``       out    5      reset pulses per domain
``fe_spi_sck``          out    1      ``FE_SPI`` [0]
``fe_spi_mosi``         out    1      ``FE_SPI`` [1]
``fe_spi_cs_n``         out    3      ``FE_SPI`` [4:2]
``fe_spi_miso``         in     1      ``FE_SPI`` [8]
``fe_ctrl``             out    4      ``FE_CTRL``
``pps_frame``           in     32     ``PPS_TAG``
``link_late``           in     16     ``LINK_LATE``
``delay_steps``         out    119    entry ``i`` in bits ``7i + 6`` to ``7i``
``delay_load``          out    17     update pulse per entry
``host_irq``            out    1      interrupt
======================  =====  =====  ========================================

``comb_regs`` has the same request, answer and bus ports (``cb_*``) in the
comb domain, and the register outputs ``loop_gain_shift`` (3),
``phase_loop_enable``, ``target_delay`` (24), ``tone_offset`` (4 x 14),
``fit_weight`` (4 x 18) and ``center_weight`` (4 x 18), with entry ``i`` in
the ``i``-th field from bit 0. ``windows`` (32) and ``write_open`` (the dsp
level of section 4.4) are its inputs. ``write_open`` defaults to 1, so a
testbench of the registers alone may leave it open, and the top level
always connects it.

6. Verification
---------------

``tb/unit/host/run.sh`` runs the testbench ``tb_host`` in Icarus with a
mode-0 QSPI host model at 50 MHz, which samples read data on the rising SCK
edge, ``host_regs`` with a unit that answers in four cycles at ``0100h``, and
``comb_regs`` at 90 MHz. The cases are listed below.

=================================================  ===========================
Case                                               Check
=================================================  ===========================
First read 5 ns after power-up reset               ``ID``, status ``A1h``
Readback of every own register of both domains     values, outputs, sign
Unowned address in each domain and ``2000h``       zero, status ``A2h``
Write to an unowned address                        next status ``A5h``
Pulses, ``EVENT`` clear, interrupt                 counts, ``host_irq``
Event in the cycle of the clearing write           bit stays set
24 transactions at ``t_CSW`` = 200 ns              values
Write and read with the dsp domain in reset        dropped, ``A5h``, ``A2h``
Write and read with the comb domain in reset       dropped, ``A5h``, ``A2h``
Host reset in mid-transaction, read 1 ns after     served
Host reset, write as the first transaction         served
Reads across the end of a dsp reset, 24 offsets    served or refused, never
                                                   wrong data
Reads across the end of a comb reset, 24 offsets   as above
dsp reset of 30 ns during a slow read, 24 offsets  served after edge 22,
                                                   refused before it
=================================================  ===========================

``tb_host`` leaves ``write_open`` at its default, so the comb write gate of
section 4.4 is not checked by this testbench. Its order-free window was
measured in a top-level run of 18 write offsets at each comb clock.

In four-state simulation the transaction logic leaves X only on an edge of
``qspi_cs_n`` or of ``arst_host``, so a testbench must drive ``qspi_cs_n``
high after time zero, as the pull-up does on the board.

The host and the device see each other through the pin times of section 2.1
of the interface document and the board figures of section 8 of the
interface timing budgets. SCK and CS_N reach the device after one board
trace. Every change of the read data leaves the FPGA pins unknown (X) from
``t_HO`` to ``t_V`` after the SCK edge at the pins. Every change of the
output enable leaves them unknown from the edge itself to ``t_EN``, because
no least enable time is specified, and the disable time is taken as
``t_EN`` as well. The trace back to the host widens the window by 0.2 to
0.8 ns, and the host's own outputs change within 0.5 to 4.0 ns and then
pass their trace. A change that begins before the previous one has settled
extends the unknown window. The host samples at edges 23 to 32 of every read
and fails a sample that is unknown or undriven, that changed less than
2.0 ns before the edge, or that changes less than 1.0 ns after it.

A monitor at the FPGA pins numbers the SCK edges and decodes the command.
It fails the device in the following cases:

* the pins are driven outside a read served by the port, before the falling
  edge after edge 21, or when CS_N falls;
* the pins carry no known value ``t_EN`` after the falling edge after
  edge 21, or carry anything but ``0h`` first;
* the pins are released before the end of the read, which is the falling
  edge after edge 32, a CS_N rise or a host reset, whichever comes first;
* the pins are released later than ``t_EN`` after the end of the read.

Both ends of the board are also checked for contention. Every transaction of
the cases above passes through these checks.

The script runs the testbench four times, once for each grade with the
shortest and the longest SCK trace, and each run starts from power-up. The
least margins reported by ``tb/unit/host/run.sh`` on commit ``63e9f26`` are
listed below. Over the two traces of a grade they equal the setup and hold
margins of section 8.2 of the interface timing budgets.

=====  =========  =======  ===========  ==========
Grade  SCK trace  Samples  Least setup  Least hold
=====  =========  =======  ===========  ==========
8      0.2 ns     1280     7.442 ns     4.969 ns
8      0.8 ns     1280     6.842 ns     5.569 ns
7      0.2 ns     1280     6.752 ns     5.338 ns
7      0.8 ns     1280     6.152 ns     5.938 ns
=====  =========  =======  ===========  ==========

The device model has no delays of its own, so the input timing of section
8.1 of the interface timing budgets is not checked, and the routed pin
figures of its section 8.3 are not simulated.

The script then runs the testbench on the planted faults below, at grade 8
with the short SCK trace, and fails unless each of them fails it. A host
model without pin delays passes ``launch_on_falling``, ``enable_early`` and
``release_late``.

=====================  ===========================================  ===============================
Fault                  Change                                       First failure
=====================  ===========================================  ===============================
``reset_on_sck``       persistent reset released on SCK instead of  first read undriven at edge 23
                       CS_N (design review R12)
``accepts_in_reset``   bridge accepts requests in reset             status ``A1h`` for ``A5h``
``short_turnaround``   answer taken at edge 10 instead of edge 22   first read zero, ``A2h``
``launch_on_falling``  each nibble launched on the falling edge     first read unknown at edge 23
                       after its launching edge
``launch_late``        each nibble launched at its sampling edge    first read ``04A50464``
``enable_early``       enable from the falling edge after edge 20   pins driven after edge 20
``release_late``       enable held until CS_N rises                 released 19.907 ns after the
                                                                    end of the read
=====================  ===========================================  ===============================

``tb/unit/host/timing.sh`` places and routes the units alone on LFE5U-85F,
CABGA554, at grades 8 and 7 (``GRADES``) with the static placer, and fails
below the targets at grade 8. ``host_regs`` and ``comb_regs`` run out of
context. The data registers of ``qspi_slave`` sit in the I/O cells, which
nextpnr packs only on constrained pins, so the slave runs on the QSPI pins
of the project constraints inside ``tb/unit/host/qspi_timing_top.sv``, with
its requests and answers in shift registers of a dsp clock. The results of
commit ``4a5796b``, from before the I/O cell registers, are listed below,
with the LUT4 and FF cells of each synthesized netlist.

================  ============  =======  =====================  ====  ===
Unit              Clock         Target   Reached, seeds 1 to 3  LUT4  FF
================  ============  =======  =====================  ====  ===
``qspi_slave``    ``qspi_sck``  67 MHz   187.9, 182.5, 182.7    179   163
``host_regs``     dsp           133 MHz  221.4, 217.1, 197.6    515   497
``comb_regs``     comb          120 MHz  261.2, 261.2, 279.3    283   450
================  ============  =======  =====================  ====  ===

The ``qspi_sck`` figure is limited by the half-cycle path into the
falling-edge output enable register. The pad delays are not included, and
section 8.2 of the interface timing budgets gives them.
