# pnr-08: the integrated netlist on seeds 1 to 4

Netlist of commit eac4399 (`bash flow/synth.sh`: 33,068 LUT4, 44,054 FF, 117
DP16KD), with the per-unit reset copies, the registered channel responses and
request hops, the registered PSN order in the transport, the MAC length flags
and the port-loss and directory fixes. Placed and routed by `bash flow/pnr.sh
N` (router1, static placer, no floorplan, no allow-fail option) on seeds 1 to 4
side by side, and judged by `scripts/check_timing.py` with the log of each
run. After packing: 47,712 TRELLIS_COMB (57%), 43,565 TRELLIS_FF (52%).

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 MHz | 87.24 | 86.23 | 88.22 | 84.40 |
| clk_sdram | 125 MHz | 146.33 | 164.37 | 166.78 | 162.15 |
| host_clk | 66 MHz | 89.08 | 80.76 | 89.06 | 87.02 |
| clk_tx | 125 MHz | 166.83 | 167.93 | 155.13 | 158.48 |
| rgmii_rxc[0] | 125 MHz | 156.79 | 172.92 | 165.23 | 147.93 |
| rgmii_rxc[1] | 125 MHz | 168.98 | 168.52 | 182.12 | 165.59 |
| rgmii_rxc[2] | 125 MHz | 170.15 | 182.62 | 171.64 | 171.73 |
| rgmii_rxc[3] | 125 MHz | 169.92 | 169.43 | 178.06 | 166.44 |
| router1 | | 1,221 s | 1,049 s | 911 s | 884 s |

Every clock except clk_core meets its target on all four seeds, port 0's
receive clock by 18% or more now that its length limits are flags. No log
has a hold violation, the least hold margin is 0.33 ns on clk_core against
the 0.30 ns of clock skew assumed, every reset release fits its period
(clk_core at most 6.07 ns + 0.45 ns against 10.67 ns), and the nearest
crossing to its bound is clk_core to clk_sdram at 4.42 ns against 8.00 ns on
seed 1. Routing took 15 to 20 minutes, against 21 to 46 for pnr-05.

## Worst clk_core paths

    seed 1  host.core.current -> same-chunk compare -> command accept -> core_request_ready
            -> host.request_fifo.fetch                    routing 2.81 + 1.82 + 1.36 + 2.55 ns
    seed 2  g_port[3].transport.retire_queue.write_pointer -> mover placement table enable
            -> transport lookup_request                   routing 3.02 + 2.76 ns
    seed 3  g_port[0].parser pop -> transport rx_context_write -> parser advance
            -> parser drop counters                       routing 1.10 + 2.46 + 2.38 ns
    seed 4  as seed 2 on port 3

## Cause and what follows

Two unit pairs still close a combinational loop through each other: the
transport and its mover, where the command valid and ready shared one cone,
and the parser and its transport, where the parser's advance waits on the
transport's acceptance. Each loop crosses about 25 tiles twice because the
placer spreads a port's units. Commit 4e2868e replaces the command handshake
with a registered command and a credit. The parser-to-transport handoff
needs the same treatment, and the host core's request fetch decides from
a 40-bit compare over long routes.
