# pnr-04: host bus, statistics and the channel response boundary

Three netlists were placed and routed with `bash flow/pnr.sh` (router1,
static placer), up to three seeds each side by side, to see the effect of the
host bus rework, the statistics counters, the SDRAM scheduler stages and the
registered response boundary.

## Commit 37feac4: host bus from fabric registers, statistics counters

31,780 LUT4 and 41,620 FF after synthesis; 46,289 TRELLIS_COMB (55%) and
41,133 TRELLIS_FF (49%) after packing. Seed 2 routed in 1,367 s; seed 1 still
had 139,843 arcs to route after 1,998 s and was stopped.

| Clock | Target | pnr-03 seed 2 | 37feac4 seed 2 |
|---|---|---|---|
| clk_core | 93.75 MHz | 76.51 | 78.10 |
| clk_sdram | 125 MHz | 128.65 | 127.21 |
| host_clk | 66 MHz | 66.67 | 86.57 |
| clk_tx | 125 MHz | 165.37 | 161.52 |
| rgmii_rxc[0] to [3] | 125 MHz | 133.5 to 161.4 | 128.3 to 163.1 |

The host bus, decoded from fabric registers, gains 20 MHz; its worst path is
now inside the fabric (12 LUT levels into the management frame register). The
clk_core path is still the response handshake of pnr-03:

    clk_core  g_channel[2].channel_unit.core_side.from_sweep -> 2.65 ns -> g_port[0].mover.next_channel
              -> g_port[2].mover.next_channel -> g_channel[0].channel_unit.response_fifo fetch
              -> g_channel[0].channel_unit.core_side.response_data    12.80 ns, 12 LUT levels

Every crossing stays inside its bound (longest clk_core to rgmii_rxc[1],
6.43 ns against 8.00 ns).

## Commit 86ac74f: two-entry skid buffers in the 18 response adapters

The adapters' two 77-bit entries added 1,495 LUT4 and 2,707 FF (48,163
TRELLIS_COMB and 45,019 TRELLIS_FF after packing). router1 ripped up four
times as many arcs as before on both seeds, and both were stopped:

| Run | Arcs ripped up in the first 50,000 iterations | Arcs left at 100,000 |
|---|---|---|
| 37feac4 seed 2 | 3,521 | 154,462 |
| 37feac4 seed 1 | 11,639 | 170,576 |
| 86ac74f seed 2 | 15,604 | 189,218 |
| 86ac74f seed 1 | 16,472 | not reached |

The adapters were returned to plain splitters (commit d2bf743). The movers,
the walker and the host port keep their readies and channel choices in
flip-flops, so the handshake still crosses the die only once per cycle.
