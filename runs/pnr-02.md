# pnr-02: full-device place and route after the size work

Netlist of synth-02 (commit 97e4942), `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --placer static --seed 1` with constraints/caragana.lpf, router1
(`make pnr`), and a second run with router2 on the same netlist.

## Utilization after packing

| Resource | pnr-01 | pnr-02 | Device |
|---|---|---|---|
| TRELLIS_COMB | 73,323 (87%) | 48,167 (57%) | 83,640 |
| TRELLIS_FF | 39,028 (46%) | 39,659 (47%) | 83,640 |
| DP16KD | 116 | 116 | 208 |
| TRELLIS_IO | 289 | 289 | 365 |

## Clocks after placement

The placer's estimate, before routing:

| Clock | Target | pnr-01 | pnr-02 |
|---|---|---|---|
| clk_core | 93.75 MHz | 44.7 | 59.3 |
| clk_tx | 125 MHz | 76.3 | 119.7 |
| clk_sdram | 125 MHz | 94.9 | 93.3 |
| host_clk | 66 MHz | 52.8 | 46.9 |
| rgmii_rxc[0] | 125 MHz | 117.9 | 121.5 |
| rgmii_rxc[1] | 125 MHz | 94.3 | 114.6 |
| rgmii_rxc[2] | 125 MHz | 125.5 | 132.6 |
| rgmii_rxc[3] | 125 MHz | 137.6 | 162.9 |

Every unit meets a third above its clock out of context (ooc-02.md), so the
losses here are paths that cross the die: the movers and the walker reach all
three channels, which sit by banks 6, 3 and 0, and the host address inputs in
bank 4 reach the data outputs in bank 1 within one HCLK period. No floorplan
constraint and no register stage on the long hops is in place yet.

## Routing

router1 routed all 246,470 arcs in 2,015 s, after 543,622 iterations, with no
overused wire left. An earlier reading of this run, 21,481 arcs still queued
after 1,608 s, was taken for a stall; the queue kept shrinking and emptied. A
second run with router2 on the same placement did not converge: its overused
wires fell to 6,284 by iteration 13 and then rose again, and it was stopped.

    Info:     543622 |   145191     394596 |   81   505 |         0|       2.05    2014.54|
    Info: Routing complete.
    Info: Router1 time 2014.54s

The routed design was packed by `ecppack --compress` into a 1.43 MB bitstream.

## Utilization after routing

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 48,167 (57%) | 83,640 |
| TRELLIS_FF | 39,659 (47%) | 83,640 |
| TRELLIS_RAMW (LUT RAM write ports) | 1,434 (13%) | 10,455 |
| DP16KD | 116 (55%) | 208 |
| TRELLIS_IO | 289 (79%) | 365 |
| IOLOGIC, SIOLOGIC | 156, 122 | 224, 141 |
| DCCA (global clocks) | 8 | 56 |
| EHXPLLL | 1 | 4 |

## Clocks after routing

| Clock | Target | Achieved | Worst setup slack | Worst path |
|---|---|---|---|---|
| clk_core | 93.75 MHz | 71.81 MHz | -3.26 ns | 13.93 ns, 14 LUT levels, 10.74 ns of it routing |
| clk_sdram | 125 MHz | 116.89 MHz | -0.56 ns | 8.56 ns, 9 LUT levels, 6.54 ns routing |
| host_clk | 66 MHz | 64.20 MHz | -0.42 ns | 15.58 ns, 9 LUT levels, 13.36 ns routing |
| clk_tx | 125 MHz | 148.68 MHz | +1.27 ns | 6.73 ns |
| rgmii_rxc[0] | 125 MHz | 142.96 MHz | +1.00 ns | 7.00 ns |
| rgmii_rxc[1] | 125 MHz | 145.29 MHz | +1.12 ns | 6.88 ns |
| rgmii_rxc[2] | 125 MHz | 144.09 MHz | +1.06 ns | 6.94 ns |
| rgmii_rxc[3] | 125 MHz | 180.12 MHz | +2.45 ns | 5.55 ns |

nextpnr-ecp5 0.11 does not analyse hold, so no hold figure exists for this run.
The slack histogram puts about 5,500 endpoints below zero, most of them between
-2.4 and -1.5 ns.

The worst paths, from the routed report:

    clk_core   g_port[1].transport.reads_retired (LUT RAM) -> receive decision -> staging
               write enable -> g_port[1].transport.reads_issued WRE       13.93 ns
    clk_sdram  g_channel[1].channel_unit.controller.same_bank -> free_index -> request_fifo
               fetch -> take_head -> copy_beat -> same_bank               8.56 ns
    host_clk   host_a[27] input register (121,0) -> 4.31 ns to (105,68) -> bus decode and
               link state -> tristate_next -> 1.86 ns to host_d[31] T register (116,0)  15.58 ns

Every crossing stays inside its bound from the clock-crossing table of the pin
and clock document. The longest is clk_core to clk_sdram at 6.59 ns against
8.00 ns; clk_core to host_clk is 5.82 ns against 10.67 ns.

## Cause

The clk_core path is the transport's old receive decision (twelve LUT-RAM read
copies through 16:1 multiplexers into the slot reservation), which the
out-of-context work after this netlist already split (ooc-02.md). The
clk_sdram path is the scheduler loop through the request FIFO's read side,
which out of context had 5.3 ns and here pays two to three times the routing
per level. The host path runs twice across the die in one HCLK period, from the
address pins of bank 4 to logic placed near the centre and back to the data
pins of bank 1.

## What follows

A routed run of the current netlist, with the transport rework, to see the next
clk_core limit. Then the scheduler loop cut by a registered FIFO head, the host
bus decoded from fabric registers so that only register-to-register hops reach
the pins, and a floorplan that keeps each channel's core side by its bank as
the plan says.
