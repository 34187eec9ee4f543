# ooc-03: every unit alone at commit d2bf743

`SEED=1 bash flow/ooc_units.sh` (`make ooc`), ten units side by side, each
synthesized with synth_ecp5 and placed and routed with `nextpnr-ecp5
--out-of-context --placer static --seed 1` at the frequency named. nextpnr
applies one frequency to every clock of a unit, so a clock whose aim is lower
is judged against its own aim here. The SDRAM channel and the host port were
built with fabric registers in place of their I/O-cell registers, which nextpnr
cannot place out of context (tb/unit/sdram/sdram_io_fabric.sv and
`-G IO_CELLS=0`). Figures are after routing.

| Unit | LUT4 | FF | Clock | Aim (MHz) | ooc-02 | ooc-03 |
|---|---|---|---|---|---|---|
| dir_top | 4,739 | 3,961 | clk_core | 125 | 140.9 | 142.35 |
| walker | 2,168 | 1,797 | clk_core | 125 | 173.4 | 165.07 |
| transport_port | 1,643 | 2,484 | clk_core | 125 | 133.5 | 131.58 |
| mover_port | 957 | 2,704 | clk_core | 125 | 170 | 187.30 |
| mac_engine | 881 | 1,584 | rx_clk, clk_tx, clk_core | 166, 166, 125 | 195.9, 189.3, 149.5 | 197.51, 180.51, 140.23 |
| net_rx | 524 | 743 | clk_core | 125 | 153.3 | 139.22 |
| sdram_controller | 557 | 1,106 | clk_sdram | 166 | 189 | 191.20 |
| chan_core | 1,012 | 432 | clk_core | 125 | 138 | 157.43 |
| sdram_channel | 1,768 | 1,926 | clk_sdram, clk_core | 166, 125 | not run | 188.54, 141.74 |
| host_port | 3,189 | 2,403 | host_clk, clk_core | 88, 125 | not run | 116.21, 129.92 |

Every unit reaches a third above its clock on seed 1. The mover gains from
its registered response readies, chan_core from the stage that now sits
between the response FIFO and its output. The host port's worst host_clk path
is the management frame register, which the full device shows too (pnr-04).
