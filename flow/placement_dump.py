# Placement dump for the placement picture

import os
import sys

sys.path.insert(0, "flow")
from floorplan import attribute, unit_of  # noqa: E402

# Write one line a cell: x, y, type, trusted unit prefix or a dash, name
path = os.path.join(os.environ.get("FLOORPLAN_OUT", "."), "placement.txt")
with open(path, "w") as handle:
    for name, cell in ctx.cells:  # noqa: F821
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)  # noqa: F821
        prefix = unit_of(name, attribute(cell, "src")) or "-"
        handle.write(f"{location.x} {location.y} {cell.type} {prefix} {name}\n")
print(f"placement_dump: wrote {path}")
