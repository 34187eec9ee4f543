#!/usr/bin/env python3
# Routed timing check

import argparse
import json
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_LPF = REPOSITORY / "constraints" / "caragana.lpf"

# Every clock of the design, by its LPF name
CLOCKS = ["clk_core", "clk_tx", "clk_sdram", "host_clk",
          "rgmii_rxc[0]", "rgmii_rxc[1]", "rgmii_rxc[2]", "rgmii_rxc[3]"]

# Crossings that the design has and the report must show
CROSSINGS = [("clk_core", "clk_sdram"), ("clk_sdram", "clk_core"),
             ("clk_core", "clk_tx"), ("clk_tx", "clk_core"),
             ("clk_core", "host_clk"), ("host_clk", "clk_core")] + \
            [(f"rgmii_rxc[{port}]", "clk_core") for port in range(4)] + \
            [("clk_core", f"rgmii_rxc[{port}]") for port in range(4)]

ASYNC = "async"
ASYNC_EVENT = "<async>"

# Reset release nets, found by their drivers because nextpnr names a net after its top-level name:
# the synchronizer flops in the clock and reset block, and the per-unit copies
RESET_DRIVER = re.compile(r"^clocks\.\S*_TRELLIS_FF_Q(?:_\d+)?$|^\w+_copies\.g_copy\[\d+\]\.held_TRELLIS_FF_Q$")

# Largest setup of any register input in the speed grade 8 database (block RAM RSTB, 0.449 ns),
# used for every reset sink so that a release into block RAM is covered too
RESET_SETUP_NS = 0.449

# Hold times by register input, the largest of the speed grade 8 database for each pin name
# (slice, LUT RAM, block RAM and the fabric side of the I/O registers)
HOLD_NS = {"DI": 0.232, "M": 0.232, "CE": 0.116, "LSR": 0.0, "WD": 0.224, "WAD": 0.278, "WRE": 0.0,
           "DIA": 0.030, "DIB": 0.197, "ADA": 0.005, "ADB": 0.086, "CEA": 0.074, "CEB": 0.071,
           "WEA": 0.088, "WEB": 0.323, "CSA": 0.154, "CSB": 0.297, "OCEA": 0.0, "OCEB": 0.0,
           "RSTA": 0.0, "RSTB": 0.0, "TXDATA": 0.0, "TSDATA": 0.0}

# Skew within one primary clock, which nextpnr takes as zero (assumed, see the interface budgets)
CLOCK_SKEW_NS = 0.3

HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning|Info): Hold/min time violation for "
                       r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")


class ReportError(Exception):
    pass


def lpf_frequencies(path):
    frequencies = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', line)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
        elif line.strip().upper().startswith("FREQUENCY"):
            raise ReportError(f"{path}:{number}: unparsed FREQUENCY line: {line.strip()}")
    return frequencies


def clock_name(net):
    # nextpnr names a clock after its global buffer net
    if net == "<async>":
        return ASYNC
    match = re.fullmatch(r"(?:posedge |negedge )?\$glbnet\$(.+?)(?:\$TRELLIS_IO_IN)?", net)
    if not match:
        raise ReportError(f"unparsed clock name {net!r}")
    return match.group(1)


def load(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read report {path}: {error}")
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise ReportError(f"report {path} has no {section} section")
    return report


def check_clocks(report, frequencies):
    results = []
    achieved = {}
    for net, entry in report["fmax"].items():
        achieved[clock_name(net)] = entry
    for clock in CLOCKS:
        name = f"timing.{clock}"
        if clock not in frequencies:
            results.append((name, False, "no FREQUENCY constraint in the LPF"))
            continue
        entry = achieved.get(clock)
        if entry is None:
            results.append((name, False, "clock missing from the report"))
            continue
        target = frequencies[clock]
        if abs(entry["constraint"] - target) > 0.01:
            results.append((name, False, f"report constraint {entry['constraint']:.2f} MHz is not the LPF's {target} MHz"))
            continue
        results.append((name, entry["achieved"] >= target,
                        f"{entry['achieved']:.2f} MHz against {target} MHz"))
    return results


def path_delay(path):
    if not path["path"]:
        raise ReportError(f"empty critical path {path['from']} -> {path['to']}")
    return sum(step["delay"] for step in path["path"])


def bound(source, destination, frequencies):
    # One period of the faster clock; an unclocked end takes the other end's period
    periods = [1000.0 / frequencies[clock] for clock in (source, destination) if clock != ASYNC]
    return min(periods)


def check_crossings(report, frequencies):
    results = []
    seen = set()
    for path in report["critical_paths"]:
        source = clock_name(path["from"])
        destination = clock_name(path["to"])
        if source == destination:
            continue
        for clock in (source, destination):
            if clock != ASYNC and clock not in frequencies:
                raise ReportError(f"crossing clock {clock} has no FREQUENCY constraint")
        delay = path_delay(path)
        limit = bound(source, destination, frequencies)
        seen.add((source, destination))
        results.append((f"crossing.{source}.{destination}", delay < limit,
                        f"{delay:.2f} ns against {limit:.2f} ns"))
    for pair in CROSSINGS:
        if pair not in seen:
            results.append((f"crossing.{pair[0]}.{pair[1]}", False, "crossing missing from the report"))
    return results


def read_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise ReportError(f"cannot read log {path}: {error}")
    # Only the analysis after routing counts
    routed = [number for number, line in enumerate(lines) if line.startswith("Info: Routing complete")]
    if not routed:
        raise ReportError(f"log {path} has no completed routing")
    tail = lines[routed[-1]:]
    if not any(line.startswith(("Info: Max frequency for clock", "Warning: Max frequency for clock",
                                "ERROR: Max frequency for clock")) for line in tail):
        raise ReportError(f"log {path} has no timing analysis after routing")
    return lines


def check_hold(lines):
    total = 0
    listed = {}
    for line in lines:
        if "Hold/min" not in line:
            continue
        count = HOLD_COUNT.match(line)
        path = HOLD_PATH.match(line)
        if count:
            total += int(count.group(1))
        elif path:
            clock = clock_name(path.group(1) or path.group(3))
            launch = clock_name(path.group(2)) if path.group(2) else clock
            listed.setdefault(clock, []).append(launch)
        else:
            raise ReportError(f"unparsed hold line: {line.strip()}")

    results = []
    for clock in CLOCKS + sorted(set(listed) - set(CLOCKS)):
        launches = listed.get(clock, [])
        if launches:
            sources = ", ".join(sorted(set(launches)))
            results.append((f"hold.{clock}", False, f"{len(launches)} violations listed, launched from {sources}"))
        else:
            results.append((f"hold.{clock}", True, "no hold violation after routing"))
    shown = sum(len(launches) for launches in listed.values())
    if total != shown and total > 0:
        results.append(("hold.unlisted", False, f"{total} violations counted, {shown} listed"))
    elif total == 0 and shown:
        results.append(("hold.unlisted", False, f"{shown} violations listed without a count line"))
    return results


def check_skew(report):
    if "detailed_net_timings" not in report:
        raise ReportError("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    least = {}
    for net in report["detailed_net_timings"]:
        if net["event"] == ASYNC_EVENT:
            continue
        clock = clock_name(net["event"])
        for sink in net["endpoints"]:
            # A cell's path to itself is the pad input of an I/O register, which the interface budgets cover
            if sink["event"] != net["event"] or sink["cell"] == net["driver"]:
                continue
            pin = re.sub(r"\d+$", "", sink["port"])
            if pin not in HOLD_NS:
                raise ReportError(f"no hold time for register input {sink['port']} of {sink['cell']}")
            earliest = sink["delay"][0] if isinstance(sink["delay"], list) else sink["delay"]
            margin = earliest - HOLD_NS[pin]
            if clock not in least or margin < least[clock][0]:
                least[clock] = (margin, net["net"], f"{sink['cell']}.{sink['port']}")

    results = []
    for clock in CLOCKS + sorted(set(least) - set(CLOCKS)):
        name = f"skew.{clock}"
        if clock not in least:
            results.append((name, False, "no register path of this clock in the report"))
            continue
        margin, net, sink = least[clock]
        results.append((name, margin > CLOCK_SKEW_NS,
                        f"least hold margin {margin:.2f} ns against {CLOCK_SKEW_NS:.2f} ns of clock skew "
                        f"({net} to {sink})"))
    return results


def check_resets(report, frequencies):
    if "detailed_net_timings" not in report:
        raise ReportError("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    worst = {}
    for net in report["detailed_net_timings"]:
        if net["port"] != "Q" or not RESET_DRIVER.match(net["driver"]):
            continue
        clock = clock_name(net["event"])
        for sink in net["endpoints"]:
            arrival = sink["delay"][1] if isinstance(sink["delay"], list) else sink["delay"]
            if clock not in worst or arrival > worst[clock][0]:
                worst[clock] = (arrival, net["net"], f"{sink['cell']}.{sink['port']}")

    results = []
    for clock in CLOCKS + sorted(set(worst) - set(CLOCKS)):
        name = f"reset.{clock}"
        if clock not in worst:
            results.append((name, False, "no reset release net found in the report"))
            continue
        if clock not in frequencies:
            results.append((name, False, "no FREQUENCY constraint in the LPF"))
            continue
        arrival, net, sink = worst[clock]
        period = 1000.0 / frequencies[clock]
        results.append((name, arrival + RESET_SETUP_NS <= period,
                        f"{arrival:.2f} ns + {RESET_SETUP_NS:.2f} ns setup against {period:.2f} ns ({net} to {sink})"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check a routed nextpnr report and log against the clocks, "
                                                 "crossing bounds, hold and reset release")
    parser.add_argument("report")
    parser.add_argument("--lpf", default=str(DEFAULT_LPF))
    parser.add_argument("--log", help="nextpnr log of the same run (default: nextpnr.log beside the report)")
    arguments = parser.parse_args()
    log = arguments.log or str(Path(arguments.report).parent / "nextpnr.log")

    try:
        frequencies = lpf_frequencies(arguments.lpf)
        report = load(arguments.report)
        results = check_clocks(report, frequencies) + check_crossings(report, frequencies)
    except ReportError as error:
        print(f"FAIL timing.report {error}")
        return 1

    print(f"check_timing: hold from {log}")
    try:
        results += check_hold(read_log(log))
    except ReportError as error:
        results.append(("hold.log", False, str(error)))

    print("check_timing: hold margin for clock skew from the detailed net timings")
    try:
        results += check_skew(report)
    except ReportError as error:
        results.append(("skew.report", False, str(error)))

    print("check_timing: reset release from the detailed net timings")
    try:
        results += check_resets(report, frequencies)
    except ReportError as error:
        results.append(("reset.report", False, str(error)))

    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")
    return 0 if all(ok for _, ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
