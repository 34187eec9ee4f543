# pnr-03: full-device run after the transport rework, seeds 1 and 2

Netlist of commit d8788d5 (`bash flow/synth.sh`, 30,939 LUT4, 2,896 CCU2C,
914 DPR16X4, 40,254 FF, 117 DP16KD), then `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --placer static --seed N` with router1 and
constraints/caragana.lpf, seeds 1 and 2 side by side. Placement took about 11
minutes, routing 1,524 s on seed 1 and 1,397 s on seed 2. Both routed with no
overused wire. The clock and crossing figures below are the output of
`scripts/check_timing.py` on each report.

## Utilization after routing

| Resource | pnr-02 | pnr-03 | Device |
|---|---|---|---|
| TRELLIS_COMB | 48,167 (57%) | 44,062 (52%) | 83,640 |
| TRELLIS_FF | 39,659 (47%) | 39,767 (47%) | 83,640 |
| TRELLIS_RAMW | 1,434 | 914 | 10,455 |
| DP16KD | 116 | 117 (56%) | 208 |
| TRELLIS_IO | 289 | 289 (79%) | 365 |
| DCCA (global clocks) | 8 | 8 | 56 |

## Clocks after routing

| Clock | Target | pnr-02 | pnr-03 seed 1 | pnr-03 seed 2 |
|---|---|---|---|---|
| clk_core | 93.75 MHz | 71.81 | 75.47 | 76.51 |
| clk_sdram | 125 MHz | 116.89 | 121.23 | 128.65 |
| host_clk | 66 MHz | 64.20 | 63.94 | 66.67 |
| clk_tx | 125 MHz | 148.68 | 166.69 | 165.37 |
| rgmii_rxc[0] | 125 MHz | 142.96 | 137.25 | 133.46 |
| rgmii_rxc[1] | 125 MHz | 145.29 | 140.17 | 127.50 |
| rgmii_rxc[2] | 125 MHz | 144.09 | 142.15 | 150.20 |
| rgmii_rxc[3] | 125 MHz | 180.12 | 162.44 | 161.39 |

The worst setup slack on clk_core is -2.58 ns on seed 1. The bins of the slack
histogram below zero hold between about 500 and 1,200 endpoints, against about
5,500 in pnr-02.
nextpnr-ecp5 does not analyse hold, so no hold figure exists. Every crossing
stays inside its bound; the longest is clk_core to clk_sdram at 5.95 ns
against 8.00 ns.

## Worst paths

    clk_core   g_channel[1].channel_unit.response_fifo fetch register -> 2.79 ns -> g_port[0..3].mover
               next_channel pick -> chan_response_adapter in_ready -> chan_core out_free ->
               g_channel[0].channel_unit.response_fifo fetch -> EBR read enable     13.25 ns, 12 LUT levels, 10.44 ns routing
    clk_sdram  g_channel[0].channel_unit.controller.same_bank -> scheduler -> same_bank   8.25 ns, 10 LUT levels
    host_clk   host_a[26] input register -> bus decode -> host_d[29] T register       15.64 ns, 13.42 ns routing

The transport's receive decision, the limit of pnr-02, is gone. The new clk_core
limit is the response handshake: one channel's response valid runs through a
mover's round-robin channel choice and its ready, through the response adapter
and chan_core's output stage, into another channel's response FIFO read enable,
across the die in one cycle. The clk_sdram path is the scheduler loop of
pnr-02, shorter by placement only. The host path is unchanged.

## What follows

A two-entry register slice at every channel boundary, so that the adapter's
ready into chan_core and the requesters' channel choice come from flip-flops;
the scheduler loop cut by a registered request-FIFO head; the host bus decoded
from fabric registers (done after this run, commit a50db87).
