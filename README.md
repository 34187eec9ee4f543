# caragana-rnic

caragana-rnic is the production image of a four-port gigabit RDMA responder for a
network memory node. Remote nodes write and read host-pinned regions of 192 MB of
SDRAM on three 32-bit SDR channels through a translation directory. The device is
an LFE5U-85F, speed grade 8, in CABGA756. The design is built with Yosys
(read_slang), nextpnr-ecp5 and ecppack, and simulated with Verilator and Icarus.
This tree holds the golden image, release 1.0, built from commit 55bc567
(runs/pnr-15.md).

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

Figures name the run that made them; the runs are recorded in runs/. The
release figures come from `make release` on a clean checkout of commit
55bc567 (runs/pnr-15.md), which exited 0, and CI figures from `.ci/run` on
a clean checkout of the commit named.

### Met

- Four ports, three channels, 1,024 directory slots of 16 pages, 256 queue pairs a
  port and 64-bit core paths are built at full size and integrated in one top,
  which Yosys (read_slang), Verilator and Icarus -g2012 all accept.
- CI (`.ci/run`, the test command) lints, runs every unit bench, 23 top-level
  scenarios judged by the reference model, the planted faults, the four-state
  reset run, the port-loss runs in short form, the synchronizer source check,
  and synthesis packed for the device and checked against its cell counts.
  `.ci/run` on a clean checkout of commit 61f2c67 with an empty HOME ran 500
  tests, all passing, in 309 s on this machine's 15 cores; the device check
  (synthesis and packing, 305 s) is its longest step. The release run of
  commit 55bc567 ran the same 500 tests, all passing.
- Every unit has a self-checking testbench, and the top-level testbench runs 23
  scenarios on the real top through its pins, including the design review's
  R1, R2, R4, R5, R6, R11 to R14 and C1, a reset of every domain alone in
  mid-traffic with an access in its first cycle after the reset, a read cut by
  a channel reset and the whole statistics window.
- The translation protocol passes its Murphi models, and each fix of R1 to R5,
  of cases 1, 2 and 5 and of the model findings M1 to M5 is shown necessary by a
  model run that fails without it (runs/models.md; all 21 runs in the release run of commit 55bc567, the longest 96 s).
- Every port carries line rate on its busier wire with 1 KB payloads: 3.644 Gb/s
  over the four ports for all writes and for all reads and 3.568 Gb/s each way
  for an even mix, with no drop and no NAK; the ports hold it while the host
  copies through SDRAM, and the three other ports hold it while one port loses
  its receive clock or its link, whose queue pairs are failed, counts released
  and errors posted within 5.3 µs of the loss against 100 µs (`make rate`, commit 55bc567, tb/rate/README.rst).
- The SDRAM controller reaches about 94% data-bus efficiency for the 64-byte chunk
  mix, against the 80% target (tb/unit/sdram efficiency test).
- The testbenches cover 98.3% of the RTL's counted lines (`make coverage`, commit 55bc567; the lines it cannot count are listed in its report).
- No control output is unknown after reset in a four-state Icarus run of the
  whole top (tb/fourstate/README.rst).
- The top_basic scenario passes on the synthesized netlist with the same judge
  (`make smoke`, commit 55bc567, 2,131 s, most of it the Verilator build).
- The LPF places and types all 289 pins on their planned banks (scripts/check_lpf.py),
  every LOCATE is honoured by nextpnr (runs/pnr-01.md), and MDIO is a BB with
  its output and enable registers in its I/O cell.
- Place and route with the floorplan: on the committed seed (4) and on seeds 2
  and 3 of commit 55bc567 every clock meets its target after routing with no
  allow-fail or allow-unconstrained option: clk_core 98.13, 94.96 and 98.02 MHz
  against 93.75 MHz, clk_tx 156.8 MHz or more, clk_sdram 150.9 or more,
  host_clk 100.9 or more and the four receive clocks 159.2 MHz or more, against
  125 MHz (66 MHz for host_clk) (runs/pnr-15.md). The design uses 57% of the
  logic cells and 117 of the 208 block RAMs, and the bitstream packs.
- Floorplan: flow/floorplan.py holds the four MACs, the three SDRAM
  controllers and the host bus interface in regions by their banks, drawn
  where the placer's own solve puts them, and `make pnr` applies it
  (doc/pins_clocks.rst, Floorplan; runs/pnr-12.md, pnr-13.md and pnr-15.md).
- Hold: no seed has a hold violation in nextpnr's analysis, which covers every
  register input of the fabric, block RAM and the fabric side of the I/O
  registers. What it does not cover (skew within a global clock, the pad side
  of I/O registers) is bounded in doc/pins_clocks.rst, and the least hold
  margin is checked against an assumed 0.30 ns of global clock skew.
- Resets and crossings: every unit of a domain leaves reset from its own
  flip-flop one edge after the synchronizer, nextpnr times each release as a
  setup path, and the routed check finds every release inside its period on
  every seed. Every clock and reset crossing is listed with its synchronizer
  and bound in doc/pins_clocks.rst, each stays inside its bound on every seed,
  and every level synchronizer takes its input straight from a flip-flop, a
  pin or a constant (scripts/check_sync_sources.py, in the test command).
- Out of context, every unit reaches a third above its clock (`make ooc` at commit 55bc567; the least margins are the transport's 127.2 MHz and host_port's 137.9 MHz on clk_core against 125 MHz).

### Open

clk_core misses on seed 1 of commit 55bc567 by 0.55 MHz (93.20 MHz), limited
by a parser's advance; the committed seed and the two others meet it. The
field image's atomics are not built. See the known issues.

## Known issues

| Item | Reason |
|---|---|
| clk_core on seed 1 | the committed seed (4) and seeds 2 and 3 of commit 55bc567 meet 93.75 MHz, but seed 1 reaches 93.20 MHz (runs/pnr-15.md). Its limit is port 3's parser advance, which leaves the parser for a cell about 20 columns away and returns through the drop count (10.73 ns); the same path limits the seed that misses in runs/pnr-11.md, pnr-13.md and pnr-14.md. Earlier attempts and their causes are in runs/pnr-05.md to pnr-14.md |
| Only the pin-facing units are held | the floorplan holds the MACs, the SDRAM controllers and the host bus interface. Regions for the ports, the directory and the host core as the plan draws them cost 37% to 40% more wire, because nextpnr's static placer applies regions only when it legalizes (runs/pnr-06.md, pnr-12.md); regions for all 32 units drawn from the placer's own solve met every clock on seeds 3 and 4 but not on the committed seed (runs/pnr-13.md). The transports, movers and directory therefore go where the placer puts them, which the field image's larger transports and movers may change |
| Synchronizer source check covers level synchronizers only | scripts/check_sync_sources.py checks the input of every sync_bits first stage (84 of them, which include the Gray-pointer and toggle crossings); the sources of the asynchronous sets of the reset synchronizers follow the rule in doc/pins_clocks.rst (a flop or a pin, combined by an OR at most) but no script checks them |
| Hold analysis limits | nextpnr-ecp5 checks hold on every fabric register input, block RAM and the fabric side of the I/O registers, but gives every sink of a global clock zero delay, so skew within a clock is not analysed; the check holds the least hold margin against an assumed 0.30 ns of global clock skew, a figure not taken from a data sheet. It also applies the delay of a fabric-routed clock with the wrong sign, which the design avoids by having no fabric clock (doc/pins_clocks.rst, Hold inside the device) |
| Kept fill without a bound (review rows V1, V5) | a fill that finds every way of a busy set counted can wait as long as hits keep taking counts on all four ways, so the waiting LOOKUP, and a port's loss sequence that waits for it, has no fixed bound; reserving a victim way would change what a hit may match and was not made. The wait of a woken LOOKUP is bounded whenever a way is replaceable (M2) |
| Host request withdrawn at a channel reset | the host port withdraws a request when the channel's ready drops, while the channel core has already registered the valid and can grant it a cycle later; an accepted write then waits for its data until the drain that the channel reset starts. No test covers this window |
| Cut frame counted as a CRC error | a frame cut by a port loss is counted in RX_CRC_ERRORS of the lost port, which doc/interface.rst does not define; the port-loss rate runs allow 0 or 1 |
| Request at the issue head during the port-loss sweep | fixed and covered by the transport bench (port_loss_issue_hit); no top-level scenario hits the window, because the header-time prefetch finishes the walk before the frame ends |
| Transmit reset with every port waiting | one transmit reset cannot reliably find all four builders holding a frame, because the transmit FIFO absorbs a port's read credit; top_tx_reset resets the domain once for each port instead, with 1 to 3 ports waiting each time |
| Host floor share not reached | rate_host_copy asks for a sixth of the host's floor share of 0.39 M chunk slots/s a channel, so it shows that the host progresses at full port load, not that it reaches its floor share |
| Event queue rewrite checked by simulation only | the room flags of the event queue are now chosen from compares on the registered count (commit 55bc567). The host bench's event_full test walks both the reserve and the full boundary and passes with all 500 tests, but no formal equivalence with the former form was completed: a bounded check of 30 cycles on a 4-source, 8-deep miter did not finish within 20 minutes |
| Committed seed chosen after routing | seed 1 misses clk_core on the release netlist, so flow/seed.sh commits seed 4, the seed with the most clk_core margin, with seeds 2 and 3 also meeting every check; any change of the RTL places the device anew, and the committed seed must be chosen again from the four seeds |
| Field image | atomics are reserved in the formats and the lock flag is carried, nothing more |
