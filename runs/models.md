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

## Atomics

The field image's CMP_SWAP and FETCH_ADD are checked by two models before
their RTL. translation.m gained an atomic access, and replay.m is a new
message model of the replay entry. Both were run by model/run_models.sh, in
a separate block of runs after the sequencer's.

### Count held across two channel accesses

In translation.m (`ALLOW_ATOMICS`) a request may be an atomic. It takes its
count through its LOOKUP or the FILL like any request. The mover then issues
the locked read and, once that is answered, the unlocking write. Both touch
the frame and are checked against the frame-access and key checks. The count
is released when the unlocking write has been answered.

`ALLOW_PORT_LOSS` adds a port loss at any time. It discards the port's
requests not yet issued and releases their counts, a LOOKUP already sent
gives its count back when it is answered, and an atomic whose locked read
has not been issued is dropped and its count released. An atomic whose locked
read is out runs to its unlocking write. The port takes new requests again
once nothing of it is left. `ALLOW_CHANNEL_RESET` lets a channel reset answer
the outstanding access of any transfer with an error, after which the count
is released. For an unlocking write the model chooses whether the write was
served before the error answer.

The model checks, as before, that no access touches a frame after the
invalidation covering it completed, that every count matches its holders and
is zero at quiescence, that quiescence stays reachable, and that nothing
deadlocks. Two new covers show that an invalidation waits on an atomic's
count and that an atomic runs on after its port was lost.

These runs use one port. With two ports, atomics, port loss and channel reset
the safety search took 30 M states and its liveness check had not ended
after 25 minutes, and with only one of the two it passed 19 M states in 20
minutes without ending. Contention between ports is therefore left to the
runs without atomics. ECC refetch,
revoke and shrink are off, the chunk lock is not modelled (so neither are
other requesters waiting on it), and the ATOMIC_ACK is left to replay.m.

### Replay entry

replay.m holds one queue pair and a requester that keeps one request
outstanding and may retransmit it at any time. A request is a FETCH_ADD or a
WRITE, and a CMP_SWAP in one run. Both wires are FIFOs of two frames that can
lose their oldest frame. The PSN runs modulo 4 with the upper half as the
duplicate window, so the requester keeps fewer than half the PSN space
unacknowledged as the specification requires. The memory word has 3 values
(2 with CMP_SWAP) and FETCH_ADD adds 1.

The transport classifies each request. An in-order atomic is committed,
marks the queue pair in flight (one bit) and joins an issue order of up to
two atomics. A duplicate atomic is dropped while the mark is set, is answered
with ATOMIC_ACK from the entry when its PSN is the saved PSN, and is dropped
otherwise. A WRITE only advances the PSN and is acknowledged, again when it
is a duplicate. The mover issues the locked read and then the unlocking write
of the head atomic. Its done clears the mark and, without an error, writes
the entry and sends ATOMIC_ACK. With an error it sends NAK 0x04 and the queue
pair moves to ERROR.

A port loss moves the queue pair to ERROR, clears the entry, drops atomics
whose locked read is not issued and lets the issued one run to its unlocking
write with no response and no save. The port stays closed until no atomic is
left. QP_WRITE moves the queue pair to READY with any expected PSN, clears
the entry, and makes every atomic committed before it end without a
response, a save or a state change. The requester reconnects at the new PSN
at the same moment, and both wires are empty then.

The checks are these:

- The memory word is written at most once for each PSN of a connection.
- Every ATOMIC_ACK answers a PSN that carried an atomic, that atomic has
  completed (its unlocking write was answered without error), and the word is
  the one that execution found.
- The requester treats as an error any message it cannot expect: an ACK or
  ATOMIC_ACK that is neither for its outstanding request nor for an older PSN,
  a NAK 0x04 that is not for its outstanding atomic, and any sequence NAK.
- Nothing deadlocks.

The model leaves out the read credit and read slots (a replay always finds a
slot), other queue pairs and ports, the order of responses between queue
pairs, the cumulative acknowledgment, a requester window of more than one
request, reordering on the wire, the data of a WRITE, and the core reset.

### Runs

The runs below were made with three verifier threads each
(`MODEL_THREADS=3`) on a machine that other jobs loaded. The whole of
`bash model/run_models.sh` was run once at commit bd3e3b0 with
`MODEL_TIME_LIMIT=1500`, and all 35 runs gave their expected outcome. The
older runs kept their state counts, and the longest of them took 330 s
(sequencer), 303 s (region) and 290 s (refetch) there.
`atomic_generations` then had two groups and took 9,085,124 states and 357 s,
so it was cut to one group as in the `generations` run, and the 14 atomic
runs were made again.

| Run | Configuration | States | Time |
|---|---|---|---|
| atomic | 1 port, 1 way, 2 groups of 2 pages, 1 host command, port loss, channel reset, liveness on | 433,596 | 15 s |
| atomic_order | as atomic, issue order of 2 with read extensions | 3,766,764 | 154 s |
| atomic_generations | as atomic, 1 group, 2 host commands that may overlap | 93,132 | 2 s |
| replay | FETCH_ADD and WRITE, word of 3 values, wires of 2 frames, issue order of 2 | 278,652 | 2 s |
| replay_cmp_swap | as replay with CMP_SWAP, word of 2 values | 5,118,200 | 27 s |
| replay_deep | as replay, wires of 3 frames, issue order of 3 | 1,698,456 | 12 s |
| replay_sweep_keeps_save | as replay, without the sweep's discard | 281,748 | 2 s |

Each fix was removed in its own variant, which fails its check. The
counterexamples are written up as tests/cases/model_atomic_*.txt and
tests/cases/model_replay_*.txt.

| Variant | Fix removed | Check that fails | States |
|---|---|---|---|
| atomic_release_after_read | count held to the unlocking write | access to a frame after its invalidation completed | 119,073 |
| atomic_loss_abandons | atomic runs on after a port loss | access to a frame after its invalidation completed | 126,180 |
| replay_save_at_read | entry written after the unlocking write | ATOMIC_ACK for an atomic that did not complete | 733 |
| replay_entry_first | in-flight mark before the entry | ATOMIC_ACK for an atomic that did not complete | 103,265 |
| replay_write_keeps_entry | QP_WRITE clears the entry | ATOMIC_ACK for an atomic that did not complete | 64,140 |
| replay_write_keeps_save | QP_WRITE discards a later save | ATOMIC_ACK for an atomic that did not complete | 7,361 |
| replay_write_answers | QP_WRITE silences the older atomic | unexpected NAK 0x04 | 239 |

### What the models showed

The count of an atomic must be held until its unlocking write has been
answered. Released after the locked read, the invalidation completes while
the write is still in the channel and the write lands in a freed frame. A
port loss must not abandon an atomic whose locked read is out, because that
read is still served after the count has gone.

Writing the entry when the locked read returns fails within a few hundred
states (the F2 case of the design review). The duplicate is answered from
the entry although the atomic has not completed.

The in-flight mark must be checked before the entry. The failing trace needs
the saved PSN to equal the PSN of the atomic in flight, which with one atomic
outstanding happens only after the PSN wraps between two atomics (2^24
requests in the design, 4 in the model).

QP_WRITE with a new expected PSN needs three things when an atomic is still
in flight. It must clear the entry, the save of the older atomic must be
discarded, and the older atomic must end without a response and without
moving the queue pair to ERROR. The in-flight mark is one bit and is cleared
by the done of the older atomic, so it no longer shields the new one, and
only an empty entry keeps the duplicate from being answered. An ATOMIC_ACK
or NAK of the older atomic would be taken as the answer to the new
connection's request with the same PSN.

The separate discard of a swept atomic's save is not needed in the model.
`replay_sweep_keeps_save` passes, because the port stays closed until the
swept atomic is done and the queue pair returns to READY only through
QP_WRITE. QP_WRITE either clears the entry that the save wrote or, when it
comes first, marks the save for discard itself. The run is kept with the
outcome pass to record this.

Nothing of the lock's fairness, the read credit of a replay or the core
reset was checked by these models.
