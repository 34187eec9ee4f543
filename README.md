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
| tb/models/ | simulation models of the ECP5 primitives, SDRAM and host bus |
| refmodel/ | the Python reference model (package rnic_ref) |
| model/ | Murphi models of the translation protocol |
| tests/ | pytest suites, CI checks, test cases and the planted-fault table |
| flow/ | synthesis, place-and-route, packing and out-of-context scripts |
| scripts/ | LPF check, planted-fault tool, placement picture |

## Building and testing

The test command is

    make test

It runs every unit testbench (tb/unit/*/run.sh), every pytest suite under tests/
(the reference model, the LPF check and the top-level scenarios) and the checks in
tests/checks/ (lint, planted faults, and whole-design synthesis, place and route
and packing), in parallel, and ends with a line `N passed, N failed`. It exits
non-zero when a test fails that is not listed in tests/known_issues.txt. CI calls
it from .ci/run, which first installs what the tests use. Yosys, nextpnr-ecp5,
ecppack, Verilator and Icarus must be on the PATH; rumur and pytest come from
Debian's and Python's package registries.

| Target | What it does |
|---|---|
| make lint | Verilator -Wall and slang elaboration of the whole design |
| make synth | synth_ecp5 of the whole design into build/synth/ |
| make pnr | nextpnr-ecp5 on the committed seed into build/pnr/seed1/ |
| make pack | ecppack of the routed design |
| make model | the Murphi models, every fix and every fix-removed variant (about 9 minutes, outside CI) |
| make ooc | every unit placed and routed alone, side by side (one unit: `bash flow/ooc.sh NAME TOP MHZ FILES...`) |

build/ holds every output and is never committed. It may be a link to a folder
elsewhere.

## Status

Figures name the run that made them; the runs are recorded in runs/. Test
results are those of `make test` at the commit named.

### Met

- Four ports, three channels, 1,024 directory slots of 16 pages, 256 queue pairs a
  port and 64-bit core paths are built at full size and integrated in one top.
- Every unit has a self-checking testbench, and the top-level testbench runs 18
  scenarios on the real top, judged by the reference model, including the design
  review's R1, R2, R4, R5, R6 and R11 to R14 (348 tests pass at commit 1990699).
- The translation protocol passes its Murphi models, and each fix of R1 to R5 and
  of the second review's cases 1, 2 and 5 is shown necessary by a model run that
  fails without it (runs/models.md).
- The SDRAM controller reaches about 94% data-bus efficiency for the 64-byte chunk
  mix, against the 80% target (tb/unit/sdram efficiency test).
- The LPF places and types all 289 pins on their planned banks (scripts/check_lpf.py),
  and every LOCATE is honoured by nextpnr (runs/pnr-01.md).
- The logic fits: 48,167 logic cells (57%) and 116 EBR after packing at commit
  97e4942, against about 46,000 LUTs estimated (runs/synth-02.md).
- Out of context, every unit reaches a third above its clock on seed 1
  (runs/ooc-02.md).

### Open

See the known issues. The release runs (rate runs in Verilator, four seeds,
crossing delay check, coverage, netlist smoke test, four-state reset run) have not
been run.

## Known issues

| Item | Reason |
|---|---|
| Full-device timing | no routed run meets the clocks yet (runs/pnr-02.md) |
| Transport engine seed spread | 133.5 MHz out of context on seed 1, but 122.7 MHz on seed 3, below the 125 MHz aim, on the path from the receive decision to the directory request (runs/ooc-02.md) |
| CI place and route | the synth_pack check is listed in tests/known_issues.txt: routing does not finish within its 30-minute limit, so no bitstream is packed |
| Release runs | rate runs, four-seed place and route, routed crossing-delay check, line coverage, netlist smoke test and four-state Icarus run are not built yet |
| Woken lookup can be evicted again (model finding M2) | a LOOKUP woken by its walk can find its group evicted by another fill and walk again without a bound; nothing is corrupted, but the wait has no bound |
| Read cut off by a channel reset | a read whose first beat left before the channel went down is passed on as good data by the response adapter, because the error shows only on later beats |
| Host bus inputs | the input delay of the pin plan (DELAYG) is not in front of the host bus input registers |
| Statistics | counters 6, 8, 11, 12, 14 and 15 of the statistics window read 0 |
| Field image | atomics are reserved in the formats and the lock flag is carried, nothing more |
