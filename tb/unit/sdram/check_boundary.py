#!/usr/bin/env python3
# Registered outputs at the channel boundary

import argparse
import json
import sys

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
             "$dffsr", "$dffsre"}


def flag(cell, name):
    return int(str(cell["parameters"].get(name, "0")), 2) != 0


def is_register(cell, module):
    kind = cell["type"]
    if kind in REGISTERS or kind.startswith(("$_DFF", "$_SDFF", "$_ALDFF")):
        return True
    if kind not in ("$memrd", "$memrd_v2"):
        return False

    # A read port with its own clock ends a path like a flip-flop
    if flag(cell, "CLK_ENABLE"):
        return True

    # So does a fixed element of an array that is written only on a clock edge, which is how
    # a small register array such as a pipeline of stages comes out of the front end
    if not all(isinstance(bit, str) for bit in cell["connections"]["ADDR"]):
        return False
    memory = cell["parameters"].get("MEMID")
    writes = [other for other in module["cells"].values()
              if other["type"] in ("$memwr", "$memwr_v2") and other["parameters"].get("MEMID") == memory]
    return all(flag(write, "CLK_ENABLE") for write in writes)


def load(netlist, top):
    module = json.load(open(netlist))["modules"].get(top)
    if module is None:
        raise SystemExit(f"boundary: module {top} not in {netlist}")
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("input", name, None)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, port)
    return module, drivers


def cone_inputs(module, drivers, start):
    # Walk back through gates until flip-flops, constants or module inputs
    found = set()
    seen = set()
    stack = list(start)
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            found.add("(undriven)")
            continue
        kind, name, _ = driver
        if kind == "input":
            found.add(name)
            continue
        cell = module["cells"][name]
        if is_register(cell, module):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                stack.extend(bits)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--register", default="", help="outputs that must leave a flip-flop")
    parser.add_argument("--registered-cone", default="",
                        help="outputs whose logic may read only flip-flops and the allowed inputs")
    parser.add_argument("--allow", default="", help="inputs allowed in a registered cone")
    parser.add_argument("--input-register", default="", help="inputs that must enter flip-flops only")
    arguments = parser.parse_args()

    module, drivers = load(arguments.netlist, arguments.top)
    allowed = set(filter(None, arguments.allow.split(",")))
    failures = 0

    def port_bits(name):
        port = module["ports"].get(name)
        if port is None or port["direction"] != "output":
            raise SystemExit(f"boundary: {arguments.top} has no output {name}")
        return port["bits"]

    # Check outputs driven straight by a flip-flop
    for name in filter(None, arguments.register.split(",")):
        gates = set()
        for bit in port_bits(name):
            if isinstance(bit, str):
                continue
            driver = drivers.get(bit)
            if driver is None or driver[0] == "input":
                gates.add("a wire from an input" if driver else "nothing")
            elif not is_register(module["cells"][driver[1]], module):
                gates.add(module["cells"][driver[1]]["type"])
        if gates:
            print(f"boundary: {arguments.top}.{name} passes through {', '.join(sorted(gates))}")
            failures += 1
        else:
            print(f"boundary: {arguments.top}.{name} leaves a flip-flop")

    # Check outputs whose gates read nothing but registers
    for name in filter(None, arguments.registered_cone.split(",")):
        inputs = cone_inputs(module, drivers, port_bits(name))
        if inputs - allowed:
            print(f"boundary: {arguments.top}.{name} depends in the same cycle on "
                  f"{', '.join(sorted(inputs - allowed))}")
            failures += 1
        else:
            extra = f" and {', '.join(sorted(inputs))}" if inputs else ""
            print(f"boundary: {arguments.top}.{name} is decoded from flip-flops{extra}")

    # Check inputs whose every load is a flip-flop
    for name in filter(None, arguments.input_register.split(",")):
        port = module["ports"].get(name)
        if port is None or port["direction"] != "input":
            raise SystemExit(f"boundary: {arguments.top} has no input {name}")
        bits = set(bit for bit in port["bits"] if not isinstance(bit, str))
        gates = set()
        for cell in module["cells"].values():
            if is_register(cell, module):
                continue
            for cell_port, cell_bits in cell["connections"].items():
                if cell["port_directions"].get(cell_port) == "input" and bits.intersection(cell_bits):
                    gates.add(cell["type"])
        outputs = [other for other, other_port in module["ports"].items()
                   if other_port["direction"] == "output" and bits.intersection(other_port["bits"])]
        if outputs:
            gates.add("a wire to " + ", ".join(outputs))
        if gates:
            print(f"boundary: {arguments.top}.{name} enters {', '.join(sorted(gates))}")
            failures += 1
        else:
            print(f"boundary: {arguments.top}.{name} enters flip-flops only")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
