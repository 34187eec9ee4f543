# pnr-07: per-unit reset copies on seed 1, with hold and reset release

Netlist of commit 7a31c8f with the per-unit reset copies that commit 5acabaa
added (78 copy flip-flops, nothing else changed), placed and routed on seed 1
by `bash flow/pnr.sh 1` with `--detailed-timing-report`. The figures are the
output of `scripts/check_timing.py` on the report and log of that run.
Placement took 491 s of annealing after the static placer, and router1 took
1,365 s for 237,271 arcs. Utilization after packing was 47,223 TRELLIS_COMB,
42,619 TRELLIS_FF and 117 DP16KD.

| Clock | Target | pnr-05 seed 1 | pnr-07 seed 1 |
|---|---|---|---|
| clk_core | 93.75 MHz | 87.94 | 91.23 |
| clk_sdram | 125 MHz | 160.77 | 148.57 |
| host_clk | 66 MHz | 84.80 | 91.02 |
| clk_tx | 125 MHz | 158.25 | 167.59 |
| rgmii_rxc[0] | 125 MHz | 122.61 | 132.61 |
| rgmii_rxc[1] | 125 MHz | 143.04 | 138.60 |
| rgmii_rxc[2] | 125 MHz | 156.69 | 164.58 |
| rgmii_rxc[3] | 125 MHz | 154.25 | 174.92 |

The log has no hold violation on any clock, and the least hold margin is
0.41 ns on every clock, against the 0.30 ns of global clock skew that the
check assumes. Every reset release arc fits its period:

    PASS reset.clk_core 5.53 ns + 0.45 ns setup against 10.67 ns (rst_core to core_copies.g_copy[21].held_TRELLIS_FF_Q.LSR)
    PASS reset.clk_sdram 4.26 ns + 0.45 ns setup against 8.00 ns (rst_sdram[0] to g_channel[0].channel_unit.controller.a_TRELLIS_FF_Q_8.LSR)
    PASS reset.rgmii_rxc[0] 4.13 ns + 0.45 ns setup against 8.00 ns (rst_rx[0] to g_port[0].mac.engine.receiver.errors_TRELLIS_FF_Q_5.LSR)

Every crossing stays inside its bound, the longest being clk_core to host_clk
at 5.74 ns against 10.67 ns.

## Cause and what follows

With the copies, the core reset no longer reaches deep logic in the builder
and MAC transmit FIFO over a long net, and clk_core gains 3.3 MHz. The worst
clk_core path is now a loop between port 3's transport and its mover:

    clk-to-q  0.40  g_port[3].transport.retire_queue.read_pointer
    routing   2.75  ... (81,49) -> (59,71)  into g_port[3].mover.placement_table write enable
    routing   2.39  ... (59,71) -> (83,49)  back into g_port[3].transport.lookup_request
    total    10.96 ns

The mover sits 22 columns and 22 rows away from its transport. A floorplan
that keeps each port's units together removes most of the 5.1 ns of routing,
and a register on the command handshake between the two would remove the
loop. Port 0's receive clock passes on this seed, before the length check
was changed.
