# caragana-rnic

caragana-rnic is the production image of a four-port gigabit RDMA responder for a
network memory node. Remote nodes write and read host-pinned regions of 192 MB of
SDRAM on three 32-bit SDR channels through a translation directory. The device is
an LFE5U-85F, speed grade 8, in CABGA756. The design is built with Yosys
(read_slang), nextpnr-ecp5 and ecppack, and simulated with Verilator and Icarus.
This tree holds the golden image, release 1.0, which is not yet released.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the design as built: wire format, queue pairs, regions, directory, memory system, buffers, resets |
| doc/interface.rst | pins by interface, host registers and queues, outcomes where requests meet |
| doc/pins_clocks.rst | bank and pin plan, PLL, reset plan, clock crossings, interface timing budgets |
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
| flow/ | synthesis, place-and-route, packing and out-of-context scripts |
| scripts/ | LPF check, routed timing check, planted-fault tool, coverage report, placement picture |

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
| make synth | synth_ecp5 of the whole design into build/synth/ |
| make pnr | synthesis, then nextpnr-ecp5 on the committed seed (1) and seeds 2 to 4 side by side into build/pnr/seed*/, the routed clock, hold and crossing checks of each, ecppack of seed 1 and its placement picture |
| make pack | ecppack of the routed committed seed |
| make model | the Murphi models, every fix and every fix-removed variant (about 9 minutes) |
| make ooc | every unit placed and routed alone, side by side, each judged against a third above its clock (one unit: `bash flow/ooc.sh NAME TOP MHZ FILES...`) |
| make rate | the rate runs at 0%, 50% and 100% reads (about 9 minutes on three cores) |
| make coverage | line coverage of rtl/ over every unit bench and the top scenarios (about 5 minutes) |
| make smoke | the top_basic scenario on the synthesized netlist (about 40 minutes, most of it the Verilator build) |
| make release | from a clean checkout: synthesis, then the four seeds and the netlist smoke test in the background while the tests, the models, the rate runs, coverage and the units alone run, and a status for the whole |

build/ holds every output and is never committed. It may be a link to a folder
elsewhere.

## Status

Figures name the run that made them; the runs are recorded in runs/. Test
results are those of `make test` at the commit named.

### Met

- Four ports, three channels, 1,024 directory slots of 16 pages, 256 queue pairs a
  port and 64-bit core paths are built at full size and integrated in one top,
  which Yosys (read_slang), Verilator and Icarus -g2012 all accept.
- Every unit has a self-checking testbench, and the top-level testbench runs 19
  scenarios on the real top through its pins, judged by the reference model,
  including the design review's R1, R2, R4, R5, R6 and R11 to R14, a read cut
  by a channel reset and the whole statistics window. `make test` on a clean
  checkout of commit 3588426 ran 434 tests in 54 minutes: 432 pass, and the two
  that fail are the listed timing misses of clk_core and rgmii_rxc[0].
- The translation protocol passes its Murphi models, and each fix of R1 to R5 and
  of the second review's cases 1, 2 and 5 is shown necessary by a model run that
  fails without it (runs/models.md).
- Every port carries line rate on its busier wire with 1 KB payloads: 3.644 Gb/s
  over the four ports for all writes and for all reads, 3.568 Gb/s each way for an
  even mix, with no drop and no NAK (`make rate` at commit b354703, tb/rate/README.rst).
- The SDRAM controller reaches about 94% data-bus efficiency for the 64-byte chunk
  mix, against the 80% target (tb/unit/sdram efficiency test).
- The testbenches cover 98.1% of the RTL's counted lines (`make coverage` at
  commit b354703; the lines it cannot count are listed in its report).
- No control output is unknown after reset in a four-state Icarus run of the
  whole top (tb/fourstate/README.rst).
- The top_basic scenario passes on the synthesized netlist of commit d2bf743
  with the same judge (`make smoke`, 2,370 s, most of it the Verilator build).
- The LPF places and types all 289 pins on their planned banks (scripts/check_lpf.py),
  and every LOCATE is honoured by nextpnr (runs/pnr-01.md).
- The whole design places, routes and packs into a bitstream on every seed
  tried (runs/pnr-02.md to pnr-05.md). clk_sdram, host_clk, clk_tx and three of
  the four receive clocks meet their targets on seeds 1 to 3 of commit d2bf743,
  and every clock crossing stays inside its bound in the routed reports.
- Out of context, every unit reaches a third above its clock on seed 1
  (runs/ooc-03.md).

### Open

Full-device timing: clk_core and port 0's receive clock do not meet their
targets on any seed yet, and hold is not analysed, see the known issues. The
release target has not been run from a clean checkout as one piece.

## Known issues

| Item | Reason |
|---|---|
| Full-device timing | clk_core reaches 87.9 MHz on the committed seed against 93.75 MHz (85.8 and 83.4 MHz on seeds 2 and 3), and port 0's receive clock 122.6 MHz against 125 MHz (runs/pnr-05.md, commit d2bf743); the clk_core limits are the transport's ready into the parser, the response pick across the channels and the core reset used as logic, and port 0's is the receive length check. clk_sdram (160.8 MHz) and host_clk (84.8 MHz) meet their targets |
| Hold | nextpnr-ecp5 does not analyse hold, so no hold figure exists for any run |
| Reset paths | the routed check covers the clocked crossings only; the paths into asynchronous clears are not reported by nextpnr and are not checked |
| Routing time | router1 needs 21 to 46 minutes on the current netlist depending on the seed; on two earlier netlists it was stopped after 19 to 33 minutes with over 100,000 arcs still to route on some seeds (runs/pnr-04.md, runs/pnr-05.md). The device check gives place and route 120 minutes |
| MDIO pin | phy_mdio leaves synthesis as a plain tristate buffer rather than the BB instance the pin plan asks for, so its output enable register is not in the I/O cell |
| Woken lookup can be evicted again (model finding M2) | a LOOKUP woken by its walk can find its group evicted by another fill and walk again without a bound; nothing is corrupted, but the wait has no bound |
| Requests issued during the port-loss sweep | a request at the issue head whose queue pair the sweep has not yet failed still sends its LOOKUP, and on a hit would reach the mover, although requests not yet issued are to be discarded |
| Response offered at a port loss | a response already offered to the frame builder when the port goes down is still sent, because the handshake cannot be withdrawn |
| Same-edge reset race in the net bench | under Verilator (coverage runs only) the net bench's rx_reset test sees payload_valid at the edge that asserts reset; it passes under Icarus, which CI uses |
| Field image | atomics are reserved in the formats and the lock flag is carried, nothing more |
