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


def main():
    parser = argparse.ArgumentParser(description="Check a routed nextpnr report against the clocks and crossing bounds")
    parser.add_argument("report")
    parser.add_argument("--lpf", default=str(DEFAULT_LPF))
    arguments = parser.parse_args()

    try:
        frequencies = lpf_frequencies(arguments.lpf)
        report = load(arguments.report)
        results = check_clocks(report, frequencies) + check_crossings(report, frequencies)
    except ReportError as error:
        print(f"FAIL timing.report {error}")
        return 1

    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")
    return 0 if all(ok for _, ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
