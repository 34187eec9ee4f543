# pnr-15: release 1.0, `make release` from a clean checkout of commit 55bc567

Commit 55bc567 changes the event queue of pnr-14's netlist: its room flags are
chosen from compares on the registered count instead of being compared on the
next count, which took host_port alone from 120.9 to 137.9 MHz on clk_core.
`make release` on a clean checkout of it took 2,560 s on 15 cores and exited
0. Synthesis gave 33,288 LUT4, 44,927 FF and 117 DP16KD. Each seed was
placed with the floorplan holding the MACs, SDRAM controllers and host bus
(13,020 of 93,391 cells), routed by `bash flow/pnr.sh N` (router1, static
placer, no allow-fail option or unconstrained I/O) and judged by
`scripts/check_timing.py` with its log.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 MHz | 93.20 | 94.96 | 98.02 | 98.13 |
| clk_tx | 125 MHz | 160.46 | 170.27 | 156.84 | 160.57 |
| clk_sdram | 125 MHz | 163.13 | 166.78 | 150.90 | 156.03 |
| host_clk | 66 MHz | 99.83 | 104.37 | 104.19 | 100.94 |
| rgmii_rxc[0] | 125 MHz | 158.93 | 168.24 | 163.77 | 165.98 |
| rgmii_rxc[1] | 125 MHz | 156.96 | 196.31 | 169.61 | 184.95 |
| rgmii_rxc[2] | 125 MHz | 169.61 | 193.95 | 171.67 | 176.99 |
| rgmii_rxc[3] | 125 MHz | 162.28 | 164.37 | 173.22 | 159.21 |
| router1 | | 1,379 s | 1,205 s | 1,599 s | 1,623 s |

Seeds 2, 3 and 4 meet every check: every clock, no hold violation, the least
clk_core hold margin 0.41 ns against 0.30 ns of assumed skew, all 17 clock
crossings inside their bounds (the longest 6.12 to 6.91 ns, host_clk to a pad
against 15.15 ns) and every reset release inside its period. Seed 1 misses
clk_core by 0.55 MHz. The committed seed is 4 (flow/seed.sh), the seed with the
most clk_core margin, so the release bar (the committed seed and one other)
is met with two others. The bitstream of seed 4 packs (1,442,413 bytes).
pnr-15-placement.png is seed 4's placement by unit.

Seed 4, from the routed check:

    PASS timing.clk_core 98.13 MHz against 93.75 MHz
    PASS crossing.clk_core.host_clk 2.96 ns against 10.67 ns
    PASS crossing.clk_sdram.clk_core 5.40 ns against 8.00 ns
    PASS hold.clk_core no hold violation after routing
    PASS skew.clk_core least hold margin 0.41 ns against 0.30 ns of clock skew
    PASS reset.clk_core 6.32 ns + 0.45 ns setup against 10.67 ns (rst_core to core_copies.g_copy[21].held)
    PASS reset.clk_sdram 6.12 ns + 0.45 ns setup against 8.00 ns (rst_sdram[0] to the controller of channel 0)

Seed 1's worst path is port 3's parser advance, which leaves the parser for a
cell 21 columns away and returns through the drop count (10.73 ns), the limit
named in pnr-11 and pnr-13 as well.

## The other release steps

| Step | Result |
|---|---|
| tests (`tests/run_all.py`) | 500 passed, 0 failed |
| protocol models | all 21 runs gave their expected outcome, the longest 96 s |
| rate runs | 6 of 6 passed: 3.644 Gb/s for all writes and all reads, 3.568 Gb/s each way for the even mix, 3.644 Gb/s with the host copying, and the three other ports at line rate through each port loss |
| port loss | clock loss of port 2: port closed 2.61 µs after the loss at the pins, last error event 2.68 µs, last release 5.30 µs; status loss of port 1: 0.20, 0.27 and 4.63 µs |
| line coverage | 98.3% (4,691 of 4,770 counted lines) |
| netlist smoke test | top_basic passes on the synthesized netlist in 2,131 s |
| units out of context | all ten pass; the lowest margins are the transport's 127.2 MHz and host_port's 137.9 MHz on clk_core against 125 MHz |

The synthesized netlist holds the 78 reset copy flops that doc/pins_clocks.rst
asks for, and all 12,969 held cells of seed 4 lie inside their regions.
