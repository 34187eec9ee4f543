# pnr-06: first floorplan on the netlist of commit d2bf743

The netlist of pnr-05 (commit d2bf743, unchanged RTL; `bash flow/synth.sh`:
32,454 LUT4, 42,990 FF, 117 DP16KD) was placed with the regions of
flow/floorplan.py (doc/pins_clocks.rst, section Floorplan) through
`PNR_THREADS=1 bash flow/pnr.sh N`, router1 and the static placer, on seeds 1
and 2 side by side. A placement without the floorplan on seed 2
(`--no-route`, same options otherwise) gives the baseline for the placement
figures, since pnr-05 kept no placement log.

## LPF regions

nextpnr-ecp5 0.11 takes no region from the LPF. A test LPF with `UGROUP`
and `REGION` placed and routed with no warning and no constraint; adding
`LOCATE UGROUP "grp" REGION "reg";` stopped it:

    ERROR: expected 'COMP' after 'LOCATE' (on line 3)

The Python calls `ctx.createRectangularRegion` and `ctx.constrainCellToRegion`
work from `--pre-place`. On a small counter, all 39 logic cells constrained to
(100, 80) to (110, 90) were placed inside it by the static placer.

## First trial: the placer hangs

The first trial constrained block RAM as well and gave channel 2 a band under
bank 0 plus the DP16KD row at y 22 as a second rectangle. Both seeds legalized
and then stopped in the annealing pass of the static placer: the log ended at
iteration 5 (seed 1) and 1 (seed 2) and nothing more came in 28 and 16 minutes
at full CPU. gdb showed the main thread looping in one placer function with no
calls below it. nextpnr's annealer swaps a cell with whatever occupies the
target site and checks only the moving cell's region, so a constrained cell
can be pushed out, and its next site search (`random_bel_for_cell`) loops
until it finds a site of the region within three tiles of the nearest point of
the region's bounding box. A block RAM outside a region with no DP16KD row
within three rows of that point, or a logic cell of the two-rectangle region
in the gap between its rectangles, never finds one. Both runs were stopped.

Fix: block RAM is counted against its region but not constrained, every
region is one rectangle of logic tiles, and channel 2 moved to (48, 2) to
(78, 22) at the right end of bank 0 with the first DP16KD row. The annealing
pass then finished in 391 s (seed 1) and 423 s (seed 2).

## Placement

    floorplan: 62960 of 90777 cells constrained, 331 clusters split between regions
    floorplan: port1       4111/10672  38%   6778/10672  63%     14/   20  70%
    floorplan: centre      5751/16368  35%   4833/16368  29%     34/   39  87%
    floorplan: host        1827/ 2992  61%   1448/ 2992  48%      9/   10  90%

| Figure | no floorplan, seed 2 | floorplan, seed 1 | floorplan, seed 2 |
|---|---|---|---|
| HPWL after legalizing logic | 444,771 | 621,157 | 613,559 |
| wirelength after annealing | 402,409 | 553,235 | 543,951 |
| clk_core estimate | 58.68 | 54.14 | 51.21 |
| clk_tx estimate | 109.59 | 64.45 | 69.14 |
| host_clk estimate | 86.70 | 52.62 | 54.40 |
| clk_sdram estimate | 103.40 | 111.25 | 113.60 |
| rgmii_rxc[0] to [3] estimate | 97.2 to 141.5 | 149.9 to 168.0 | 162.0 to 179.2 |

Estimates are nextpnr's figures after placement, in MHz, before routing. The
floorplan brings every receive MAC next to its pins and raises clk_sdram, but
the placement carries 37% more wire, and clk_core, clk_tx and host_clk drop.

## Routing

router1 on seed 1 was stopped at 4,481 s with 57,582 arcs left to route
(pnr-05 seed 1 routed in 2,774 s in all), so no routed figure exists for this
floorplan. Its progress, from the router's table:

| Router time | Arcs left, seed 1 |
|---|---|
| 777 s | 125,391 |
| 1,961 s | 88,173 |
| 3,329 s | 64,399 |
| 4,481 s | 57,582 |

Seed 2 was stopped at 2,013 s with 88,668 arcs left and placed again, with
the same result, for the picture (pnr-06-placement.png). In that placement the
annealing pass left 356 of 62,960 constrained cells outside their regions, 199
of them from the host region and 103 from the centre. check_timing.py had no
routed report to judge.

## Cause and what follows

The extra wire comes from the regions themselves rather than from
legalization. The analytic pass of the static placer already starts at
1,371,066 of HPWL against 107,533 without the floorplan (seed 2), and it ends
30% above the baseline before any legalizing (415,000 against 315,000 on seed
2). Each port is held in a block of 46 by 30 tiles at its edge of the die
while its transport and mover exchange most of their traffic with the
directory and the channel core sides in the centre, and the cells whose names
are not trusted (about 30% of the logic) are free and lie between them.

host_clk shows the clearest fault of the plan. The host bus interface has its
own region under bank 1, while the host FIFOs, whose write side runs on
host_clk, sit with the host core by bank 4, so the host clock domain spans the
right edge of the die. clk_tx has no path report before routing. Its likely
limit is the transmit reset, whose synchronizer is top-level glue and serves
the MACs on both sides of the die.

HeAP with the same regions (seed 2, `--placer heap`) was tried once to see
whether a placer that spreads inside the regions does better. It was stopped
at its ninth iteration with a legal wirelength of 809,017, no better than the
static placer, and flow/pnr.sh keeps the static placer.

The next step is one host region under bank 1 for the bus interface, the
FIFOs and the core (the address pins in bank 4 are registered in their I/O
cells), and port regions that reach further into the centre so that each
transport and mover sits nearer the directory. The floorplan stays in
flow/pnr.sh, and `PNR_FLOORPLAN=` places without it for comparison.

Not checked: hold (nextpnr does not analyse it), the crossing bounds of a
routed report of the floorplan, and seeds 3 and 4.
