#!/usr/bin/env python3
"""Check that every synchronizer input and every asynchronous reset starts at a flip-flop or a pin.

The design elaborated by Yosys (read_slang, proc, flatten, no optimization) keeps
each sync_bits instance's first stage as a flip-flop named INSTANCE.stage[0]. A
bit of its D input that leaves a gate can glitch into the other clock domain,
so each bit must be driven by the Q output of a flip-flop, by an I/O primitive,
by a top-level input or by a constant.

A glitch on an asynchronous set or reset fires it, so the set of every reset
synchronizer (reset_sync) and the set or reset of every other flip-flop must
come from flip-flops, pins, the PLL lock output or constants, each of them
inverted or not, combined by an OR at most.

The check first runs on two small cases, one with a synchronizer behind a
decode and one with reset synchronizers behind a decode and an AND, and fails
unless it finds exactly those.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOPS = {"$dff", "$adff", "$adffe", "$dffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
# Pins of the asynchronous set, reset or load of each flip-flop type
ASYNC_PINS = {"$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
              "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR")}
# I/O primitives whose outputs come from a pad or an I/O register
IO_CELLS = {"BB", "IB", "IFS1P3DX", "IDDRX1F", "DELAYG", "TRELLIS_IO"}
# Hard blocks whose outputs may drive a reset
RESET_SOURCES = IO_CELLS | {"EHXPLLL"}
OR_CELLS = {"$or", "$logic_or", "$reduce_or"}
NOT_CELLS = {"$not", "$logic_not"}
FIRST_STAGE = re.compile(r"^\$driver\$(?P<instance>.+_sync)\.stage\[0\]$")
RESET_SYNC_SOURCE = "reset_sync.sv"


def elaborate(top, files, work):
    path = work / f"{top}.json"
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    script = (f"read_verilog -lib +/ecp5/cells_sim.v; "
              f"read_slang -v {cells}/ecp5/cells_bb.v --top {top} {' '.join(str(name) for name in files)}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; select {top}; write_json -selected {path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not path.exists():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"FAIL sync_sources (yosys could not elaborate {top})")
    return json.loads(path.read_text())["modules"][top]


def drivers(module):
    driver = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for bit in bits:
                driver[bit] = (name, cell["type"], pin)
    inputs = set()
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            inputs.update(bit for bit in port["bits"] if not isinstance(bit, str))
    return driver, inputs


def level_problems(module, driver, inputs):
    """Return the level synchronizer count and the inputs that leave logic."""
    count = 0
    problems = []
    for name, cell in sorted(module["cells"].items()):
        match = FIRST_STAGE.match(name)
        if not match or cell["type"] not in FLOPS:
            continue
        count += 1
        for index, bit in enumerate(cell["connections"]["D"]):
            if isinstance(bit, str) or bit in inputs:
                continue
            source, kind, pin = driver.get(bit, ("nothing", "nothing", ""))
            if (kind in FLOPS and pin == "Q") or kind in IO_CELLS:
                continue
            problems.append(f"{match.group('instance')} bit {index} is driven by {kind} {source}")
    return count, problems


def reset_gate(bit, module, driver, inputs, seen):
    """Follow a reset back through ORs and inverters; return the first other gate, or None."""
    if isinstance(bit, str) or bit in inputs or bit in seen:
        return None
    seen.add(bit)
    source, kind, pin = driver.get(bit, ("nothing", "nothing", ""))
    if (kind in FLOPS and pin == "Q") or kind in RESET_SOURCES:
        return None
    if kind not in OR_CELLS | NOT_CELLS:
        return f"{kind} {source}"
    cell = module["cells"][source]
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) != "input":
            continue
        for other in bits:
            gate = reset_gate(other, module, driver, inputs, seen)
            if gate:
                return gate
    return None


def reset_problems(module, driver, inputs):
    """Return the reset synchronizer count, the other asynchronous flip-flop count and the resets behind logic."""
    synchronizers = 0
    others = 0
    problems = []
    for name, cell in sorted(module["cells"].items()):
        pins = ASYNC_PINS.get(cell["type"])
        if not pins:
            continue
        if RESET_SYNC_SOURCE in cell["attributes"].get("src", ""):
            synchronizers += 1
            label = name.removeprefix("$driver$")
        else:
            others += 1
            label = f"flip-flop {name}"
        for pin in pins:
            gates = [reset_gate(bit, module, driver, inputs, set()) for bit in cell["connections"][pin]]
            gate = next((gate for gate in gates if gate), None)
            if gate:
                problems.append(f"{label} {pin} passes {gate}")
    return synchronizers, others, problems


def check(module):
    driver, inputs = drivers(module)
    levels, level_found = level_problems(module, driver, inputs)
    synchronizers, others, reset_found = reset_problems(module, driver, inputs)
    return levels, synchronizers, others, level_found + reset_found


def self_check(work):
    """Run on the two bad cases and give back a reason if the check misses what they hold."""
    print("sync_sources: checking the check on tests/cases/sync_source_bad.sv")
    bad = [ROOT / "rtl" / "common" / "sync_bits.sv", ROOT / "tests" / "cases" / "sync_source_bad.sv"]
    levels, _, _, found = check(elaborate("sync_source_bad", bad, work))
    if levels != 2 or len(found) != 1 or not found[0].startswith("decoded_sync "):
        return f"the check found {levels} synchronizers and {found} in the level case"
    print(f"sync_sources: level case caught: {found[0]}")

    print("sync_sources: checking the check on tests/cases/reset_source_bad.sv")
    bad = [ROOT / "rtl" / "common" / "reset_sync.sv", ROOT / "tests" / "cases" / "reset_source_bad.sv"]
    _, synchronizers, _, found = check(elaborate("reset_source_bad", bad, work))
    caught = sorted(problem.split(".")[0] for problem in found)
    if synchronizers != 3 or caught != ["and_reset_sync", "decoded_reset_sync"]:
        return f"the check found {synchronizers} reset synchronizers and {found} in the reset case"
    for problem in found:
        print(f"sync_sources: reset case caught: {problem}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="caragana_top")
    parser.add_argument("--files", default=str(ROOT / "rtl" / "files.f"), help="file list, one path a line")
    parser.add_argument("sources", nargs="*", help="source files, in place of the file list")
    arguments = parser.parse_args()
    if arguments.sources:
        files = [pathlib.Path(name).resolve() for name in arguments.sources]
    else:
        files = [ROOT / line.strip() for line in pathlib.Path(arguments.files).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]

    with tempfile.TemporaryDirectory() as directory:
        work = pathlib.Path(directory)

        reason = self_check(work)
        if reason:
            print(f"sync_sources: {reason}")
            print("FAIL sync_sources")
            return 1

        print(f"sync_sources: checking {arguments.top}")
        levels, synchronizers, others, problems = check(elaborate(arguments.top, files, work))

    for problem in problems:
        print(f"sync_sources: {problem}")
    behind = len(problems)
    if levels == 0 or synchronizers == 0:
        print("sync_sources: no level or no reset synchronizer found")
        problems.append("none found")
    status = "FAIL" if problems else "PASS"
    print(f"{status} sync_sources ({levels} level synchronizers, {synchronizers} reset synchronizers and "
          f"{others} other flip-flops with an asynchronous set or reset, {behind} sources behind logic)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
