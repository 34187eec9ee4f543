# pnr-16: first full-device run of both images, commit ce3d791

`bash flow/pnr_images.sh` (`make pnr`) on the working tree of commit ce3d791,
which holds the field image's atomics, the directory's reserved way and
port-loss input, the host port's held requests and the parser's register
stage. Each image was synthesized with `IMAGE=golden` or `field` and placed
and routed with the floorplan on seeds 1 to 4, all eight side by side on a
machine that also ran the test command and the models. The run had no time
limit on a seed.

| Image | Seed | clk_core (MHz) | Other clocks, hold, crossings, releases | Verdict |
|---|---|---|---|---|
| golden | 1 | 89.60 | pass | fail |
| golden | 2 | 99.83 | pass | pass |
| golden | 3 | 100.09 | pass | pass |
| golden | 4 | 93.68 | pass | fail |
| field | 1 | none | placer stopped by hand | fail |
| field | 2 | 89.43 | pass | fail |
| field | 3 | 88.83 | pass | fail |
| field | 4 | 92.42 | pass | fail |

The golden image uses 49,100 logic cells (58%) and the field image 51,071
(61%), each with 117 block RAMs. The golden image meets every check on seeds
2 and 3. The field image took about 55 to 70 minutes of routing against about 25
for the golden image.

    golden seed 1  11.17 ns  channel 1 write_ready_late -> channel 0 adapter header_take (9.33 ns routing)
    golden seed 4  10.67 ns  port 2 event queue read pointer -> host core event queue (8.48 ns routing)
    field seed 2   11.19 ns  port 1 port_open -> qp_state_issue_bypass -> dir_request[167] (37,32)->(71,32)
                             -> sequencer release queue -> held request enable (9.17 ns routing)
    field seed 3   11.26 ns  port 0 rx_reset_request -> port_open -> ... -> sequencer response enable (9.24 ns routing)
    field seed 4   10.82 ns  port 0 rx_reset_request -> port_open (49,44)->(25,57) -> qp_state bypass
                             -> sequencer response enable (50,60)->(80,60)->(50,60) (8.98 ns routing)

The three field seeds that finished miss on the same path: a transport's
port-open and QP state decode forms its directory request valid, which
crosses 30 to 35 columns to the directory, and the sequencer's decode then
drives the enables of its held request. Every routed figure of that path is
a hop across the device with a few gates at each end. The directory now
stages each port's request in a register at its input, so the valid meets one
gate before a flip-flop (pnr-17).

Seed 1 of the field image stayed in the static placer's strict legalisation
of 64,265 cells from 05:25 to 06:20 at full CPU and was stopped. The other
seeds of both images left that step within minutes. No cause was found. A
seed that runs past 110 minutes is now stopped by flow/pnr_seeds.sh and fails
its checks.
