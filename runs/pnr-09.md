# pnr-09: the transport-to-mover credit on seeds 3 and 4

Netlist of commit 4e2868e (33,123 LUT4, 44,238 FF, 117 DP16KD), which adds the
transport-to-mover credit and the FIFO pointer compares to the netlist of
pnr-08. Placed and routed by `bash flow/pnr.sh N` on seeds 3 and 4, the two
seeds of pnr-08 on which the transport-to-mover loop was worst or next to
worst, and judged by `scripts/check_timing.py`. Routing took 1,520 s and
1,165 s. Every clock but clk_core met its target, with no hold violation and
every crossing and reset release inside its bound.

| Clock | Target | pnr-08 seed 3 | pnr-09 seed 3 | pnr-08 seed 4 | pnr-09 seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 MHz | 88.22 | 90.56 | 84.40 | 78.01 |
| clk_sdram | 125 MHz | 166.78 | 132.54 | 162.15 | 170.33 |
| host_clk | 66 MHz | 89.06 | 91.59 | 87.02 | 99.38 |

No transport-to-mover path is among the worst any more. The limits are now:

    seed 3  g_port[0].parser beat_index -> push -> advance -> (10,47) -> (58,53) 2.57 ns
            -> ... faults_next (45,53) -> (74,62) 1.90 ns                 11.04 ns
    seed 4  host.core.current -> (67,33) -> (66,83) 2.63 ns -> issued -> event queue fetch
            -> read_issue -> command_accept -> (61,55) -> (66,27) 2.06 ns
            -> response FIFO write enable -> (68,52) 1.74 ns -> host.core.response LSR   12.82 ns

## Cause and what follows

Both paths are deep decisions inside one unit whose cells the placer spread
over half the die. The parser's advance reaches logic 48 columns away, and
the host core's request decode spans 56 rows, with about 2 ns for each hop.
Commit c12d93d registers the parser's outputs and the transport's readies,
and commit 5dda606 puts a spare register in front of the host core's request
fetch. The host core's decode from `current` to its accept, issue and
response decisions is still seven LUT levels deep.
