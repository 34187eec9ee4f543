#!/usr/bin/env python3
"""Check that every synchronizer input starts at a flip-flop, a pin or a constant.

The design elaborated by Yosys (read_slang, proc, flatten, no optimization) keeps
each sync_bits instance's first stage as a flip-flop named INSTANCE.stage[0]. A
bit of its D input that leaves a gate can glitch into the other clock domain,
so each bit must be driven by the Q output of a flip-flop, by an I/O primitive,
by a top-level input or by a constant. The check first runs on a small case
with one synchronizer behind a decode and fails unless it finds that one.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
# I/O primitives whose outputs come from a pad or an I/O register
IO_CELLS = {"BB", "IB", "IFS1P3DX", "IDDRX1F", "DELAYG", "TRELLIS_IO"}
FIRST_STAGE = re.compile(r"^\$driver\$(?P<instance>.+_sync)\.stage\[0\]$")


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


def check(module):
    """Return the synchronizer count and the problems found."""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="caragana_top")
    parser.add_argument("--files", default=str(ROOT / "rtl" / "files.f"), help="file list, one path a line")
    arguments = parser.parse_args()
    files = [ROOT / line.strip() for line in pathlib.Path(arguments.files).read_text().splitlines()
             if line.strip() and not line.startswith("#")]

    with tempfile.TemporaryDirectory() as directory:
        work = pathlib.Path(directory)

        # The check must find the one synchronizer behind a decode in the bad case
        print("sync_sources: checking the check on tests/cases/sync_source_bad.sv")
        bad = [ROOT / "rtl" / "common" / "sync_bits.sv", ROOT / "tests" / "cases" / "sync_source_bad.sv"]
        count, found = check(elaborate("sync_source_bad", bad, work))
        if count != 2 or len(found) != 1 or not found[0].startswith("decoded_sync "):
            print(f"sync_sources: the check found {count} synchronizers and {found} in the bad case")
            print("FAIL sync_sources")
            return 1
        print(f"sync_sources: bad case caught: {found[0]}")

        print(f"sync_sources: checking {arguments.top}")
        count, problems = check(elaborate(arguments.top, files, work))

    for problem in problems:
        print(f"sync_sources: {problem}")
    if count == 0:
        print("sync_sources: no synchronizer found")
        problems.append("none found")
    status = "FAIL" if problems else "PASS"
    print(f"{status} sync_sources ({count} synchronizers, {len(problems)} inputs behind logic)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
