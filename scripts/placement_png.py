#!/usr/bin/env python3
# Placement picture by unit

import argparse
import collections
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import REGIONS  # noqa: E402

WIDTH, HEIGHT = 127, 96
SCALE = 6
LEGEND = 200

PORT_SHADES = {
    0: ("#7f1010", "#c0392b", "#e8776b", "#f5b7b1"),
    1: ("#7a4a00", "#d68910", "#f0b75a", "#fad7a0"),
    2: ("#0b3d73", "#2471a3", "#6aa6d6", "#aed6f1"),
    3: ("#4a235a", "#7d3c98", "#b07cc6", "#d7bde2"),
}
PORT_UNITS = ("mac", "net", "transport", "mover")
COLOURS = {
    "directory": "#145a32",
    "walker": "#52be80",
    "channel 0": "#00838f",
    "channel 1": "#9e9d24",
    "channel 2": "#4dd0e1",
    "host": "#e91e8c",
    "other": "#bfc5c9",
}
for port, shades in PORT_SHADES.items():
    for unit, shade in zip(PORT_UNITS, shades):
        COLOURS[f"port {port} {unit}"] = shade

PORT = re.compile(r"g_port\[(\d)\]\.(mac|parser|builder|transport|mover)\.")
CHANNEL = re.compile(r"g_channel\[(\d)\]\.channel_unit\.(controller|core_side)\.")


def unit_class(prefix):
    if prefix is None:
        return "other"
    match = PORT.match(prefix)
    if match:
        unit = {"parser": "net", "builder": "net"}.get(match.group(2), match.group(2))
        return f"port {match.group(1)} {unit}"
    match = CHANNEL.match(prefix)
    if match:
        return f"channel {match.group(1)}"
    if prefix.startswith("directory.sequencer."):
        return "directory"
    if prefix.startswith("directory.walker."):
        return "walker"
    if prefix.startswith("host."):
        return "host"
    return "other"


def mix(colour, fraction):
    value = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    value = [round(255 - (255 - part) * fraction) for part in value]
    return "#" + "".join(f"{part:02x}" for part in value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a place and route folder, or any file in it")
    parser.add_argument("png")
    arguments = parser.parse_args()
    folder = Path(arguments.run)
    if not folder.is_dir():
        folder = folder.parent

    # Read the region each cell was given, when the run used the floorplan
    regions = {}
    if (folder / "floorplan.txt").exists():
        for line in (folder / "floorplan.txt").read_text().splitlines():
            region, name = line.split(" ", 1)
            regions[name] = region

    # Read the placement and the unit of each cell
    placement = folder / "placement.txt"
    print(f"placement_png: reading {placement}")
    tiles = collections.defaultdict(collections.Counter)
    outside = collections.Counter()
    given = collections.Counter()
    cells = 0
    for line in placement.read_text().splitlines():
        x, y, kind, prefix, name = line.split(" ", 4)
        if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
            continue
        tiles[(int(x), int(y))][unit_class(None if prefix == "-" else prefix)] += 1
        cells += 1
        region = regions.get(name)
        if region and kind != "DP16KD":
            given[region] += 1
            x0, y0, x1, y1 = REGIONS[region]
            if not (x0 <= int(x) <= x1 and y0 <= int(y) <= y1):
                outside[region] += 1
    if cells == 0:
        print("placement_png: no placed cells")
        return 1

    # Paint each tile in its main unit, lighter when it is less full
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH * SCALE + LEGEND}" '
             f'height="{HEIGHT * SCALE}">',
             f'<rect width="{WIDTH * SCALE + LEGEND}" height="{HEIGHT * SCALE}" fill="#ffffff"/>']
    totals = collections.Counter()
    for (x, y), counter in sorted(tiles.items()):
        unit, count = counter.most_common(1)[0]
        totals.update(counter)
        fill = mix(COLOURS[unit], 0.35 + 0.65 * min(1.0, sum(counter.values()) / 16))
        parts.append(f'<rect x="{x * SCALE}" y="{y * SCALE}" width="{SCALE}" height="{SCALE}" fill="{fill}"/>')

    # Draw the legend
    left = WIDTH * SCALE + 10
    row = 18
    parts.append(f'<text x="{left}" y="{row}" font-family="DejaVu Sans" font-size="11">'
                 'mac, net, transport, mover</text>')
    for port, shades in PORT_SHADES.items():
        row += 18
        for index, shade in enumerate(shades):
            parts.append(f'<rect x="{left + 14 * index}" y="{row - 10}" width="12" height="12" fill="{shade}"/>')
        parts.append(f'<text x="{left + 62}" y="{row}" font-family="DejaVu Sans" font-size="11">port {port}</text>')
    for unit in ("directory", "walker", "channel 0", "channel 1", "channel 2", "host", "other"):
        row += 18
        parts.append(f'<rect x="{left}" y="{row - 10}" width="12" height="12" fill="{COLOURS[unit]}"/>')
        parts.append(f'<text x="{left + 18}" y="{row}" font-family="DejaVu Sans" font-size="11">{unit}</text>')
    parts.append("</svg>")

    # Render through ImageMagick
    svg = Path(arguments.png).with_suffix(".svg")
    svg.write_text("\n".join(parts) + "\n")
    convert = shutil.which("magick") or shutil.which("convert")
    if convert is None:
        print("placement_png: ImageMagick (magick or convert) is not installed")
        return 1
    subprocess.run([convert, str(svg), "+dither", "-colors", "255", f"PNG8:{arguments.png}"], check=True)
    svg.unlink()
    size = Path(arguments.png).stat().st_size
    print(f"placement_png: {cells} cells on {len(tiles)} tiles, {size} bytes written to {arguments.png}")
    for unit, count in sorted(totals.items()):
        print(f"placement_png: {unit:18s} {count:6d}")
    if regions:
        for region in sorted(given):
            print(f"placement_png: region {region:20s} {outside[region]:5d} of {given[region]:6d} cells outside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
