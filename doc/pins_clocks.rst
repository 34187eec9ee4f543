Pins, banks and clocks
======================

The adapter uses 289 of the 365 user pins of the LFE5U-85F in the CABGA756
package. The PHY banks on the upper left and upper right run at 2.5 V, and the
five banks that carry the SDRAM channels and the host bus run at 3.3 V, so no
bank mixes the two. One PLL in the upper-left corner makes the three internal
clocks from a 25 MHz oscillator, and the four PHYs and the host supply the
other five clocks. The golden and field images share this pinout, bank plan,
clock plan and floorplan.

``constraints/caragana.lpf`` is the pin table. ``scripts/check_lpf.py`` checks
it against the port list of ``caragana_top`` and the package data of Project
Trellis, and you should run it after every change to either.

Banks
-----

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 14 52

   * - Bank
     - Side
     - VCCIO
     - Pins used
     - Use
   * - 7
     - left, upper
     - 2.5 V
     - 28 of 48
     - RGMII ports 0 and 1, ``phy_mdc``, ``phy_mdio``, ``phy_reset_n[0]``,
       25 MHz oscillator
   * - 2
     - right, upper
     - 2.5 V
     - 25 of 48
     - RGMII ports 2 and 3, ``phy_reset_n[1]``
   * - 6
     - left, lower
     - 3.3 V
     - 56 of 64
     - SDRAM channel 0
   * - 3
     - right, lower
     - 3.3 V
     - 56 of 64
     - SDRAM channel 1
   * - 0
     - top, left
     - 3.3 V
     - 56 of 56
     - SDRAM channel 2
   * - 1
     - top, right
     - 3.3 V
     - 46 of 48
     - host clock, control, byte enables, data, HA[27:24]
   * - 4
     - bottom, right
     - 3.3 V
     - 22 of 24
     - HA[23:2]
   * - 8
     - bottom, left
     - 
     - 0 of 13
     - configuration pins, kept free

The 2.5 V banks carry LVCMOS25 only (53 pins) and the 3.3 V banks LVCMOS33
only (236 pins). The oscillator must therefore be a 2.5 V part.

.. list-table:: I/O settings
   :header-rows: 1
   :widths: 40 16 14 12 18

   * - Pins
     - IO_TYPE
     - SLEWRATE
     - DRIVE
     - PULLMODE
   * - ``clk_osc_25``, RGMII receive
     - LVCMOS25
     - 
     - 
     - default
   * - RGMII transmit
     - LVCMOS25
     - FAST
     - default
     - 
   * - ``phy_mdc``, ``phy_reset_n``
     - LVCMOS25
     - SLOW
     - default
     - 
   * - ``phy_mdio``
     - LVCMOS25
     - SLOW
     - default
     - UP
   * - SDRAM outputs and DQ
     - LVCMOS33
     - FAST
     - 8 mA
     - default
   * - host inputs
     - LVCMOS33
     - 
     - 
     - default
   * - ``host_d``, ``host_rdy_n``
     - LVCMOS33
     - FAST
     - 8 mA
     - default
   * - ``host_irq_n``
     - LVCMOS33
     - SLOW
     - 4 mA
     - 

DRIVE is set only on the 3.3 V pins, because Trellis writes it for no other
standard and nextpnr drops it elsewhere with a warning.

Pin groups
----------

The sections of the LPF follow the clocks and interfaces. Each RGMII port
keeps its pins in one DQS group where its clock pin allows it, and each SDRAM
byte lane sits with its DQM in one DQS group.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Interface
     - Bank
     - Pins
   * - reference clock
     - 7
     - C5, the true input of the upper-left PLL (ULC_GPLL0T_IN)
   * - PHY management
     - 7
     - C4 (MDC), C3 (MDIO), D4 (``phy_reset_n[0]``), in LDQ17
   * - RGMII port 0
     - 7
     - RXC on P6 (PCLKT7_0), the other eleven pins in LDQ41
   * - RGMII port 1
     - 7
     - RXC on N6 (PCLKT7_1, which lies in LDQ41), the other eleven pins in
       LDQ29 with the receive pins nearest the clock
   * - RGMII port 2
     - 2
     - RXC on P27 (PCLKT2_0), the other eleven pins in RDQ41
   * - RGMII port 3
     - 2
     - RXC on N27 (PCLKT2_1, which lies in RDQ41), the other eleven pins in
       RDQ29
   * - PHY reset
     - 2
     - C29 (``phy_reset_n[1]``), in RDQ17
   * - SDRAM channel 0
     - 6
     - byte lane *k* with DQM[*k*] in LDQ53, LDQ65, LDQ77 and LDQ89 in turn.
       CLK, CKE, RAS#, CAS#, WE# and BA in LDQ65, A6:A0 in LDQ77, A11:A7 in
       LDQ89 and A12 in LDQ53
   * - SDRAM channel 1
     - 3
     - as channel 0 in RDQ53 to RDQ89
   * - SDRAM channel 2
     - 0
     - all 56 pins in edge order from B3: lane 0, lane 1, clock, command and
       address, lane 2, lane 3
   * - host bus
     - 1
     - edge order from E17: HRST_n, HCS_n, HCLK on A18 (PCLKT1_0), HWE_n,
       HRDY_n, HIRQ_n, HBE_n[3:0], HD[31:0], HA[27:24]
   * - host address
     - 4
     - HA[23:2] in edge order from AM28

Of the 76 free pins, 43 lie in the 2.5 V banks, most of them in LDQ17 and
RDQ17, and 13 in bank 8. The other 20 are C18 (the complement of the host
clock pin), B30, AJ29, AJ30, the PCLK, GR_PCLK and VREF pins of LDQ53 and
RDQ53, and the lower PLL input pairs (AD1 and AE1, AD32 and AE32). The free
clock pins leave room for a later clock input.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Frequency
     - Source
     - Loads
   * - ``clk_osc_25``
     - 25 MHz
     - oscillator on C5
     - PLL reference only, no primary clock
   * - ``clk_tx``
     - 125 MHz
     - PLL CLKOP
     - four transmit MACs and their TXC outputs, PLL feedback
   * - ``clk_core``
     - 93.75 MHz
     - PLL CLKOS
     - parsers, transports, directory, walker, movers, core sides of all
       FIFOs
   * - ``clk_sdram``
     - 125 MHz
     - PLL CLKOS2
     - three SDRAM controllers and their I/O registers
   * - ``rx_clk[p]``
     - 125 MHz ±100 ppm
     - ``rgmii_rxc[p]`` on a PCLKT pin
     - receive MAC of port *p* and its IDDRX1F cells
   * - ``host_clk``
     - 66 MHz
     - host, on PCLKT1_0
     - host bus interface and its I/O registers

The design uses 8 of the 16 primary clocks. ``clk_osc_25`` reaches the PLL
through its dedicated input and takes no primary clock.

The LPF constrains the six clock pins with ``FREQUENCY PORT`` and the PLL
outputs with ``FREQUENCY NET "clk_core"``, ``"clk_tx"`` and ``"clk_sdram"``.
These nets must carry exactly these names in ``caragana_top``. A PLL inside a
submodule is fine as long as its outputs connect to top-level nets of these
names. If a name is missing, nextpnr only warns and drops the constraint.

PLL settings
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Value
     - Note
   * - CLKI_DIV
     - 1
     - PFD at 25 MHz
   * - FEEDBK_PATH, CLKFB_DIV
     - CLKOP, 5
     - CLKOP = 25 MHz × 5 = 125 MHz, fed back through the ``clk_tx`` primary
       clock
   * - CLKOP_DIV, CPHASE, FPHASE
     - 6, 5, 0
     - VCO = 125 MHz × 6 = 750 MHz, ``clk_tx``
   * - CLKOS_DIV, CPHASE, FPHASE
     - 8, 7, 0
     - 750 MHz / 8 = 93.75 MHz, ``clk_core``
   * - CLKOS2_DIV, CPHASE, FPHASE
     - 6, 5, 0
     - 750 MHz / 6 = 125 MHz, ``clk_sdram``
   * - CLKOS3
     - disabled
     - 
   * - loop filter attributes
     - ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1,
       MFG_GMCREF_SEL 2
     - as ecppll writes them

CPHASE is DIV − 1 on each output, the zero-phase value that Diamond writes.
The relative phase of the three outputs does not matter, because every
crossing between them is synchronized.

.. list-table:: PLL limits
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Value
     - Allowed
   * - input frequency
     - 25 MHz
     - 8 to 400 MHz
   * - PFD frequency
     - 25 MHz
     - 3.125 to 400 MHz
   * - VCO frequency
     - 750 MHz
     - 400 to 800 MHz
   * - output frequencies
     - 93.75 and 125 MHz
     - 3.125 to 400 MHz

The limits are those of the ECP5 and ECP5-5G Family Data Sheet, section
sysCLOCK PLL Timing, as coded in ecppll. The table itself was not at hand, so
the limits were taken from ecppll and from a published summary of that table.
ecppll cannot produce this set of outputs. Asked for 125, 93.75 and 125 MHz
(``ecppll -i 25 -o 125 --clkout1 93.75 --clkout2 125``), it picks a 625 MHz
VCO and delivers 104.167 MHz on CLKOS. Asked with 93.75 MHz as the primary
output, it picks a 562.5 MHz VCO and misses 125 MHz. The settings above were
derived by hand and checked against the same limits.

Resets
------

Power-on and PLL lock form the global reset. It resets every domain and holds
both ``phy_reset_n`` outputs low. Each domain is also reset alone.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Domain
     - Clock
     - Reset alone by
   * - receive of port *p*
     - ``rx_clk[p]``
     - clock monitor (no RXC edge for 256 core cycles), link down from the
       in-band status, CONTROL bit 8 + *p*
   * - transmit
     - ``clk_tx``
     - CONTROL bit 20
   * - SDRAM channel *c*
     - ``clk_sdram``
     - CONTROL bit 16 + *c*
   * - core
     - ``clk_core``
     - CONTROL bit 0, after the channels have drained
   * - host
     - ``host_clk``
     - ``host_rst_n`` (HRST_n)

Assertion and release
~~~~~~~~~~~~~~~~~~~~~

Each domain reset is asserted asynchronously and released on the domain clock.
Its synchronizer (``reset_sync``, three flops) is set asynchronously by its
sources, so the reset reaches the domain without a clock edge, and it lets go
three edges after the last source goes inactive. A receive domain whose RXC
has stopped therefore stays in reset until the clock returns. Drive each
source from a flop or a pin, combined by an OR at most, to avoid glitches on
the asynchronous set. An inverter is allowed, because it cannot glitch, and
the PLL lock output counts as a pin. The same rule holds for the asynchronous
set or reset of every other flop, such as the release flops below, and
``scripts/check_sync_sources.py`` checks it on every one of them.

Behind the synchronizer, each unit of the domain has its own release flop
(``reset_copies`` in the top level). It is set by the synchronizer output and
cleared on the next edge, so every unit of a domain leaves reset on the same
edge, the fourth after the last source. nextpnr places each copy among its
sinks, so the path from a copy to the clears of its unit stays short.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Synchronizer
     - Copies
     - Units released by a copy each
   * - ``core_sync``
     - 44
     - per port the MAC core side, parser, frame builder, transport, mover
       and statistics sum, then the directory, the host port core side and
       the 18 channel response adapters
   * - ``global_core_sync``
     - 16
     - the nine host request crossings, the request stretchers, the core
       reset sequence, the channel error events, the channel initialized
       synchronizer and the core side of each channel
   * - ``tx_sync``
     - 5
     - the four transmit MACs and the ``tx_ready`` status bit
   * - ``sdram_power_sync``
     - 3
     - the power-up sequence of each channel
   * - ``host_sync``
     - 1
     - the host port
   * - ``host_global_sync``
     - 9
     - the host side of the nine request crossings, which HRST_n leaves
       alone because a cleared toggle would reach the core as a request
   * - ``rx_sync``, ``rx_link_sync``, ``sdram_sync``
     - none
     - one unit each (the receive MAC of the port, the channel), which
       takes the synchronizer output directly

nextpnr-ecp5 times a path into an LSR pin as a setup path of the clock that
launches it, with the LSR setup time of 0.287 ns, whether the flop clears
asynchronously (SRMODE ASYNC) or synchronously, and the path counts in the
clock's Fmax. The probe in ``tests/flow`` shows this on a small design whose
critical path ends at the asynchronous clear of a flop. Every release path is
therefore a timed path of its domain, and the copies keep each one short.
Yosys merges identical flops, so each copy is a separate flop with the
``keep`` attribute. After a change, count them in the synthesized netlist.
It must hold 78 copy flops, each named
``<synchronizer>_copies.g_copy[N].held_TRELLIS_FF_Q`` (78 in the netlist of
commit 55bc567).

The routed check (``scripts/check_timing.py``) reads the per-net arc delays
of the report. For each clock it takes the latest arrival at any sink of a
net driven by a synchronizer flop or a copy, which includes the clock to Q
time, and adds 0.449 ns, the largest register setup of the speed grade (block
RAM RST). It fails when the sum exceeds the clock period or when a clock has
no such net. nextpnr must run with ``--detailed-timing-report`` for these
delays to be written. The figures below and in the hold bound come from the
run of seed 1 recorded in runs/pnr-07.md, which placed and routed in 2,273 s
and printed no hold violation. The release run of runs/pnr-15.md gives the
latest release on each clock in the table of routed crossing delays below.

.. list-table:: Latest reset release arc per domain, seed 1
   :header-rows: 1
   :widths: 16 16 44 12 12

   * - Clock
     - Arrival
     - Net and sink
     - With setup
     - Period
   * - ``clk_core``
     - 5.53 ns
     - ``rst_core`` to a copy flop (the host port's copy, with 928 sinks,
       reaches 5.40 ns)
     - 5.98 ns
     - 10.67 ns
   * - ``clk_tx``
     - 3.07 ns
     - ``rst_tx`` to a copy flop
     - 3.52 ns
     - 8.00 ns
   * - ``clk_sdram``
     - 4.26 ns
     - ``rst_sdram[0]`` into the controller of channel 0
     - 4.71 ns
     - 8.00 ns
   * - ``host_clk``
     - 3.11 ns
     - ``rst_host_port`` to the ``host_irq_n`` I/O register
     - 3.56 ns
     - 15.15 ns
   * - ``rx_clk[0]`` to ``rx_clk[3]``
     - 3.09 to 4.13 ns
     - ``rst_rx[p]`` and ``rst_rx_link[p]`` into the receive MAC
     - 4.58 ns at most
     - 8.00 ns

In the runs of the netlist without the copies (commit d2bf743, recorded in
runs/pnr-05.md), the output of ``core_sync`` fed every core unit directly, and
on seed 3 the core's critical path began at it (11.99 ns through 4.41 ns of
reset routing and the frame builder's logic). With the copies and no other change
to the RTL, seed 1 reaches 91.23 MHz on ``clk_core`` against 87.94 MHz
before, and its critical path (10.96 ns) lies inside a transport and holds no
reset net. ``clk_core`` still misses its 93.75 MHz.

The CONTROL requests live in the host domain (CONTROL is a host register).
Each request crosses into the core as a toggle, is stretched there to 16 core
cycles, and then sets the synchronizer of its target domain. The core request
sets ``core_sync`` only after the channels have drained. This also keeps
the core reset request out of the core, where it would clear its own
register.

The input, output and tristate registers of one I/O cell share one clock,
one clock enable and one set/reset. Give all three registers of a pin the same
reset, or none.

Clock crossings
---------------

Every crossing is a dual-clock FIFO with Gray-coded pointers or a two-flop
synchronizer of a level or a toggle. The routed delay of each crossing path,
from the launching flop to the first capturing flop, must stay below one
period of the faster of its two clocks. That is 8.00 ns wherever a 125 MHz
clock takes part, 10.67 ns between ``clk_core`` and ``host_clk``, and the
destination period for an asynchronous source.

.. list-table::
   :header-rows: 1
   :widths: 28 28 24 8 12

   * - Crossing
     - From, to
     - Synchronizer
     - Count
     - Bound
   * - receive frame FIFO of port *p*
     - ``rx_clk[p]`` ↔ ``clk_core``
     - Gray-pointer FIFO
     - 4
     - 8.00 ns
   * - transmit frame FIFO of port *p*
     - ``clk_core`` ↔ ``clk_tx``
     - Gray-pointer FIFO
     - 4
     - 8.00 ns
   * - request FIFO of channel *c*
     - ``clk_core`` ↔ ``clk_sdram``
     - Gray-pointer FIFO
     - 3
     - 8.00 ns
   * - response FIFO of channel *c*
     - ``clk_sdram`` ↔ ``clk_core``
     - Gray-pointer FIFO
     - 3
     - 8.00 ns
   * - host request FIFO
     - ``host_clk`` ↔ ``clk_core``
     - Gray-pointer FIFO
     - 1
     - 10.67 ns
   * - host response FIFO
     - ``clk_core`` ↔ ``host_clk``
     - Gray-pointer FIFO
     - 1
     - 10.67 ns
   * - link status and frame flag of port *p*
     - ``rx_clk[p]`` → ``clk_core``
     - two-flop level, two independent bits
     - 4
     - 8.00 ns
   * - clock monitor of port *p*
     - ``rx_clk[p]`` → ``clk_core``
     - two-flop toggle (RXC divided by 16)
     - 4
     - 8.00 ns
   * - finished-frame count of port *p*
     - ``clk_tx`` → ``clk_core``
     - Gray-coded count, two flops per bit
     - 4
     - 8.00 ns
   * - statistics snapshot request and acknowledge
     - ``clk_core`` ↔ ``rx_clk[p]`` and ``clk_tx``
     - two-flop toggle each way, counters held while read
     - 5
     - 8.00 ns
   * - STATUS bits, with the completion-pending and event-pending levels
     - ``clk_core`` (15 bits), ``clk_tx`` (1 bit) → ``host_clk``
     - two-flop level, each level launched from a flip-flop of its own clock
     - 16
     - 10.67 ns, 8.00 ns from ``clk_tx``
   * - HOST_ERROR flags (SDRAM error, event dropped, command dropped)
     - ``clk_core`` → ``host_clk``
     - two-flop level, each flag a pulse stretched to three ``clk_core``
       cycles (32.0 ns)
     - 3
     - 10.67 ns

A HOST_ERROR flag is a pulse, which the synchronizer catches because it is
wider than an HCLK period (15.15 ns) plus the synchronizer's setup and hold
window.

The snapshot counters are multi-bit values that are held still from the
acknowledge until the core has read them, so they need no synchronizer of
their own but must meet the same 8.00 ns bound. nextpnr prints the longest
routed path between each pair of clock domains as a ``Max delay`` line, and
for the clocked crossings those lines are the figures to hold against this
table. A reset source on another clock ends at the set of a synchronizer,
which nextpnr times as a setup path, so its delay is in the same lines.

Every level synchronizer (``sync_bits``) takes its input straight from a
flip-flop, a pin or a constant, so no decode or gate can glitch into the other
domain and no gate sits on the crossing for the placer to pull between the two
units. ``scripts/check_sync_sources.py`` elaborates the top without
optimization and checks the source of every first-stage bit. It also follows
the asynchronous set of every reset synchronizer, and the set or reset of
every other flop, back through ORs and inverters, and reports any other gate
on the way (see *Assertion and release*). It first runs on two small cases,
one with a level synchronizer behind a decode and one with reset
synchronizers behind a decode and an AND, and fails unless it reports exactly
those. The test command runs it through tests/checks/sync_sources.sh, which
checks the design and then shows the check failing on the reset case as a top
of its own.

Routed crossing delays
~~~~~~~~~~~~~~~~~~~~~~

The longest routed path between each pair of clocks, from its launching flop
or pad to its first capturing flop, on the committed seed of the release run
(runs/pnr-15.md, seed 4 of commit 55bc567). Every pair stays well inside its
bound, and the other three seeds of that run give figures of the same size.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - From
     - To
     - Routed delay
     - Bound
   * - no clock (pad or asynchronous start)
     - ``host_clk``
     - 4.22 ns
     - 15.15 ns
   * - ``clk_core``
     - ``clk_sdram``
     - 3.86 ns
     - 8.00 ns
   * - ``clk_core``
     - ``clk_tx``
     - 3.23 ns
     - 8.00 ns
   * - ``clk_core``
     - ``host_clk``
     - 2.96 ns
     - 10.67 ns
   * - ``clk_core``
     - ``rgmii_rxc[0]``
     - 3.34 ns
     - 8.00 ns
   * - ``clk_core``
     - ``rgmii_rxc[1]``
     - 3.36 ns
     - 8.00 ns
   * - ``clk_core``
     - ``rgmii_rxc[2]``
     - 2.33 ns
     - 8.00 ns
   * - ``clk_core``
     - ``rgmii_rxc[3]``
     - 1.87 ns
     - 8.00 ns
   * - ``clk_sdram``
     - ``clk_core``
     - 5.40 ns
     - 8.00 ns
   * - ``clk_tx``
     - ``clk_core``
     - 2.59 ns
     - 8.00 ns
   * - ``clk_tx``
     - ``host_clk``
     - 1.70 ns
     - 8.00 ns
   * - ``host_clk``
     - no clock (pad or asynchronous start)
     - 6.60 ns
     - 15.15 ns
   * - ``host_clk``
     - ``clk_core``
     - 1.48 ns
     - 10.67 ns
   * - ``rgmii_rxc[0]``
     - ``clk_core``
     - 1.89 ns
     - 8.00 ns
   * - ``rgmii_rxc[1]``
     - ``clk_core``
     - 1.82 ns
     - 8.00 ns
   * - ``rgmii_rxc[2]``
     - ``clk_core``
     - 1.65 ns
     - 8.00 ns
   * - ``rgmii_rxc[3]``
     - ``clk_core``
     - 2.17 ns
     - 8.00 ns

The latest reset release arc of each domain on the same run, with the
0.449 ns setup added, is:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25

   * - Clock
     - Arrival and setup
     - Period
   * - ``clk_core``
     - 6.77 ns
     - 10.67 ns
   * - ``clk_tx``
     - 4.17 ns
     - 8.00 ns
   * - ``clk_sdram``
     - 6.57 ns
     - 8.00 ns
   * - ``host_clk``
     - 5.59 ns
     - 15.15 ns
   * - ``rgmii_rxc[0]``
     - 3.72 ns
     - 8.00 ns
   * - ``rgmii_rxc[1]``
     - 3.22 ns
     - 8.00 ns
   * - ``rgmii_rxc[2]``
     - 3.70 ns
     - 8.00 ns
   * - ``rgmii_rxc[3]``
     - 3.51 ns
     - 8.00 ns

Reset crossings
~~~~~~~~~~~~~~~

A reset source that comes from another domain, or from no clock at all, is a
crossing. Its assertion is asynchronous and needs no bound. Its release can
come at any time relative to the target clock, so the first flop of the
synchronizer may go metastable, and the following stages give it a full
period to resolve. Where the source is a flop on another clock, its routed
delay to the synchronizer must meet the same bound as a clock crossing.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 8 12

   * - Reset
     - From, to
     - Synchronizer
     - Count
     - Bound
   * - global reset (PLL lock low)
     - PLL → every domain
     - ``reset_sync`` of each domain
     - 17
     - none, PLL output
   * - HRST_n
     - pin → ``host_clk``
     - ``host_sync``
     - 1
     - none, pin
   * - host reset requests (CONTROL)
     - ``host_clk`` → ``clk_core``
     - toggle through two flops (``pulse_sync``)
     - 9
     - 10.67 ns
   * - receive reset of port *p* (port loss or host request, held by the
       transport until its sweep ends)
     - ``clk_core`` → ``rx_clk[p]``
     - ``rx_sync``
     - 4
     - 8.00 ns
   * - transmit reset request
     - ``clk_core`` → ``clk_tx``
     - ``tx_sync``
     - 1
     - 8.00 ns
   * - channel reset request
     - ``clk_core`` → ``clk_sdram``
     - ``sdram_sync``
     - 3
     - 8.00 ns
   * - core reset, held until every channel reports its queue empty
     - ``clk_core`` → ``clk_core``
     - ``core_sync``
     - 1
     - 10.67 ns
   * - core reset into the finished-frame count
     - ``clk_core`` → ``clk_tx``
     - ``reset_sync`` in each MAC
     - 4
     - 8.00 ns
   * - FIFO side resets, each side held while the other is in reset
     - both clocks of each dual-clock FIFO
     - two flops each way, then a two-flop ``reset_sync`` per side
     - 16
     - as the FIFO's clock crossing

The core reset hold comes from a flop of the core domain itself, so its path
into ``core_sync`` is an ordinary timed path. It still goes through the
synchronizer, because the same set also carries the asynchronous global reset.
After HRST_n the host port stays not ready until every request it issued
before the reset has been answered. That rule lives in the host port and adds
no crossing.

Interface timing
----------------

nextpnr does not time paths through the pads and gives the primary clock
network zero delay, so the external interfaces are budgeted here by hand.
Figures marked *model* come from the speed grade 8 timing database of
Project Trellis, which nextpnr uses. Figures marked *assumed* come from no
checked source and must be confirmed against the chosen parts and the board.
The generic DDR figures of the ECP5 and ECP5-5G Family Data Sheet (section
External Switching Characteristics) could not be read here, so the values
used for them are marked assumed as well.

.. list-table:: Figures used by several budgets
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Source
   * - LVCMOS33 output buffer, PADDO to pad
     - 1.819 to 2.193 ns
     - model
   * - LVCMOS33 input buffer, pad to PADDI
     - 0.921 to 0.970 ns
     - model
   * - output register, clock to IOLDO
     - 1.018 ns
     - model
   * - ODDRX1F, clock to IOLDO
     - 0.739 to 0.743 ns
     - model
   * - input register setup, hold
     - 0.317 ns, 0.258 ns
     - model
   * - I/O clock skew within a bank and PLL jitter, together
     - ±0.2 ns
     - assumed
   * - primary clock skew between banks 1 and 4
     - ±0.3 ns
     - assumed

RGMII receive
~~~~~~~~~~~~~

The PHYs run in RGMII-ID mode and delay RXC by 2 ns, so RXC arrives centred
in each half-cycle. RXD and RX_CTL pass through a fixed input delay of 39 taps
into IDDRX1F, which is clocked by RXC on its PCLKT pin through a primary clock.
This is the GDDRX1_RX.SCLK.Centered arrangement, and 39 taps is the delay that
nextpnr uses for its SCLK_CENTERED mode.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Source
   * - data valid before RXC at the PHY (TsetupT)
     - 1.2 ns min
     - RGMII version 2.0, timing specifics
   * - data valid after RXC at the PHY (TholdT)
     - 1.2 ns min
     - RGMII version 2.0, timing specifics
   * - RXC to RXD and RX_CTL skew on the board
     - ±0.1 ns
     - assumed
   * - setup and hold at the FPGA pins
     - 1.1 ns, 1.1 ns
     - 
   * - FPGA setup and hold, GDDRX1_RX.SCLK.Centered
     - 0.52 ns, 0.52 ns
     - assumed
   * - slack, setup and hold
     - 0.58 ns, 0.58 ns
     - 

The 1.1 ns at the pins also meets the 1.0 ns (TsetupR, TholdR) that RGMII
version 2.0 gives the receiver.

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave through ODDRX1F on ``clk_tx``, and TXC leaves through an
ODDRX1F with D0 = 1 and D1 = 0, so clock and data edges are aligned at the
pins. The PHY adds the 2 ns clock delay.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Source
   * - data to TXC skew at the FPGA pins, GDDRX1_TX.SCLK.Aligned
     - ±0.3 ns
     - assumed
   * - TXC to TXD and TX_CTL skew on the board
     - ±0.1 ns
     - assumed
   * - skew at the PHY pins
     - ±0.4 ns
     - 
   * - skew the PHY accepts with its delay on (TskewT)
     - ±0.5 ns
     - RGMII version 2.0, timing specifics
   * - slack
     - 0.1 ns
     - 

The margin is small. It rests on the board matching TXC and its data lines,
and it grows by whatever the chosen PHY accepts beyond TskewT.

SDRAM command and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Time runs from a rising edge of ``clk_sdram`` at the I/O cells. Commands,
address, DQM and write data leave from output registers at that edge. The
SDRAM clock leaves through an ODDRX1F with D0 = 0 and D1 = 1, so it rises
4 ns later, in the middle of the command window. Launch and capture share the
clock tree, so its insertion delay cancels.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Source
   * - command valid at the pin (1.018 + 1.819 to 2.193)
     - 2.84 to 3.21 ns
     - model
   * - SDRAM CLK rising at the pin (4.0 + 0.739 + 1.819 to 4.0 + 0.743 +
       2.193)
     - 6.56 to 6.94 ns
     - model
   * - CLK to command skew on the board
     - ±0.1 ns
     - assumed
   * - setup at the SDRAM (6.56 − 3.21 − 0.1 − 0.2)
     - 3.05 ns
     - 
   * - hold at the SDRAM (8.0 + 2.84 − 6.94 − 0.1 − 0.2)
     - 3.60 ns
     - 
   * - SDRAM input setup, hold (tIS, tIH)
     - 1.5 ns, 0.8 ns
     - assumed
   * - slack, setup and hold
     - 1.55 ns, 2.80 ns
     - 

The SDRAM figures in this and the next budget are assumed for a -7 speed
grade (143 MHz at CL3) part. They match the -7 column of Table 16 of the
Alliance Memory AS4C32M16SB data sheet, and the 512 Mb by 32 part that is
fitted must be checked against them.

SDRAM read capture
~~~~~~~~~~~~~~~~~~

When the output registers take a READ at edge *n*, the SDRAM registers it
at its clock edge E0, 6.56 to 6.94 ns later at the FPGA pin plus the flight to
the SDRAM. With CL3 the data is valid from tAC after E0 + 16 ns until tOH after
E0 + 24 ns. The input register of each DQ pin captures it with ``clk_sdram`` at
edge *n* + 4 (32 ns), with no input delay. Word *i* of a burst is captured at
edge *n* + 4 + *i*.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Source
   * - CLK flight to the SDRAM, DQ flight back
     - 0.3 to 0.8 ns each
     - assumed
   * - access time (tAC, CL3), output hold (tOH)
     - 5.4 ns max, 2.5 ns min
     - assumed
   * - new data at the input register (6.94 + 0.8 + 16 + 5.4 + 0.8 + 0.97)
     - 30.91 ns
     - 
   * - old data gone at the input register (6.56 + 0.3 + 24 + 2.5 + 0.3 +
       0.921)
     - 34.58 ns
     - 
   * - setup slack at 32 ns (32 − 30.91 − 0.317 − 0.2)
     - 0.57 ns
     - 
   * - hold slack at 32 ns (34.58 − 32 − 0.258 − 0.2)
     - 2.12 ns
     - 

An input delay would move the data later and only eat the setup slack. Edge
*n* + 5 misses the window, and capture on the falling edge at 36 ns would need
at least 1.7 ns of uncalibrated delay taps. So the rising edge at *n* + 4
without delay is used, with 3.67 ns of window at the register.

Host bus
~~~~~~~~

Every host input is captured in its I/O cell by ``host_clk`` after a fixed
input delay of 59 taps, the delay that nextpnr uses for the SCLK_ZEROHOLD
mode. Every host output, including the HD tristate control, leaves from a
register in its I/O cell. The bus runs at 66 MHz (15.15 ns).

The host port is placed inside the die, far from banks 1 and 4, so every hop
between a pin register and the port is a long route. Each captured input is
therefore registered once more in the fabric before any decoding, and each
output register is loaded straight from a fabric register. The hops to and
from the pins carry routing only, and every path with logic starts and ends
in the fabric. This adds two HCLK periods to every bus cycle, which the host
bus protocol absorbs through HRDY_n.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Source
   * - host outputs valid after HCLK at the host
     - 1.5 to 6.0 ns
     - assumed
   * - host input setup, hold
     - 4.0 ns, 1.0 ns
     - assumed
   * - HCLK and data flight on the board
     - 0.5 to 1.0 ns each
     - assumed
   * - FPGA input setup, hold with the 59-tap delay
     - 2.0 ns, 0.0 ns
     - assumed
   * - FPGA clock to output from the HCLK pin
     - 2.0 to 6.0 ns
     - assumed
   * - inputs: data changes after HCLK at the FPGA pin
     - 1.0 to 6.5 ns
     - 
   * - inputs: slack, setup and hold (with the bank 1 to bank 4 skew)
     - 6.35 ns, 0.70 ns
     - 
   * - outputs: data changes after HCLK at the host
     - 3.0 to 8.0 ns
     - 
   * - outputs: slack, setup and hold
     - 3.15 ns, 2.00 ns
     - 

The output budget still closes with an FPGA clock-to-output of up to 9.15 ns.
The management interface runs at 2.36 MHz from registers on ``host_clk`` and
needs no budget here. ``phy_mdio`` and its enable pass through the I/O cell's
flops, so they change one host cycle after MDC falls, which still leaves 13
cycles (197 ns) of setup before MDC rises.

Hold inside the device
~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 checks hold after routing on every register input that it times,
with the least delays of the speed grade (a clock to Q time of 0.33 ns rather
than 0.40 ns, and the least routing delays). When a path fails, the log holds
a line ``N Hold/min time violations (showing 10 worst paths)`` and one
``ERROR: Hold/min time violation`` line per path, and when none fails the log
holds neither. ``scripts/check_timing.py`` reads the log of the run (by
default ``nextpnr.log`` beside the report) and fails on any such line, on a
count that does not match the listed paths, on a log without completed
routing and on a log without the timing analysis that follows it.

.. list-table:: What the hold analysis covers
   :header-rows: 1
   :widths: 34 66

   * - Endpoint or effect
     - Treatment in nextpnr-ecp5
   * - slice flip-flop inputs, LUT RAM writes
     - hold times of the database (0.232 ns on DI and M, 0.116 ns on CE,
       0 on LSR, up to 0.278 ns on the LUT RAM write address)
   * - block RAM inputs
     - hold times of the database, up to 0.323 ns (WEB)
   * - I/O registers, fabric side
     - fixed setup 0.1 ns and hold 0, where the database has hold 0 on
       TXDATA and TSDATA and 0.062 ns on CE
   * - I/O registers, pad side
     - not timed, the pads are asynchronous start and end points
   * - primary clock networks
     - zero delay at every sink, so no skew within a clock
   * - clocks on fabric routing or through logic
     - routing delay of the clock net and LUT delays in its path, applied
       with the wrong sign (see below)
   * - paths between the PLL outputs and the input clocks
     - not related, so no hold check between clocks

The hold probes in ``tests/flow`` delay a clock through six LUTs and fabric
routing. When the delayed clock captures a path launched on the undelayed
clock, the capture edge trails by about 3.6 ns against a data path of 0.9 ns,
which is a real hold failure, and nextpnr reports nothing. When the delayed
clock launches instead, which is safe, nextpnr reports a hold violation. The
design therefore keeps every clock on a primary clock with no logic in its
path, and ``scripts/check_timing.py`` fails on any clock name that is not a
primary clock net.

The skew within one primary clock is not analysed, so it is bounded here. The
least hold margin of any register-to-register path of a clock, which is its
least arrival minus the hold time of its sink, must exceed the skew of the
clock network. The skew is assumed to be at most 0.3 ns, the figure used for
the primary clock between banks 1 and 4 above. The routed check computes the
margin for each clock from the per-net arc delays and the hold times of the
database, and fails when it is 0.3 ns or less. On the committed seed of the
release run (runs/pnr-15.md, seed 4 of commit 55bc567) the least margin is
0.41 ns on every clock, a direct Q to M hop (0.639 ns least arrival against a
0.231 ns hold). The pad side of every I/O register is covered by the hold
rows of the interface budgets above.

I/O primitives in the top level
-------------------------------

The budgets hold only if the top level builds each pin as below. All registers
named here must be packed into the I/O cells, which nextpnr does for these
primitives.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Pins
     - Primitives
     - Clock and settings
   * - ``rgmii_rxd``, ``rgmii_rx_ctl``
     - DELAYG into IDDRX1F
     - ``rgmii_rxc[p]``, DEL_MODE "USER_DEFINED", DEL_VALUE 39
   * - ``rgmii_txd``, ``rgmii_tx_ctl``
     - ODDRX1F
     - ``clk_tx``
   * - ``rgmii_txc``
     - ODDRX1F, D0 = 1, D1 = 0
     - ``clk_tx``
   * - ``sdram_clk``
     - ODDRX1F, D0 = 0, D1 = 1
     - ``clk_sdram``
   * - other SDRAM outputs
     - OFS1P3DX
     - ``clk_sdram``
   * - ``sdram_dq``
     - BB with OFS1P3DX for the data, OFS1P3DX for T (high releases the pin)
       and IFS1P3DX for the capture
     - ``clk_sdram``, no input delay, one T register per pin
   * - host inputs and ``host_d``
     - DELAYG into IFS1P3DX, and for ``host_d`` a BB with OFS1P3DX for the
       data and for T
     - ``host_clk``, DEL_MODE "USER_DEFINED", DEL_VALUE 59
   * - ``host_rdy_n``, ``host_irq_n``
     - OFS1P3DX
     - ``host_clk``
   * - ``phy_mdio``
     - BB with OFS1P3BX for the data and for T, both set by the host reset
     - ``host_clk``, no clock enable, because the two flops of one I/O cell
       share it
   * - ``host_rst_n``
     - input buffer into the host reset synchronizer
     - asynchronous
   * - ``clk_osc_25``
     - EHXPLLL CLKI, nothing else on the net
     - 

Set DEL_VALUE as a number. read_slang writes the default DEL_VALUE 0 into the
netlist, and nextpnr then ignores DEL_MODE, so a DELAYG with only
DEL_MODE "SCLK_CENTERED" gets no delay at all. A tristate written as
``assign pin = enable ? data : 'z`` leaves an inverter in the fabric between
the enable register and the pad, and that register stays out of the I/O cell.
Instantiate BB and drive its T input straight from a register instead.

read_slang knows the vendor primitives only when they are loaded first. The
trial run under *What was run* read them with
``read_verilog -lib +/ecp5/cells_sim.v``
(for IFS1P3DX, OFS1P3DX and BB) and ``read_slang -v`` on
``/usr/local/share/yosys/ecp5/cells_bb.v`` (for EHXPLLL, DELAYG, IDDRX1F and
ODDRX1F). Parameters of a primitive loaded by ``read_verilog -lib`` cannot be
set from SystemVerilog, which is why BB is used rather than TRELLIS_IO.

Floorplan
---------

The receive MACs, the SDRAM controllers and the host bus interface are held
by their banks; every other unit takes the place the placer finds for it. The
golden and the field image use the same floorplan.

``flow/floorplan.py`` applies it, and ``flow/pnr.sh`` passes it to
nextpnr-ecp5 with ``--pre-place`` on every run unless ``PNR_FLOORPLAN`` names
another script or is set empty. It creates the regions through nextpnr's
Python interface (``ctx.createRectangularRegion`` and
``ctx.constrainCellToRegion``). nextpnr-ecp5 reads no region from the LPF: it
passes over ``UGROUP`` and ``REGION`` without a word and stops on ``LOCATE
UGROUP`` (runs/pnr-06.md).

How the regions were drawn
~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr's static placer (``--placer static``, as in ``flow/pnr.sh``) solves
for cell positions by wirelength and density alone and applies the regions
only when it legalizes the solution: a constrained cell that the solve put
outside its region is moved to the nearest free site inside it, and the
annealing pass after that only swaps cells. A region that disagrees with the
solve therefore costs wire, however large it is. Regions drawn from the plan,
each port by its PHY bank and the directory in the centre, cost 37% to 40%
more wire and lowered clk_core and clk_tx (runs/pnr-06.md and runs/pnr-12.md):
the solve puts all four movers left of the centre with the channel core
sides, not by their PHY banks.

The regions are therefore drawn where the solve puts each unit. The script
``flow/floorplan_regions.py`` reads the placements of seeds 1 to 4 without a
floorplan and gives each unit the box of the 5% to 95% quantiles of its cells
on each axis, two tiles wider. ``flow/floorplan.py`` holds its table for all
32 units (each MAC, parser, builder, transport and mover, the sequencer, the
walker, each controller and channel core side, and the host bus, core and
FIFOs) and holds the units named in ``HELD``. On the netlist of commit
10e8e0e, holding all 32 met every clock on seeds 3 and 4 but not on seed 1,
and holding the pin-facing units only met every clock on seeds 1, 2 and 4
(runs/pnr-13.md); on the release netlist of commit 55bc567 it meets every
clock on seeds 2, 3 and 4 (runs/pnr-15.md). Those three kinds
of unit are the ones whose place the pins fix, and holding them keeps their
I/O paths and their clock domains (the receive clocks, clk_sdram, host_clk)
short whatever the core units do.

The grid runs from x 0 at the left edge to x 126 and from y 0 at the top to
y 95. Logic tiles fill x 2 to 124 and y 2 to 93, and each holds 8 LUTs and
8 FFs. Block RAM sits in rows, not columns, at y 22, 46, 70 and 82, with 52
DP16KD sites in each row, and the multipliers take rows 10, 34 and 58. The
pads of bank 7 lie at x 0 from y 11 to 44 (port 1 at y 23 to 32, port 0 at
y 38 to 44), bank 6 at x 0 from y 47 to 92, bank 0 at y 0 from x 4 to 65,
bank 1 at y 0 from x 69 to 121, bank 2 and bank 3 at x 126 like banks 7 and
6, and bank 4 at y 95 from x 96 to 121.

Held regions
~~~~~~~~~~~~

Corners are given as (x0, y0) to (x1, y1), both ends included. The loads are
those of the netlist of commit 10e8e0e, from the script's report.

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 16 10 20

   * - Region
     - Corners
     - LUTs
     - FFs
     - DP16KD
     - Reason
   * - port0_mac
     - (2, 4) to (63, 49)
     - 893 of 20,832
     - 1,269 of 20,832
     - 4 of 54
     - RGMII pins of port 0 in bank 7
   * - port1_mac
     - (2, 2) to (54, 29)
     - 869 of 11,024
     - 1,270 of 11,024
     - 4 of 23
     - RGMII pins of port 1 in bank 7
   * - port2_mac
     - (83, 2) to (124, 49)
     - 881 of 14,784
     - 1,266 of 14,784
     - 4 of 34
     - RGMII pins of port 2 in bank 2
   * - port3_mac
     - (65, 2) to (122, 26)
     - 895 of 10,672
     - 1,265 of 10,672
     - 4 of 24
     - RGMII pins of port 3 in bank 2
   * - channel0_controller
     - (2, 65) to (61, 90)
     - 394 of 11,520
     - 926 of 11,520
     - 2 of 52
     - SDRAM pins of channel 0 in bank 6
   * - channel1_controller
     - (88, 59) to (124, 78)
     - 375 of 5,624
     - 928 of 5,624
     - 2 of 15
     - SDRAM pins of channel 1 in bank 3
   * - channel2_controller
     - (10, 2) to (52, 40)
     - 378 of 12,384
     - 930 of 12,384
     - 2 of 19
     - SDRAM pins of channel 2 in bank 0
   * - host_bus
     - (81, 11) to (109, 62)
     - 131 of 11,136
     - 246 of 11,136
     - 0 of 26
     - host bus pins in bank 1, below them

The held units take 12,952 of the 93,389 LUT, FF and block RAM cells, and no
region is above 16% of its sites. The field image adds its atomics to the
transports and movers, which are not held, so the same regions serve it.
Block RAM is counted against its region but placed freely (see below).

Two rules of nextpnr
~~~~~~~~~~~~~~~~~~~~

The annealing pass can swap a constrained cell out of its region, because a
swap checks the region of the moving cell only, and it searches for the next
site of such a cell around the nearest point of the region's bounding box and
never gives up. A region must therefore be one rectangle of logic tiles, so
that the search always finds a site, and block RAM is counted against its
region but not constrained, because a DP16KD swapped out of a region whose
edge lies more than three rows from a DP16KD row stops the placer for good.
The first trial, which broke both rules, stopped in the annealing pass on
seeds 1 and 2 (runs/pnr-06.md).

Cell names
~~~~~~~~~~

A cell is assigned by the hierarchy prefix of its name (for example
``g_port[2].mac.``). Synthesis names a cell after a nearby net, and
when that net has no name of its own, the name is taken from a net several
cells away, possibly in another unit. The script therefore trusts a name only
when at most two cells lie between the cell and the named net, and, for a cell
that carries the RTL file in its ``src`` attribute, only when the file belongs
to the unit of the prefix. Cells that nextpnr places together (a carry chain,
a LUT and the FF it feeds, a LUT RAM) all go to the region that most of their
trusted members have.

The script stops the run with an error when a held unit matches no cell, and
when a region is given more DP16KD, LUTs or FFs than it has sites. Because
the regions are keyed to prefixes and not to cell counts, a netlist change
needs no edit here unless a unit is renamed or moved in the hierarchy; when
units change in size or place, run ``flow/floorplan_regions.py`` on new
placements without the floorplan and replace the table.
``tests/flow/test_floorplan.py`` runs the script on a stand-in context and
on a small counter that holds no unit, where nextpnr must stop.

``scripts/placement_png.py`` draws a placement by unit from the
``placement.txt`` that ``flow/pnr.sh`` writes before routing, and counts the
held cells that the annealing pass left outside their regions (one of 12,952
on seed 1 of runs/pnr-13.md). Give it the place-and-route folder (for example
``build/pnr/seed1``) and the PNG to write. Cells whose names are not trusted
are drawn as *other*.

Flash image
-----------

Both images of a release come from one commit, share this pinout, bank plan,
clock plan and floorplan, and each passes every release check before the
flash image is made. ``make flash`` (``flow/flash.sh``) combines the two
committed bitstreams with ecpmulti into ``build/flash/caragana_flash.bin`` for
a 128 Mb SPI flash.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Address
     - Image
     - Use
   * - 0x000000
     - golden (``ATOMICS`` = 0)
     - loaded at power-up. Its bitstream carries the address of the next
       image, which ecpmulti writes.
   * - 0x800000
     - field (``ATOMICS`` = 1)
     - loaded when PROGRAMN is pulsed after the golden image is running

The golden image therefore boots first, and the field image runs only after
the board asks for it, so a field image that fails to load leaves the device
with the golden image at the next power-up. Each image takes about 2.2 MB of
the 8 MB half it sits in. ``scripts/check_flash.py`` checks that each address
holds an LFE5U-85F bitstream and that erased flash separates them. ecpmulti
aborts when given a single input, and its golden option reported an
address-order error in a trial, so both bitstreams are passed as plain
inputs. What the board does with PROGRAMN, and the device's fallback on a
failed load, were not exercised here, because no board was used.

Checking the pin plan
---------------------

Run ``python3 scripts/check_lpf.py`` from the repository root. It reads the
port list from ``rtl/caragana_top.sv`` (or a yosys JSON netlist given with
``--yosys-json``) and the package from the Trellis ``iodb.json`` of the
LFE5U-85F, prints the pins used in each bank and the count of each I/O
standard, and exits with 1 on any problem and 2 when it cannot run.

It accepts three statements, each ending with a semicolon: ``LOCATE COMP
"<port bit>" SITE "<pin>"``, ``IOBUF PORT "<port bit>"`` with IO_TYPE and
optionally SLEWRATE, DRIVE and PULLMODE, and ``FREQUENCY PORT|NET "<name>"
<value> MHZ``. A port bit is written with its index, as in
``"rgmii_rxd[3]"``. Any other statement is an error. nextpnr passes over
unknown commands and constraints on names that are not cells without a word,
and a second IOBUF for a port silently overrides the first.

The check fails when a pin is missing from the package, is used twice or lies
in bank 8, when a port bit lacks its LOCATE or IOBUF or sits outside its bank
in the plan above, when a bank mixes VCCIO levels or departs from its planned
VCCIO, when a constraint names something that is not a port bit, when a
clock input is not on its PCLKT or PLL input pin, when a clock lacks its
FREQUENCY or differs from the clock plan, when DRIVE or SLEWRATE is set on an
input or DRIVE on a non-3.3 V pin, and when an attribute or I/O standard is
one it does not know. ``tests/lpf/test_lpf.py`` runs it
on the LPF and on the bad cases ``tests/cases/lpf_bad_*.lpf``, each of which
must fail with its own messages and no others.

What was run
~~~~~~~~~~~~

The check passes on the LPF and fails as expected on all twelve bad cases,
and the 18 tests of ``tests/lpf`` pass. A throwaway design with the ports of
``caragana_top`` and the PLL above was synthesized with synth_ecp5 and placed
and routed with nextpnr-ecp5 (``--85k --package CABGA756 --speed 8``) against
the LPF. It built every pin as in the table of I/O primitives, except that the
host control inputs were registered without the delay and MDIO used a plain
tristate assignment.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Value
   * - LOCATEs honoured, read back from the routed netlist
     - 289 of 289
   * - PLL placement
     - EHXPLL_UL, fed from C5
   * - primary clocks (DCCA)
     - 8 of 56, exactly the eight clocks above
   * - registers in I/O cells
     - 279 (156 IOLOGIC, 123 SIOLOGIC), 128 tristate registers
   * - delay taps in the bitstream
     - 20 cells at 39, 58 cells at 59
   * - warnings
     - none
   * - ecppack
     - packs

Nothing here times the pads. The interface budgets rest on the figures in
their tables, the assumed ones included, and no board or part has been
measured.
