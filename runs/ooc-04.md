# ooc-04: release 1.0's transport and mover, the baseline of the field image's budget

`bash flow/ooc.sh transport transport_port 125 ...` and `bash flow/ooc.sh mover
mover_port 125 ...` on a checkout of commit 55bc567 (release 1.0), with the file
lists of flow/ooc_units.sh, seed 1, `nextpnr-ecp5 --out-of-context --placer
static`. LUT4, CCU2C, DPR16X4 and FF are Yosys `stat` counts after synth_ecp5
-nowidelut. Logic cells (TRELLIS_COMB) and block RAMs are nextpnr's packed counts
from its report.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | Logic cells | DP16KD | clk_core (MHz) |
|---|---|---|---|---|---|---|---|
| transport_port | 1,720 | 270 | 146 | 2,628 | 3,246 | 6 | 127.19 |
| mover_port | 946 | 49 | 17 | 2,823 | 1,188 | 4 | 191.20 |

The LUT4 counts differ from ooc-03 (1,643 and 957 at commit d2bf743) because
the units changed between the two commits. The field image's bar is set
against this run: each unit may grow by a tenth in LUT4 and in logic cells,
which allows 172 and 324 more in the transport and 94 and 118 in the mover,
and by no block RAM, because a tenth of 6 or 4 is less than one.
scripts/check_budget.py holds these figures and judges the field image's
units after `make ooc`.

| Unit | LUT4 limit | Logic-cell limit | DP16KD limit |
|---|---|---|---|
| transport_port | 1,892 | 3,570 | 6 |
| mover_port | 1,040 | 1,306 | 4 |
