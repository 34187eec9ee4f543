# pnr-13: the netlist with the STATUS levels launched from flip-flops, with and without the floorplan

The netlist has the fix that pnr-12 found: every STATUS level leaves a
flip-flop of its own clock before the host_clk synchronizer. `bash
flow/synth.sh` gave 33,326 LUT4 and 44,927 FF (52 LUT4 and 12 FF more than
pnr-12) and 117 DP16KD. Three placements of it ran side by side, four seeds
each (`bash flow/pnr.sh N`, router1, static placer), and each seed was judged
by `scripts/check_timing.py` with its log:

- no floorplan (`PNR_FLOORPLAN=` set empty),
- attempt 3 of pnr-12: all 32 units held in their regions,
- attempt 4 of pnr-12: only the four MACs, the three SDRAM controllers and the
  host bus held, 12,952 of 93,389 cells.

The RTL is that of commit 10e8e0e, and the two floorplans are the tables of
flow/floorplan.py in that commit, with HELD set to every unit for attempt 3.

## clk_core and the other clocks after routing

| Placement | seed 1 | seed 2 | seed 3 | seed 4 | seeds meeting every check |
|---|---|---|---|---|---|
| no floorplan | 96.65 | 90.98 | 93.48 | 90.63 (clk_sdram 121.37) | 1 |
| every unit held | 89.94 | 91.63 | 98.30 | 100.41 | 3, 4 |
| pin-facing units held | 94.37 | 93.81 | 93.40 | 94.14 | 1, 2, 4 |

clk_core in MHz against 93.75. With the pin-facing units held, the other
clocks of the four seeds are: clk_tx 153.5 to 173.3 MHz, clk_sdram 162.7 to
169.6, host_clk 89.5 to 105.4, and the receive clocks 159.3 MHz or more, all
against 125 MHz (66 MHz for host_clk). No seed of any placement has a hold
violation. Router1 took 909 to 1,125 s a seed with the floorplan, 908 to
1,301 s without.

Launching the STATUS levels from flip-flops removed the port_open detour of
pnr-12, and clk_core on the floorplans rose from 81.7 to 89.5 MHz to 89.9 to
100.4 MHz. Holding the pin-facing units meets every check on the committed
seed and two others, the best outcome of any run so far, so flow/pnr.sh now
applies the floorplan with those units held.

## Worst clk_core paths left

    pin-facing held, seed 3 (93.40 MHz)
        g_port[1].parser beat_index -> advance (19,31) -> (40,47) 2.18 ns
        -> faults_next (40,47) -> (17,30) 2.21 ns -> drops.CE     10.71 ns
    no floorplan, seed 2 (90.98 MHz)
        global_core_copies.g_copy[10] -> (99,64) -> (33,71) 3.25 ns
        -> g_channel[2] core_side owner_tag -> response_data.CE   10.99 ns
    every unit held, seed 1 (89.94 MHz)
        host.core.advance (94,41) -> (65,59) 2.26 ns -> read_issue -> (59,83)
        -> current_closes -> (40,64) -> current_mergeable -> (59,87) -> chunk_mask.CE  11.12 ns

The parser's advance, which leaves the parser for a cell 20 to 30 columns
away and comes back, is the limit on seed 3 with the floorplan as it was on
seeds 1 to 3 of pnr-11.
