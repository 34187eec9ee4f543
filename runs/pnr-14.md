# pnr-14: `make release` from a clean checkout of commit 10e8e0e

`make release` on a clean checkout of commit 10e8e0e took 1,971 s on 15
cores and exited 1: every step passed except one unit alone, host_port,
whose clk_core reached 120.9 MHz against the 125 MHz it is judged by (a
third above 93.75 MHz). Synthesis gave the netlist of pnr-13 (33,326 LUT4,
44,927 FF, 117 DP16KD, the same JSON file), and each seed was placed with the
floorplan holding the MACs, SDRAM controllers and host bus, routed by
`bash flow/pnr.sh N` (router1, static placer, no allow-fail option or
unconstrained I/O) and judged by `scripts/check_timing.py` with its log. The
seeds repeated pnr-13's attempt 4 figure for figure.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 MHz | 94.37 | 93.81 | 93.40 | 94.14 |
| clk_tx | 125 MHz | 153.52 | 162.34 | 173.28 | 166.09 |
| clk_sdram | 125 MHz | 165.59 | 169.58 | 168.58 | 162.73 |
| host_clk | 66 MHz | 105.37 | 93.51 | 96.39 | 89.51 |
| rgmii_rxc[0] | 125 MHz | 164.39 | 166.83 | 159.34 | 171.67 |
| rgmii_rxc[1] | 125 MHz | 164.85 | 179.28 | 172.92 | 164.12 |
| rgmii_rxc[2] | 125 MHz | 187.76 | 167.70 | 167.76 | 162.84 |
| rgmii_rxc[3] | 125 MHz | 166.28 | 178.54 | 166.75 | 175.35 |
| router1 | | 888 s | 952 s | 1,062 s | 807 s |

Seeds 1, 2 and 4 meet every check: every clock, no hold violation, the least
clk_core hold margin 0.33 to 0.41 ns against 0.30 ns of assumed skew, all 17
clock crossings inside their bounds (the longest 6.18 to 6.71 ns, host_clk to
a pad against 15.15 ns) and every reset release inside its period. Seed 3
misses clk_core only. `make pnr` therefore passes. The bitstream of seed 1
packs (1,440,536 bytes). pnr-14-placement.png is seed 1's placement by unit;
one of the 12,952 held cells lies outside its region.

Seed 1, from the routed check:

    PASS timing.clk_core 94.37 MHz against 93.75 MHz
    PASS crossing.clk_core.host_clk 3.20 ns against 10.67 ns
    PASS crossing.clk_sdram.clk_core 3.97 ns against 8.00 ns
    PASS hold.clk_core no hold violation after routing
    PASS skew.clk_core least hold margin 0.33 ns against 0.30 ns of clock skew
    PASS reset.clk_core 6.74 ns + 0.45 ns setup against 10.67 ns (rst_core to core_copies.g_copy[21].held)
    PASS reset.clk_sdram 5.25 ns + 0.45 ns setup against 8.00 ns (rst_sdram[0] to the controller of channel 0)

## The other release steps

| Step | Result |
|---|---|
| tests (`tests/run_all.py`) | 500 passed, 0 failed |
| protocol models | all 21 runs gave their expected outcome, the longest 92 s |
| rate runs | 6 of 6 passed: 3.644 Gb/s for all writes and all reads, 3.568 Gb/s each way for the even mix, 3.644 Gb/s with the host copying, and the three other ports at line rate through each port loss |
| port loss | clock loss of port 2: port closed 2.61 µs after the loss at the pins, last error event 2.68 µs, last release 5.30 µs; status loss of port 1: 0.20, 0.27 and 4.63 µs |
| line coverage | 98.3% (4,679 of 4,758 counted lines) |
| netlist smoke test | top_basic passes on the synthesized netlist in 1,762 s |
| units out of context | nine of ten pass; host_port's clk_core reaches 120.9 MHz against 125 MHz (125.7 MHz at commit 1cd07c4) |

## host_port alone

The unit gained 12 flip-flops for the STATUS levels, and its placement
alone moved. Its worst clk_core path is now inside the event queue and does
not touch the new flops:

    event_ready[5] -> push (4 LUT levels) -> count_next (carry chain)
        -> the room compare (carry chain) -> the arbiter -> fatal_room   8.27 ns

The event queue registers its room flags from the next count, so the push
decision feeds an 11-bit add and a compare in the same cycle. At commit
1cd07c4 the same unit reached 125.7 MHz, 0.7 MHz above the mark, so the path
was already the closest to it.
