# Runs

Each file records one run that decided something, with the figures the tools
printed, the cause of what failed and the fix that followed. Full logs stay in
build/ and are not kept.

| Record | Run | Outcome |
|---|---|---|
| synth-01.md | first whole-design synthesis | 51,178 LUT4 and 4,095 carry cells, 116 EBR |
| pnr-01.md | first full-device place and route, seed 1 | routing congested at 87% of the logic cells |
| ooc-01.md | each unit placed and routed alone | directory, transport and mover far below their targets |
| models.md | Murphi models of the translation protocol | every expected outcome |
| synth-02.md | whole-design synthesis after the size work | 31,890 LUT4 and 2,907 carry cells, 116 EBR |
| ooc-02.md | units alone after the size and timing work | every unit a third above its clock on seed 1 |
| pnr-02.md | second full-device run, seed 1 | placed at 57%, routed, clk_core 71.8 MHz against 93.75 |
| pnr-03.md | full-device run after the transport rework, seeds 1 and 2 | routed, clk_core 75.5 and 76.5 MHz, limited by the channel response handshake |
| pnr-04.md | host bus rework, statistics, registered response boundary | host_clk 86.6 MHz; skid-buffer adapters hard to route and returned to splitters |
| ooc-03.md | every unit alone at commit d2bf743 | every unit a third above its clock on seed 1 |
| pnr-05.md | the netlist of commit d2bf743 on seeds 1 to 3 | routed on all three, clk_core 87.9 MHz on seed 1, clk_sdram and host_clk met |
| pnr-06.md | first floorplan on the netlist of commit d2bf743, seeds 1 and 2 | placer hang fixed; 37% more wire, receive MACs faster, clk_core, clk_tx and host_clk estimates lower |
| pnr-07.md | per-unit reset copies on the netlist of commit 7a31c8f, seed 1 | clk_core 91.2 MHz, no hold violation, every reset release inside its period |
| pnr-08.md | the integrated netlist of commit eac4399 on seeds 1 to 4 | every clock met but clk_core (84.4 to 88.2 MHz), two unit-to-unit loops named |
| pnr-09.md | the transport-to-mover credit (commit 4e2868e), seeds 3 and 4 | loop gone; clk_core 90.6 and 78.0 MHz, limited by the parser's advance and the host core's decode |
| pnr-10.md | release candidate 5dda606 from a clean checkout, seeds 1 to 4 | seed 2 meets every clock (clk_core 95.4 MHz); seeds 1, 3, 4 at 90.7 to 92.1 MHz, limited by the host core's decode and the event push |
| pnr-11.md | release candidate, `make release` from a clean checkout of commit 1cd07c4 | seeds 1 and 2 meet every clock (clk_core 93.76 and 95.04 MHz), hold and crossings clean; every other release step passes |
| pnr-12.md | three floorplans on the netlist of commit 5acff75, four seeds each | static placer applies regions only when legalizing; the STATUS decode feeding the host synchronizer limits clk_core under every floorplan; STATUS levels launched from flops |
| pnr-13.md | the fixed netlist without a floorplan, with all units held, and with the pin-facing units held | holding the MACs, controllers and host bus meets every clock on seeds 1, 2 and 4; adopted |
| pnr-14.md | release candidate, `make release` from a clean checkout of commit 10e8e0e | seeds 1, 2 and 4 meet every check (clk_core 94.37, 93.81, 94.14 MHz); every other step passes except host_port alone (120.9 MHz against 125) |
| pnr-15.md | release 1.0, `make release` from a clean checkout of commit 55bc567 | exit 0; seeds 2, 3 and 4 meet every check (clk_core 94.96, 98.02, 98.13 MHz), committed seed 4; every other release step passes |
| ooc-04.md | release 1.0's transport and mover alone, at commit 55bc567 | 1,720 and 946 LUT4, 6 and 4 block RAMs: the field image's baseline |
| ooc-05.md | net_rx alone before and after its word-position flags, seeds 1 and 2 | 156.47 and 149.68 MHz before, 173.55 and 159.21 MHz after; the advance is off the worst path, which is now the IPv4 checksum |
| pnr-16.md | first full-device run of both images, commit ce3d791, seeds 1 to 4 each | golden meets every check on seeds 2 and 3 (99.83, 100.09 MHz); field misses clk_core on seeds 2 to 4 (88.83 to 92.42 MHz) on the transport-to-directory request, seed 1 stuck in legalisation |
| ooc-06.md | the field image's transport and mover alone against the growth bar | transport +176 LUT4 against +172, mover +214 logic cells against +118, both inside in block RAM; field transport 124.83 MHz on seed 1 |
| pnr-17.md | both images with the directory's input stage, commit 974a140 | golden meets every check on all four seeds (94.60 to 100.28 MHz); field misses clk_core on seeds 1 to 3 (89.17 to 93.73 MHz) on routing across the device, seed 4 stuck in legalisation |
| pnr-18.md | `make release` of commit 2de9285 after the defect fixes, stopped after the golden seeds | golden seeds 2 to 4 meet clk_core (94.81 to 102.72 MHz), seed 1 92.38 MHz on the new count of other events from the event queue's block RAM; fixed in 25c3482 |
| pnr-19.md | `make release` of commit 25c3482, both images | golden meets every check on all four seeds (98.05 to 105.54 MHz); field misses clk_core on seeds 2 and 4 (93.08, 91.79 MHz) on the host core's merge decision, seeds 1 and 3 stuck in legalisation; every other step passes |
