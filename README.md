# caragana-rnic

caragana-rnic is the production image of a four-port gigabit RDMA responder for a
network memory node. Remote nodes write and read host-pinned regions of 192 MB of
SDRAM on three 32-bit SDR channels through a translation directory. The device is
an LFE5U-85F, speed grade 8, in CABGA756. The design is built with Yosys
(read_slang), nextpnr-ecp5 and ecppack, and simulated with Verilator and Icarus.
One source tree gives two images: the golden image (top-level parameter
`ATOMICS` = 0) and the field image (`ATOMICS` = 1), which adds 64-bit
CMP_SWAP and FETCH_ADD on the same pins, clocks and floorplan. The released
golden image is release 1.0, built from commit 55bc567 (runs/pnr-15.md).
Release 1.1, with both images, is not made yet: the field image does not yet
close clk_core (see Status).

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the design as built: wire format, queue pairs, regions, directory, memory system, buffers, resets |
| doc/interface.rst | pins by interface, host registers and queues, outcomes where requests meet |
| doc/pins_clocks.rst | bank and pin plan, PLL, reset plan and reset crossings, clock crossings with their routed delays, hold, interface timing budgets, floorplan |
| doc/design_review.rst | faults found in the plan, their fixes and the tests and runs that cover them |
| refmodel/README.rst | the transaction-level reference model, its stimulus and observation formats |
| tb/top/README.rst | the top-level testbench and its scenarios |
| runs/ | records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one folder per unit; rtl/files.f gives the compile order |
| constraints/ | the LPF with every pin, I/O standard and clock |
| tb/unit/ | one self-checking testbench per unit, each run by its run.sh |
| tb/top/ | the top-level testbench, driving the real top through its pins |
| tb/rate/ | the rate runs on the top-level testbench |
| tb/fourstate/ | the four-state reset run of the whole top in Icarus |
| tb/netlist/ | the block RAM model and settings for the smoke test on the synthesized netlist |
| tb/models/ | simulation models of the ECP5 primitives, SDRAM and host bus |
| refmodel/ | the Python reference model (package rnic_ref) |
| model/ | Murphi models of the translation protocol |
| tests/ | pytest suites, CI checks, test cases and the planted-fault table |
| flow/ | synthesis, place-and-route (with the floorplan hook and the placement dump), packing, release and out-of-context scripts |
| scripts/ | LPF check, packed fit check, routed timing check, planted-fault tool, coverage report, placement picture |

## Building and testing

The test command is

    make test

It runs every unit testbench (tb/unit/*/run.sh), every pytest suite under tests/
(the reference model, the LPF check, the fit and routed timing checks on
synthetic reports, and the top-level scenarios) and the checks in tests/checks/
(lint with Verilator, slang and Icarus, the planted faults, the four-state
reset run, and the device check: whole-design synthesis packed for the device by
nextpnr-ecp5 with `--pack-only`, and every packed cell count checked against
the LFE5U-85F by scripts/check_fit.py), in parallel, and ends with a line
`N passed, N failed`. It exits non-zero when a test fails that is not listed in
tests/known_issues.txt. CI calls it from .ci/run, which first installs what the
tests use. Yosys, nextpnr-ecp5, ecppack, Verilator and Icarus must be on the
PATH; rumur and pytest come from Debian's and Python's package registries.
Placement, routing, the routed timing checks and ecppack are release runs
(`make pnr`, `make release`) and are not part of the test command.

| Target | What it does |
|---|---|
| make lint | Verilator -Wall, slang and Icarus elaboration of the whole design |
| make synth | synth_ecp5 of both images into build/synth/golden/ and build/synth/field/ (`IMAGE=golden` or `field` with flow/synth.sh for one) |
| make pnr | synthesis of both images, then nextpnr-ecp5 with the floorplan (flow/floorplan.py) on seeds 1 to 4 of each image side by side into build/pnr/<image>/seed*/, the routed clock, hold and crossing checks of each, ecppack of each image's committed seed (flow/seed.sh) with its placement picture, and the flash image (flow/flash.sh); it passes when, for each image, the committed seed and at least one other meet every check |
| make pack | ecppack of each image's routed committed seed |
| make flash | the flash image: the golden bitstream at 0x000000 and the field bitstream at 0x800000, combined by ecpmulti and checked by scripts/check_flash.py |
| make model | the Murphi models, every fix and every fix-removed variant (38 runs) |
| make ooc | every unit placed and routed alone, side by side, each judged against a third above its clock, and the field image's transport and mover judged against the growth bar (scripts/check_budget.py; one unit: `bash flow/ooc.sh NAME TOP MHZ FILES...`) |
| make rate | the rate runs of both images: 0%, 50% and 100% reads, the host copying and at its floor share, a port losing its clock, its link or its head's kept fill, and on the field image back-to-back FETCH_ADDs beside line-rate traffic |
| make coverage | line coverage of each image's RTL over every unit bench and the top scenarios |
| make smoke | top_basic on each image's synthesized netlist, and top_atomic_basic on the field image's |
| make release | from a clean checkout: synthesis of both images, then each image's four seeds and netlist smoke test in the background while the tests, the models, both images' rate runs, coverage and the units alone run, then the flash image; it passes when every step passes and, for each image, the committed seed and at least one other meet every routed check |

build/ holds every output and is never committed. It may be a link to a folder
elsewhere.

## Status

Figures name the run that made them; the runs are recorded in runs/. Release
1.0's figures come from `make release` on a clean checkout of commit 55bc567
(runs/pnr-15.md), which exited 0. The figures of the current tree come from
`make release` on a clean checkout of commit 25c3482 (runs/pnr-19.md), which
exited non-zero because the field image misses clk_core, unless another run
is named. Later commits change the placement picture's font, documents and
records only. CI figures come from `.ci/run` on a clean checkout of the commit
named.

### Met

- Four ports, three channels, 1,024 directory slots of 16 pages, 256 queue pairs a
  port and 64-bit core paths are built at full size and integrated in one top,
  which Yosys (read_slang), Verilator and Icarus -g2012 all accept for both
  images.
- CI (`.ci/run`, the test command) lints, runs every unit bench (the transport,
  mover, parser, builder and channel benches on both images), 42 top-level
  scenarios judged by the reference model (10 of them atomics, 9 run on the
  field image only and one on the golden image only), the planted faults (5
  rows), the four-state reset run, the port-loss runs in short form, the
  synchronizer source check, and synthesis of both images packed for the
  device and checked against its cell counts. `.ci/run` on a clean checkout
  of commit 8a04bca with an empty HOME ran 750 tests, all passing, in 298 s
  on this machine's 15 cores; the device check (both images synthesized and
  packed, 286 s) is its longest step.
- HRST_n alone starts no reset of another domain, every chunk write accepted
  before a core reset is written whole, a host write cut by HRST_n leaves each
  word old or new, the requests committed ahead of a failing NAK are answered
  (a WRITE_NOTIFY's completion before the NAK that acknowledges it), QP_READ
  returns the context, other events are held to 64 entries, a frame whose
  IPv4 total length does not match it counts in RX_HEADER_DROPS, and ID names
  the image. Each has a case that fails on commit 578b292: top_host_reset_core,
  _port, _channel and _tx, top_retire_read_nak, top_retire_notify_nak,
  top_qp_read and top_image_id at the top level, and sdram
  drain_whole_chunks, host host_reset_cut_write, event_other_cap,
  event_qp_room and event_full, net rx_length_mismatch and the transport
  bench's atomic_no_credit.
- Every unit has a self-checking testbench, and the top-level testbench runs
  the design review's R1, R2, R4, R5, R6, R11 to R14, C1, V1 (top_v1_kept_fill)
  and the field image's F2, F3 and F5 cases, a reset of every domain alone in
  mid-traffic with an access in its first cycle after the reset, and a reset
  of the port, the word's channel and the core at three steps of an atomic.
- The field image executes CMP_SWAP and FETCH_ADD on every channel with the
  checks, NAKs, replay entry and channel lock of *Specification*, Field image;
  the golden image answers both with NAK 0x02 (top_atomic_golden). Sixteen
  queue pairs on four ports FETCH_ADD one word 80 times while the host writes
  and reads its chunk, and the word ends at the exact sum with every
  ATOMIC_ACK value distinct (top_atomic_hammer).
- The Murphi models pass, and each fix of R1 to R5, cases 1, 2 and 5, M1 to
  M5, V1 (the reserved way) and of the atomics' use count, port loss and replay
  entry (F2, QP_WRITE) is shown necessary by a run that fails without it: 38
  runs, the longest 131 s (`make model`, commit ce3d791, runs/models.md). All
  38 gave the expected outcome again at commit 25c3482 (`make model` beside
  the release run, because rumur was not yet installed when the release
  started).
- Rate: on both images every port carries line rate on its busier wire with 1
  KB payloads, 3.644 Gb/s over the four ports for all writes and for all reads
  and 3.568 Gb/s each way for an even mix, with no drop and no NAK; the ports
  hold it while the host copies and while it takes its floor share, and the
  three other ports hold it while one port loses its receive clock, its link
  or its head's kept fill, whose loss sequence ends within 5.4 µs against 100
  µs. On the field image one port sends back-to-back FETCH_ADDs over the three
  channels, 0.2185 M atomics/s, beside the even mix at line rate on the other
  three (19 runs, tb/rate/README.rst). The host copy's SDRAM reads end within
  4.1 µs at full port load.
- The host holds its floor share of 0.39 M chunk slots/s a channel on all
  three channels while the four ports run at line rate, with all writes and
  with the even mix (rate_host_floor_write and rate_host_floor_mix).
- Each host SDRAM access across a channel reset is served or refused exactly
  once at every cycle offset (host_race, with the real host port and
  channels), and a frame cut by a port loss counts exactly once, in
  RX_OVERRUNS.
- A LOOKUP waiting on a kept fill in a busy set is answered within 6,222
  cycles (66.4 µs) in either image (17.9 µs in top_v1_kept_fill, against 252.9
  µs before the reserved way), and a lost port's waiter is answered DIR_LOST,
  so the loss sequence no longer waits on a fill (rate_loss_kept_fill).
- The testbenches cover 98.2% of each image's counted RTL lines, 4,948 of
  5,034 for the golden image and 5,011 of 5,099 for the field image (the
  lines it cannot count are listed in its report).
- The netlist smoke test passes on both images' synthesized netlists:
  top_basic on the golden image (2,176 s) and top_basic and top_atomic_basic
  on the field image (2,579 s), most of it the Verilator build, beside the
  seeds.
- The SDRAM controller reaches about 94% data-bus efficiency for the 64-byte chunk
  mix, against the 80% target (tb/unit/sdram efficiency test).
- The LPF places and types all 289 pins on their planned banks (scripts/check_lpf.py),
  every LOCATE is honoured by nextpnr (runs/pnr-01.md), and MDIO is a BB with
  its output and enable registers in its I/O cell. Both images use the same LPF,
  PLL settings and floorplan script.
- Golden image, full device: on all four seeds every clock meets its target
  after routing with no allow-fail or allow-unconstrained option, clk_core
  101.86, 105.54, 98.05 and 100.55 MHz against 93.75 MHz, with no hold
  violation, every crossing and reset release inside its bound, 58% of the
  logic cells and 117 block RAMs; the committed seed is 1.
- Flash: `make flash` combines the two committed bitstreams with ecpmulti, the
  golden image at 0x000000 (boots first) and the field image at 0x800000, and
  scripts/check_flash.py checks the layout (doc/pins_clocks.rst, Flash image).
  The release run combined golden seed 1 and field seed 2, whose bitstream
  misses clk_core, and the check passed.
- Hold, resets and crossings: on every seed that routed, no hold violation,
  every reset release inside its period, every crossing inside its bound, and
  every level and reset synchronizer takes its input straight from a
  flip-flop or a pin, ORed at most (scripts/check_sync_sources.py, now also
  following the asynchronous sets and resets).
- Out of context every unit, the field image's transport and mover included,
  meets a third above its clock (the field transport 129.0 MHz against 125),
  and the field image's mover meets its LUT4 bar with no added block RAM.

### Open

The field image does not meet clk_core on the full device: at commit 25c3482
seeds 2 and 4 reach 93.08 and 91.79 MHz against 93.75 MHz, limited by the
host core's merge decision routed across the device, and seeds 1 and 3 did
not leave placement (runs/pnr-19.md; pnr-16.md and pnr-17.md for the two
earlier attempts). Release 1.1 is therefore not made. The field image's
transport misses its LUT4 bar and its mover its logic-cell bar. See the known
issues.

## Known issues

| Item | Reason |
|---|---|
| Field image clk_core on the full device | two attempts aimed at it missed: the netlist of commit ce3d791 reached 88.83 to 92.42 MHz, limited by a transport's directory request into the sequencer (runs/pnr-16.md), and with the directory's input stage (commit 974a140) seeds 1 to 3 reached 92.17, 93.73 and 89.17 MHz, limited by the directory's release ready crossing 60 to 65 columns into a transport's retire stage (runs/pnr-17.md). After the defect fixes (commit 25c3482) seeds 2 and 4 reach 93.08 and 91.79 MHz, limited by the host core's merge decision (send channel, mergeable and command-accept decode, word-select clear) with 9.0 to 9.1 ns of routing at 61% of the logic cells (runs/pnr-19.md). That run was no attempt at the field image's timing. Field committed seed 2 is the closest, not a passing seed |
| Placer legalisation that does not end | in every full-device run one or two field seeds stay in nextpnr's strict legalisation at full CPU: seed 1 at commit ce3d791, seed 4 at commit 974a140, seeds 1 and 3 at commit 25c3482. No cause was found. flow/pnr_seeds.sh stops any seed after 110 minutes, and the seed then fails its checks |
| Release run of both images exits non-zero | `make release` of commit 25c3482 from a clean checkout exits 1 because the field image misses clk_core (runs/pnr-19.md). In that run the protocol models did not run for want of rumur, which was installed during the run, and `make model` on the same checkout passed beside it. The golden image's placement picture failed for want of a font (fixed in 78639a0), and the mover's budget verdict was left out by flow/ooc_units.sh (fixed after 25c3482, checked by hand from the same build) |
| Transport growth in the field image | out of context the field image's transport has 1,921 LUT4 against 1,720 for release 1.0, +201 against a bar of +172 (a tenth), while its logic cells (+201 against +324) and block RAMs (6 against 6) stay inside (commit 25c3482, runs/pnr-19.md). The FAILING state of the defect fixes grew both images' transports by about 28 LUT4 (the golden transport now has 1,748). Three arrangements of the replay entry and its compare (runs/ooc-06.md) came to 1,922, 1,913 and 1,896 to 1,908 LUT4 before that fix. The 64-bit saved word must enter a block RAM whose write port already carries the host's remote fields (about 50 LUT4 of muxing), and Yosys's mapping moves the count by about 15 LUT4 between equivalent sources |
| Mover logic cells in the field image | out of context the field image's mover has 1,014 LUT4 against 946 for release 1.0 (+68, inside the bar of +94), but its logic cells, carry chains included, grow from 1,188 to 1,402 (+214 against +118), because the addend chain and the compare chain take 134 cells (67 CCU2C); a 64-bit add alone takes 64 of the 118. Three arrangements (add chain on the staging RAM output, after the staging register, compare on a second chain) were tried; a compare in LUTs costs 43 LUT4 and would still leave the logic cells over |
| Field image's host read bound | a posted host write to a chunk that an atomic holds locked waits for the lock, at most one hold of 6.1 µs, and unlocking writes go ahead of the host's floor share, so a host SDRAM read ends within 20.3 µs (1,340 HCLK periods) in the field image against 12.6 µs (835 periods) in the golden image (review row Q3). top_atomic_hammer's host reads end within 2.5 µs, and no scenario holds a lock at the worst point of a host read |
| Kept-fill wait against the receive buffering | the wait of a LOOKUP on a kept fill is bounded at 6,222 cycles (66.4 µs), because a transfer can hold a count for up to 52 µs under full load; the receive FIFO and staging slots cover a hold of about 60 µs, so in the V1 case a port can overflow its receive FIFO (RX_OVERRUNS) and its requester retransmits. No rate run reaches that case |
| V1 and V5 traffic | reads alone never keep a set held whole, because a read returns its count when its data is in the read slot; top_v1_kept_fill and rate_loss_kept_fill keep the counts with small acknowledged writes between the reads, so their readers carry 594 Mb/s of read payload on a full transmit wire, not 911 Mb/s |
| Replay entry with a wrapped PSN | the in-flight mark takes precedence over the replay entry only when an atomic's PSN repeats the saved PSN, which needs 2^24 requests between them; the replay model covers it with PSN modulo 4, the RTL has no test of it |
| Atomic translation model with one port | the atomic runs of model/translation.m have one port, because two ports ran past 30 M states without ending; the lock, its fairness, read credit for atomics and core reset are not in the models (runs/models.md) |
| Committed seed chosen after routing | the golden image's committed seed (1) was chosen from runs/pnr-17.md and meets every check again at commit 25c3482, and the field image's (2) is the one closest to clk_core; any change of the RTL places the device anew |
| Only the pin-facing units are held | the floorplan holds the MACs, the SDRAM controllers and the host bus interface. Regions for the ports, the directory and the host core as the plan draws them cost 37% to 40% more wire, because nextpnr's static placer applies regions only when it legalizes (runs/pnr-06.md, pnr-12.md); regions for all 32 units drawn from the placer's own solve met every clock on seeds 3 and 4 but not on the committed seed (runs/pnr-13.md). The transports, movers and directory go where the placer puts them, in both images |
| Hold analysis limits | nextpnr-ecp5 checks hold on every fabric register input, block RAM and the fabric side of the I/O registers, but gives every sink of a global clock zero delay, so skew within a clock is not analysed; the check holds the least hold margin against an assumed 0.30 ns of global clock skew, a figure not taken from a data sheet. It also applies the delay of a fabric-routed clock with the wrong sign, which the design avoids by having no fabric clock (doc/pins_clocks.rst, Hold inside the device) |
| Request at the issue head during the port-loss sweep | fixed and covered by the transport bench (port_loss_issue_hit); no top-level scenario hits the window, because the header-time prefetch finishes the walk before the frame ends |
| Transmit reset with every port waiting | one transmit reset cannot reliably find all four builders holding a frame, because the transmit FIFO absorbs a port's read credit; top_tx_reset resets the domain once for each port instead, with 1 to 3 ports waiting each time |
| Host floor share against requesters that never pause | rate_host_floor_write and rate_host_floor_mix reach the floor share of 0.39 M chunk slots/s a channel at full port load, but the busiest channel still has idle slots at those loads, so they do not show the arbiter's one grant in 16 against requesters that never pause |
| Event queue rewrite checked by simulation only | the room flags of the event queue are chosen from compares on the registered count (release 1.0). The host bench's event_full test walks both boundaries, but no formal equivalence with the former form was completed |
| Core reset cuts a frame on the wire | a core reset empties the transmit FIFOs, so a frame on the wire leaves cut with TX_ER and the far end drops it, as in release 1.0; the specification now states it |
| Flash image not tried on a board | the flash layout is checked for a bitstream at each address, but PROGRAMN and the device's fallback on a failed load were not exercised, because no board was used |
| Host read bound derived, not measured at its worst | the bound of 12.6 µs (golden) and 20.3 µs (field) counts 27 chunks served ahead in the channel at the slowest chunk slot of 23 cycles, both read from the controller and the SDRAM timing, not from a run; no scenario builds that case, and the rate runs' host reads end within 4.1 µs |
| Drain and port-loss budgets on the average slot | the core reset's drain ("at most 2.56 µs", about 8.2 µs for the whole reset) and the port-loss budget's 2.56 µs of queue still count the 160 ns slot of 80% efficiency; with the slowest slot the drain is about 3.2 µs, and neither budget was derived again |
| Two NAKs when a channel error meets a failing queue pair | by reading: when a request committed ahead of a NAK that failed its queue pair meets a channel error at retire, it is answered with NAK 0x04 and the later NAK is still sent; only one queue-pair error event is posted. No test covers it |
| Gaps the fault cases met | the documents do not say what STATUS reads in the first HCLK periods after HRST_n, what the acknowledged PSN and outstanding-read count of a failed queue pair are, or what a PORT_RESET written during the port's running loss sequence does (one port-down event in a run); the top-level cases leave these unchecked |
| Bench limits of the fault cases | a top-level tx_reset event opens no cut window at the PHY models, so top_host_reset_tx uses it only while the wires are idle; host_reset_cut_write runs only in the host bench's main build, because the io_primitives build models the I/O cells' input register with the same reset |
| Event grant after a pop | the event queue grants no port, channel or SECDED event in a cycle in which the host pops an entry, so such an event waits one core cycle; this keeps the count of other events exact without the block RAM output on its path |
