# pnr-12: three floorplans on the release netlist, and the status gates they exposed

All runs here place and route the netlist of commit 5acff75, whose RTL is
that of release run pnr-11 (commit 1cd07c4): 33,274 LUT4, 44,915 FF and 117
DP16KD. Each seed ran `bash flow/pnr.sh N` (router1, static placer) with
`PNR_FLOORPLAN` naming the floorplan script of the attempt, four seeds side by
side. The unconstrained figures come from `make release` on a clean checkout
of commit 5acff75, which exited 0 after 2,174 s and repeated every figure of
pnr-11 (seeds 1 and 2 meet every clock, clk_core 93.76 and 95.04 MHz; 499
tests pass; 6 of 6 rate runs; coverage 98.3%; the units alone all pass).

Placement figures are nextpnr's estimates after placement, before routing.

## How nextpnr's static placer uses a region

In the static placer (`common/place/placer_static.cc` of nextpnr), the
analytic solve moves cells by wirelength and density alone and never reads a
region. Regions are applied only when the solution is legalized: a
constrained cell searches for a free site inside its region, starting from
its solved position and widening the search until it finds one. Any cell
that the solve puts outside its region is moved by the legalizer alone, and
the annealing pass that follows only swaps cells. A region that disagrees
with the solve therefore costs wire, however large it is.

## Attempt 2: half-die regions

Each port held in the half of the die on its PHY bank's side, reaching past
the centre column (ports 0 and 1 in x 2 to 72, ports 2 and 3 in x 54 to 124,
each over the rows of its pins), the directory, walker and channel core sides
in (30, 23) to (100, 93), each controller on its bank's side, and the whole
host port in one region (70, 2) to (124, 93).

| Figure | no floorplan | attempt 2 |
|---|---|---|
| HPWL after legalizing logic, seeds 1 to 4 | 472,865 to 479,234 | 659,350 to 673,760 |
| clk_core estimate | 67.3 to 73.5 | 59.4 to 62.6 |
| clk_tx estimate | 129.5 to 136.1 | 82.4 to 94.8 |

40% more wire, as in the first floorplan (pnr-06). The movers of ports 2 and
3 are where the solve disagrees most: without a floorplan all four movers sit
left of the centre with the channel core sides (medians at x 44 to 48 for
ports 2 and 3), not by their PHY bank. The runs were stopped during routing
with 171,377 to 200,266 arcs left, where the unconstrained runs had 80,000 to
124,000 at the same point.

## Attempt 3: a region for each unit where the solve puts it

`flow/floorplan_regions.py` reads the placements of the four unconstrained
seeds and draws each unit's region around the 5% to 95% quantiles of its
cells on each axis, two tiles wider: 32 regions, one for each MAC, parser,
builder, transport and mover, the sequencer, the walker, each controller and
core side, and the host bus, core and FIFOs.

| Clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 87.33 | 84.65 | 89.50 | 82.13 |
| clk_tx | 125 | 175.44 | 167.59 | 150.58 | 175.10 |
| clk_sdram | 125 | 163.59 | 163.75 | 165.78 | 170.30 |
| host_clk | 66 | 95.79 | 100.46 | 95.16 | 94.95 |
| rgmii_rxc[0] to [3], least | 125 | 154.15 | 169.41 | 166.42 | 165.89 |

The wire after annealing is that of the unconstrained runs (429,940 to
433,086 against 429,616 to 437,234), and every clock but clk_core gains:
clk_sdram 164 to 170 MHz against 130 to 170, the receive clocks 154 MHz or
more against 143 or more. clk_core falls on every seed. Its worst path is the
same on all four:

    seed 1  clocks.g_rx[1].rx_sync ... -> (34,42) -> (81,42) 2.40 ns
            -> g_port[1].transport.port_open_LUT4_Z
            -> port_open[1] (81,42) -> (24,42) 2.59 ns
            -> g_port[1].transport.qp_state_issue_bypass ... -> lookup_request
            -> directory.sequencer.g_release[1].queue   11.45 ns

`port_open` is the transport's decode `port_state == PORT_OPEN`. The
transport uses it, and it also leaves the unit to the host bus, where its
first flop is the host_clk STATUS synchronizer. The host bus region starts at
x 81, so the placer puts the decode's LUT on that edge, between the two
units, and the transport's paths through it cross 50 columns twice. Without a
floorplan the synchronizer's flop sits nearer the ports and the detour does
not appear.

## Attempt 4: only the units that face the pins

Attempt 3's table with only the MACs, the controllers and the host bus held.

| Clock | target | seed 1 | seed 4 |
|---|---|---|---|
| clk_core | 93.75 | 81.67 | 87.90 |
| clk_tx | 125 | 168.72 | 177.24 |
| clk_sdram | 125 | 155.13 | 158.50 |
| host_clk | 66 | 100.32 | 95.20 |
| rgmii_rxc[0] to [3], least | 125 | 132.82 | 150.01 |

The clk_core estimates after placement were 54.7 to 60.7 MHz on all four
seeds. Seeds 2 and 3 were stopped during routing for the next run. Both routed
seeds have the same worst path as attempt 3: the host bus is held, so the
`port_open` LUT is again pulled to x 81.

## Cause and fix

The floorplans did not cause the loss of clk_core; they exposed a fault of
the design. Twelve of the nineteen STATUS levels reached the host_clk
synchronizer through a gate: `core_ready` (an AND of five levels), the four
`port_open` decodes, the three `channel_ready` ANDs, the three stretched
error flags (`stretch != 0`) and `tx_ready` (an inverter of a reset flop).
A decode or a gate of several levels can glitch when its inputs change on one
edge, and the synchronizer can capture the glitch, so those crossings were not
safe by construction; a gate on a crossing also lets the placer pull core
logic towards the other unit. The inverter cannot glitch, but it was moved
behind a flip-flop as well, so that the check below needs no exception.

Fix: the host port launches each clk_core level from a flip-flop, and the
top launches the transmit ready from a flip-flop of clk_tx. The new check
`scripts/check_sync_sources.py` (run by the test command) elaborates the top
without optimization and fails when the input of any `sync_bits` first stage
is not a flip-flop, a pin or a constant. On the RTL of commit 5acff75 it
reports the twelve levels above; with the fix it passes on all 84
synchronizers. pnr-13 repeats the unconstrained run and attempts 3 and 4 on
the fixed netlist.
