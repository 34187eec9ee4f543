# Floorplan regions

import os
import re

# Rectangles are x0, y0, x1, y1 on the nextpnr grid, both ends included. The
# grid runs from x 0 (left) to 126 and from y 0 (top) to 95. Keep each region
# one rectangle of logic tiles, because nextpnr searches for a site around the
# nearest point of the region's bounding box and loops forever if that window
# holds no site of the region.
#
# One region a unit. flow/floorplan_regions.py printed this table (it is
# generated; run the script again on new placements when the units change)
# from the placements without a floorplan of seeds 1 to 4 of commit 5acff75
# (runs/pnr-12.md): each box holds the 5% to 95% quantiles of the unit's cells
# on each axis over the four seeds, two tiles wider on every side. nextpnr's
# static placer solves for positions without the regions and applies them only
# when it legalizes, so regions drawn where the solve puts each unit cost little
# wire, while regions drawn by the PHY banks alone cost 37% to 40% (runs/pnr-06.md
# and pnr-12.md). Only the units named in HELD below are held in their regions.
REGIONS = {
    "port0_mac": (2, 4, 63, 49),
    "port0_parser": (4, 40, 76, 65),
    "port0_builder": (18, 18, 55, 35),
    "port0_transport": (19, 17, 78, 64),
    "port0_mover": (2, 30, 70, 92),
    "port1_mac": (2, 2, 54, 29),
    "port1_parser": (6, 26, 77, 54),
    "port1_builder": (23, 15, 57, 32),
    "port1_transport": (13, 17, 83, 56),
    "port1_mover": (7, 25, 71, 93),
    "port2_mac": (83, 2, 124, 49),
    "port2_parser": (69, 42, 117, 65),
    "port2_builder": (71, 13, 97, 35),
    "port2_transport": (62, 18, 115, 66),
    "port2_mover": (16, 29, 85, 93),
    "port3_mac": (65, 2, 122, 26),
    "port3_parser": (64, 23, 121, 55),
    "port3_builder": (59, 13, 90, 30),
    "port3_transport": (55, 18, 115, 56),
    "port3_mover": (17, 34, 77, 93),
    "directory_sequencer": (71, 50, 111, 87),
    "directory_walker": (54, 61, 99, 93),
    "channel0_controller": (2, 65, 61, 90),
    "channel0_core_side": (10, 52, 79, 93),
    "channel1_controller": (88, 59, 124, 78),
    "channel1_core_side": (16, 53, 103, 93),
    "channel2_controller": (10, 2, 52, 40),
    "channel2_core_side": (15, 38, 79, 93),
    "host_bus": (81, 11, 109, 62),
    "host_core": (31, 18, 101, 90),
    "host_request_fifo": (98, 15, 112, 63),
    "host_response_fifo": (91, 17, 109, 34),
}


def region_name(prefix):
    """Name of the region of a unit prefix, for example port2_transport."""
    name = prefix.rstrip(".").replace("g_port[", "port").replace("g_channel[", "channel").replace("]", "")
    return name.replace(".channel_unit", "").replace(".", "_")


# Hierarchy prefix and the RTL folders or files a cell of the unit can come from
UNIT_SOURCES = []
for port in range(4):
    UNIT_SOURCES += [
        (f"g_port[{port}].mac.", ("rtl/mac/",)),
        (f"g_port[{port}].parser.", ("rtl/net/net_rx",)),
        (f"g_port[{port}].builder.", ("rtl/net/net_tx",)),
        (f"g_port[{port}].transport.", ("rtl/transport/",)),
        (f"g_port[{port}].mover.", ("rtl/mover/",)),
    ]
UNIT_SOURCES += [
    ("directory.sequencer.", ("rtl/directory/",)),
    ("directory.walker.", ("rtl/directory/",)),
]
for channel in range(3):
    UNIT_SOURCES += [
        (f"g_channel[{channel}].channel_unit.controller.", ("rtl/sdram/sdram_controller",)),
        (f"g_channel[{channel}].channel_unit.core_side.", ("rtl/sdram/chan_core",)),
    ]
UNIT_SOURCES += [
    ("host.bus.", ("rtl/host/",)),
    ("host.core.", ("rtl/host/",)),
    ("host.request_fifo.", ()),
    ("host.response_fifo.", ()),
]

# Units held in their regions: those that face the pins, so that the receive
# MACs, the SDRAM controllers and the host bus interface keep their places by
# their banks in the golden and the field image. The units on clk_core keep the
# placer's own positions: holding every unit met every clock on seeds 3 and 4
# only, not on the committed seed, while holding these three kinds met
# every clock on seeds 1, 2 and 4 (runs/pnr-13.md).
HELD = ("mac", "controller", "bus")

# Hierarchy prefix, region, and source folders of each held unit
UNITS = [(prefix, region_name(prefix), folders) for prefix, folders in UNIT_SOURCES
         if prefix.rstrip(".").split(".")[-1] in HELD]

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
    for prefix, folders in UNIT_SOURCES:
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
        if prefix in matched:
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

    # Report each region that holds a unit and stop when its block RAM cannot fit
    print(f"floorplan: {'region':20s} {'LUT':>13s} {'FF':>13s} {'DP16KD':>9s}")
    failed = False
    for region in [region for _, region, _ in UNITS]:
        row = []
        for kind in SITE_TYPES:
            used, total = load[region][kind], sites[region][kind]
            row.append(f"{used:5d}/{total:5d} {100 * used // max(total, 1):3d}%")
            if used > total:
                failed = True
        print(f"floorplan: {region:20s} " + "  ".join(row))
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
