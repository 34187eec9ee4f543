# pnr-18: both images after the defect fixes, commit 2de9285, stopped

`make release` on a clean checkout of commit 2de9285, which carries the fixes
of the host-reset replay of CONTROL requests, the torn chunk at a core reset,
the zero write of a host write cut by HRST_n, the responses lost ahead of a
failing NAK, QP_READ, the cap of other events, the uncounted length drop and
the image in ID. The run was stopped once the four golden seeds had routed,
because seed 1 missed clk_core on a path that one of those fixes had added.
The routed checks, the field seeds, the rate runs, coverage and the netlist
smoke tests of this commit did not finish, and the protocol models did not
run, because rumur was not installed on this machine when the release
started (`FAIL: rumur not found`). The test step passed, 750 tests.

| Image | Seed | clk_core (MHz) | clk_tx | clk_sdram | host_clk | receive clocks |
|---|---|---|---|---|---|---|
| golden | 1 | 92.38 | 159.67 | 166.97 | 107.90 | 151.10 or more |
| golden | 2 | 94.81 | 163.13 | 170.42 | 99.68 | 172.86 or more |
| golden | 3 | 101.35 | 166.58 | 161.26 | 102.48 | 160.31 or more |
| golden | 4 | 102.72 | 162.18 | 171.64 | 103.98 | 164.42 or more |

Seed 1's worst clk_core path runs from the event queue's block RAM output
through the popped head's kind into the room flag of the new count of other
events, and the same block RAM output starts the worst paths of seeds 2 and 3:

    golden seed 1  10.82 ns  event_queue.queue.storage.0.0.DOA5 (4.10 ns clock to Q)
                             -> head_data[5] -> others_room_next compare (43,55)
                             -> others_room_next  (5.18 ns logic, 5.65 ns routing)

The fix in commit 25c3482 registers the popped head's kind and counts the pop
a cycle later, and grants no other event in a cycle with a pop, so the room
flag that has not yet seen the pop is never used. The next run is pnr-19.
