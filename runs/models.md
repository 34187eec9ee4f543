# models: Murphi models of the translation protocol

Commit d48c55b, `make model` (rumur 2025.02.02, C compiled with
-O2 -mcx16), 20 runs in 8 min 34 s while other jobs loaded the machine. Every
run gave its expected outcome.

| Run | Configuration | States | Time |
|---|---|---|---|
| collide | 2 ports, 1 way, 2 groups of 2 pages, 1 host command, liveness on | 1,826,798 | 84 s |
| refetch | as collide, with double-bit errors | 14,106,510 | 84 s |
| generations | 1 group, 2 host commands that may overlap | 1,427,962 | 4 s |
| order | 1 port, issue order of 2, read extensions | 5,451,614 | 16 s |
| region | revoke or shrink, descriptor cache | 16,274,756 | 65 s |
| sequencer | cycle model, 4 ports, 2 ways, 3 groups, 2 walk entries | 16,927,384 | 86 s |

Each fault switch, with its fix removed, fails with the expected check within
15 s:

| Variant | Check that fails |
|---|---|
| no_r1, sequencer_no_r1 | use counts match their holders |
| no_r2, no_r3, no_kept_stale | fill sets a bit that an invalidation cleared |
| no_r4, no_case2 | access by a request that fails its key or bounds check |
| no_r5, no_case1, no_case5 | deadlock |
| no_second_invalidation | access to a frame after its invalidation completed |
| sequencer_overlap | read-modify-write missed an earlier write |

The run `woken_lookup` shows that a LOOKUP woken by its walk can find its group
evicted again by another fill, without a bound on the number of rounds. Nothing
is corrupted. It stays open and is listed in the known issues. The run
`woken_lookup_fill_takes_count` shows that letting the fill take the count of
each waiting LOOKUP removes it, which would change the rule that only LOOKUP
takes a count.

The check script was seen to fail with rumur missing, with FIX_R5 switched off
in a copy of the tree, and with a 5 s time limit on the sequencer run.

## Fill takes the waiters' counts

The woken-lookup finding was fixed by letting the FILL take a count for each
LOOKUP waiting on its walk and answer it (specification, Translation
directory, Wait of a LOOKUP). FIX_WAKE is now on in the model with every fix,
in translation.m and in sequencer.m, and the runs `woken_lookup` and
`sequencer_no_wake` switch it off. The cycle model gained the same check, a
woken LOOKUP that finds its group evicted, and fails it without the fix.

The 21 runs were made on the working tree of this change over commit 7a31c8f
with one verifier thread each (`MODEL_THREADS=1`) on a machine that other
jobs loaded, so the time limit was raised to 1,500 s (`MODEL_TIME_LIMIT`).
collide and generations ran with two threads. The runs were split over three
invocations of model/run_models.sh and not made as one `make model`. Every
run gave its expected outcome.

| Run | Outcome | States | States at d48c55b | Time |
|---|---|---|---|---|
| collide | pass | 1,826,798 | 1,826,798 | 127 s |
| refetch | pass | 14,106,510 | 14,106,510 | 804 s |
| generations | pass | 1,427,962 | 1,427,962 | 29 s |
| order | pass | 5,451,614 | 5,451,614 | 191 s |
| region | pass | 16,274,756 | 16,274,756 | 832 s |
| sequencer | pass | 16,927,384 | 16,927,384 | 1,015 s |
| woken_lookup_fill_takes_count | pass | 1,826,798 | | 87 s |
| woken_lookup | a woken lookup finds its group evicted | 262,328 | | 9 s |
| sequencer_no_wake | a woken lookup finds its group evicted | 2,127,918 | | 96 s |
| no_r1 to no_second_invalidation, sequencer_overlap, sequencer_no_r1 | the check named above | 5,536 to 6,324,506 | | 0 to 157 s |

The state counts of the passing runs did not change. Their checks hold with
the fix and without it, and only the progress check of `woken_lookup` tells
the two apart.

The whole `make model` of the release run at commit 1cd07c4, with the
verifier's default thread count and the 300 s limit, gave every one of the
21 expected outcomes. The longest runs took 81 s (sequencer), 73 s
(collide), 71 s (refetch) and 68 s (region), and every fault variant failed
within 13 s. The release run at commit 10e8e0e (runs/pnr-14.md), which
shared the machine with the four place-and-route seeds, again gave all 21
expected outcomes, the longest in 92 s, and the release run at commit 55bc567
(runs/pnr-15.md) gave them all again, the longest in 96 s.

The directed test `dir woken_lookup_keeps_way` covers the same case in the
RTL. It was run on the directory without the fix and failed on every seed
tried:

| Design | Seeds | Outcome | Longest wait after the first offer | Most walks for one lookup |
|---|---|---|---|---|
| without the fix | 1 to 9 | fails, 13 to 24 errors | 691 to 1,362 cycles | 10 (seed 1) |
| with the fix | 1 to 9 | passes | 16 to 23 cycles (bound 39) | 1 |

## Reserved way for the oldest kept fill

A kept fill had no bound on its wait while LOOKUP hits kept a count on every
way of its set. The cycle model now lets the fill reserve a way the first
time it is kept (FIX_RESERVE). A LOOKUP that hits the reserved way takes no
count and asks again, and no other fill may use the way, even one that holds
its tag. When the fill is first kept, the model notes which ports hold a
count, and a RELEASE clears its port's note. The new check "a kept fill
waits on counts taken after it was kept" fails when the kept fill runs
again, finds no way, and no noted count is left. The invariant "only counts
held at the keep stay on the reserved way" and the cover "a lookup hits the
reserved way" go with it. The run `sequencer_busy_set` is a small
configuration of 3 ports and 1 way, with the liveness check on, in which two
ports can keep the one way counted without end while the third waits.

The whole set of 24 runs was made as one call of model/run_models.sh on
commit 143687c (the models as in e13bab5) with three verifier threads each
(`MODEL_THREADS=3`), because the machine was shared, and with the time limit
raised to 1,700 s (`MODEL_TIME_LIMIT`). Every run gave its expected outcome.
The runs of translation.m did not change and took at most 263 s (region).
The failing runs' state counts differ from run to run with the threads.

| Run | Configuration | Outcome | States | Time |
|---|---|---|---|---|
| sequencer | 4 ports, 2 ways, 3 groups, 2 walk entries | pass | 20,510,008 | 395 s |
| sequencer_busy_set | 3 ports, 1 way, 2 groups, liveness on | pass | 172,536 | 7 s |
| sequencer_no_reserve | as sequencer, FIX_RESERVE off | a kept fill waits on counts taken after it was kept | 3,050,247 | 54 s |
| sequencer_busy_set_no_reserve | as sequencer_busy_set, FIX_RESERVE off | a kept fill waits on counts taken after it was kept | 15,268 | 1 s |
| sequencer_overlap | SERIAL off | read-modify-write missed an earlier write | 3,377 | 0 s |
| sequencer_no_r1 | FIX_R1 off | use counts match their holders | 230,389 | 4 s |
| sequencer_no_wake | FIX_WAKE off | a woken lookup finds its group evicted | 653,113 | 9 s |

The sequencer run grew from 16,927,384 states, and with three threads it
passed the 300 s limit of `make model`. The release runs used the
verifier's default thread count, with which the sequencer run took 81 to
96 s before this change. It was not timed that way after it. The use-count
invariants, the tag check and the deadlock detection hold in every passing
run, and the liveness check holds in `sequencer_busy_set`. The
counterexample of the two failing runs is written out in
`tests/cases/model_kept_fill_busy_set.txt`.

What these runs leave out, beyond the list in the design review:

- The model keeps one fill at a time. A second fill that finds no way while
  one is kept is dropped and its waiters ask again, whereas the RTL keeps it
  in its walk entry. The age order among several kept fills of one set, and
  the hand-over of the reservation from one to the next, are therefore not
  modelled. The RTL's order is checked only by the unit bench.
- The reserved way is always way 0, while the RTL takes the way at the
  shared victim pointer.
- The bound is checked against the counts that stood at the keep, not in
  cycles, since the model has no timing of the movers. The cycle bound is
  derived in the specification (Translation directory, Wait of a LOOKUP) and
  measured by `dir kept_fill_busy_set`.
- Port loss is not modelled, so the removal of a lost port's waiters is
  covered only by `dir port_loss_waiter`.

The directed test `dir kept_fill_busy_set` drives the same traffic in the
RTL: ports 0 to 2 keep counts of 300 to 400 cycles on all four ways of set
0xa5, and port 3 looks up a fifth group of the set.

| Design | Seeds | Outcome | Port 3's wait |
|---|---|---|---|
| without the reservation | 1 | fails, unanswered after 20,000 cycles of traffic | 23,317 cycles, until the traffic stopped |
| with the reservation | 1 to 5 | passes | 495 to 536 cycles (bound with the bench's holds about 1,100) |

`dir kept_fills_busy_set` keeps two fills in one busy set and checks that
the reservation passes from the older to the younger, and `dir
port_loss_waiter` and `dir port_loss_random` cover the port-loss input,
which the model leaves out.
