#!/usr/bin/env python3
"""Check that output ports start at flip-flops."""

import argparse
import json
import pathlib
import subprocess
import sys
import tempfile

FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}

BAD_UNIT = """
module bad_unit (input logic clk, input logic ready, output logic held, output logic offered);
    logic state;
    always_ff @(posedge clk) state <= ready;
    assign held = state;
    assign offered = state && !ready;
endmodule
"""


def netlist(top, files, work):
    # Elaborate and flatten without optimizing, so that every register stays a cell of its own
    path = work / f"{top}.ports.json"
    script = f"read_slang {' '.join(str(name) for name in files)} --top {top}; proc; flatten; " \
             f"opt_clean; write_json {path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not path.exists():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"FAIL registered_ports_{top} (yosys could not elaborate {top})")
    return json.loads(path.read_text())["modules"][top]


def unregistered(module, ports):
    # Pass a bit only when it is a constant or the Q output of a flip-flop

    # Map every driven bit to the type of the cell that drives it
    driver = {}
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for bit in bits:
                driver[bit] = (cell["type"], pin)

    problems = []
    for port in ports:
        if port not in module["ports"]:
            problems.append(f"{port}: no such port")
            continue
        for index, bit in enumerate(module["ports"][port]["bits"]):
            if isinstance(bit, str):
                continue
            cell_type, pin = driver.get(bit, ("an input", ""))
            if cell_type not in FLOPS or pin != "Q":
                problems.append(f"{port}[{index}] is driven by {cell_type}")
                break
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, help="comma-separated output ports")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    ports = arguments.ports.split(",")
    name = f"registered_ports_{arguments.top}"

    with tempfile.TemporaryDirectory() as directory:
        work = pathlib.Path(directory)

        # Make sure that the check catches a port behind logic
        print("ports: checking the check on a unit with one port behind logic")
        bad_file = work / "bad_unit.sv"
        bad_file.write_text(BAD_UNIT)
        found = unregistered(netlist("bad_unit", [bad_file], work), ["held", "offered"])
        if len(found) != 1 or not found[0].startswith("offered"):
            print(f"ports: the check reported {found} on the bad unit")
            print(f"FAIL {name}")
            return 1

        print(f"ports: checking {len(ports)} ports of {arguments.top}")
        problems = unregistered(netlist(arguments.top, arguments.files, work), ports)

    for problem in problems:
        print(f"ports: {problem}")
    print(f"{'FAIL' if problems else 'PASS'} {name}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
