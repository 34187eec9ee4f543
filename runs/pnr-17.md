# pnr-17: both images with the directory's input stage, commit 974a140

`bash flow/pnr_images.sh` (`make pnr`) on a checkout of commit 974a140, which
adds one change to the netlist of pnr-16: the directory stages each port's
request in a register at its input. Both images were synthesized and placed
and routed with the floorplan on seeds 1 to 4, all eight side by side, with
the rate runs of both images beside them on the same machine.

| Image | Seed | clk_core (MHz) | clk_tx | clk_sdram | host_clk | receive clocks | Verdict |
|---|---|---|---|---|---|---|---|
| golden | 1 | 100.28 | 160.90 | 164.10 | 89.89 | 159.31 or more | pass |
| golden | 2 | 95.68 | 168.49 | 160.00 | 104.01 | 151.24 or more | pass |
| golden | 3 | 97.23 | 170.33 | 170.68 | 102.95 | 142.55 or more | pass |
| golden | 4 | 94.60 | 161.24 | 175.69 | 97.78 | 145.35 or more | pass |
| field | 1 | 92.17 | 159.26 | 154.06 | 95.06 | 154.80 or more | fail |
| field | 2 | 93.73 | 167.98 | 139.74 | 94.85 | 162.60 or more | fail |
| field | 3 | 89.17 | 164.96 | 142.37 | 97.97 | 161.26 or more | fail |
| field | 4 | none | | | | | placer stopped by hand |

Targets are 93.75 MHz for clk_core, 125 MHz for clk_tx, clk_sdram and the
receive clocks, and 66 MHz for host_clk. On every golden seed there is no hold
violation, the least hold margin is 0.33 ns against the assumed 0.30 ns of
clock skew, every reset release is inside its period and all 17 crossings are
inside their bounds. The golden image uses 49,028 logic cells (58%) and 117
block RAMs. Against pnr-16, seeds 1 and 4 of the golden image now meet
clk_core (89.60 and 93.68 MHz before), and the transport-to-directory request
no longer appears among the worst paths. The golden image's least margin is
seed 4, a channel's write-ready register into its own response data enables
(1.48 ns logic, 9.10 ns routing).

The field image meets every clock but clk_core on seeds 1 to 3, with no hold
violation (least margin 0.33 ns), every reset release and crossing inside its
bound, and 51,021 logic cells (61%). clk_core misses on all three, by 0.02 MHz
on seed 2. The transport-to-directory request is gone from the worst paths,
and what limits each seed now is routing across the device:

    field seed 1  10.86 ns  core reset copy -> directory (105,75)->(89,54) -> release queue
                            write fire (89,54)->(24,28) -> port 1 builder (9.02 ns routing)
    field seed 2  10.67 ns  walker ready -> walk request -> sequencer select -> release queue
                            write fire (86,53)->(25,27) -> port 1 builder (8.65 ns routing)
    field seed 3  11.21 ns  port 1 rx_reset_request -> state_drop_now enable, inside the
                            transport (9.56 ns routing)

On seeds 1 and 2 the directory's release ready, formed from its ready and its
release queue's room, crosses 60 to 65 columns to port 1's transport, whose
retire stage then feeds the frame builder in the same cycle. Staging the
releases at the directory's input, as was done for the requests, would not cut
that path, because the ready must still be gated by the directory's ready so
that no release lands in a swept table. The next fix is a registered release
handshake at the transport's side. Seed 4 stayed in the static placer's strict
legalisation from 06:36 to 07:16 at full CPU and was stopped, as seed 1 did in
pnr-16. The field image's routing took about 70 minutes against 30 for the
golden image.

Two well-founded attempts have now missed clk_core for the field image: the
netlist of pnr-16 (88.83 to 92.42 MHz) and this one with the directory's
input stage (89.17 to 93.73 MHz). Release 1.1 is not made.

runs/pnr-17-placement.png shows the field image's seed 2 by unit
(scripts/placement_png.py). The directory and walker sit in the lower right,
port 1's transport and mover in the upper left, 60 to 65 columns away.
