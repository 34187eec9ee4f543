# ooc-06: the field image's transport and mover against the growth bar

`bash flow/ooc.sh NAME TOP 125 [-G ATOMICS=1] FILES` for the transport and the
mover of both images, seed 1, with the file lists of flow/ooc_units.sh, on
the working tree of commit 7e14b9e. The transport, mover, package and common
files have not changed since. The bar is judged by scripts/check_budget.py
against release 1.0 (ooc-04): a tenth of growth in LUT4 and in logic cells,
and no block RAM.

| Unit | LUT4 | CCU2C | FF | Logic cells | DP16KD | clk_core (MHz) |
|---|---|---|---|---|---|---|
| transport, release 1.0 (ooc-04) | 1,720 | 270 | 2,628 | 3,246 | 6 | 127.19 |
| transport, golden | 1,740 | 270 | 2,628 | 3,266 | 6 | 133.58 |
| transport, field | 1,896 | 270 | 2,785 | 3,422 | 6 | 124.83 |
| mover, release 1.0 (ooc-04) | 946 | 49 | 2,823 | 1,188 | 4 | 191.20 |
| mover, golden | 949 | 49 | 2,823 | 1,191 | 4 | 188.15 |
| mover, field | 1,014 | 116 | 3,105 | 1,402 | 4 | 131.22 |

    FAIL budget.transport.LUT4 1896 against 1720 in release 1.0, growth +176, limit 1892
    PASS budget.transport.TRELLIS_COMB 3422 against 3246 in release 1.0, growth +176, limit 3570
    PASS budget.transport.DP16KD 6 against 6 in release 1.0, growth +0, limit 6
    PASS budget.mover.LUT4 1014 against 946 in release 1.0, growth +68, limit 1040
    FAIL budget.mover.TRELLIS_COMB 1402 against 1188 in release 1.0, growth +214, limit 1306
    PASS budget.mover.DP16KD 4 against 4 in release 1.0, growth +0, limit 4

The transport misses its LUT4 bar by 4. Three arrangements of the replay
entry were built: the whole entry in spare rows of the remote RAM with the
compare in the issue stage (1,922 LUT4, and 101 MHz), the word in the remote
RAM and the PSN with its valid bit in the acknowledged-PSN RAM (1,913, not
placed), and the same with the compare in the retire stage and the entry
registered before it (1,896 to 1,908 across runs, committed). The 64-bit word
enters a block RAM whose write port already carries the host's remote fields,
about 50 LUT4 of muxing, the PSN compare takes 16 to 30, the in-flight marks
on the read slots 10 to 19, and the replay control about 70. Synthesis of
equivalent sources moves the count by about 15.

The mover meets its LUT4 bar but not its logic-cell bar, because its add and
compare chains take 67 CCU2C, 134 cells. One chain that adds and subtracts by
a run-time select needs a 64-bit inversion that cost 64 LUT4 when tried, and
a compare in LUTs costs 43 LUT4, which would still leave the logic cells
over. The three arrangements tried put the add chain on the staging RAM
output (116.9 MHz, failing), after the staging register (1,068 LUT4) and, as
committed, on the write-source register input with the compare on a second
chain.

The field image's transport alone reaches 124.83 MHz on seed 1 against the
aim of 125 MHz, on a retire path of release 1.0 (pending acknowledgment to the
retire pop to the QP state write) that the replay logic lengthens, 6.2 of its
8 ns routing. Seed 2 gives 129.3 MHz. The three misses are listed in
tests/known_issues.txt, so `make ooc` reports them as known.
