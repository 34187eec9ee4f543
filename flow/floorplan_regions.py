#!/usr/bin/env python3
# Floorplan regions from unconstrained placements
#
# nextpnr's static placer solves for positions with no regard to regions and
# only applies them when it legalizes, by moving each constrained cell that
# lies outside its region to the nearest free site inside it. A region that
# disagrees with the solve therefore costs wire (runs/pnr-06.md and pnr-12.md).
# This script draws each unit's region around where the unconstrained solve
# put the unit on several seeds: the box from the low to the high quantile of
# its LUT and FF cells on each axis, over every seed given, widened by a margin
# and kept inside the logic tiles. It prints the lines of the REGIONS table
# that flow/floorplan.py holds, one line a unit.
#
# Usage: floorplan_regions.py [--low Q] [--high Q] [--margin N] RUN_FOLDER...
# Each run folder holds the placement.txt that flow/placement_dump.py writes.

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import UNIT_SOURCES, region_name  # noqa: E402

# Logic tiles of the LFE5U-85F on the nextpnr grid
X_MIN, X_MAX, Y_MIN, Y_MAX = 2, 124, 2, 93
PLACED = ("TRELLIS_COMB", "TRELLIS_FF")


def quantile(values, fraction):
    return values[min(len(values) - 1, max(0, int(fraction * (len(values) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--low", type=float, default=0.05)
    parser.add_argument("--high", type=float, default=0.95)
    parser.add_argument("--margin", type=int, default=2)
    arguments = parser.parse_args()

    prefixes = [prefix for prefix, _ in UNIT_SOURCES]
    points = collections.defaultdict(list)
    for run in arguments.runs:
        path = Path(run) / "placement.txt"
        if not path.exists():
            sys.exit(f"floorplan_regions: no {path}")
        lines = 0
        for line in path.read_text().splitlines():
            fields = line.split(" ", 4)
            if len(fields) != 5:
                sys.exit(f"floorplan_regions: unparsed line in {path}: {line!r}")
            x, y, kind, prefix, _ = fields
            lines += 1
            if kind in PLACED and prefix in prefixes:
                points[prefix].append((int(x), int(y)))
        if lines == 0:
            sys.exit(f"floorplan_regions: {path} is empty")

    missing = [prefix for prefix in prefixes if not points[prefix]]
    if missing:
        sys.exit("floorplan_regions: no placed cell of " + ", ".join(missing))

    for prefix in prefixes:
        xs = sorted(x for x, _ in points[prefix])
        ys = sorted(y for _, y in points[prefix])
        box = (
            max(X_MIN, quantile(xs, arguments.low) - arguments.margin),
            max(Y_MIN, quantile(ys, arguments.low) - arguments.margin),
            min(X_MAX, quantile(xs, arguments.high) + arguments.margin),
            min(Y_MAX, quantile(ys, arguments.high) + arguments.margin),
        )
        print(f'    "{region_name(prefix)}": {box},')


if __name__ == "__main__":
    main()
