Design review
=============

This table keeps every fault found in the plan, with its failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Rows R1 to R14 come from the review of the architecture, rows C1 to C6 from
the second review of the translation directory, rows M1 to M5 from the
Murphi models of the translation protocol, rows A1 onwards from changes
to the architecture made during the work, rows V1 to V7 from the review
of the change that lets a FILL take the counts of its waiting lookups (M2),
and rows S1 and S2 from faults found in the RTL by runs and directed tests.
Rows F1 to F6 come from the review of the field image's atomics in the plan,
and rows Q1 to Q7 from a second review of that change, given the
requirements, the plan's atomics section and the specification. A row stays open until its
covering test exists and has passed. When you change the architecture, the
change is reviewed the same way and its findings are added here as new rows.
Rows are never removed.

The status column gives what exists and what passed. *Model passes* means
that ``make model`` gives the expected outcome for the row: the model with
every fix passes, and the run with that fix removed fails with the named
check. *Passes* means that the named tests passed in ``make test``. Rows R1 to
V7 and S1 held for the release run of commit 55bc567 (runs/pnr-15.md), in
which ``make test``, ``make model``, ``make rate`` and the routed checks ran
from a clean checkout and passed. Every status below holds for ``make test``
at commit 974a140, ``make model`` at commit ce3d791 and ``make rate`` at
commit 07fd593 (the same RTL as 974a140). No release run of both images
exists yet. Directory unit tests are named ``dir`` with the task name, and
top-level scenarios by their file in ``tests/cases``. Each model
counterexample is written out step by step in ``tests/cases/model_*.txt`` for
the testbench.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 23 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Five groups share a set. A port holds a count on group A, and the
       fills for B to E evict A's way. An invalidation of A finds no slot and
       completes while the port still writes into A's frame, and its RELEASE
       drives E's count below zero.
     - high
     - A fill goes only into the way holding its tag or a way with both
       counts zero and no invalidation pending, and is otherwise kept.
     - runs ``no_r1``, ``sequencer_no_r1``, ``model_r1.txt``, ``dir
       set_conflict``, ``top_r1_set_conflict``
     - model passes, tests pass
   * - R2
     - A walk of an uncached group reads the old page list. The host
       remaps the page and invalidates it, no slot is touched, so the walk is
       not marked, and its fill installs the freed frame.
     - high
     - The first operation marks every overlapping walk in flight stale,
       whether or not a slot holds the group.
     - run ``no_r2``, ``model_r2.txt``, ``dir stale_walk``,
       ``top_r2_walk_race``
     - model passes, tests pass
   * - R3
     - A refetch for page 7 reads the whole group. An invalidation clears
       page 3 of the same group, and the refetch's fill sets bit 3 again from
       the old block.
     - high
     - Staleness is judged per page group and a stale fill is dropped whole.
     - run ``no_r3``, ``model_r3.txt``, ``dir refetch_cleared_bit``
     - model passes, test passes
   * - R4
     - A region is revoked with a new key tag and its frames freed. A write
       with the old key misses, the walk uses the cached old descriptor and
       page list, and the write lands in a freed frame.
     - high
     - The first operation drops the region's cached descriptor, and a stale
       walk caches no descriptor.
     - run ``no_r4``, ``model_r4.txt``, ``dir revoke_reuse``,
       ``top_r4_revoke``
     - model passes, tests pass
   * - R5
     - Four ports each hold a count on one of G0 to G3 of a full set while
       their extension reads miss on other groups of the set. No way can be
       replaced and all four ports stop.
     - high
     - Nothing that holds a count waits on a fill. The extension read is
       translated when it leaves the read request queue.
     - run ``no_r5``, ``model_r5.txt``, ``dir full_set_four_ports``,
       ``top_r5_extension_set``
     - model passes, tests pass
   * - R6
     - WRITE PSN 100 and READ PSN 101 hit one 1 KB block and the channel
       serves the read first, or a READ waits behind a transmit backlog while
       the next WRITE reaches SDRAM.
     - medium
     - Chunks issue in commit order, a write waits for an older read of its
       queue pair, and a channel keeps the order of chunks to one address.
     - ``top_r6_ordering``
     - test passes
   * - R7
     - With separate read requests an even mix carries 837 Mb/s each way,
       not the stated payload rate.
     - high
     - Read extension and cumulative acknowledgment in every response. The
       target is line rate on the busier wire for every mix.
     - Verilator rate runs at 0%, 50% and 100% reads, ``make rate``
       (``rate_read_0``, ``rate_read_50``, ``rate_read_100``)
     - rate runs pass at line rate on every port's busier wire
   * - R8
     - With same-phase transfers one channel takes 6 of 16 chunks and is
       busy 72% of raw cycles, above the 70% budgeted.
     - high
     - The controller must reach 80% for the 64-byte chunk mix.
     - ``sdram efficiency``, Verilator run ``channel_efficiency_phase``
     - unit test passes at about 94% (random 64-byte chunks, 1 KB same phase,
       1 KB unaligned); the rate runs step every transfer by 3 KB, so all start
       on one chunk phase, and hold line rate
   * - R9
     - Host word writes could ask for 21 times the chunk slots left after
       the ports and walks.
     - high
     - Ports and walker first, a floor share for the host, posted writes
       merged within a chunk, budget in chunk slots.
     - ``host merging``, rate run ``rate_host_copy`` (``make rate``)
     - unit test passes, rate run passes at commit f14fa67 with the ports
       at line rate and the host progressing at a sixth of its floor share
   * - R10
     - The slot metadata needs more than 9 EBR.
     - medium
     - Tag keeps only bits the set does not imply. The metadata takes 11 EBR
       with the region end.
     - synthesis utilization report (``make synth``)
     - synthesis of the release run: 117 DP16KD in all, of 208
   * - R11
     - A core reset leaves chunks in a channel, which later write an old
       frame after the cleared directory lets an invalidation complete.
     - high
     - The core reset is held until every channel is empty, and the core
       stays not ready until the block RAM sweep ends.
     - ``top_core_reset``, ``dir reset_mid_traffic``
     - tests pass
   * - R12
     - A channel reset drops 5 chunks of a write, whose count is never
       released, and the retransmission is acknowledged as a duplicate.
     - high
     - Every outstanding tag returns as a channel error, and no
       acknowledgment covers an incomplete request.
     - ``top_channel_reset``, ``dir channel_error``
     - tests pass
   * - R13
     - The receive clock returns during the failure sweep, and a write to a
       queue pair not yet failed executes and releases twice.
     - medium
     - The receive path stays closed until the sweep, releases and events
       end.
     - ``top_link_loss``, ``top_port_reset_each``, rate runs ``rate_loss_clock``
       and ``rate_loss_status`` (``make rate``, short form in ``make test``)
     - tests pass
   * - R14
     - A host read outstanding at HRST_n returns its data as the value of
       the first register read after the reset.
     - medium
     - The host port stays not ready until every earlier request has been
       answered and discarded.
     - ``top_host_reset``, ``host host_reset``
     - tests pass
   * - C1
     - A READ misses and waits for its fill while the next WRITE of the same
       queue pair already holds a header-time count on the only free way.
       The write cannot pass the read, so all ports can stop.
     - high
     - PREFETCH at header time takes no count. The counting LOOKUP runs at
       the head of the issue order.
     - run ``no_case1``, ``model_case1.txt``, ``dir prefetch_no_count``,
       ``top_c1_issue_order``
     - model passes, tests pass
   * - C2
     - A walk of group A fetches the region descriptor, the host shrinks the
       region and invalidates group B, and the walk of A then caches the old
       descriptor. A later walk of B uses it and fills a freed frame.
     - high
     - INVALIDATE bars every walk in flight of a covered region from caching
       its descriptor, whatever group it walks.
     - run ``no_case2``, ``model_case2.txt``, ``dir neighbour_nocache``
     - model passes, test passes
   * - C3
     - A read is retried after a younger write to the same bytes has
       executed, and returns the write's data.
     - medium
     - Requester rule: no write over an unanswered read of the same queue
       pair. The testbench requester obeys and checks it.
     - requester overlap check in every top-level scenario
     - the check ran in every top-level scenario and found no overlap
   * - C4
     - A region ends inside the last page of a cached group, and a LOOKUP hit
       grants bytes past the end.
     - high
     - The slot keeps the region end within the group and every LOOKUP checks
       the access end against it.
     - ``dir denials``, ``top_errors``
     - tests pass
   * - C5
     - A fill is kept while an invalidation is pending on the way. The
       invalidation ends without a release, and the fill, with the lookups
       waiting on it, is never retried.
     - high
     - A kept fill is retried after a release in its set and when an
       invalidation stops being pending on a way of its set.
     - run ``no_case5``, ``model_case5.txt``, ``dir kept_fill_pending``
     - model passes, test passes
   * - C6
     - Outstanding reads are unbounded, so writes arriving behind them
       overflow the write staging and the receive FIFO.
     - high
     - At most 4 outstanding reads a port, shared by the queue pairs' read
       credits. A read beyond its credit is refused with NAK 0x02.
     - ``top_errors``, ``top_psn``
     - tests pass
   * - M1
     - A walk answers its waiter before the LOOKUP's miss has been recorded,
       so the wake-up finds no waiting request and the request then waits
       forever.
     - high
     - A walk outcome is held until its request has parked. The models
       deliver the miss and the wake-up in order.
     - ``dir set_thrash`` (wakes lookups during fills), ``dir
       wake_before_park``
     - tests pass
   * - M2
     - A woken LOOKUP's group is evicted by another fill of the set before
       the LOOKUP runs again. Two ports on one set can repeat this without
       end, so a waiting lookup has no bound.
     - medium
     - The FILL takes a count for each LOOKUP waiting on its walk and
       answers it with the frame, the slot and the generation parity, so the
       way holds the counts before any later fill can choose a victim. A
       waiting LOOKUP is answered within its walk plus 39 cycles when the set
       has a replaceable way.
     - runs ``woken_lookup``, ``sequencer_no_wake`` and
       ``woken_lookup_fill_takes_count``, ``model_woken_lookup.txt``, ``dir
       woken_lookup_keeps_way``
     - model passes, test passes and fails without the fix. The bound holds
       only while a way is replaceable at the FILL, see V1 and V6
   * - M3
     - A kept fill is not marked by an invalidation of its group and, on its
       retry, installs the frame that the invalidation cleared.
     - high
     - A kept fill counts as a walk in flight and is marked stale like any
       other.
     - run ``no_kept_stale``, ``model_kept_stale.txt``, ``dir
       kept_fill_marked_stale``
     - model passes, test passes
   * - M4
     - A second invalidation of a slot closes the other parity before the
       first has drained. The first then completes at once and its frame is
       freed while a count on it is held.
     - high
     - A second invalidation of a slot waits until the first has drained.
       Running commands one at a time meets this.
     - run ``no_second_invalidation``, ``model_second_invalidation.txt``,
       ``dir second_invalidation_waits``
     - model passes, test passes
   * - M5
     - A new operation selected while the previous one has not written its
       set reads old metadata, and one use count is lost.
     - high
     - One operation at a time in the five-cycle loop, as planned.
     - runs ``sequencer``, ``sequencer_overlap``,
       ``model_sequencer_overlap.txt``, ``dir back_to_back_same_set``
     - model passes, test passes

   * - A1
     - The plan's 64-bit parallel CRC32 engines, one in the parser and one in
       the frame builder of each port, cost about 1,500 LUTs a port. The
       UDP/IPv4 unit came to 3,800 LUTs against 1,500, and the whole design
       filled 87% of the device's logic cells.
     - high
     - The MAC checks the trailer byte by byte by its residue in the receive
       clock and passes a trailer error bit with the last beat. On transmit
       it fills the four trailer bytes, which the builder leaves zero, while
       the frame sits in its store-and-forward FIFO. MAC and UDP/IPv4 take
       2,866 logic cells a port.
     - ``mac rx_trailer``, ``mac tx_trailer``, the MAC line-rate tests,
       ``net`` tests, ``top_errors``
     - tests pass
   * - V1
     - A fill is kept in a busy set. Three ports read pages of the four
       cached groups of the set with overlapping transfers, so every LOOKUP
       hit adds a count before the last one is released and no way ever
       drains. The fourth port's head waits on the kept fill for as long as
       this traffic lasts, and its port stalls. When a way does drain, kept
       fills of the set are offered in walk-table order, so one of them can
       lose every freed way to fills in lower entries.
     - high
     - The oldest kept fill of a set reserves a way. A LOOKUP that hits the
       reserved way takes no count and asks again, so the way's counts only
       fall, and the fill is placed once the counts it found are released.
       The walker offers its fills in turn. The wait is bounded by the walk,
       the longest hold of a count and the FILL, 6,222 cycles in either
       image (*Specification*, Wait of a LOOKUP).
     - runs ``sequencer_no_reserve``, ``sequencer_busy_set_no_reserve``,
       ``model_kept_fill_busy_set.txt``, ``dir kept_fill_busy_set`` (no
       answer in 20,000 cycles on the design before), ``dir
       kept_fills_busy_set``, ``top_v1_kept_fill``
     - model passes, tests pass, and ``dir kept_fill_busy_set`` and ``top_v1_kept_fill`` fail on the design before (port 3 unanswered after 20,000 cycles, and 252.9 µs against 66.4 µs)
   * - V2
     - A LOOKUP with a wrong key misses on group G while G's fill is kept,
       joins that walk after its page-list check and is granted a count by
       the FILL. A LOOKUP that joins a walk which installs nothing is never
       answered.
     - high
     - No fault in the RTL, which the text left open. A LOOKUP joins a walk
       only while it reads its descriptor or page list and is not stale. A
       later LOOKUP starts its own walk of the group, which checks it, or
       hits the placed group. The specification now states the rule.
     - ``dir late_lookups`` (a wrong key, missing rights and an unmapped
       page while the fill is kept, a second LOOKUP at 32 offsets around
       the FILL, LOOKUPs beyond the region end at 23 offsets around a walk
       without a fill)
     - test passes, and also on the design before this change
   * - V3
     - A walk's descriptor read ends with a channel error, the walk answers
       *error* and still writes the descriptor it received into the cache.
       The next miss of the region walks with a wrong page-list base.
     - high
     - No fault in the RTL. A walk caches its descriptor only when it read
       it from SDRAM and met no channel error in any read, so a walk whose
       page-list read fails caches nothing either. The specification now
       states the rule.
     - ``dir channel_error``, ``dir channel_cut`` (the descriptor is read
       again after a failed or cut walk)
     - tests pass
   * - V4
     - A full, busy set receives four PREFETCH walks while 5 entries are
       free and four LOOKUPs of unmapped pages of partly mapped groups. The
       LOOKUPs are denied, but every one of the 8 fills is kept without a
       waiter. Every LOOKUP that misses on any port then asks again until
       the set drains.
     - medium
     - A fill that finds no way and has no waiter is dropped and frees its
       walk entry. Every kept fill then has a waiter, so at most 4 are
       kept.
     - ``dir kept_fill_no_waiter``, which fails without the fix (no entry
       free, a LOOKUP of another set unanswered after 3,000 cycles)
     - test passes, and fails on the design before
   * - V5
     - A port is lost while its head waits on a kept fill. The FILL
       answers much later, and the port's drain waits for the answer, so the
       100 µs bound holds only while the kept fill is placed in time.
     - medium
     - The directory has a port-loss input, one bit per port from the signal
       that starts the transport's loss sequence. A lost port's waiting
       LOOKUP is answered DIR_LOST within 8 cycles and takes no count, and the
       port is removed from every walk. A kept fill left without a waiter is
       dropped.
     - ``dir port_loss_waiter``, ``dir port_loss_random``, rate run
       ``rate_loss_kept_fill``
     - tests pass, and ``rate_loss_kept_fill`` passes (2.69 µs) and failed on the design before (6.7 ms)
   * - V6
     - The bound of a LOOKUP's wait assumed its fill is the walker's only
       one and the way stays replaceable until the FILL. Besides, a kept
       fill was offered again after every RELEASE in its set, each costing
       a FILL operation, and two kept fills of a busy set could take turns
       in the walker's single offer engine ahead of the fill of another set.
     - low
     - The bound now holds when a way is replaceable in the FILL operation,
       and each walker offer ahead adds at most 48 cycles. A kept fill is
       offered again only when a RELEASE takes the last count of a way in
       its set, so releases that free nothing no longer cost FILL
       operations or offers. The walker now serves its offers in turn
       rather than in walk-table order (V1).
     - ``dir kept_fill_reoffer``, which fails without the fix (135 FILL
       operations in 4,000 cycles of releases that free no way)
     - test passes, and fails on the design before
   * - V7
     - An invalidation marks a kept fill stale. The fill keeps its entry and
       its waiter until the next RELEASE in its set, although the waiter
       could walk again at once, and a set whose counts are held long holds
       the waiter as long.
     - low
     - An invalidation that marks a kept fill stale ends its walk at once,
       and its waiters are answered *done* and walk again.
     - ``dir stale_kept_fill_dropped``, which fails without the fix (the
       page list is not read again within 1,000 cycles)
     - test passes, and fails on the design before
   * - S1
     - Twelve STATUS levels reached the host_clk synchronizer through a gate:
       core ready (an AND of five levels), the four port open decodes, the
       three channel ready ANDs, the three stretched error flags and the
       transmit ready. A decode or a gate of levels that change on one edge
       can glitch, and the synchronizer can capture the glitch, so the host
       can read a status that the core never had. The gate also sat on the
       crossing, where under both floorplans of runs/pnr-12.md the placer
       pulled the port open decode to the host bus, and that path limited
       clk_core to 81.7 to 89.5 MHz on every routed seed.
     - medium
     - Each level leaves a flip-flop of its own clock before the
       synchronizer: the host port registers the clk_core levels, and the
       top registers the transmit ready on clk_tx. STATUS lags by one more
       period of the level's clock.
     - check ``sync_sources`` (``scripts/check_sync_sources.py``), which
       reports the twelve levels on the design before
     - check passes, and fails on the design before
   * - S2
     - A channel reset arrives while the host port offers a request to the
       channel. The host port dropped the valid when the channel's ready
       fell, but the channel core had registered the valid and granted it a
       cycle later. A withdrawn chunk write left the channel waiting for its
       beats, so every later access to the channel hung, and a withdrawn read
       was answered although the host no longer waited for it.
     - high
     - The host port holds an offered request and its eight beats until the
       channel takes them, and decides only at issue whether the channel is
       ready. A channel in reset takes requests and fails them, so every host
       access is served or refused exactly once (*Interface*, SDRAM accesses
       and channel resets).
     - ``host channel_reset_offsets``, ``host_race write_reset_sweep`` and
       ``host_race read_reset_sweep`` (real host port and channels, a reset
       at 16 offsets across a write and a read), which failed at offsets 0
       to 12 and 0 to 3 on the design before
     - tests pass, and fail on the design before
   * - F1
     - A queue pair sends READ 20 of word X and then FETCH_ADD 21 on X.
       READ_RESPONSE 20 is lost, ATOMIC_ACK 21 arrives, and the retried READ
       20 executes again and returns X plus the addend.
     - medium
     - The requester rule against a write over an unanswered read of the
       queue pair covers atomics, and the testbench requester checks it.
     - ``test_requester_atomic_over_unanswered_read`` (fails on F1's
       stimulus)
     - check passes on the bench and fails on F1's stimulus
   * - F2
     - FETCH_ADD 40 saves its word W when the locked read returns. A
       retransmitted FETCH_ADD 40 gets ATOMIC_ACK(W), then a channel reset
       fails the unlocking write and the atomic gets NAK 0x04, so the
       requester used W for an add that never happened.
     - medium
     - The replay entry is written only when the unlocking write has been
       answered without error. An atomic in flight is marked, and the mark
       takes precedence over the entry. A save of a swept queue pair is
       discarded, and QP_WRITE clears the entry.
     - replay model runs, ``top_atomic_replay_reset``, ``transport``
       atomic tests
     - model passes (``replay_save_at_read`` fails without the fix), tests pass
   * - F3
     - A FETCH_ADD commits and four READs behind it take all four read
       slots. The ATOMIC_ACK word has no slot, the port stops with the
       atomic's count held, and an invalidation of the page never completes.
     - medium
     - An atomic reserves a read slot at commit, counted against the read
       credit, and so does a duplicate answered from the saved word.
     - ``top_atomic_credit``
     - test passes
   * - F4
     - A 64-bit adder, a 64-bit compare and a second write source take
       about 160 LUTs before control, against a tenth of the mover. The
       88-bit replay entry does not fit the receive context's spare bits.
     - medium
     - The mover adds on the staging register's carry chain and compares on
       a second chain. The entry lies in spare rows of the context RAMs, and
       both units are measured out of context against release 1.0.
     - ``make ooc`` with ``scripts/check_budget.py`` (runs/ooc-04.md)
     - open: the mover meets the bar in LUT4 and the transport in logic cells, but the transport grows by more than a tenth in LUT4 and the mover in logic cells (see the known issues in the README)
   * - F5
     - Two ports FETCH_ADD a counter while the host writes and reads it. The
       host waits out two locks and a channel queue, 10.6 µs, past the host
       read bound of 660 periods.
     - medium
     - Plain reads pass a lock and see the word from before the atomic,
       only writes and locked reads wait, and the holder's unlocking write
       takes the channel's next grant.
     - ``sdram lock_field``, ``sdram lock_grant_field``, ``sdram
       lock_host_field``, ``top_atomic_hammer``
     - tests pass
   * - F6
     - Rebuilding the golden image from sources that the change touched
       makes a fallback that has been through none of the release checks.
     - low
     - Both images come from one commit, and each passes every release
       check, closure included, before the flash image is made.
     - ``make release`` (both images)
     - open: the field image does not yet close, so no release run of both images exists
   * - Q1
     - A channel reset falls between a mover's locked read and its
       unlocking write. The reset clears the lock with nothing outstanding,
       the unlocking write arrives later as a plain write, and another
       mover's locked read reads the same old word, so two FETCH_ADDs of one
       word return the same value.
     - high
     - The channel marks each holder whose lock a reset cleared, and that
       holder's unlocking write is answered with an error and not written,
       so the atomic gets NAK 0x04.
     - ``sdram lock_reset_field``, ``top_atomic_channel_reset``
     - tests pass
   * - Q2
     - A locked read is granted in the last cycles of a channel reset and
       decided while the reset's lost tags are still being failed. It is
       answered with an error but leaves its lock set, and since no unlocking
       write follows a failed locked read, every write to the chunk waits
       for good.
     - high
     - A locked read failed by a reset takes no lock.
     - ``sdram lock_doomed_field`` (a locked read at 24 offsets across the
       end of a reset), which failed at offset 7 on the design before
     - test passes, and failed on the design before
   * - Q3
     - The channel lock as built let no plain read pass, gave the unlocking
       write no priority, and the hold ran to the unlocking write's
       acceptance. A host read behind a posted write to a locked chunk can
       wait out the hold on top of its own bound.
     - medium
     - The field image's channel lets plain reads pass and gives the
       holder's unlocking write the next grant. A posted host write to a
       locked chunk still waits for the hold, which the host read bound of
       the field image must cover (*Interface*, Requests that meet).
     - ``sdram lock_grant_field``, ``sdram lock_host_field``,
       ``top_atomic_hammer``
     - open in part: tests pass, and the field image's host read bound is 1,340 HCLK periods against 835 in the golden image
   * - Q4
     - The bar of a tenth was read from the LUT4 line of the synthesis
       report, which leaves out the carry cells, so a 64-bit carry chain
       costs 64 LUTs that the bar never sees.
     - high
     - ``scripts/check_budget.py`` judges LUT4 and the logic cells that
       nextpnr packs, carry and LUT RAM included, and block RAMs.
     - ``make ooc`` (runs/ooc-04.md)
     - check in ``make ooc``, seen to fail on synthetic reports; the field image's mover fails it in logic cells
   * - Q5
     - A saved PSN and a valid bit beside the receive context make it 61
       bits wide, a second block RAM for each transport.
     - medium
     - The entry lies in spare rows of the context RAMs, and atomics in
       flight are marked on the read slots they hold.
     - ``make ooc`` (transport block RAMs)
     - transport has 6 block RAMs in both images
   * - Q6
     - A queue pair with read credit 1 has a READ outstanding and sends a
       FETCH_ADD. The requester keeps every stated rule, but the responder
       counts both against the credit and fails the queue pair.
     - medium
     - The requester rule counts reads and atomics together against the
       credit, and an atomic needs a credit of 1 or more.
     - ``test_requester_atomic_uses_read_credit``, ``top_atomic_checks``
       (credit 0)
     - check passes on the bench and fails on a stimulus that breaks the rule
   * - Q7
     - An ATOMIC_ACK is lost and a later response acknowledges past it. A
       requester that counts the atomic as done sends the next atomic, whose
       completion replaces the entry, and the retry of the first is dropped
       every time.
     - low
     - An atomic stays outstanding until its own ATOMIC_ACK or NAK arrives.
     - ``test_requester_one_atomic_outstanding``
     - check passes on the bench and fails on a stimulus that breaks the rule

Model runs
----------

``make model`` runs ``model/run_models.sh``, which builds every run into
``build/model``, reports each run as it goes, and fails if any outcome differs
from the one expected. A missing rumur, a rejected model, a compile error or a
run past 300 s fails too. You can run a subset with ``MODEL_RUNS="no_r1
no_r2"``. The message model is ``model/translation.m`` and the cycle model of
the sequencer is ``model/sequencer.m``. Each run sets the model's constants.

.. list-table::
   :header-rows: 1
   :widths: 16 50 14

   * - Run
     - Size
     - States
   * - ``collide``
     - 2 ports, 1 way, 2 groups of 2 pages, 1 host command, liveness checked
     - 1,826,798
   * - ``refetch``
     - as ``collide`` with double-bit errors, no liveness
     - 14,106,510
   * - ``generations``
     - 2 ports, 1 group, 2 host commands that may overlap
     - 1,427,962
   * - ``order``
     - 1 port with an issue order of 2 and read extensions
     - 5,451,614
   * - ``region``
     - 2 ports, revoke or shrink of the region with the descriptor cache
     - 16,274,756
   * - ``sequencer``
     - 4 ports, 2 ways, 3 groups of 1 page, 2 walk entries, 1 host command,
       the reserved way of V1
     - 20,510,008
   * - ``sequencer_busy_set``
     - 3 ports, 1 way, 2 groups, liveness checked (V1)
     - 172,536
   * - ``atomic``
     - 1 port, an access that holds one count across a locked read and an
       unlocking write, with port loss and channel resets, liveness checked
     - 433,596
   * - ``atomic_order``
     - as ``atomic`` with an issue order of 2 and read extensions
     - 3,766,764
   * - ``atomic_generations``
     - as ``atomic`` with 1 group and 2 host commands
     - 93,132
   * - ``replay``
     - the replay entry of one queue pair, FETCH_ADD and WRITE, PSN modulo 4,
       a word of 3 values, a lossy response path, channel resets, port loss
       and QP_WRITE
     - 278,652
   * - ``replay_cmp_swap``
     - as ``replay`` with CMP_SWAP and a word of 2 values
     - 5,118,200
   * - ``replay_deep``
     - as ``replay`` with wires of 3 frames and an issue order of 3
     - 1,698,456

Every run with all fixes checks four properties: the use counts equal their
holders and are held on their own tag, no fill sets a bit for a frame whose
invalidation has begun, no access touches a frame after its invalidation
completed, and no access passes once its key or bounds check must fail. A
run also fails on a message that its receiver does not expect and on a state
in which nothing can move while work is outstanding. To show that, each run
lets the sources stop at any point, after which everything in flight must
drain.

What the models leave out
-------------------------

* One set and one region. A fill never waits for another set, and the
  descriptor cache drop is not checked against other regions.
* Release messages are folded into the mover, and LOOKUP answers and walk
  wake-ups reach the port in the same step as the operation. A release in
  flight holds its count just as the mover does, and a late answer is the
  same as a slow port, so no case is lost by this once the miss and the
  wake-up arrive in order (M1). An earlier form of the message model with a
  separate channel for each found M1.
* Port loss, resets, SDRAM channel errors and NAK paths beyond the key and
  bounds check are not modelled, except in the atomic and replay runs, which
  model port loss and channel resets but not core resets.
* The atomic runs have one port, because two ports ran past 30 M states. The
  channel lock and its fairness, read credit and read slots for atomics, the
  cumulative acknowledgment and reordering on the wire are not modelled
  (runs/models.md).
* Pages are abstract. Bytes, the region end inside a page (C4), rights and
  the protection domain are not modelled.
* The liveness check (from every state the quiescent state can be reached)
  runs only in ``collide``, because its proof takes about 50 s per million
  states. The other runs rely on the drain and deadlock check.
* The sequencer model has 2 walk entries, 1 page a group and one host
  command. It chooses the lowest replaceable way as victim. It has no
  PREFETCH, scrubber or frame store.

Decisions taken in the models
-----------------------------

The specification must state each of these:

1. The host's table update is visible before the invalidation starts, so it
   is modelled as one step with the command.
2. The stale marks, the no-caching flags and the drop of the cached
   descriptor take effect in the same operation, and a walk caches its
   descriptor only when its page-list read ends.
3. A kept fill stays in its walk entry and is marked stale like every walk in
   flight (M3).
4. A LOOKUP's miss reaches the port before the walk's answer to it (M1).
5. A fill into the way that already holds its tag keeps the counts, the
   generation and any pending invalidation.
6. A walk of a group outside the region installs nothing and denies its
   waiters.
7. The message model lets an invalidation end in an operation of its own,
   after its closed generation has drained. This covers the specification's
   scheme, in which the draining RELEASE clears invalidation pending, and
   also a polling engine. The cycle model follows the specification's
   scheme, in which the C5 hang cannot arise.
8. In the cycle model a LOOKUP that misses when no walk entry is free is not
   taken and asks again. With 4 of the 8 walk entries kept for the heads of
   the issue orders this stall does not occur.
9. In the cycle model a fill from the walker is not selected while the
   kept-fill register is occupied, and the arbiter selects any ready
   requester. No correctness result depends on the arbitration order.
