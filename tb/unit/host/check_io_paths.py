#!/usr/bin/env python3
# Host bus pin register paths

import argparse
import json
import sys

INPUTS = ["host_d_in", "host_a", "host_be_n", "host_cs_n", "host_we_n"]
OUTPUTS = ["host_d_out", "host_d_tristate", "host_rdy_n", "host_irq_n"]
DELAY_TAPS = 59


def number(value):
    # Yosys writes parameters as integers or as binary strings
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    return None


def is_pin_register(cell):
    return cell["type"] == "TRELLIS_FF" and number(cell.get("attributes", {}).get("syn_useioff", 0)) == 1


def is_fabric_register(cell):
    return cell["type"] == "TRELLIS_FF" and not is_pin_register(cell)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads.setdefault(bit, []).append(("port", name))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin, "input")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def port_bits(self, name):
        return self.module["ports"][name]["bits"]

    def bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits else None


def check(netlist):
    problems = []
    clock = netlist.port_bits("clk")[0]
    reset = netlist.port_bits("rst")[0]

    # Follow each input through its delay into its pin register and on into the fabric
    inputs = 0
    for port in INPUTS:
        for index, bit in enumerate(netlist.port_bits(port)):
            where = f"{port}[{index}]"
            loads = netlist.loads.get(bit, [])
            if len(loads) != 1 or netlist.cells.get(loads[0][0], {}).get("type") != "DELAYG" or loads[0][1] != "A":
                problems.append(f"{where} does not feed exactly one DELAYG")
                continue
            delay = netlist.cells[loads[0][0]]
            if number(delay["parameters"].get("DEL_VALUE")) != DELAY_TAPS:
                problems.append(f"{where}: DEL_VALUE {number(delay['parameters'].get('DEL_VALUE'))}, expected {DELAY_TAPS}")
            if str(delay["parameters"].get("DEL_MODE", "")).strip() != "USER_DEFINED":
                problems.append(f"{where}: DEL_MODE is not USER_DEFINED")
            loads = netlist.loads.get(netlist.bit(loads[0][0], "Z"), [])
            if len(loads) != 1 or loads[0][1] != "DI" or not is_pin_register(netlist.cells[loads[0][0]]):
                problems.append(f"{where}: the delay does not feed exactly one pin register")
                continue
            register = loads[0][0]
            if netlist.bit(register, "CLK") != clock:
                problems.append(f"{where}: pin register not on clk")
            for user, pin in netlist.loads.get(netlist.bit(register, "Q"), []):
                if user == "port" or pin != "DI" or not is_fabric_register(netlist.cells[user]):
                    problems.append(f"{where}: pin register drives {user}.{pin}, not only fabric registers")
            inputs += 1

    # Trace each output back to its pin register and the register or single LUT that loads it
    outputs = 0
    for port in OUTPUTS:
        for index, bit in enumerate(netlist.port_bits(port)):
            where = f"{port}[{index}]"
            driver = netlist.drivers.get(bit)
            if driver is None or driver[0] == "port" or driver[1] != "Q" or not is_pin_register(netlist.cells[driver[0]]):
                problems.append(f"{where} is not driven by a pin register")
                continue
            register = driver[0]
            if netlist.bit(register, "CLK") != clock:
                problems.append(f"{where}: pin register not on clk")
            if netlist.bit(register, "LSR") not in (None, "0", reset):
                problems.append(f"{where}: pin register reset is not rst")
            if netlist.bit(register, "CE") not in (None, "1"):
                problems.append(f"{where}: pin register has a clock enable")
            if [user for user in netlist.loads.get(bit, []) if user[0] != "port"]:
                problems.append(f"{where}: pin register also drives logic")
            source = netlist.drivers.get(netlist.bit(register, "DI"))
            if source is None or source[0] == "port":
                problems.append(f"{where}: pin register loaded from outside a register")
                continue
            cell = netlist.cells[source[0]]
            if cell["type"] == "TRELLIS_FF":
                pass
            elif cell["type"] == "LUT4":
                for pin in "ABCD":
                    feed = netlist.bit(source[0], pin)
                    if isinstance(feed, str):
                        continue
                    origin = netlist.drivers.get(feed)
                    if origin is None or origin[0] == "port" or netlist.cells[origin[0]]["type"] != "TRELLIS_FF":
                        problems.append(f"{where}: the LUT before the pin register has a non-register input")
                        break
            else:
                problems.append(f"{where}: pin register loaded through {cell['type']}")
            outputs += 1
    return inputs, outputs, problems


def main():
    parser = argparse.ArgumentParser(description="Check the host bus pin register paths in a yosys netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="host_bus")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            module = json.load(handle)["modules"][arguments.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"io_paths: cannot read {arguments.top} from {arguments.netlist}: {error}")
        return 2

    print(f"io_paths: checking {len(module['cells'])} cells of {arguments.top}")
    inputs, outputs, problems = check(Netlist(module))
    for problem in problems[:20]:
        print(f"io_paths: {problem}")
    if len(problems) > 20:
        print(f"io_paths: {len(problems) - 20} more")
    print(f"io_paths: {inputs} of 64 inputs and {outputs} of 66 outputs traced to their pin registers")
    return 0 if not problems and inputs == 64 and outputs == 66 else 1


if __name__ == "__main__":
    sys.exit(main())
