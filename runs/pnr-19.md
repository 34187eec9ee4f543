# pnr-19: release run of both images after the defect fixes, commit 25c3482

`make release` on a clean checkout of commit 25c3482, the netlist of pnr-18
with the event count taken off the event queue's block RAM output. It ran
for 114 minutes and exited 1, because the field image misses clk_core. Every
other step passed, with the exceptions below.

| Image | Seed | clk_core (MHz) | clk_tx | clk_sdram | host_clk | receive clocks | Verdict |
|---|---|---|---|---|---|---|---|
| golden | 1 | 101.86 | 174.19 | 167.79 | 97.06 | 151.65 or more | pass |
| golden | 2 | 105.54 | 155.52 | 168.01 | 109.17 | 158.86 or more | pass |
| golden | 3 | 98.05 | 152.37 | 174.64 | 103.75 | 168.46 or more | pass |
| golden | 4 | 100.55 | 159.97 | 168.72 | 106.59 | 155.01 or more | pass |
| field | 1 | none | | | | | placer stopped at 110 minutes |
| field | 2 | 93.08 | 169.20 | 159.87 | 97.99 | 164.02 or more | fail |
| field | 3 | none | | | | | placer stopped at 110 minutes |
| field | 4 | 91.79 | 163.05 | 159.80 | 104.57 | 166.89 or more | fail |

On every golden seed there is no hold violation, the least hold margin is
0.33 ns against the assumed 0.30 ns of clock skew, every reset release is
inside its period and all 17 crossings are inside their bounds (seed 1:
clk_core release 5.87 ns + 0.45 ns against 10.67 ns, the longest crossing
6.10 ns from host_clk to a pad against 15.15 ns). The golden image uses
49,190 logic cells (58%) and 117 block RAMs, the field image 51,232 (61%)
and 117. The committed golden seed stays 1.

The field image misses clk_core on both seeds that routed. Its worst path on
both is the host core's merge decision, from the send-channel register
through the mergeable and command-accept decode to the clear of the word
selects, spread over the device:

    field seed 2  10.74 ns  send_channel (52,83) -> current_closes (68,62) -> command_accept (93,57)
                            -> advance (93,59) -> current_word_select LSR (75,84)  (8.98 ns routing)
    field seed 4  10.89 ns  the same path, 9.13 ns routing

The directory's release ready of pnr-17 no longer limits a seed. Seeds 1 and
3 stayed in nextpnr's strict legalisation until the 110-minute stop, the
third and fourth time this has happened to a field seed.

Other steps: the test step passed 750 tests; the 19 rate runs of both images
passed (the host copy's SDRAM reads end within 4.1 µs against 12.65 µs in the
golden image and 20.3 µs in the field image); coverage is 98.2% of each
image's counted lines (golden 4,948 of 5,034, field 5,011 of 5,099); the
netlist smoke tests passed (golden 2,176 s, field 2,579 s); the flash image
was combined from golden seed 1 and field seed 2 and its check passed. Out of
context every unit met a third above its clock, the field image's transport
too (129.0 MHz, listed before as a miss at 124.8 MHz). Its LUT4 growth is now
+201 against +172 (1,921 against 1,720), because the FAILING state also grew
the golden image's transport (1,748 LUT4). The mover's budget was not judged
in the run: flow/ooc_units.sh stopped at the transport's budget miss under
`set -e`, which is fixed after this commit; checked by hand from the same
build it gives the listed miss (1,402 logic cells against a limit of 1,306)
and LUT4 inside the bar.

Not run as part of the release: the protocol models, because rumur was not
yet installed on this machine (`FAIL: rumur not found`); `make model` on the
same checkout beside the release gave the expected outcome in all 38 runs.
The golden image's placement picture failed for want of a font ImageMagick
could map (fixed in 78639a0). runs/pnr-19-placement.png shows field seed 2
by unit, drawn after the run from its placement with the fixed script.
