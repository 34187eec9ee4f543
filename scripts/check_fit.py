#!/usr/bin/env python3
# Packed design fit check

import argparse
import json
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_LPF = REPOSITORY / "constraints" / "caragana.lpf"

# LFE5U-85F in CABGA756, as nextpnr-ecp5 counts its sites
DEVICE = {
    "TRELLIS_COMB": 83640,
    "TRELLIS_FF": 83640,
    "TRELLIS_RAMW": 10455,
    "DP16KD": 208,
    "MULT18X18D": 156,
    "TRELLIS_IO": 365,
    "DCCA": 56,
    "EHXPLLL": 4,
    "IOLOGIC": 224,
    "SIOLOGIC": 141,
}

# Cells that the design must use, so an empty netlist cannot pass
REQUIRED = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "DCCA", "EHXPLLL"]


class FitError(Exception):
    pass


def lpf_pins(path):
    pins = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip().upper().startswith("LOCATE"):
            continue
        match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+\d+)"\s*;', line)
        if not match:
            raise FitError(f"{path}:{number}: unparsed LOCATE line: {line.strip()}")
        pins.add(match.group(1))
    if not pins:
        raise FitError(f"{path}: no LOCATE lines")
    return pins


def load(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise FitError(f"cannot read report {path}: {error}")
    utilization = report.get("utilization")
    if not isinstance(utilization, dict) or not utilization:
        raise FitError(f"report {path} has no utilization section")
    return utilization


def check(utilization, pins):
    results = []
    for resource, sites in DEVICE.items():
        entry = utilization.get(resource)
        if not isinstance(entry, dict) or "used" not in entry or "available" not in entry:
            results.append((f"fit.{resource}", False, "missing from the report"))
            continue
        used, available = entry["used"], entry["available"]
        if not isinstance(used, int) or not isinstance(available, int):
            results.append((f"fit.{resource}", False, f"unparsed counts {used!r} / {available!r}"))
        elif available != sites:
            results.append((f"fit.{resource}", False,
                            f"{available} sites reported, the LFE5U-85F in CABGA756 has {sites}"))
        elif used > available:
            results.append((f"fit.{resource}", False, f"{used} used of {available}"))
        elif resource in REQUIRED and used == 0:
            results.append((f"fit.{resource}", False, "none used"))
        else:
            results.append((f"fit.{resource}", True, f"{used} of {available} ({100 * used / available:.0f}%)"))

    io = utilization.get("TRELLIS_IO", {}).get("used")
    results.append(("fit.pins", io == len(pins), f"{io} I/O cells for {len(pins)} located pins"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON after packing")
    parser.add_argument("--lpf", default=str(DEFAULT_LPF))
    arguments = parser.parse_args()

    try:
        results = check(load(arguments.report), lpf_pins(arguments.lpf))
    except FitError as error:
        print(f"FAIL fit.report {error}")
        return 1

    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")
    return 0 if all(ok for _, ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
