# pnr-05: the current netlist on seeds 1 to 3

Netlist of commit d2bf743 (`bash flow/synth.sh`: 32,454 LUT4, 3,617 CCU2C,
914 DPR16X4, 42,990 FF, 117 DP16KD), placed and routed by `bash flow/pnr.sh N`
(router1, static placer, no allow-fail option) on seeds 1, 2 and 3 side by
side. Every seed routed with no overused wire, in 2,774 s, 2,500 s and 1,271 s;
placement took about 14 minutes. The clock and crossing figures are the output
of `scripts/check_timing.py` on each report. The placement picture is seed 1's.

## Utilization after packing

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 47,243 (56%) | 83,640 |
| TRELLIS_FF | 42,503 (50%) | 83,640 |
| TRELLIS_RAMW | 914 (8%) | 10,455 |
| DP16KD | 117 (56%) | 208 |
| TRELLIS_IO | 289 (79%) | 365 |
| DCCA (global clocks) | 8 | 56 |

## Clocks after routing

| Clock | Target | pnr-03 seed 1 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| clk_core | 93.75 MHz | 75.47 | 87.94 | 85.76 | 83.40 |
| clk_sdram | 125 MHz | 121.23 | 160.77 | 159.01 | 162.84 |
| host_clk | 66 MHz | 63.94 | 84.80 | 90.37 | 82.18 |
| clk_tx | 125 MHz | 166.69 | 158.25 | 160.44 | 160.13 |
| rgmii_rxc[0] | 125 MHz | 137.25 | 122.61 | 122.74 | 121.77 |
| rgmii_rxc[1] | 125 MHz | 140.17 | 143.04 | 140.04 | 141.62 |
| rgmii_rxc[2] | 125 MHz | 142.15 | 156.69 | 156.01 | 162.05 |
| rgmii_rxc[3] | 125 MHz | 162.44 | 154.25 | 150.65 | 152.14 |

On seed 1 fewer than 243 endpoints have negative slack, the worst -0.71 ns.
nextpnr-ecp5 does not analyse hold. Every crossing stays inside its bound; the
longest is clk_core to clk_sdram at 6.61 ns against 8.00 ns on seed 1.

## Worst paths

    clk_core      seed 1  g_port[1].transport.psn_behind -> receive decision -> g_port[1].parser push
                          (the transport's ready into the parser)          11.37 ns, 12 LUT levels, 8.82 ns routing
                  seed 2  g_channel[1].channel_unit.core_side.owner_tag -> g_port[0], g_port[3].mover
                          next_channel -> 2.96 ns -> core_side.response_data   11.66 ns, 8 LUT levels
                  seed 3  clocks.core_sync.rst_out -> 4.41 ns -> g_port[2].builder and mac.engine
                          tx_fifo logic                                    11.99 ns, 11 LUT levels
    rgmii_rxc[0]  seed 1  g_port[0].mac.engine.receiver.length -> count_error   8.16 ns, 10 LUT levels
    host_clk      seed 1  host.bus.address (fabric copy) -> management frame register   11.79 ns

## Cause and what follows

The SDRAM scheduler stages lift clk_sdram to 160 MHz, and the host bus decoded
from fabric registers keeps host_clk above 82 MHz on every seed. clk_core no
longer has one dominant path: on the three seeds its limit is the transport's
ready into the parser, the response pick across the channels, and the core
reset used as logic in the frame builder and the MAC's transmit FIFO. Each needs
a register stage at a unit boundary (the parser's push, the response header
seen by the movers) or a local copy of the reset. Port 0's receive MAC misses
by 2.4 MHz on every seed on its length check, which out of context runs at
197 MHz; it needs the length compare split over two cycles.

Seed 1 needed 46 minutes of routing, so the device check, which gives place
and route 120 minutes, has room but not much.
