Interface
=========

The adapter is reached through four RGMII ports, three SDRAM channels, a PHY
management pair and a 32-bit synchronous host bus. The host owns the SDRAM and
every queue pair, and it drives the adapter through the registers and queues
below. Pin numbers, banks, I/O timing and the clock plan are given in *Pins,
clocks and interface budgets*, and the behaviour behind the registers in
*Specification*.

Signals
-------

The top-level module is ``caragana_top``. Every signal is listed once. The
I/O standard is LVCMOS25 in the RGMII banks and LVCMOS33 everywhere else, and
the board has 289 signal pins in all.

Reference clock
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_osc_25``
     - in
     - 1
     - 25 MHz oscillator, the only PLL input

RGMII ports
~~~~~~~~~~~

Port *p* (0 to 3) uses bit *p* of the single-bit signals and bits 4\ *p*\ +3
to 4\ *p* of the data buses. Ports 0 and 1 sit on the left side and ports 2
and 3 on the right side. Only 1000 Mb/s full duplex is supported, and the PHYs
run in RGMII-ID mode, so they add the 2 ns clock delay in both directions.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``rgmii_rxc``
     - in
     - 4
     - receive clock from the PHY, 125 MHz, centred in the data eye
   * - ``rgmii_rx_ctl``
     - in
     - 4
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_rxd``
     - in
     - 16
     - data bits 3:0 on the rising edge, 7:4 on the falling edge
   * - ``rgmii_txc``
     - out
     - 4
     - transmit clock, 125 MHz from ``clk_tx``, edge aligned with the data
   * - ``rgmii_tx_ctl``
     - out
     - 4
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge (TX_ER
       is never asserted)
   * - ``rgmii_txd``
     - out
     - 16
     - data bits 3:0 on the rising edge, 7:4 on the falling edge

Between frames the PHY reports its state in band on ``rgmii_rxd``. The port
reads bit 0 as link up and bits 2:1 as the speed, and treats a speed other
than 1000 Mb/s as link down.

PHY management
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``phy_mdc``
     - out
     - 1
     - management clock, ``host_clk`` divided by 28 (2.36 MHz)
   * - ``phy_mdio``
     - inout
     - 1
     - clause 22 management data, driven by the MDIO register
   * - ``phy_reset_n``
     - out
     - 2
     - bit 0 resets the PHYs of ports 0 and 1, bit 1 those of ports 2 and 3.
       Low during the global reset and while CONTROL bit 24 is set.

SDRAM channels
~~~~~~~~~~~~~~

Channel *c* (0 to 2) drives one 512 Mb by 32 SDR SDRAM. It uses bit *c* of
the single-bit signals, ``sdram_ba[2c+1:2c]``, ``sdram_a[13c+12:13c]``,
``sdram_dqm[4c+3:4c]`` and ``sdram_dq[32c+31:32c]``. CS# is tied low on the
board. Byte lane *k* of a channel (DQ bits 8\ *k* + 7 to 8\ *k*, with DQM
bit *k*) holds byte address 4\ *w* + *k* of word *w*, as on the host bus.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``sdram_clk``
     - out
     - 3
     - 125 MHz from ``clk_sdram`` through an output DDR register
   * - ``sdram_cke``
     - out
     - 3
     - clock enable, low during the global reset and high after it
   * - ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 3 each
     - command
   * - ``sdram_ba``
     - out
     - 6
     - bank address
   * - ``sdram_a``
     - out
     - 39
     - row or column address
   * - ``sdram_dqm``
     - out
     - 12
     - byte masks, one per byte lane
   * - ``sdram_dq``
     - inout
     - 96
     - data

Host bus
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 8 54

   * - Port
     - Bus name
     - Dir
     - Width
     - Use
   * - ``host_clk``
     - HCLK
     - in
     - 1
     - 66 MHz bus clock, every bus signal is sampled or launched on its
       rising edge
   * - ``host_rst_n``
     - HRST_n
     - in
     - 1
     - resets the host domain
   * - ``host_d``
     - HD
     - inout
     - 32
     - data, byte lane *k* is HD[8\ *k*\ +7:8\ *k*] and holds byte address
       4\ *w*\ +\ *k*
   * - ``host_a``
     - HA
     - in
     - 26
     - word address, bits 27:2 of the byte address
   * - ``host_be_n``
     - HBE_n
     - in
     - 4
     - byte enables, low active, bit *k* for byte lane *k*
   * - ``host_cs_n``
     - HCS_n
     - in
     - 1
     - cycle request, low active
   * - ``host_we_n``
     - HWE_n
     - in
     - 1
     - low for a write, high for a read
   * - ``host_rdy_n``
     - HRDY_n
     - out
     - 1
     - low for exactly one HCLK period to end a cycle
   * - ``host_irq_n``
     - HIRQ_n
     - out
     - 1
     - interrupt, low active, level

Host bus cycle
--------------

A cycle starts at the first rising edge *S* at which the adapter samples
HCS_n low. At *S* it also samples HA, HWE_n, HBE_n and, for a write, HD. You
must hold all of them, and HCS_n low, until the cycle ends. The adapter ends
the cycle by driving HRDY_n low for one period, and the cycle ends at the edge
*E* at which HRDY_n is sampled low. For a read, HD is driven by the adapter in
that same period and released at *E*. The adapter never drives HD at any other
time.

Every bus input and output is registered in its I/O cell and once more in
the fabric, so the shortest cycle ends at *E* = *S* + 4. The edge *E* itself
never starts a cycle. If HCS_n is sampled low at *E* + 1, a new cycle starts
there, so back-to-back accesses take five periods each (13.2 M accesses/s).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Cycle end
   * - read or write of ID, CONTROL, STATUS, IRQ_ENABLE, HOST_ERROR, MDIO,
       or of an unmapped address
     - *S* + 4
   * - write of SDRAM or of any other register
     - *S* + 4 if the host request FIFO has room, otherwise once it has
   * - read of any other register
     - within *S* + 24 when no posted write waits ahead of it in the host
       request FIFO
   * - read of SDRAM
     - within 835 periods (12.6 µs) at full port load when the posted
       writes ahead of it in the host request FIFO fall in one chunk, and
       220 periods (3.3 µs) later for each further chunk they write. In the
       field image, within 1,340 periods (20.3 µs), and 670 periods (10.1 µs)
       later for each further chunk
   * - any access while the core is not ready
     - *S* + 4, refused as described below

Writes of SDRAM and of the core registers are posted. The cycle ends once
the write is queued, and the writes take effect in the order in which they
were issued. A read of a core register or of SDRAM waits until every earlier
posted write has left the host request FIFO. A posted write to another chunk
leaves it only after the merge buffer has been written to its channel, which
takes up to 16 grants (3.2 µs) at full port load, and a register read behind
it waits as long. A write of CONTROL ends only
after every earlier posted write has been issued to its channel or register.

Register accesses must enable all four byte lanes. A register write with any
lane disabled is ignored and sets HOST_ERROR bit 2. A read always returns the
whole word. An SDRAM write changes only the enabled bytes.

An access to a core register (any register not marked *host* below) or to
SDRAM while STATUS bit 0 is clear is refused. A refused read returns
0xFFFFFFFF, a refused write is discarded, and HOST_ERROR bit 0 is set. An
SDRAM access whose channel is not ready, or which the channel answers with an
error, is refused in the same way and sets HOST_ERROR bit 1.

Consecutive posted writes that fall in one 64-byte chunk are merged into one
chunk write. The merge buffer is written to its channel when a write to
another chunk arrives, before any SDRAM read or command is issued, and after
32 core cycles without a further write. An access that holds the bus for
longer than that between two writes of one chunk, such as a register read,
therefore splits the chunk into two chunk writes. Every SDRAM read costs one
chunk read.

While HRST_n is low, HRDY_n and HIRQ_n are high and HD is released. After
HRST_n rises, a cycle that starts is held by HRDY_n until every request
issued before the reset has been answered, and then ends within its own
bound, counted from the last of those answers. Those answers are discarded, and
posted writes issued before the reset still take effect.

A cycle that you hold across the end of a host-domain reset, including one
begun while HRST_n was low, is taken as a cycle that starts at the fourth HCLK
edge after HRST_n rises (one edge later if HRST_n rises close to an edge). It
is then served, held or refused like any other cycle, so it ends with exactly
one HRDY_n period and a write takes effect once. The same holds after the
global reset, counted from its release. A write that HRST_n cuts off before
its cycle ends may or may not take effect.

SDRAM accesses and channel resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host port issues an SDRAM read to its channel when the read leaves the
host request FIFO, and a chunk write when the merge buffer starts its flush.
If the channel is in reset or not yet initialized at that moment, the access
is refused without reaching the channel. Otherwise the request is offered to
the channel and stays offered, unchanged, until the channel takes it, even if
the channel is reset in the meantime. The eight data beats of a chunk write
always follow its request. The channel answers every request that it takes
exactly once, and while it is in reset it takes requests and beats at once
and answers them with an error.

A host SDRAM access made around a channel reset therefore ends in exactly one
of the two ways below. Which one depends on the cycle in which the reset
reaches the channel, and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Outcome
     - Read
     - Write
   * - served
     - The cycle ends with the SDRAM contents on HD, and the access sets no
       HOST_ERROR bit.
     - The enabled bytes are written, and the access sets no HOST_ERROR
       bit.
   * - refused
     - The cycle ends with 0xFFFFFFFF on HD and HOST_ERROR bit 1 is set.
     - HOST_ERROR bit 1 is set. A write that the channel took before the
       reset may already have been written, so each 32-bit word of the chunk
       holds either its old or its new value.

In both cases a read's cycle ends with a single HRDY_n period within its
bound, and a posted write's cycle ends as any posted write does.
Every chunk write is acknowledged by its channel, with or without an error,
before a later command starts, so a channel reset never holds a command.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Byte address
     - Contents
   * - 0x000_0000 to 0xBFF_FFFF
     - SDRAM, 192 MB
   * - 0xC00_0000 to 0xC00_04FF
     - registers and queues, offsets below from 0xC00_0000
   * - 0xC00_0500 to 0xFFF_FFFF
     - reads return 0, writes are ignored

Registers
---------

Registers marked *host* are in the host clock domain and answer at once,
even while the core is in reset. All others are in the core domain and are
returned to their reset values by a core reset. Bits not listed read as 0 and
ignore writes. A MAC address is held with its first byte on the wire in the
most significant bit positions (MAC_HIGH bits 15:8), and an IPv4 address with
its first byte in bits 31:24.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 8 14 38

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - host
     - 0xCA7A0100 (golden), 0xCA7A0200 (field)
     - bits 31:16 0xCA7A, bits 15:8 image (0x01 golden, 0x02 field),
       bits 7:0 revision
   * - 0x004
     - CONTROL
     - RW
     - host
     - 0
     - see below
   * - 0x008
     - STATUS
     - RO
     - host
     - 
     - see below
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - host
     - 0
     - bit 0 completion queue not empty, bit 1 event queue not empty,
       bit 2 HOST_ERROR not zero
   * - 0x010
     - REGION_TABLE_BASE
     - RW
     - core
     - 0
     - bits 27:6 byte address of the region table
   * - 0x014
     - UDP_PORT
     - RW
     - core
     - 4792
     - bits 15:0 UDP port of every port, as destination on receive and
       source on transmit
   * - 0x018
     - HOST_ERROR
     - RW1C
     - host
     - 0
     - see below
   * - 0x01C
     - MDIO
     - RW
     - host
     - 0
     - see below
   * - 0x020 + 16\ *p*
     - PORT\ *p* MAC_LOW
     - RW
     - core
     - 0
     - MAC address bits 31:0 of port *p*
   * - 0x024 + 16\ *p*
     - PORT\ *p* MAC_HIGH
     - RW
     - core
     - 0
     - bits 15:0 MAC address bits 47:32
   * - 0x028 + 16\ *p*
     - PORT\ *p* IPV4
     - RW
     - core
     - 0
     - IPv4 address of port *p*
   * - 0x02C + 16\ *p*
     - reserved
     - RO
     - core
     - 0
     - 
   * - 0x060 to 0x07C
     - QPC_STAGE0 to 7
     - RW
     - core
     - 0
     - queue-pair context staging, see below
   * - 0x100 to 0x10C
     - COMMAND0 to 3
     - WO
     - core
     - 
     - command words, writing COMMAND3 pushes all four
   * - 0x110
     - COMMAND_FREE
     - RO
     - core
     - 128
     - free command queue entries
   * - 0x200 to 0x20C
     - COMPLETION0 to 3
     - RO
     - core
     - 0
     - head completion entry, reading COMPLETION3 pops it
   * - 0x210
     - COMPLETION_COUNT
     - RO
     - core
     - 0
     - entries in the completion queue
   * - 0x300 to 0x304
     - EVENT0 to 1
     - RO
     - core
     - 0
     - head event entry, reading EVENT1 pops it
   * - 0x310
     - EVENT_COUNT
     - RO
     - core
     - 0
     - entries in the event queue
   * - 0x400 + 64\ *p* + 4\ *k*
     - STATISTICS
     - RO
     - core
     - 0
     - snapshot of counter *k* of port *p*
   * - 0x4FC
     - SNAPSHOT
     - WO
     - core
     - 
     - writing 1 takes a snapshot of every counter (reads return port 3
       counter 15)

CONTROL
~~~~~~~

The request bits are pulses. Writing 1 starts the reset, and the bit always
reads as 0. Progress is seen in STATUS.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Name
     - Effect
   * - 0
     - CORE_RESET
     - drain the channels, reset the core and sweep its block RAM
   * - 11:8
     - PORT_RESET
     - reset the receive domain of each port whose bit is set and run its
       port-loss sequence
   * - 18:16
     - CHANNEL_RESET
     - reset each SDRAM channel whose bit is set
   * - 20
     - TX_RESET
     - reset the transmit domain of all four ports
   * - 24
     - PHY_RESET
     - level, holds both ``phy_reset_n`` outputs low while set

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning when set
   * - 0
     - core ready, reset over and block RAM sweep finished
   * - 7:4
     - link up on ports 3 to 0, from the in-band status
   * - 11:8
     - receive path of ports 3 to 0 open
   * - 18:16
     - channels 2 to 0 ready
   * - 20
     - transmit domain ready
   * - 24
     - command queue not full

STATUS bits are launched from a flip-flop of their own clock, synchronized
into the host domain, and lag the event by up to four HCLK periods and one
period of their own clock. They never lead it, so an access that you start in the
first HCLK cycle in which bit 0 or bit 16 + *c* reads set is served. After a
transmit reset you need not wait for bit 20, because the frame builders hold
their responses until the transmit FIFOs take them.

HOST_ERROR
~~~~~~~~~~

Each bit is sticky and is cleared by writing 1 to it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Set when
   * - 0
     - an access to the core was refused because the core was not ready
   * - 1
     - an SDRAM access was refused, or failed, because its channel was in
       reset or returned an error
   * - 2
     - a register write with a byte lane disabled was ignored
   * - 3
     - an event other than a queue-pair error was dropped because 64 such
       events were already queued
   * - 4
     - a command was dropped because the command queue was full

MDIO
~~~~

Writing MDIO starts one clause 22 frame on ``phy_mdc`` and ``phy_mdio``.
A write while bit 31 reads 1 is ignored. A frame takes 64 MDC periods (27 µs).

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Access
     - Content
   * - 15:0
     - W
     - data to write
   * - 15:0
     - R
     - data returned by the last read frame
   * - 20:16
     - W
     - PHY register
   * - 25:21
     - W
     - PHY address
   * - 26
     - W
     - 1 for a write frame, 0 for a read frame
   * - 31
     - R
     - busy

Queue-pair staging
~~~~~~~~~~~~~~~~~~

QP_WRITE copies QPC_STAGE0 to 5 into a context, and QP_READ copies a context
into all eight words. The QP index is *port* × 256 + *qp*.

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - Word
     - Bits
     - Field
   * - 0
     - 1:0
     - state, 0 RESET, 1 READY, 2 ERROR (3 is refused)
   * - 0
     - 6:4
     - read credit, 0 to 4 outstanding reads
   * - 0
     - 15:8
     - protection domain
   * - 1
     - 23:0
     - expected PSN
   * - 2
     - 23:0
     - remote QP number
   * - 3
     - 31:0
     - remote IPv4 address
   * - 4
     - 31:0
     - remote MAC address bits 31:0
   * - 5
     - 15:0
     - remote MAC address bits 47:32
   * - 5
     - 31:16
     - remote UDP port
   * - 6
     - 23:0
     - acknowledged PSN (QP_READ only, ignored by QP_WRITE)
   * - 7
     - 2:0
     - outstanding reads (QP_READ only, ignored by QP_WRITE)

Commands
~~~~~~~~

Write COMMAND0 to 2, then COMMAND3, which pushes the four words. The words
are staged until COMMAND3 is written, so you write all four for every
command. A push that finds the queue full is dropped and sets HOST_ERROR
bit 4. Commands execute one at a time, in queue order, and each posts one
completion entry when it ends. A command starts only after every host SDRAM
write posted before its push has been acknowledged by its channel, and after
a completion queue entry has been reserved for it.

.. list-table::
   :header-rows: 1
   :widths: 8 15 12 65

   * - Code
     - Command
     - Word
     - Fields
   * - any
     - all
     - 0
     - bits 7:0 opcode, bits 31:24 tag returned in the completion
   * - 0x01
     - QP_WRITE
     - 0
     - bits 17:8 QP index. Copies QPC_STAGE into the context.
   * - 0x02
     - INVALIDATE
     - 0
     - bits 19:8 region index
   * - 
     - 
     - 1
     - bits 15:0 first page of the region
   * - 
     - 
     - 2
     - bits 16:0 page count, 0 for the whole region
   * - 0x03
     - NOP
     - 
     - fence only
   * - 0x04
     - QP_READ
     - 0
     - bits 17:8 QP index. Copies the context into QPC_STAGE.

Unused bits and words must be 0. QP_WRITE takes effect for the next frame that
the port parses. QP_WRITE reads QPC_STAGE when it executes, and QP_READ writes
it then, so you write QPC_STAGE for the next QP_WRITE, or read the result of a
QP_READ, only after the previous one of them has completed. INVALIDATE ends
when no access can touch the covered pages any more. You must write the region
table before you push the INVALIDATE that covers the change, and must not
reuse a covered frame until the INVALIDATE has completed. Any change of a
descriptor needs an INVALIDATE of the whole region.

Completion entry
~~~~~~~~~~~~~~~~

COMPLETION0 to 3 show the head entry. Type 0 means that the queue is empty,
and a read of COMPLETION3 then pops nothing. The queue holds 512 entries. A
port posts its WRITE_NOTIFY completions in commit order. Completions of
different ports and of commands interleave in any order.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - type, 0x01 command done, 0x02 WRITE_NOTIFY received
   * - 0
     - 15:8
     - status, 0x00 done, 0x01 unknown opcode, 0x02 bad argument
   * - 0
     - 23:16
     - command tag, or the port for WRITE_NOTIFY
   * - 1
     - 15:0
     - QP index (QP_WRITE, QP_READ, WRITE_NOTIFY), region index
       (INVALIDATE), otherwise 0
   * - 2
     - 31:0
     - immediate of a WRITE_NOTIFY, otherwise 0
   * - 3
     - 23:0
     - PSN of a WRITE_NOTIFY, otherwise 0

Bits not listed are 0. A bad argument is a QP_WRITE with state 3 or a read
credit above 4, or an INVALIDATE with a non-zero count whose first page plus
count exceeds 65,536. The command then changes nothing.

Event entry
~~~~~~~~~~~

EVENT0 and EVENT1 show the head entry, type 0 when the queue is empty. The
queue holds 1,088 entries. Every queue-pair error event is posted, and other
events are posted only while fewer than 64 of them are in the queue. You must
pop a queue pair's error event before you move the pair out of ERROR, so that
queue-pair errors never take more than 1,024 entries.

.. list-table::
   :header-rows: 1
   :widths: 10 26 30 34

   * - Type
     - Event
     - Code (word 0 bits 15:8)
     - Word 1
   * - 0x01
     - queue pair moved to ERROR
     - NAK syndrome 0x02, 0x03 or 0x04
     - QP index
   * - 0x02
     - port down
     - 0x01 receive clock lost, 0x02 link down, 0x03 host request
     - port
   * - 0x03
     - port up
     - 0
     - port
   * - 0x04
     - channel error
     - 0x01 channel reset
     - channel
   * - 0x05
     - frame number corrected
     - 0
     - frame store index (set × 64 + way × 16 + page)
   * - 0x06
     - frame number uncorrectable
     - 0
     - frame store index

Word 0 bits 31:16 are 0.

Statistics
~~~~~~~~~~

Every counter is 32 bits, wraps, and is cleared only by a reset of its clock
domain, which the table gives. A core reset also resets every port's receive
domain, so it clears every counter but TX_FRAMES and TX_BYTES, and a transmit
reset clears TX_FRAMES and TX_BYTES. Writing 1 to 0x4FC copies all 64
counters into the snapshot, which is complete 1 µs after the write.

.. list-table::
   :header-rows: 1
   :widths: 6 20 10 64

   * - *k*
     - Counter
     - Domain
     - Counts
   * - 0
     - RX_FRAMES
     - receive
     - frames of at most 1,128 bytes received with a good FCS
   * - 1
     - RX_BYTES
     - receive
     - bytes of those frames, destination MAC to FCS
   * - 2
     - RX_FCS_ERRORS
     - receive
     - frames with a bad FCS or a receive error, and frames longer than
       1,128 bytes, which are cut there and also counted in RX_HEADER_DROPS
   * - 3
     - RX_OVERRUNS
     - receive, core
     - frames dropped because the receive FIFO was full, the core was not
       ready or the receive path was closed, and frames cut by a port loss or
       a port reset (*Specification*, Port loss). The cut frames are counted
       in the core domain, so the receive reset, which clears the rest of the
       counter, keeps them.
   * - 4
     - RX_HEADER_DROPS
     - core
     - frames dropped by the Ethernet, IPv4, UDP, length or QP number checks.
       A frame with a bad FCS or a receive error may also be counted here.
   * - 5
     - RX_CRC_ERRORS
     - core
     - frames that passed the header checks and have a bad trailer CRC behind
       a good FCS. A frame that ends with a bad FCS, a receive error or a cut
       is never counted here.
   * - 6
     - RX_DUPLICATES
     - core
     - duplicate requests, each counted once whatever its outcome (an ACK,
       a READ_RESPONSE, NAK 0x02 or a drop). A frame whose write and
       extension read are both duplicates counts twice.
   * - 7
     - RX_STATE_DROPS
     - core
     - requests dropped in RESET or ERROR, or ahead of the expected PSN
       after a sequence NAK
   * - 8
     - RX_NOTIFY_DROPS
     - core
     - WRITE_NOTIFY frames dropped because no completion entry was free
   * - 9
     - TX_FRAMES
     - transmit
     - frames sent
   * - 10
     - TX_BYTES
     - transmit
     - bytes of those frames, destination MAC to FCS
   * - 11
     - TX_READ_RESPONSES
     - core
     - READ_RESPONSE frames queued. An ATOMIC_ACK of the field image is
       counted in no counter of its own, neither here nor in TX_ACKS.
   * - 12
     - TX_ACKS
     - core
     - ACK frames queued
   * - 13
     - TX_NAKS
     - core
     - NAK frames queued
   * - 14
     - TX_DISCARDS
     - core
     - responses discarded by a port-loss sequence or a transmit reset.
       A port loss counts every request, duplicate and NAK of the port that
       it drops unanswered, a write whose acknowledgment would have been
       coalesced included. An acknowledgment still pending at the loss is
       dropped, and every write it covers counts once. A transmit reset
       counts every queued frame that had not left whole, and a frame cut
       while it was being queued. The counter is kept in the core domain, so
       a transmit reset does not clear it.
   * - 15
     - PORT_LOSSES
     - core
     - port-loss sequences

Interrupt
---------

HIRQ_n is low while any enabled condition holds.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - IRQ_ENABLE bit
     - Condition
   * - 0
     - COMPLETION_COUNT is not 0
   * - 1
     - EVENT_COUNT is not 0
   * - 2
     - HOST_ERROR is not 0

The queue-pending levels are synchronized into the host domain, so HIRQ_n
can stay low for up to four HCLK periods after the cycle that pops the last
entry.
Read COMPLETION_COUNT or EVENT_COUNT before you leave the handler.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. "Free" means that either order can occur and that both are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - two ports write one address
     - Order free. Every 64-byte chunk write is applied whole, unless a
       channel reset cuts it, and a later one overwrites the bytes it
       enables. Two overlapping transfers can
       therefore leave some chunks from each.
   * - a remote write and a host write to one address
     - Order free, with the same rule per chunk. Merged host writes to one
       chunk reach the SDRAM as one chunk write.
   * - a remote read and a host write
     - Each chunk of the read returns either all or none of one host chunk
       write. Host writes to different chunks can reach the SDRAM in any
       order. To publish data, write it, push a NOP and wait for its
       completion before you signal the remote node.
   * - a remote read and a remote write of one queue pair
     - Executed in PSN order. A requester must not send a write that
       overlaps an unanswered read of its own queue pair, because a
       retried read would return the younger data.
   * - a lookup and an invalidation
     - Serialized by the directory sequencer. A lookup before the
       invalidation holds a use count that the invalidation waits for. A
       lookup after it misses, and its walk reads the updated table.
   * - requests of three ports that keep every way of a set counted, and a
       request of a fourth port that misses in that set
     - The fourth request's lookup waits on its walk's fill, which is kept
       because no way can be replaced. The oldest kept fill of the set
       reserves a way, and lookups that hit it wait without a use count
       until the fill has replaced its group, so the way drains. The fourth
       lookup is then answered with a hit and the request executes as usual,
       within 6,222 core cycles (66.4 µs) of its lookup's miss at full load,
       or *T*\ :sub:`walk` + *H* + 430 cycles with the walk time and the
       longest hold of a count (*Specification*, Wait of a LOOKUP). The
       fourth port issues nothing meanwhile and can drop frames it receives
       (RX_OVERRUNS). Requests of the other ports to the reserved way's
       group wait as long and then walk, and requests to the set's other
       ways are served as usual.
   * - a fill and an invalidation
     - A walk in flight when the invalidation starts is marked stale and its
       fill is dropped whole, even when kept. A walk that starts later reads
       the updated table.
   * - a release and an eviction
     - Cannot conflict. A way that holds a use count is never evicted, so a
       release always finds the slot and generation it counted in.
   * - a command and earlier posted host writes
     - The command starts only after every earlier posted write has been
       acknowledged by its channel.
   * - two invalidations of one slot
     - Executed in command order. The second starts after the first has
       completed.
   * - a prefetch and a lookup
     - Order free. A prefetch takes no use count and changes no slot, and
       walks of one page group are shared.
   * - a QP_WRITE and traffic of that queue pair
     - Requests accepted before the QP_WRITE complete. Their responses are
       built from the context in place when each frame is built. When the
       QP_WRITE moves the queue pair out of READY, requests not yet issued
       are discarded, and issued ones complete in memory. Neither gets a
       response.
   * - port loss and chunks in flight
     - Chunks already issued complete in memory and release their use counts.
       Requests not yet issued are discarded, and no response is sent for
       either. This holds for a queue pair that the failure sweep has not
       reached yet, and for a LOOKUP that hits after the loss, whose use
       count is released without a transfer.
   * - port loss and a request whose lookup waits on a walk
     - The directory answers the lookup *lost* (DIR_LOST) within 48 core
       cycles of the loss, with no use count, and the transport drops the
       request with no NAK or response. The walk still answers the requests
       of other ports that wait on it.
   * - port loss and a response offered to the frame builder
     - A response that the builder took before the loss leaves whole. One
       that it has not taken is withdrawn and counted in TX_DISCARDS, and a
       read response's slot is freed.
   * - channel reset and outstanding tags
     - Every outstanding tag of the channel returns as a channel error. This
       includes a read cut off after its first beat, and none of its data is
       used. The requests concerned get NAK 0x04 and their queue pairs move to
       ERROR. Some chunks of such a write may have reached the SDRAM, and
       each 32-bit word of a chunk being written holds its old or its new
       value. Host accesses set HOST_ERROR bit 1.
   * - channel reset and a host SDRAM access
     - The access is answered once, served or refused, as given in *SDRAM
       accesses and channel resets*. A request that the host port has offered
       is never withdrawn, so the channel never grants a request that has
       gone.
   * - two pops of one queue
     - Served in bus order, each read of COMPLETION3 or EVENT1 pops one entry.
   * - two or four ports' atomics on one word (field image)
     - Serialized by the channel lock in an order that is free. Each atomic
       reads the word that the one before it wrote, so FETCH_ADDs leave the
       exact sum and their ATOMIC_ACK words are distinct and consistent with
       one order.
   * - an atomic and a host write to its chunk (field image)
     - The host write waits while the lock is held and is granted before the
       next atomic's locked read, so it lands between two atomics, whole per
       chunk. Bytes it writes outside the atomic's word are kept, because
       the unlocking write enables only the word's 8 bytes.
   * - an atomic and a host or remote read of its word (field image)
     - A plain read passes the lock and returns the word from before the
       atomic or after it, never a mix, because the unlocking write is one
       chunk write.
   * - an atomic and a remote write to its word (field image)
     - Serialized by the lock in a free order, as for a host write. Within one
       queue pair the PSN order holds.
   * - an atomic and the walker (field image)
     - The walker's reads of region tables pass a lock like any plain read,
       and its chunks never share a chunk with an atomic word unless the
       host maps a page over its own table.
   * - an atomic and an invalidation of its page (field image)
     - An atomic that has taken its count before the invalidation holds it
       until its unlocking write is answered, so the write lands before the
       invalidation completes. An atomic that looks up after it misses and
       walks the updated table, as any request.
   * - a duplicate atomic and its original (field image)
     - Dropped while the original is in flight. Answered from the replay
       entry, with no memory access, once the original has completed.
