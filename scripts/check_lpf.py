#!/usr/bin/env python3
# LPF pin and bank check

import argparse
import json
import re
import sys
from pathlib import Path

# Inputs
REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_LPF = REPOSITORY / "constraints" / "caragana.lpf"
DEFAULT_RTL = REPOSITORY / "rtl" / "caragana_top.sv"
DEFAULT_IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
DEFAULT_PACKAGE = "CABGA756"
DEFAULT_TOP = "caragana_top"

# I/O standards
VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}

# Trellis writes DRIVE only for 3.3 V pins and drops it elsewhere with a warning.
DRIVE_VALUES = {"LVCMOS33": {"4", "8", "12", "16"}}
SLEWRATE_VALUES = {"FAST", "SLOW"}
PULLMODE_VALUES = {"UP", "DOWN", "NONE"}

# Bank plan
CONFIGURATION_BANK = 8
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 3.3, 4: 3.3, 6: 3.3, 7: 2.5}
CHANNEL_BANK = {0: 6, 1: 3, 2: 0}

# Clock plan
PORT_CLOCKS = {
    "clk_osc_25": 25.0,
    "rgmii_rxc[0]": 125.0,
    "rgmii_rxc[1]": 125.0,
    "rgmii_rxc[2]": 125.0,
    "rgmii_rxc[3]": 125.0,
    "host_clk": 66.0,
}
NET_CLOCKS = {"clk_core": 93.75, "clk_tx": 125.0, "clk_sdram": 125.0}

CLOCK_PIN_RULES = {
    "clk_osc_25": (r"ULC_GPLL\dT_IN", "the true input of the upper-left PLL"),
    "rgmii_rxc[0]": (r"PCLKT7_\d", "a PCLKT pin of bank 7"),
    "rgmii_rxc[1]": (r"PCLKT7_\d", "a PCLKT pin of bank 7"),
    "rgmii_rxc[2]": (r"PCLKT2_\d", "a PCLKT pin of bank 2"),
    "rgmii_rxc[3]": (r"PCLKT2_\d", "a PCLKT pin of bank 2"),
    "host_clk": (r"PCLKT1_\d", "a PCLKT pin of bank 1"),
}
GENERIC_CLOCK_PIN = r"PCLKT\d_\d|[UL][LR]C_GPLL\dT_IN"


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


class Problems:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)
        print(f"  error: {message}")


class CannotRun(Exception):
    pass


def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise CannotRun(f"cannot read {what} {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{what} {path} is not valid JSON: {error}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {what} {path}: {error.strerror}")


def load_package(iodb_path, package):
    database = read_json(iodb_path, "Trellis I/O database")
    if package not in database.get("packages", {}):
        raise CannotRun(f"package {package} is not in {iodb_path}")
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][package].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise CannotRun(f"pin {pin} of {package} has no pio_metadata entry")
        entry = metadata[key]
        pins[pin] = {"bank": entry["bank"], "function": entry.get("function", ""), "dqs": entry.get("dqs", "")}
    return pins


def expand(name, direction, msb, lsb):
    if msb is None:
        return {name: direction}
    low, high = min(msb, lsb), max(msb, lsb)
    return {f"{name}[{index}]": direction for index in range(low, high + 1)}


PORT_LINE = re.compile(
    r"(input|output|inout)\s+(?:(?:logic|wire|reg|tri)\s+)?(?:signed\s+)?"
    r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*,?"
)


def ports_from_rtl(path, top):
    text = read_text(path, "RTL file")
    lines = text.splitlines()
    header = re.compile(rf"\s*module\s+{re.escape(top)}\s*\(\s*$")
    opening = re.compile(rf"\s*module\s+{re.escape(top)}\s*$")
    package = re.compile(r"\s*import\s+\w+::\*;\s*$")
    start = next((number for number, line in enumerate(lines) if header.fullmatch(line)), None)
    if start is None:
        # Accept a header split over lines, with package imports before the port list
        first = next((number for number, line in enumerate(lines) if opening.fullmatch(line)), None)
        if first is not None:
            number = first + 1
            while number < len(lines) and package.fullmatch(lines[number]):
                number += 1
            if number < len(lines) and lines[number].strip() == "(":
                start = number
            elif number < len(lines) and lines[number].strip() == "#(":
                # Skip a parameter list, which ends where the port list opens
                while number < len(lines) and lines[number].strip() != ") (":
                    number += 1
                if number < len(lines):
                    start = number
    if start is None:
        raise CannotRun(f"{path}: no line 'module {top} (' found")
    ports = {}
    for number in range(start + 1, len(lines)):
        line = lines[number].split("//", 1)[0].strip()
        if not line:
            continue
        if line == ");":
            return ports
        match = PORT_LINE.fullmatch(line)
        if match is None:
            raise CannotRun(f"{path}:{number + 1}: port line not understood: {lines[number].strip()}")
        direction, msb, lsb, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if name in ports or any(key.startswith(name + "[") for key in ports):
                raise CannotRun(f"{path}:{number + 1}: port {name} declared twice")
            ports.update(expand(name, direction, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    raise CannotRun(f"{path}: port list of {top} does not end with ');'")


def ports_from_yosys(path, top):
    netlist = read_json(path, "yosys JSON")
    module = netlist.get("modules", {}).get(top)
    if module is None:
        raise CannotRun(f"{path}: module {top} not found")
    ports = {}
    for name, port in module.get("ports", {}).items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            ports[name] = port["direction"]
        else:
            ports.update(expand(name, port["direction"], offset + width - 1, offset))
    if not ports:
        raise CannotRun(f"{path}: module {top} has no ports")
    return ports


def planned_bank(port):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", port)
    if match is None:
        return None
    name, index = match.group(1), int(match.group(2) or 0)
    if name in ("clk_osc_25", "phy_mdc", "phy_mdio"):
        return 7
    if name == "phy_reset_n":
        return 7 if index == 0 else 2
    if name in ("rgmii_rxc", "rgmii_rx_ctl", "rgmii_txc", "rgmii_tx_ctl"):
        return 7 if index < 2 else 2
    if name in ("rgmii_rxd", "rgmii_txd"):
        return 7 if index // 4 < 2 else 2
    per_channel = {"sdram_clk": 1, "sdram_cke": 1, "sdram_ras_n": 1, "sdram_cas_n": 1, "sdram_we_n": 1,
                   "sdram_ba": 2, "sdram_a": 13, "sdram_dqm": 4, "sdram_dq": 32}
    if name in per_channel:
        return CHANNEL_BANK.get(index // per_channel[name])
    if name == "host_a":
        return 1 if index >= 24 else 4
    if name.startswith("host_"):
        return 1
    return None


STATEMENTS = {
    "LOCATE": re.compile(r'LOCATE\s+COMP\s+"([^"\s]+)"\s+SITE\s+"([^"\s]+)"'),
    "IOBUF": re.compile(r'IOBUF\s+PORT\s+"([^"\s]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)'),
    "FREQUENCY": re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"\s]+)"\s+(\d+(?:\.\d+)?)\s+MHZ', re.IGNORECASE),
}


def read_lpf(path, problems):
    text = read_text(path, "LPF")
    statements = []
    pending, pending_line = "", None
    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw.split("#", 1)[0].split("//", 1)[0]
        while line.strip():
            if pending_line is None:
                pending_line = number
            head, separator, line = line.partition(";")
            pending += " " + head
            if not separator:
                break
            statements.append((pending_line, " ".join(pending.split())))
            pending, pending_line = "", None
    if pending.strip():
        problems.add(f"line {pending_line}: statement has no closing ';': {pending.strip()}")

    parsed = []
    for number, statement in statements:
        verb = statement.split(" ", 1)[0].upper()
        pattern = STATEMENTS.get(verb)
        match = pattern.fullmatch(statement) if pattern else None
        if match is None:
            problems.add(f"line {number}: statement not understood: {statement}")
            continue
        parsed.append((number, verb, match.groups()))
    return parsed


def check(lpf_path, ports, pins, package, problems):
    locate, iobuf, frequency = {}, {}, {}
    pin_owner = {}

    # Sort statements by kind
    for number, verb, fields in read_lpf(lpf_path, problems):
        if verb == "LOCATE":
            port, pin = fields
            if port not in ports:
                problems.add(f"line {number}: LOCATE for {port}, which is not a port bit of the top level")
                continue
            if port in locate:
                problems.add(f"line {number}: second LOCATE for {port} (first on line {locate[port][0]})")
                continue
            locate[port] = (number, pin)
            if pin not in pins:
                problems.add(f"line {number}: pin {pin} of {port} does not exist in {package}")
                continue
            if pin in pin_owner:
                other, other_line = pin_owner[pin]
                problems.add(f"line {number}: pin {pin} of {port} is already used by {other} (line {other_line})")
                continue
            pin_owner[pin] = (port, number)
        elif verb == "IOBUF":
            port, settings = fields
            if port not in ports:
                problems.add(f"line {number}: IOBUF for {port}, which is not a port bit of the top level")
                continue
            if port in iobuf:
                problems.add(f"line {number}: second IOBUF for {port} (first on line {iobuf[port][0]})")
                continue
            attributes = dict(setting.split("=", 1) for setting in settings.split())
            iobuf[port] = (number, attributes)
        else:
            kind, target, value = fields
            key = (kind.upper(), target)
            if key in frequency:
                problems.add(f"line {number}: second FREQUENCY for {target} (first on line {frequency[key][0]})")
                continue
            frequency[key] = (number, float(value))

    # Every port bit placed and typed
    for port in ports:
        if port not in locate:
            problems.add(f"{port} has no LOCATE")
        if port not in iobuf:
            problems.add(f"{port} has no IOBUF")

    # I/O standard and attributes
    for port, (number, attributes) in iobuf.items():
        io_type = attributes.get("IO_TYPE")
        if io_type is None:
            problems.add(f"line {number}: IOBUF for {port} has no IO_TYPE")
        elif io_type not in VCCIO:
            problems.add(f"line {number}: IO_TYPE={io_type} of {port} is not a standard this check knows")
        for key, value in attributes.items():
            if key == "IO_TYPE":
                continue
            if key in ("DRIVE", "SLEWRATE") and ports[port] == "input":
                problems.add(f"line {number}: {key} on input {port}")
            elif key == "DRIVE":
                allowed = DRIVE_VALUES.get(io_type)
                if allowed is None:
                    problems.add(f"line {number}: DRIVE on {port}, but Trellis sets DRIVE only on LVCMOS33 pins")
                elif value not in allowed:
                    problems.add(f"line {number}: DRIVE={value} on {port} is not one of {sorted(allowed, key=int)}")
            elif key == "SLEWRATE" and value not in SLEWRATE_VALUES:
                problems.add(f"line {number}: SLEWRATE={value} on {port} is not FAST or SLOW")
            elif key == "PULLMODE" and value not in PULLMODE_VALUES:
                problems.add(f"line {number}: PULLMODE={value} on {port} is not UP, DOWN or NONE")
            elif key not in ("DRIVE", "SLEWRATE", "PULLMODE"):
                problems.add(f"line {number}: IOBUF attribute {key} on {port} is not one this check knows")

    # Banks and VCCIO
    bank_standards = {}
    for port, (number, pin) in locate.items():
        if pin not in pins:
            continue
        bank = pins[pin]["bank"]
        if bank == CONFIGURATION_BANK:
            problems.add(f"line {number}: {port} is on pin {pin} in bank 8, which holds the configuration pins")
        plan = planned_bank(port)
        if plan is None:
            problems.add(f"line {number}: {port} has no entry in the bank plan")
        elif bank != plan:
            problems.add(f"line {number}: {port} is on pin {pin} in bank {bank}, but the bank plan puts it in bank {plan}")
        io_type = iobuf.get(port, (None, {}))[1].get("IO_TYPE")
        if io_type in VCCIO:
            bank_standards.setdefault(bank, {}).setdefault(io_type, []).append(port)
            planned_vccio = BANK_VCCIO.get(bank)
            if planned_vccio is None:
                problems.add(f"line {number}: {port} is in bank {bank}, which has no VCCIO in the bank plan")
            elif VCCIO[io_type] != planned_vccio:
                problems.add(f"line {number}: {port} uses {io_type} ({VCCIO[io_type]} V) in bank {bank}, "
                             f"which runs at {planned_vccio} V")
    for bank, standards in sorted(bank_standards.items()):
        voltages = {VCCIO[standard] for standard in standards}
        if len(voltages) > 1:
            listing = ", ".join(f"{standard} ({VCCIO[standard]} V, {plural(len(users), 'pin')})"
                                for standard, users in sorted(standards.items()))
            problems.add(f"bank {bank} mixes VCCIO levels: {listing}")

    # Clock plan
    for (kind, target), (number, value) in frequency.items():
        if kind == "PORT":
            if target not in ports or ports[target] != "input":
                problems.add(f"line {number}: FREQUENCY PORT {target} is not an input port bit")
            elif target not in PORT_CLOCKS:
                problems.add(f"line {number}: FREQUENCY PORT {target} is not in the clock plan")
            elif value != PORT_CLOCKS[target]:
                problems.add(f"line {number}: {target} is constrained to {value:g} MHz, "
                             f"the clock plan says {PORT_CLOCKS[target]:g} MHz")
        else:
            if target not in NET_CLOCKS:
                problems.add(f"line {number}: FREQUENCY NET {target} is not in the clock plan")
            elif value != NET_CLOCKS[target]:
                problems.add(f"line {number}: {target} is constrained to {value:g} MHz, "
                             f"the clock plan says {NET_CLOCKS[target]:g} MHz")
    for target in PORT_CLOCKS:
        if target in ports and ("PORT", target) not in frequency:
            problems.add(f"clock input {target} has no FREQUENCY PORT constraint")
    for target in NET_CLOCKS:
        if ("NET", target) not in frequency:
            problems.add(f"PLL output {target} has no FREQUENCY NET constraint")

    # Clock pins
    clock_inputs = set(CLOCK_PIN_RULES) | {target for kind, target in frequency if kind == "PORT"}
    for port in sorted(clock_inputs):
        if port not in locate or locate[port][1] not in pins:
            continue
        number, pin = locate[port]
        function = pins[pin]["function"] or "none"
        rule, description = CLOCK_PIN_RULES.get(port, (GENERIC_CLOCK_PIN, "a PCLKT or PLL input pin"))
        if not re.fullmatch(rule, function):
            problems.add(f"line {number}: clock {port} is on pin {pin} (function {function}), "
                         f"which is not {description}")

    return locate, iobuf, frequency


def report(locate, iobuf, frequency, pins):
    available, used, standards = {}, {}, {}
    for pin, info in pins.items():
        available[info["bank"]] = available.get(info["bank"], 0) + 1
    for port, (number, pin) in locate.items():
        if pin in pins:
            bank = pins[pin]["bank"]
            used[bank] = used.get(bank, 0) + 1
    for port, (number, attributes) in iobuf.items():
        standard = attributes.get("IO_TYPE", "none")
        standards[standard] = standards.get(standard, 0) + 1
    print("  bank  VCCIO  used/available")
    for bank in sorted(available):
        vccio = f"{BANK_VCCIO[bank]} V" if bank in BANK_VCCIO else "-"
        print(f"  {bank:4}  {vccio:>5}  {used.get(bank, 0):4}/{available[bank]}")
    print("  I/O standards: " + ", ".join(f"{name} {count}" for name, count in sorted(standards.items())))
    print("  clocks: " + ", ".join(f"{target} {value:g} MHz" for (kind, target), (number, value) in frequency.items()))


def main():
    parser = argparse.ArgumentParser(description="Check an LPF against the top-level ports and the Trellis package database.")
    parser.add_argument("lpf", nargs="?", default=str(DEFAULT_LPF))
    parser.add_argument("--rtl", default=str(DEFAULT_RTL), help="SystemVerilog file with the ANSI port list of the top")
    parser.add_argument("--yosys-json", help="take the ports from this yosys JSON netlist instead of the RTL")
    parser.add_argument("--top", default=DEFAULT_TOP)
    parser.add_argument("--iodb", default=str(DEFAULT_IODB))
    parser.add_argument("--package", default=DEFAULT_PACKAGE)
    arguments = parser.parse_args()

    try:
        print(f"check_lpf: reading {arguments.iodb}")
        pins = load_package(arguments.iodb, arguments.package)
        print(f"check_lpf: {len(pins)} pins in {arguments.package}")
        if arguments.yosys_json:
            print(f"check_lpf: reading ports of {arguments.top} from {arguments.yosys_json}")
            ports = ports_from_yosys(arguments.yosys_json, arguments.top)
        else:
            print(f"check_lpf: reading ports of {arguments.top} from {arguments.rtl}")
            ports = ports_from_rtl(arguments.rtl, arguments.top)
        print(f"check_lpf: {len(ports)} port bits")
        print(f"check_lpf: checking {arguments.lpf}")
        problems = Problems()
        locate, iobuf, frequency = check(arguments.lpf, ports, pins, arguments.package, problems)
    except CannotRun as error:
        print(f"check_lpf: FAIL, cannot run: {error}")
        return 2

    print(f"check_lpf: {len(locate)} LOCATE, {len(iobuf)} IOBUF, {len(frequency)} FREQUENCY")
    report(locate, iobuf, frequency, pins)
    if problems.messages:
        print(f"check_lpf: FAIL, {plural(len(problems.messages), 'problem')}")
        return 1
    print(f"check_lpf: PASS, {len(ports)} port bits placed, typed and on their planned banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
