# pnr-10: release candidate 5dda606, four seeds from a clean checkout

`make release` on a clean checkout of commit 5dda606 (41 minutes), which adds
the parser-to-transport and host request registers to the netlist of pnr-09.
Synthesis gave 33,495 LUT4, 44,847 FF and 117 DP16KD, and 48,107
TRELLIS_COMB (57%) and 44,358 TRELLIS_FF (53%) after packing. Each seed was
placed and routed by `bash flow/pnr.sh N` (router1, static placer, no
floorplan, no allow-fail option) and judged by `scripts/check_timing.py`.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 MHz | 91.69 | 95.41 | 90.66 | 92.08 |
| clk_sdram | 125 MHz | 169.84 | 137.65 | 153.00 | 144.86 |
| host_clk | 66 MHz | 93.17 | 94.07 | 93.55 | 95.98 |
| clk_tx | 125 MHz | 160.21 | 148.17 | 173.34 | 162.28 |
| rgmii_rxc[0] | 125 MHz | 164.39 | 163.85 | 153.33 | 171.17 |
| rgmii_rxc[1] | 125 MHz | 172.47 | 174.25 | 144.15 | 183.32 |
| rgmii_rxc[2] | 125 MHz | 169.06 | 168.61 | 182.88 | 158.73 |
| rgmii_rxc[3] | 125 MHz | 179.57 | 176.93 | 170.15 | 165.21 |
| router1 | | 981 s | 1,020 s | 1,209 s | 1,083 s |

Seed 2 meets every clock, the first seed to do so. No seed has a hold
violation, every crossing and reset release is inside its bound, and the
bitstream of seed 1 packs. The rest of the release run: 499 tests passed,
all 21 model runs gave their expected outcome (the longest 103 s), all six
rate runs passed, and line coverage was 98.3%. Two steps failed for reasons
of the flow, not the design: the netlist smoke test did not compile, because
new bench probes read the RTL hierarchy, and the out-of-context judge held
the clk_core side of the MAC and the SDRAM channel (139.2 and 142.3 MHz) to
their 166 MHz receive and SDRAM targets. Commit 1cd07c4 fixes both.

## Worst clk_core paths

    seed 1  host.core.current -> (90,39) -> (59,71) 2.98 ns -> same-chunk compare
            -> (60,56) -> (64,30) 1.85 ns -> response FIFO write enable -> host.core.response LSR
    seed 3  host.core.current -> (88,39) -> (62,71) 2.93 ns -> same-chunk compare -> advance
            -> (60,55) -> (94,47) 2.14 ns -> (90,26) 1.66 ns
    seed 4  a transport's event memory -> host event arbiter -> push -> event count carry chain
            -> room flag

## Cause and what follows

The loops between units are gone. What remains is the host core's decode of
its current request, seven LUT levels over cells spread across half the die,
and the event queue's push, whose QP-error compare and room check sat in
front of a carry chain. Commit bc7915b decodes each host request into
flip-flops when it is loaded, and commit 0ab4c84 registers each event's kind
and the room below the reserve.
