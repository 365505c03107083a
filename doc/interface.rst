.. ===========================================================================
.. interface.rst   ports, registers, host protocol and link frame
.. ===========================================================================

==========================================
Javelina PFB Interface
==========================================

1. Ports
========

The top level ``javelina_top`` has the ports below. Pins and banks are given
in the pin and bank plan, and the timing of every port at its pins in the
interface timing budgets. LVDS ports are listed once by their positive leg.
Every LVDS port is ``LVDS`` on a 2.5 V bank of the left or right side, and
every single-ended port is ``LVCMOS33`` on a 3.3 V bank of the top or bottom
side.

=====================  =====  ===========  ======================================
Port                   Dir    Width        Function
=====================  =====  ===========  ======================================
``adc0_clk_p``         in     1            ADC0 data clock, 100 MHz
``adc0_data_p``        in     7            ADC0 DDR data pairs
``adc0_strobe_p``      in     1            alignment strobe copy, ADC0 bank
``adc1_clk_p``         in     1            ADC1 data clock, 100 MHz
``adc1_data_p``        in     7            ADC1 DDR data pairs
``adc1_strobe_p``      in     1            alignment strobe copy, ADC1 bank
``dsp_strobe_p``       in     1            alignment strobe copy, dsp domain
``ref_10m``            in     1            10 MHz reference, PLL input
``ref_los``            in     1            reference lost, from the board
``pps``                in     1            pulse per second
``qspi_sck``           in     1            host clock, up to 50 MHz
``qspi_cs_n``          in     1            host chip select
``qspi_io``            inout  4            host data
``host_irq``           out    1            interrupt, active high
``link_data_p``        out    8            link data pairs, 400 Mb/s
``link_clk_p``         out    1            link forwarded clock, 200 MHz
``link_frame_p``       out    1            link frame pair, high for word 0
``dac_data_p``         out    7            DAC DDR data pairs
``dac_clk_p``          out    1            DAC clock pair, 100 MHz
``sram_clk``           out    1            SRAM clock
``sram_addr``          out    21           SRAM address
``sram_dq``            inout  36           SRAM data
``sram_ce_n``          out    1            SRAM chip enable
``sram_we_n``          out    1            SRAM write enable
``sram_oe_n``          out    1            SRAM output enable
``sram_adv_n``         out    1            SRAM burst advance / load
``fe_spi_sck``         out    1            front-end SPI clock
``fe_spi_mosi``        out    1            front-end SPI data out
``fe_spi_miso``        in     1            front-end SPI data in
``fe_spi_cs_n``        out    3            chip selects: ADC0, ADC1, synthesizer
``fe_ctrl``            out    4            front-end control levels
=====================  =====  ===========  ======================================

2. Host Protocol
================

The host port is a quad SPI slave in mode 0. Every phase uses all four data
lines, most significant nibble first, with ``qspi_io[3]`` as the most
significant bit of each nibble. The host drives on the falling edge of
``qspi_sck`` and the device samples on the rising edge. The host samples
read data, the status byte included, on the rising edge, as a plain mode-0
master does, and the device launches each read nibble one rising edge ahead
of the edge that samples it (section 2.1).

The transactions are listed below in SCK cycles.

=========  =======  =======  ============  ========  ========
Command    Code     Address  Turnaround    Data      Status
=========  =======  =======  ============  ========  ========
Write      ``02h``  4        none          8 in      none
Read       ``0Bh``  4        16            8 out     2 out
=========  =======  =======  ============  ========  ========

The address is a 16-bit word address and data words are 32 bits. A write is
carried out after its last SCK edge, and the host must keep ``qspi_cs_n``
high for at least 200 ns before the next transaction. A write has exactly
14 SCK edges, because a further edge changes the last data nibble before
the target has taken it. The first rising edge
of ``qspi_sck`` must follow the falling edge of ``qspi_cs_n`` by at least
10 ns. A read request is issued after the last address nibble, and the 16
turnaround cycles give the target domain time to answer.

The status byte of a read is defined below.

======  ===========================================================
Bit     Meaning
======  ===========================================================
0       data valid
1       error: target domain in reset, unmapped address, or no answer
2       a write since the last read failed (target domain in reset, unmapped
        address, or no answer)
7:4     ``1010b``
======  ===========================================================

A write to a domain in reset is dropped and sets status bit 2. A read of a
domain in reset returns zero data with bit 1 set.

The host port is reset with the dsp domain and leaves reset only while
``qspi_cs_n`` is high (section 3.2 of the clock and reset plan). A
transaction whose CS_N fall comes before that release is ignored whole. It
issues no request, a write is dropped, and ``qspi_io`` is not driven, so a
read returns no status byte with the ``1010b`` mark. The next transaction
is served. A transaction whose CS_N fall comes within the pulse width of the
release is either served or ignored, never cut. The host must repeat an
access that returns no valid status. An ignored write leaves no status, so
the host must write its settings again after a dsp reset, which returns
every register to its reset value anyway.

2.1 Read Timing
---------------

The rising edges of ``qspi_sck`` in a transaction are numbered from 1. A
read takes its answer at edge 22, and each nibble of the data word and the
status byte leaves on the rising edge one cycle ahead of the edge at which
the host samples it. The edges are listed below.

=========================================  ===========  ==========
Nibbles                                    Launched at  Sampled at
=========================================  ===========  ==========
Data word, most significant nibble first   22 to 29     23 to 30
Status byte, bits 7:4 first                30, 31       31, 32
=========================================  ===========  ==========

The device drives ``qspi_io`` from the falling edge after edge 21 to the
falling edge after edge 32, and releases it at once when ``qspi_cs_n`` rises
or the host port is reset. It drives ``0h`` until the first nibble arrives.

The times at the FPGA pins are listed below, counted from the edge of
``qspi_sck`` at its pin. They hold at every SCK frequency up to 50 MHz and
are derived in section 8.2 of the interface timing budgets from the cell
delays of the Trellis database, an assumed clock tree and the routing
limits that the flow checks after every route.

=============  ===============================================  =========  =========
Symbol         Parameter                                        Grade 8    Grade 7
=============  ===============================================  =========  =========
``t_V``        rising edge to the nibble launched there valid,  7.281 ns   7.997 ns
               max
``t_HO``       rising edge to the first change of ``qspi_io``,  5.858 ns   6.268 ns
               min
``t_EN``       falling edge after edge 21 to ``qspi_io``        11.907 ns  12.598 ns
               driven, max
``t_EN_min``   falling edge after edge 21 to ``qspi_io``        5.363 ns   5.693 ns
               driven, min
``t_DIS``      falling edge after edge 32 to ``qspi_io``        11.907 ns  12.598 ns
               released, max
=============  ===============================================  =========  =========

The host must release ``qspi_io`` before ``t_EN_min`` and may drive it
again only after ``qspi_cs_n`` has risen and ``t_CSW`` has passed. With the
board and host figures assumed in the budget (0.2 to 0.8 ns of trace each
way, 2.0 ns of setup and 1.0 ns of hold at the host), a host that samples
on the rising edge at 50 MHz has 9.1 ns of setup and 5.3 ns of hold (8.4
and 5.7 ns in the grade-7 image). The host may delay its sample point by up
to 5.2 ns, but a host that samples on the falling edge, half a cycle late,
fails.

3. Register Map
===============

Registers of the dsp domain are at ``0000h`` to ``0FFFh`` and those of the
comb domain at ``1000h`` to ``1FFFh``. Unlisted addresses read zero with the
error bit set. Write-only registers read zero without the error bit. Reset
values are zero unless given.

3.1 dsp domain
--------------

The dsp domain registers are listed below.

=========  ==================  ======  =================================================
Address    Name                Access  Fields
=========  ==================  ======  =================================================
``0000h``  ``ID``              RO      ``4A504642h``
``0001h``  ``PARAM``           RO      [7:0] ``L``, [11:8] active ``P``, [23:16] version
``0002h``  ``CONTROL``         RW      [0] ``ALIGN_ENABLE``, [1] ``COMB_RUN``,
                                       [2] ``TRAIN_ENABLE``, [3] ``UNTRAINED_INVALID``
                                       (reset 1), [4] ``IRQ_ENABLE``
``0003h``  ``STATUS``          RO      [0] aligned, [1] band 0 released,
                                       [2] band 1 released, [3] reference lost,
                                       [4] ADC0 lost, [5] ADC1 lost, [6] training
                                       frozen, [7] comb playing, [8] link phase good,
                                       [9] PLL C locked (section 3.6)
``0004h``  ``FRAME_COUNT``     RO      frame counter
``0005h``  ``COMB_PERIOD``     RW      [3:0] ``P``, 8 to 13 (reset 13), taken at the
                                       next global alignment
``0006h``  ``BIN_FLIP``        W/RO    [0] band 0, [1] band 1: flip the crossbar bank
                                       at the next frame boundary; reads pending bits
``0007h``  ``EVENT``           W1C     [0] band 0 fault, [1] band 1 fault, [2] global
                                       alignment, the first one included, [3] overrun,
                                       [4] reference lost, [5] ADC0 lost, [6] ADC1 lost,
                                       [7] apply cancelled, [8] late link frame,
                                       [9] update loop fault, [10] PLL C lock lost
                                       (section 3.6), bits 5 and 6 are set by every
                                       dsp reset
``0008h``  ``SAT_COUNT0``      RO/WC   band 0 saturated components, write clears
``0009h``  ``SAT_COUNT1``      RO/WC   band 1 saturated components, write clears
``000Ah``  ``EPOCH``           RO      [7:0] coefficient epoch, [31:16] applies done
``000Bh``  ``APPLY_ERRORS``    RO      [15:0] overruns, [31:16] cancelled applies
``000Ch``  ``STROBES``         RO      [15:0] strobes seen while ``ALIGN_ENABLE``
                                       is set, [31:16] strobes whose commutator,
                                       frame-counter or released-band check failed,
                                       a band fault before the strobe not counted
``000Dh``  ``ADC0_CLOCK``      RO      ADC0 clock / 8 counted over 1 ms
``000Eh``  ``ADC1_CLOCK``      RO      ADC1 clock / 8 counted over 1 ms
``000Fh``  ``RESET_REQUEST``   W       [0] adc0, [1] adc1, [2] sram, [3] link,
                                       [4] comb: hold the domain in reset, an ADC,
                                       sram or link domain for 64 cycles of its
                                       clock and the comb domain for 80 dsp cycles
``0010h``  ``FE_SPI``          RW      [0] SCK, [1] MOSI, [4:2] CS_N (reset 7),
                                       [8] MISO (RO)
``0011h``  ``FE_CTRL``         RW      [3:0] front-end control levels
``0012h``  ``PPS_TAG``         RO      frame counter at the last PPS edge
``0013h``  ``LINK_LATE``       RO      [15:0] late link frames, saturating
``0014h``  ``STROBE_EDGES``    RO/WC   strobe edges seen since the last write, which
                                       clears every bit: [0] ADC0 early, [1] ADC0
                                       late, [2] ADC1 early, [3] ADC1 late, [4] dsp
                                       early, [5] dsp late (section 3.5)
``0020h``  ``DELAY``           RW      [6:0] input delay steps (0 to 127): ``0020h`` +
                                       ``i`` ADC0 pair ``i``, ``0027h`` ADC0 strobe,
                                       ``0028h`` + ``i`` ADC1 pair ``i``, ``002Fh``
                                       ADC1 strobe, ``0030h`` dsp strobe; [8]
                                       ``PHASE`` of the three strobe entries, 0 rising
                                       (reset), 1 falling (section 3.5), and zero in
                                       the pair entries
``0100h``  ``BIN_TABLE0``      RW      32 entries, lane slot ``t`` at ``0100h + t``:
                                       [4:0] bin, [8] enable (shadow bank)
``0120h``  ``BIN_TABLE1``      RW      same for band 1
``0200h``  ``REQ_SHIFT0``      RW      32 entries: [3:0] requantizer shift, band 0
``0220h``  ``REQ_SHIFT1``      RW      same for band 1
``0300h``  ``LANE_STATE``      RO      channel ``c`` at ``0300h + c``, ``0300h`` to
                                       ``0333h``: [15:0] ``f``,
                                       [18:16] ``D`` of the active bank, [24]
                                       untrained, [25] bank; an untrained lane
                                       runs on the defaults whatever its bank
                                       holds, and banks read zero after reset
=========  ==================  ======  =================================================

The entries of slots 26 to 31 of ``BIN_TABLE0`` to ``REQ_SHIFT1`` are held
and read back but carry no lane. ``LANE_STATE`` spans ``2L`` addresses, and
``0334h`` to ``03FFh`` are unlisted. The 24-lane build of release 1.2 had
``LANE_STATE`` at ``0300h`` to ``032Fh`` and held slots 24 to 31 idle.

3.2 comb domain
---------------

The comb domain registers are listed below. Their use is defined in the
comb correlator and update engine document.

=========  ==================  ======  =================================================
Address    Name                Access  Fields
=========  ==================  ======  =================================================
``1000h``  ``ENGINE_CONTROL``  RW      [2:0] loop gain shift ``k`` (reset 1), [8] phase
                                       loop enable (reset 1)
``1001h``  ``TARGET_DELAY``    RW      [23:0] group-delay target, frames x ``2**16``
``1004h``  ``TONE_OFFSET``     RW      four entries, signed 14-bit grid steps
``1008h``  ``FIT_WEIGHT``      RW      four entries, signed 18-bit delay fit weights
``100Ch``  ``CENTER_WEIGHT``   RW      four entries, signed 18-bit phase fit weights
``1010h``  ``WINDOWS``         RO      [15:0] windows completed, [31:16] discarded
=========  ==================  ======  =================================================

3.3 sram domain
---------------

The addresses ``0400h`` to ``04FFh`` inside the dsp range belong to the sram
domain. An access to them while the sram domain is in reset ends with the
error status. Their use is defined in the SRAM subsystem document, and the
registers are listed below.

=========  ====================  ======  =================================================
Address    Name                  Access  Fields
=========  ====================  ======  =================================================
``0400h``  ``SRAM_CONTROL``      RW      [0] ``CAPTURE_ENABLE``, [8] snapshot band
``0401h``  ``SRAM_COMMAND``      W       [0] start a snapshot, [1] release the snapshot
                                         region, [2] restart the capture ring
``0402h``  ``SRAM_STATUS``       RO      [0] comb playing, [1] comb starting, [2] ring
                                         confined, [3] snapshot writing, [4] snapshot
                                         held, [5] host read data valid, [6] host
                                         access open
``0403h``  ``SRAM_EVENT``        W1C     [0] play-out underrun, [1] snapshot refused, comb
                                         active, [2] snapshot refused, length or snapshot
                                         in progress, [3] snapshot complete, [4] ring
                                         moved by an accepted snapshot, [5] ring
                                         restored by a release, a restart raising
                                         neither, [6] play-out resync, [7] capture
                                         overflow, [8] snapshot overflow
``0404h``  ``PLAYOUT_COUNTS``    RO      [15:0] underruns, saturating, [31:16] play-out
                                         starts
``0405h``  ``PLAYOUT_MARGIN``    RO/WC   [6:0] lowest prefetch level at a word fetch
                                         while playing (reset 64), write restarts
``0408h``  ``CAPTURE_POINTER``   RO      [20:0] next capture address (reset ``020000h``)
``0409h``  ``CAPTURE_WRAPS``     RO      ring wraps since the last move or restart
``0410h``  ``CAPTURE_SELECT``    RW      8 entries, select ``j`` at ``0410h + j``:
                                         [5:0] channel ``c`` (reset ``j``), written
                                         only while ``CAPTURE_ENABLE`` is clear
``0418h``  ``SNAPSHOT_LENGTH``   RW      [16:0] frames of 16 words, 1 to 118,784
                                         (reset 118,784)
``0419h``  ``SNAPSHOT_POINTER``  RO      [20:0] next snapshot address (reset
                                         ``020000h``)
``041Ah``  ``SNAPSHOT_FRAME``    RO      frame counter of the first snapshot sample
``0420h``  ``HOST_ADDRESS``      RW      [20:0] SRAM word address, a write also reads
                                         the word into the read buffer
``0421h``  ``HOST_WDATA_HIGH``   RW      [3:0] bits [35:32] of the next written word
``0422h``  ``HOST_WDATA``        W       bits [31:0], a write stores the word at
                                         ``HOST_ADDRESS`` and increments it
``0423h``  ``HOST_RDATA_HIGH``   RO      [3:0] bits [35:32] of the read buffer
``0424h``  ``HOST_RDATA``        RO      bits [31:0] of the read buffer, a read
                                         increments ``HOST_ADDRESS`` and reads the next
                                         word
=========  ====================  ======  =================================================

A write to ``HOST_ADDRESS`` or ``HOST_WDATA`` while the previous window
access is open, and a read of ``HOST_RDATA_HIGH`` or ``HOST_RDATA`` before
the read buffer is valid, end with the error status and have no effect. The
buffer is valid at most 27 ``clk_sram`` cycles after the cycle in which the
access that started the read is taken.
The order of a host access and a capture or snapshot write to the same word
is free, and every word is read and written whole. A ``CAPTURE_SELECT``
value of 52 to 63 names no channel, and the captured half-word of that
select is not defined.

3.4 Requests that meet
----------------------

Wherever two requests can meet on one register, address or resource, the
outcome is given below, or the order is stated to be free.

Accesses from the host are served one at a time. A write lands within
160 ns of its last SCK edge and a read is answered before its answer edge,
both before the next transaction can issue its request, so accesses take
effect in the order of their transactions, whatever their target domains.
The cases of the host port are listed below.

======================================================  ======================================================
Case                                                    Outcome
======================================================  ======================================================
Read without valid status, target not in reset          the target may still carry it out later, with its side
                                                        effects, and the outcome of the next access to that
                                                        domain is undefined
Access to a domain after ``RESET_REQUEST`` names it     refused with the error status while the domain is
                                                        held, which ends within 1 us of the write landing
Several bits in one ``RESET_REQUEST`` write             the named domains are reset together, each for its
                                                        own hold
``RESET_REQUEST`` while that domain is still held       the hold restarts from the new request
Comb access near the end of a comb hold                 refused or served by the time at which the request
                                                        leaves the host port, with 30 ns either side of the
                                                        comb release order free (clock and reset plan,
                                                        section 3.3)
``RESET_REQUEST`` of an ADC domain with its clock lost  no further effect, the loss already holds the domain
                                                        in reset
Access to the comb domain while PLL C is unlocked       refused with the error status until the comb domain
                                                        leaves reset, at most 0.91 us after ``LOCK`` returns
                                                        (section 3.6)
Write to a read-only register                           acknowledged and ignored, except the cases of the sram
                                                        domain below
======================================================  ======================================================

The cases of the dsp domain registers are listed below.

======================================================  ======================================================
Case                                                    Outcome
======================================================  ======================================================
``EVENT`` write and an event in the same cycle          the event bit stays set, whatever the written mask
``EVENT`` bit 10 cleared while PLL C is unlocked        the bit stays clear until the lock has returned and
                                                        is lost again
``SAT_COUNTn`` write and a saturation of the band       the clear acts one cycle after the write, and the count
                                                        restarts from the saturations of that cycle, so none is
                                                        lost
``BIN_FLIP`` write while the flip is pending            merged, the bank flips once
``BIN_FLIP`` write as a pending flip is taken           a second flip at the next frame boundary
``BIN_TABLE`` write, no flip pending                    lands in the shadow bank and acts from the next flip
``BIN_TABLE`` write while a flip is pending             lands in the bank that the flip makes active, so it
                                                        acts from that flip
``BIN_TABLE`` write in or after the flip cycle          lands in the new shadow bank and acts from the next
                                                        flip
``BIN_TABLE`` read                                      returns the entry of the shadow bank at the read,
                                                        never the active one
``BIN_TABLE`` read after writes, no flip since          the values last written
``BIN_TABLE`` read while a flip is pending              the entry that the flip will make active
``BIN_TABLE`` read after a flip, entry not rewritten    the entry of the table that was active before that
                                                        flip, not the value last written
``BIN_TABLE`` access and a flip at one frame boundary   order free, the access reaches the shadow bank before
                                                        or after the flip
``REQ_SHIFT`` write                                     not banked, acts from the next sample of that lane at
                                                        the requantizer (timing rule 1 of section 5.2)
``LANE_STATE`` read and a flip or apply of the lane     the state at the read, order free
``CONTROL`` write                                       all bits change in the same cycle, and
                                                        ``UNTRAINED_INVALID`` acts at the requantizer as a
                                                        ``REQ_SHIFT`` write does
``COMB_PERIOD`` write outside 8 to 13                   acknowledged without error and ignored
``COMB_PERIOD`` write                                   taken at the next global alignment, ``PARAM`` shows
                                                        the value in force
``DELAY`` write while the cell is still moving          the cell steps toward the last value written, one step
                                                        per 40 ns, and reaches it within 5.08 us
``DELAY`` write of ``PHASE``                            in force within 200 ns of the write landing, and an
                                                        edge of that copy within 200 ns of the change may be
                                                        marked on either phase
``STROBE_EDGES`` write and an edge in the same cycle    the bit of that edge stays set
``FE_SPI`` write                                        SCK, MOSI and the chip selects change on the same
                                                        ``clk_dsp`` edge, so SCK is moved in a write of its
                                                        own
Host and update engine on one coefficient               cannot meet, no host register reaches the lane
                                                        coefficients
======================================================  ======================================================

A flip is taken at the first frame boundary after its request, so requests
one transaction apart give one flip each while frames complete. Requests
made while no frame completes are merged. To change a table in one piece,
the host writes the shadow bank, writes ``BIN_FLIP`` and waits until the
pending bit reads zero before the next table write. After a flip the shadow
bank holds the table that was active before it, so every entry of the next
table is written before its flip. Bin-table writes that
meet an apply or a flip of a lane in training follow section 2.3 of the
specification and the coefficient update protocol.

The cases of the sram domain registers and the data window are listed
below. The other clients of a word are play-out, capture and snapshot.

======================================================  ======================================================
Case                                                    Outcome
======================================================  ======================================================
``SRAM_EVENT`` write and an event in the same cycle     the event bit stays set
``PLAYOUT_MARGIN`` write and a fetch in the same cycle  the write wins, the register reads 64 and the level of
                                                        that fetch is not recorded
``PLAYOUT_COUNTS``                                      underruns saturate at ``FFFFh``, starts wrap at 16
                                                        bits, and only an sram reset clears them
``CAPTURE_SELECT`` write while capture is enabled       refused with the error status, the select keeps its
                                                        value
``CAPTURE_ENABLE`` cleared and set again                a frame is written only if capture was enabled in
                                                        every cycle of it, so the frame in collection when
                                                        capture stops is dropped, and a select written while
                                                        capture is stopped reaches only whole frames
Snapshot band or length write during a snapshot         no effect on the snapshot in progress, both are taken
                                                        when a snapshot is accepted
``SRAM_COMMAND`` with start and release set             the start is taken if it is accepted, otherwise the
                                                        release
Snapshot start while a snapshot is held                 accepted, the held snapshot is overwritten, and the
                                                        ring stays confined without a move
Ring move in the cycle of a capture grant               the two words of that grant are written at the base of
                                                        the moved ring, and the pointer continues after them,
                                                        so no capture word is lost or written outside the ring
Window access and another client on one word            order free, every word read and written whole
Window write to the comb loop while it plays            order free against the prefetch, the old or the new
                                                        word is played in that pass
``HOST_RDATA`` read                                     the buffer moves to the next word, and
                                                        ``HOST_RDATA_HIGH`` ends with the error status until
                                                        that word has arrived
Write to ``HOST_RDATA``                                 error status, no effect
Write to ``HOST_RDATA_HIGH``                            acknowledged and ignored while the buffer is valid,
                                                        error status otherwise
======================================================  ======================================================

Bits [35:32] of a word must therefore be read before its ``HOST_RDATA``.
``HOST_WDATA_HIGH`` keeps its value and is used by every following
``HOST_WDATA`` write. The selects are changed by clearing
``CAPTURE_ENABLE`` first. A ring move is a restart, a snapshot accepted
while none is held, or a released region. A capture burst holds two words
of one frame, so a moved ring can start with words 2 and 3 of a frame, and
bits [35:34] of each word give its place in the frame.

The comb registers are written only while training is stopped. A write to
``ENGINE_CONTROL``, ``TARGET_DELAY``, ``TONE_OFFSET``, ``FIT_WEIGHT`` or
``CENTER_WEIGHT`` is taken once ``TRAIN_ENABLE`` has been clear for 1024
dsp cycles (32 frames, 10.24 us) after the write that cleared it, or since
the dsp reset. The dsp domain counts those cycles and passes a write-open
level to the comb bridge through a two-flop synchronizer. A write that
reaches the bridge before the level is set ends with the error bit (bit 2 of
the write status) and changes nothing. The request of a write leaves the
host port at its last SCK edge (edge 14). A write whose request leaves
within 50 ns before the end of the 1024th cycle may end either way, on
either comb clock, one that leaves earlier is refused and one that leaves
later is served. ``TRAIN_ENABLE`` reads clear from 6 to 8 dsp cycles after
the edge 14 of the write that cleared it, so counted between the edges 14 of
the two writes a comb register write is refused up to 10.25 us and served
from 10.32 us. ``WINDOWS`` and the reads of every comb register are served
at any time.

The limit places every comb register write after the match of the last
window that ended with ``TRAIN_ENABLE`` set, which comes about two frames
after its end, so the window whose computation takes a new value never
depends on the comb clock. The cases of the comb domain registers are
listed below.

======================================================  ======================================================
Case                                                    Outcome
======================================================  ======================================================
Comb register write with ``TRAIN_ENABLE`` set, or       refused with the error bit
cleared less than 1024 dsp cycles before
``TRAIN_ENABLE`` set again within one comb period       the correlator takes the new offsets from the next
after a taken ``TONE_OFFSET`` write                     frame whose tone phases it prepares, one frame ahead,
                                                        so a window that starts within a frame of the write
                                                        can be computed from two sets of offsets
Any other taken write                                   used from the first window that ends after it with
                                                        ``TRAIN_ENABLE`` set in every frame
======================================================  ======================================================

The host therefore sets ``TRAIN_ENABLE`` again no sooner than one comb
period after a ``TONE_OFFSET`` write. Every window that holds the write then
has a frame with training stopped and is discarded. A change of the offsets
comes with new fit weights and a new comb loop image anyway, and the loop
image cannot change in one piece while it plays.

3.5 Strobe capture phase
------------------------

Each strobe copy passes its ``DELAYF`` into an ``IDDRX1F`` clocked by its
capture clock, the ADC data clock of its bank for ``adc0_strobe_p`` and
``adc1_strobe_p`` and ``clk_dsp`` for ``dsp_strobe_p``. The rising capture
edges are numbered ``t_n`` with the period ``T`` of 10 ns, and sample ``n``
of a band is the sample whose even bits the data pairs take at ``t_n``.
``Q0`` holds the strobe level taken at ``t_n`` and ``Q1`` the level taken at
the falling edge ``t_n + T/2`` that follows it. Both change at the next
rising edge ``t_(n+1)``, so they are presented in the same cycle as the even
and odd bits of sample ``n``. This is the behaviour of the ``IDDRX1F``
models of the testbenches and of the vendor's simulation library for the
cell. The ECP5 family data sheet was not read.

``PHASE`` of the copy's ``DELAY`` entry selects the output that the marker
uses, ``Q0`` at 0 as in release 2.0 and ``Q1`` at 1. For an ADC copy the
marked sample is the sample presented in the first cycle in which the
selected output is high after a cycle in which it was low. For the dsp
copy the strobe cycle ``t_s`` is the cycle after that first cycle, as with
``Q0`` before. With the strobe edge at time ``e`` at the ``IDDRX1F`` input,
after its delay, a copy marks sample ``n`` (or takes ``t_s`` from cycle
``n``) as listed below.

=========  ======  =================  ===============================
``PHASE``  Output  Sampling instants  Marks sample ``n`` for
=========  ======  =================  ===============================
0          ``Q0``  ``t_n``            ``t_(n-1) < e <= t_n``
1          ``Q1``  ``t_n + T/2``      ``t_n - T/2 < e <= t_n + T/2``
=========  ======  =================  ===============================

The two phases mark the same sample when the edge lies in the half period
before a rising capture edge. When it lies in the half period after one,
the falling phase marks one sample earlier than the rising phase.

3.5.1 Edge read-back
~~~~~~~~~~~~~~~~~~~~

Whatever ``PHASE`` and ``ALIGN_ENABLE`` hold, every copy classes each strobe
edge by the first cycle in which ``Q0`` or ``Q1`` is high after a cycle in
which both were low. The edge is *early* when ``Q0`` is high in that cycle,
so both outputs are high and ``t_n - T/2 < e <= t_n``. It is *late* when only
``Q1`` is high, so ``t_n < e <= t_n + T/2``. The class sets its bit of
``STROBE_EDGES``, and a write of any value clears all six bits. An edge of
an ADC copy is recorded when the band FIFO read side takes the word that
carries it, within 1 us of the edge at the pins. No edge of that copy is
recorded while its ADC domain is in reset, and an edge whose word is
dropped by such a reset is lost. An edge that lies in a capture aperture
is classed early at some strobes and late at others, so both bits are set
after a few strobes.

3.5.2 Board set-up
~~~~~~~~~~~~~~~~~~

The phase and the delay of each strobe copy are chosen once for the board
when it is brought up, and the host keeps the three pairs with the board's
other settings. The host writes them after every dsp reset, before it sets
``ALIGN_ENABLE``, because the reset clears every ``DELAY`` entry. The sweep
is never repeated on a board in service, because a new sweep of a board
whose edge lies near a decision point can choose the other side and move
the pin-to-link delay by one sample. The host finds each edge as follows,
with ``ALIGN_ENABLE`` clear.

1. For each delay ``d`` from 0 to 127, the host writes ``d`` to the copy's
   ``DELAY`` entry with either ``PHASE``, waits 6 us for the cell, clears
   ``STROBE_EDGES``, waits two strobe periods and reads it. The band FIFO
   is read while ``ALIGN_ENABLE`` is clear, so ADC edges are recorded too.
   The delay is classed E when only the early bit of the copy is set, L
   when only the late bit is set, and X when both are. A read with neither
   bit set is repeated.
2. The class changes at most once over the range, because 127 steps span
   less than half a period less an aperture at every step corner
   (Interface Timing Budgets, section 4). The leading class is the class at
   delay 0 and the trailing class that at delay 127. An end classed X takes
   the class that the other end lacks, so X at delay 0 with L at delay 127
   leads with E. The board is rejected when both ends are X, or when a
   delay still shows no edge after four reads.
3. An edge in an aperture can be classed E, L or X at each delay, so the
   change is not one run. It spans every delay from the first whose class
   differs from the leading class to the last whose class differs from the
   trailing class, and its middle is ``floor((a + b) / 2)`` of those two
   delays ``a`` and ``b``. When both ends have one class and some delays
   between differ, the edge met an aperture without crossing it, and the
   change is taken to run to the nearer end of the range. It then runs from
   ``a`` to 127 when ``a + b`` exceeds 127, and from 0 to ``b`` otherwise,
   and it leads to the other class beyond that end. The set-up is taken
   from the table below.

====================  =========  =====================
Classes by delay      ``PHASE``  Delay
====================  =========  =====================
E, then L             1          middle of the change
L, then E             0          middle of the change
E at every delay      0          0
L at every delay      0          127
====================  =========  =====================

The set-up keeps the sample that the rising phase marks at delay 0, and it
moves the edge away from the sampling instants of the chosen phase. When
the class changes from E to L, the edge at delay 0 lies in the half period
before some ``t_n``, where the rising phase marks ``n``, and the chosen
delay puts it on ``t_n``, where the falling phase marks ``n``. When it
changes from L to E, the edge at delay 0 lies in the half period after
``t_(n-1)``, and the chosen delay puts it on ``t_n - T/2``, where the rising
phase still marks ``n``. Without a change the rising phase marks one sample
over the whole range, and delay 0 or 127 keeps the edge at least the whole
delay range from its sampling instants. Where the edge at delay 0 lies in
the aperture of a rising capture edge, the sample that the rising phase
marks there is not defined, and the sweep picks one of the two once.

For the strobe timing of the top-level testbench, in which every copy
reaches its ``IDDRX1F`` a quarter period before the rising capture edge of
the strobe's sample ``S``, the class changes from E to L at 100 steps.
``PHASE`` 1 then marks ``S`` at every delay, while ``PHASE`` 0 marks ``S``
below 100 steps and ``S + 1`` above. The board set-up there is ``PHASE`` 1
at 99 or 100 steps, depending on how the sweep classes the delay of exactly
100 steps, and either keeps the 533-sample pin-to-link delay of release 2.0
(specification, section 5.1).

3.5.3 Hold across relock and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PHASE`` changes only when the host writes its ``DELAY`` entry, and only a
dsp reset clears it. ADC clock loss and return, ADC domain resets
(``RESET_REQUEST`` and band faults), reference loss and return, failed
strobe checks and global realignments leave the phase and the delay of
every copy unchanged, so a realignment without the host marks the same
sample. No logic of the design chooses a phase.

3.6 PLL C Lock
--------------

PLL C clocks the comb domain, which is held in reset while the ``LOCK``
output of the PLL is low (section 4.4 of the clock and reset plan).
``STATUS`` bit 9 shows ``LOCK`` in the dsp domain, and ``EVENT`` bit 10 is
set at each loss. ``LOCK`` reaches ``clk_dsp`` through a two-flop
synchronizer (``cdc_sync``). The first flop takes a change at the next
``clk_dsp`` edge, or one edge later when it resolves late, and the second
flop passes it on at the edge after that. The delays are listed below in
``clk_dsp`` cycles from the ``LOCK`` edge to the first cycle in which a read
returns the new value.

==========  ======================  ==========
``LOCK``    Register                dsp cycles
==========  ======================  ==========
falls       ``STATUS`` bit 9 is 0   1 to 3
falls       ``EVENT`` bit 10 is 1   2 to 4
rises       ``STATUS`` bit 9 is 1   1 to 3
==========  ======================  ==========

Bit 9 follows ``LOCK`` alone, so after a loss it returns when ``LOCK``
returns. The comb hold then stays high through the 79th dsp cycle after the
first cycle in which bit 9 reads 1, the comb domain is released 2 or 3 comb
cycles later, and the dsp ends of the comb crossings stay in reset through
the 87th (section 4.4 of the clock and reset plan), at most 0.91 us
after ``LOCK``.
A comb access is therefore served only from 1 us after a read that shows
bit 9 set, unless PLL C loses lock again. The comb registers then hold their reset values, and section
4.7 of the specification gives what training does across the loss.

``EVENT`` bit 10 is sticky and cleared by writing 1 to it, as the other
event bits are. It raises ``host_irq`` while ``IRQ_ENABLE`` is set, as every
event does. It is set by a fall of the synchronized lock, so a low pulse of
``LOCK`` shorter than one ``clk_dsp`` cycle can leave both bits unchanged
although the pulse resets the comb domain. The PLL raises ``LOCK`` only once
it has locked again, which takes 40 reference edges (4 us) in the PLL model
of the testbenches. The ECP5 figure was not read.

A dsp reset clears the synchronizer and ``EVENT``, and the host port gives
no answer during it (section 2). From the second ``clk_dsp`` edge after the
release the synchronizer shows ``LOCK``, which is before the host port is
released (section 3.2 of the clock and reset plan), so the first read after
a dsp reset returns the lock. ``EVENT`` bit 10 reads 0 after every dsp
reset. PLL C locking after the release, at power-up too, sets no event, and
neither does a PLL C that is already unlocked at the release, because only
a fall of the lock seen after the release sets the bit.

4. Link Frame
=============

Each frame is 32 words of 32 bits, one word per link clock, so one frame
takes 320 ns. Bits ``[4j+3:4j]`` of a word go out on pair ``j``, bit
``4j+3`` first. The frame pair is high for the four bit times of word 0, and
the clock pair carries a 200 MHz clock whose edges are centred on the data.

The words of a frame are listed below.

============  =================================================================
Word          Content
============  =================================================================
0             [31:24] sync ``BCh``, [23:8] frame counter [15:0], [7:6] zero,
              [5] late frame, [4] training frozen, [3] aligned, [2] ADC1 lost,
              [1] ADC0 lost, [0] reference lost
1             invalid flags of channels 0 to 31, bit ``c``
2             invalid flags of channels 32 to 63, bit ``c - 32``
3 to 28       channel samples, word ``3 + i`` holds channel ``2i`` in [31:16]
              and channel ``2i + 1`` in [15:0], each as I in the upper byte
              and Q in the lower byte (band 0 in words 3 to 15, band 1 in
              words 16 to 28)
29            [31:8] frames since the last PPS edge (saturating), [7:0]
              coefficient epoch
30            zero
31            CRC-32 over words 0 to 30
============  =================================================================

The CRC uses the polynomial ``04C11DB7h``, starts from all ones, takes each
word most significant bit first, is not reflected and is inverted at the
end. Flags of channels 52 to 63 are zero. In terms of ``L`` the samples
take words 3 to ``L + 2``, the PPS word is ``L + 3`` and words ``L + 4`` to
30 are zero, so the 24-lane build of release 1.2 sent the PPS word as word
27 and zeros in words 28 to 30.

A frame that is not complete in the framer at its release time is still
sent in its own slot, marked late by word 0 bit 5, with the flags of every
channel set and words 3 to 28 zero. The rule is given in section 2.3
of the link document.

The status bits and word 29 describe frame ``m`` as it stands when
its sample ``32m`` enters the filterbank, so an asynchronous event that acts
inside frame ``m`` (section 2.1.1 of the specification) shows in these
fields from frame ``m + 1``. The reference-lost and ADC-lost bits otherwise
cover the frames given in section 2.1.1, and a release at a strobe clears
them in the strobe's own frame. The aligned bit is set in every frame after
the global alignment. Training frozen is set while ``TRAIN_ENABLE`` is set
and a loss is flagged, the sample ``32m`` of either band is bad or the comb is
not playing. The comb counts as playing from the first comb-period boundary
frame at which ``COMB_RUN`` is set, until ``COMB_RUN`` clears, the play-out
falls idle (underrun or snapshot) or the sram domain is reset, and it then
waits for the next boundary. This frame-level flag is ``STATUS`` bit 7 and
is the one that training uses, while ``SRAM_STATUS`` bit 0 shows the player
itself, which reaches its first sample about 1 us after the boundary.
The PPS count is 0 in the frame after the one in which the edge acts, counts
up by one per frame and is ``FFFFFFh`` before the first edge. The epoch is that of the last apply that landed at or
before frame ``m``.

The payload is 832 bits per frame (2.6 Gb/s) in a line rate of 3.2 Gb/s.
The 24-lane build carried 768 bits (2.4 Gb/s).

5. Test Vectors
===============

A test case is a directory with the files below. Case definitions are kept
in ``tests/cases`` (those of the signal path are written by
``tests/cases/generate.py``), and ``make cases`` writes the vector files from
each of them with ``python3 -m model.cases tests/cases/NAME.json OUTDIR``.

==============  ================================================================
File            Content
==============  ================================================================
``case.json``   the case definition of section 5.1, with a ``derived`` object
                added by the model: ``align_sample`` (``S``), ``frames``
                (number of frames in ``frames.hex``), ``saturated`` (saturated
                components per band), ``applies`` (one record per apply),
                ``lane_state_reads`` (reads added for ``lane_state``) and
                ``refused`` (comb register writes refused by the write gate,
                rule 12 of section 5.2)
``adc0.hex``    ADC0 samples in pin order, one per line, four hex digits, 14-bit
                two's complement zero-extended
``adc1.hex``    same for ADC1
``frames.hex``  expected link frames ``first_frame`` to ``last_frame`` in order,
                32 lines of eight hex digits per frame, word 0 first
==============  ================================================================

Sample 0 of a file is the first sample driven on the pins, and the sample
index is the time base of every event of a case (10 ns per sample). A strobe
at sample index ``S`` is high on all three copies from sample ``S`` to
``S + 3``, and sample ``S`` of the strobe that completes the global alignment
becomes sample 0 of frame 0.

5.1 Case definition
-------------------

A case definition is a JSON object with the keys below. ``pps``, ``faults``,
``drift``, ``skip``, ``reads``, ``dac``, ``measure``, ``lane_state``,
``channels``, ``changed`` and ``generator`` may be left out, and the model then takes an
empty list, no drift or no generator.

===============  ====================  ========================================================
Key              Type                  Content
===============  ====================  ========================================================
``name``         string                case name, the file name without ``.json``
``L``            integer               lanes per band, 24 or 26
``P``            integer               comb period exponent, 8 to 13, equal to the
                                       ``COMB_PERIOD`` value in force at the alignment
``samples``      integer               samples in each ADC file
``seed``         integer               seed of the stimulus noise
``strobes``      list of integers      strobe sample indices, ascending
``writes``       list of triples       ``[sample, address, data]`` host writes in order, the
                                       QSPI write transaction starting at ``sample``
``reads``        list of lists         ``[sample, address, expected, mask]`` host reads, the
                                       QSPI read transaction starting at ``sample``
``pps``          list of integers      sample indices of PPS rising edges
``faults``       list of objects       faults, in the table below
``drift``        object                ``adc0_ns`` and ``adc1_ns``, amplitudes of a sinusoidal
                                       phase wander of each ADC clock against the dsp clock,
                                       and ``period_samples``, its period (0 for none)
``compare``      object                ``first_frame``, ``last_frame`` and ``skip``, a list of
                                       ``[a, b]`` frame ranges (both ends included)
``stimulus``     object                ``adc0`` and ``adc1``, lists of stimulus components
``dac``          object                ``P`` and ``offsets``: the comb loop of the model at
                                       these settings is expected at the DAC pins while the
                                       comb plays, and zero otherwise
``measure``      list of triples       ``[first, last, label]`` sample windows over which the
                                       testbench reports SRAM, link and DAC rates
``lane_state``   list of integers      samples from which ``LANE_STATE`` of every channel
                                       ``c`` is read at ``sample + 100 c`` and compared with
                                       the model
``channels``     string                why the case does not drive every channel with samples
                                       of its own (section 5.3)
``generator``    string                command that wrote the definition
``changed``      object                release commit to the reason why the case's link frames
                                       differ from that release's (``make compare-release``)
===============  ====================  ========================================================

The fault objects are listed below. Their effect on the bands is given in
section 2.1.1 of the specification.

===========  ====================================  ==============================================
``kind``     Fields                                Testbench action
===========  ====================================  ==============================================
``adc_gap``  ``band``, ``start``, ``length``       the ADC clock of the band stops for ``length``
                                                   samples, and the samples of the gap are not
                                                   driven, so file index and time stay equal
``ref_los``  ``start``, ``length``                 ``ref_los`` high for ``length`` samples
``reset``    ``domain``, ``start``, ``length``     reset of the domain (``adc0``, ``adc1``,
                                                   ``link``, ``comb``, ``sram`` or ``host``)
                                                   asserted for ``length`` samples
===========  ====================================  ==============================================

The *link reset window* runs from the start sample of a link reset fault
to 264 samples after its end, by which time the last reset request (200
samples of write latency and 64 of hold) has expired. The frames on the wire
during the window are lost. They lag the sample time by the pin-to-link
delay of 533 samples (about 17 frames), and the case lists them in ``skip``
with one frame of margin on each side. A comb reset
resets both sides of the comb crossings and drops the training records of
the update protocol. An sram reset stops the comb play-out, which restarts
at the next comb-period boundary. A host write that starts during a host
reset is dropped. The stimulus components of one ADC are summed, rounded
half up and clipped to 14 bits. They are listed below, with ``n`` the sample
index.

============  ================================  =================================================
``kind``      Fields                            Samples
============  ================================  =================================================
``tone``      ``bin``, ``amplitude``,           ``amplitude * cos(2 pi ((bin + 1/2) n / 64 +
              ``phase``                         phase))``, so an integer ``bin`` is a bin centre
``noise``     ``rms``                           Gaussian, NumPy ``default_rng([seed, adc])``
``comb``      ``amplitude``, ``offsets``,       the comb of specification section 4.1 for the
              ``bins``                          listed bins, time counted from ``S``
``function``  ``module``, ``name``, ``args``    ``module.name(case, adc, n, S, **args)``
============  ================================  =================================================

Every read checks the status byte of section 2. The data is compared with
``expected`` on the bits set in ``mask``, and ``expected`` must be zero
outside them. A read given as ``[sample, address, expected]`` compares all
32 bits, and one given as ``[sample, address, null]`` checks the status byte
only. One given as ``[sample, address, "error"]`` requires the error bit and
zero data, as a read of an unlisted address returns (section 3). The model ignores reads, because they do not change the frames, but
adds the reads of ``lane_state`` to ``reads`` in ``case.json``, each with the
lane's word of section 3.1 under a full mask. A Farrow bank that the engine
has not written since reset reads zero there. A read outside the case's
samples is refused, and the testbench ends only after the last host
transaction of the case. The
expected value of a register that counts time, such as
``FRAME_COUNT`` or ``SNAPSHOT_FRAME``, is checked under a mask that accepts
every value of an aligned block holding the window of timing rule 1.
A host transaction starts at its sample or 200 ns after the previous one
ends, whichever is later, so a case spaces reads by at least 86 samples
and writes by at least 50 to keep them at their samples.

5.2 Timing rules
----------------

The model works at frame level, so a case keeps every event clear of the
boundary at which its effect starts. ``python3 -m model.cases`` rejects a
case that breaks one of the rules below.

1. A host write at sample ``i`` is in force from sample ``i + 200``. A write
   in force 64 samples before the alignment strobe acts from frame 0. A
   later write acts at frame ``m_w = ceil((i + 200 - S) / 32)`` in the model.
   The RTL takes the change at the frame that the unit is passing when the
   write arrives over the host crossing, and that frame lags the sample time
   of the write. The RTL therefore acts up to 9 frames earlier for
   ``BIN_FLIP``, at the crossbar's reorder buffer, and up to 11 for
   ``REQ_SHIFT`` and ``CONTROL``. ``REQ_SHIFT`` and ``UNTRAINED_INVALID``
   act at the requantizer from the lane at which the write arrives, so one
   frame can hold both settings. A case that changes the data path with
   such a write lists frames ``m_w - 10`` (``BIN_FLIP``) or ``m_w - 12``
   (``REQ_SHIFT``, ``CONTROL``) to ``m_w + 14`` in ``skip``, which adds one
   frame of margin and covers 13 frames of Farrow and equalizer history.
2. The global alignment takes place at the first strobe at or after
   ``i + 200`` of the write that sets ``ALIGN_ENABLE``, and no strobe may lie
   in ``[i, i + 264)``. ``ALIGN_ENABLE`` stays set after the alignment.
3. Strobes after the alignment lie on the frame grid. A strobe off the
   256-frame grid of the frame counter repeats the global alignment, the
   frames are then numbered from it, and it keeps 16 frames from every
   apply frame.
4. Faults and PPS edges start at least 64 samples after the alignment
   strobe, and an event at ``tau`` must have ``(tau - S - 8) mod 32`` from 8
   to 23, so that it acts on one frame in both the RTL and the model.
5. No strobe lies within 64 samples of the end of a clock gap or of a
   qualification time (gap or ``REF_LOS`` end plus 100,000).
6. A ``COMB_RUN`` write keeps ``[m_w - 8, m_w + 2]`` clear of comb-period
   boundaries.
7. The ADC files extend at least 1024 samples past the last compared frame.
8. The drift changes the sample timing only, never the expected frames. The
   cases keep it within 2.5 ns.
9. An input delay is at most 80 steps. An ADC strobe copy with ``PHASE``
   0 may also be at 120 steps or more, and its marker then comes one
   sample late. A strobe copy with ``PHASE`` 1, the dsp copy included, may
   take any delay, and its marker is on time (section 3.5.2). No strobe
   lies within 776 samples after a write to the ``DELAY`` entry of a strobe
   copy. While a band is released on a late marker, its delay is not taken
   back below 80 steps and its ``PHASE`` is not set.
10. A ``TONE_OFFSET`` write after the alignment that the write gate takes
    (rule 12) keeps ``TRAIN_ENABLE`` clear in every frame of the comb-period
    windows that hold frames ``m_w - 32`` to ``m_w + 2``, so training is set
    again only after the last of them. The model computes a whole window
    with the offsets in force at its end, and section 3.4 gives what the
    RTL does instead.
11. A ``LANE_STATE`` read-back starts at least 32 frames after the last
    apply or flip that changes a lane, because the bank bit of frame ``F``
    changes as that frame passes the lane path, and it ends before the next
    such frame and before the last compared frame.
12. A write to ``ENGINE_CONTROL``, ``TARGET_DELAY``, ``TONE_OFFSET``,
    ``FIT_WEIGHT`` or ``CENTER_WEIGHT`` at sample ``i`` is refused while
    ``TRAIN_ENABLE`` is set and while ``i <= i_c + 1025``, where ``i_c`` is
    the sample of the write that cleared ``TRAIN_ENABLE``. It is taken when
    ``TRAIN_ENABLE`` has been clear since the dsp reset or ``i >= i_c + 1032``.
    A case with such a write from ``i_c + 1026`` to ``i_c + 1031``, where
    the RTL is order free (section 3.4), is rejected. The model drops a
    refused write and lists it in ``derived``, and the engine uses the reset
    values of the comb registers until they are written. The testbench
    fails the next read after a refused write, because its status has bit 2
    set.
13. A ``RESET_REQUEST`` write of the comb domain at sample ``i`` holds the
    dsp ends of the comb crossings from sample ``i + 35`` to ``i + 122``,
    dsp cycles ``t + 1`` to ``t + 88`` of section 3.3 of the clock and reset
    plan with ``t = i + 34`` in the testbench, and both ends follow rule 4.
    A request of another domain is held from ``i + 200`` for 64 samples.

5.3 Comparison rules
--------------------

The testbench checks the received link frames against ``frames.hex`` as
follows.

1. Every received frame has a good CRC, inside or outside the compared range
   and the skip ranges. The only exception is a frame whose time on the pins
   overlaps a link reset window (section 5.1). Such a frame may be cut by
   the reset and is dropped.
2. A received frame is matched to the expected frame with the same frame
   counter bits of word 0, so frames lost in a link reset cause no offset.
3. Every frame from ``first_frame`` to ``last_frame`` outside the skip
   ranges is received and compared word by word.
4. The channel sample of a channel whose invalid flag is set in the expected
   frame is not compared: bits [31:16] of word ``3 + c/2`` for an even
   channel ``c`` and bits [15:0] for an odd one. Word 31 is not compared,
   because its CRC covers those samples, and rule 1 checks it instead. Every
   other bit, the flags included, is compared.

``model.link.compare_frames`` applies the same rules to frames captured from
a simulation.

A swapped or dropped lane changes a compared word only if its channel
differs from the others in the compared frames. Each channel is therefore
taken as its sample in each compared frame, or a mark where its flag hides
the sample, and every channel of a case must carry a sample other than zero
and differ from every other channel. A case that cannot meet this gives the
reason in ``channels``. At ``L = 26`` its lanes 24 and 25 of each band must
still meet it.
