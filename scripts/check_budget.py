#!/usr/bin/env python3
# Field image growth of the transport and the mover against release 1.0

import argparse
import json
import re
import sys
from pathlib import Path

# Release 1.0 (commit 55bc567) out of context, flow/ooc.sh seed 1: yosys LUT4 cells,
# nextpnr logic cells (TRELLIS_COMB) and block RAMs (runs/ooc-04.md)
RELEASE = {
    "transport": {"LUT4": 1720, "TRELLIS_COMB": 3246, "DP16KD": 6},
    "mover": {"LUT4": 946, "TRELLIS_COMB": 1188, "DP16KD": 4},
}
GROWTH = 0.10


class BudgetError(Exception):
    pass


def yosys_cells(path):
    counts = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise BudgetError(f"{path} cannot be read ({error})")
    for line in text.splitlines():
        match = re.match(r"^\s+(\d+)\s+(LUT4|DP16KD|CCU2C|TRELLIS_FF)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if "LUT4" not in counts:
        raise BudgetError(f"{path} has no LUT4 count")
    return counts


def packed_cells(path):
    try:
        utilization = json.loads(Path(path).read_text())["utilization"]
        return {name: int(entry["used"]) for name, entry in utilization.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BudgetError(f"{path} has no utilization ({error})")


def check(unit, folder):
    base = RELEASE[unit]
    cells = yosys_cells(Path(folder) / "utilization.txt")
    packed = packed_cells(Path(folder) / "report.json")
    measured = {"LUT4": cells["LUT4"], "TRELLIS_COMB": packed.get("TRELLIS_COMB"),
                "DP16KD": packed.get("DP16KD", cells.get("DP16KD", 0))}
    results = []
    for resource, before in base.items():
        after = measured[resource]
        if after is None:
            results.append((f"budget.{unit}.{resource}", False, "missing from the report"))
            continue
        limit = before + int(before * GROWTH)
        growth = after - before
        results.append((f"budget.{unit}.{resource}", after <= limit,
                        f"{after} against {before} in release 1.0, growth {growth:+d}, limit {limit}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=sorted(RELEASE))
    parser.add_argument("folder", help="flow/ooc.sh output folder of the field image's unit")
    arguments = parser.parse_args()
    try:
        results = check(arguments.unit, arguments.folder)
    except BudgetError as error:
        print(f"FAIL budget.{arguments.unit}.report {error}")
        return 1
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")
    return 0 if all(ok for _, ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
