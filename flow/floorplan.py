# Floorplan regions

import os
import re

# Rectangles are x0, y0, x1, y1 on the nextpnr grid, both ends included. The
# grid runs from x 0 (left) to 126 and from y 0 (top) to 95. Keep each region
# one rectangle of logic tiles, because nextpnr searches for a site around the
# nearest point of the region's bounding box and loops forever if that window
# holds no site of the region.
REGIONS = {
    "port1": (2, 11, 47, 41),
    "port0": (2, 42, 47, 75),
    "port3": (79, 11, 124, 41),
    "port2": (79, 42, 124, 75),
    "centre": (48, 23, 78, 93),
    "channel0": (2, 76, 47, 93),
    "channel1": (101, 76, 124, 93),
    "channel2": (48, 2, 78, 22),
    "host_bus": (79, 2, 124, 9),
    "host": (79, 76, 100, 93),
}

# Hierarchy prefix, region, and the RTL folders or files a cell of the unit can come from
UNITS = []
for port in range(4):
    UNITS += [
        (f"g_port[{port}].mac.", f"port{port}", ("rtl/mac/",)),
        (f"g_port[{port}].parser.", f"port{port}", ("rtl/net/net_rx",)),
        (f"g_port[{port}].builder.", f"port{port}", ("rtl/net/net_tx",)),
        (f"g_port[{port}].transport.", f"port{port}", ("rtl/transport/",)),
        (f"g_port[{port}].mover.", f"port{port}", ("rtl/mover/",)),
    ]
UNITS += [
    ("directory.sequencer.", "centre", ("rtl/directory/",)),
    ("directory.walker.", "centre", ("rtl/directory/",)),
]
for channel in range(3):
    UNITS += [
        (f"g_channel[{channel}].channel_unit.controller.", f"channel{channel}", ("rtl/sdram/sdram_controller",)),
        (f"g_channel[{channel}].channel_unit.core_side.", "centre", ("rtl/sdram/chan_core",)),
    ]
UNITS += [
    ("host.bus.", "host_bus", ("rtl/host/",)),
    ("host.core.", "host", ("rtl/host/",)),
    ("host.request_fifo.", "host", ()),
    ("host.response_fifo.", "host", ()),
]

PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
SITE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")

# Block RAM is counted against its region but left free. The annealing pass can
# swap a constrained cell out of its region, and nextpnr's search for a new site
# then never ends for a block RAM whose region has no DP16KD row within three
# rows of the nearest edge.
CONSTRAINED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
LINK_PORTS = ("FCI", "FXA", "FXB", "F1", "DI", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "WCK", "WRE")

# A cell takes the name of a net a few cells away when synthesis left it unnamed,
# so only names within two hops of their net are trusted.
MAX_HOPS = 2
HOP = re.compile(r"_(?:LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|TRELLIS_RAMW)_")


def unit_of(name, source):
    """Return the unit prefix of a cell, or None when its name cannot be trusted."""
    name = name.lstrip("\\")
    for prefix, _, folders in UNITS:
        if not name.startswith(prefix):
            continue
        if len(HOP.findall(name[len(prefix):] + "_")) > MAX_HOPS:
            return None
        source = source.split("|")[0].split(":")[0]
        if source.startswith("rtl/") and folders and not source.startswith("rtl/common/"):
            if not any(source.startswith(folder) for folder in folders):
                return None
        return prefix
    return None


def region_of(prefix):
    for unit_prefix, region, _ in UNITS:
        if unit_prefix == prefix:
            return region
    return None


def inside(rectangle, x, y):
    x0, y0, x1, y1 = rectangle
    return x0 <= x <= x1 and y0 <= y <= y1


def attribute(cell, key):
    for item in cell.attrs:
        if item.first == key:
            return str(item.second)
    return ""


def apply(ctx):
    # Count the sites of each region
    print("floorplan: counting sites")
    sites = {region: {kind: 0 for kind in SITE_TYPES} for region in REGIONS}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in SITE_TYPES:
            continue
        location = ctx.getBelLocation(bel)
        for region, rectangle in REGIONS.items():
            if inside(rectangle, location.x, location.y):
                sites[region][kind] += 1

    # Create the regions
    for region, rectangle in REGIONS.items():
        ctx.createRectangularRegion(region, *rectangle)

    # Assign cells by name
    print("floorplan: assigning cells")
    assigned = {}
    matched = {prefix: 0 for prefix, _, _ in UNITS}
    for name, cell in ctx.cells:
        if cell.type not in PLACED_TYPES:
            continue
        prefix = unit_of(name, attribute(cell, "src"))
        if prefix is not None:
            assigned[name] = region_of(prefix)
            matched[prefix] += 1

    missing = [prefix for prefix, count in matched.items() if count == 0]
    if missing:
        raise RuntimeError("floorplan: no cell matches " + ", ".join(missing))

    # Join cells that nextpnr places as one cluster (carry chains, LUT and FF pairs, LUT RAM)
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, cell in ctx.cells:
        if cell.type not in PLACED_TYPES:
            continue
        for item in cell.ports:
            port = item.second
            if item.first not in LINK_PORTS or port.net is None or port.net.driver.cell is None:
                continue
            driver = port.net.driver.cell
            if driver.type not in PLACED_TYPES:
                continue
            if item.first in ("DI", "F1", "FXA", "FXB", "FCI") or driver.type == "TRELLIS_RAMW":
                first, second = root(name), root(driver.name)
                if first != second:
                    parent[first] = second

    # Give every member of a cluster the region most of its assigned members have
    votes = {}
    for name, region in assigned.items():
        group = votes.setdefault(root(name), {})
        group[region] = group.get(region, 0) + 1
    conflicts = sum(1 for group in votes.values() if len(group) > 1)
    load = {region: {kind: 0 for kind in SITE_TYPES} for region in REGIONS}
    constrained = 0
    placed = 0
    chosen = {}
    for name, cell in ctx.cells:
        if cell.type not in PLACED_TYPES:
            continue
        placed += 1
        group = votes.get(root(name))
        if not group:
            continue
        region = max(sorted(group), key=lambda key: group[key])
        if cell.type in CONSTRAINED_TYPES:
            chosen[name] = region
            ctx.constrainCellToRegion(name, region)
            constrained += 1
        if cell.type in load[region]:
            load[region][cell.type] += 1
    print(f"floorplan: {constrained} of {placed} cells constrained, {conflicts} clusters split between regions")
    print("floorplan: block RAM is counted against its region and placed freely")

    # Report each region and stop when its block RAM cannot fit
    print(f"floorplan: {'region':10s} {'LUT':>13s} {'FF':>13s} {'DP16KD':>9s}")
    failed = False
    for region in REGIONS:
        row = []
        for kind in SITE_TYPES:
            used, total = load[region][kind], sites[region][kind]
            row.append(f"{used:5d}/{total:5d} {100 * used // max(total, 1):3d}%")
            if used > total:
                failed = True
        print(f"floorplan: {region:10s} " + "  ".join(row))
    if failed:
        raise RuntimeError("floorplan: a region holds more cells than it has sites")

    # Keep the assignment so that the routed placement can be checked against it
    folder = os.environ.get("FLOORPLAN_OUT")
    if folder:
        with open(os.path.join(folder, "floorplan.txt"), "w") as handle:
            for name in sorted(chosen):
                handle.write(f"{chosen[name]} {name}\n")


# Apply the floorplan when nextpnr runs this file, which defines ctx, and not on import
if "ctx" in globals():
    apply(globals()["ctx"])
