#!/usr/bin/env python3
"""Cell density and global route demand by region of a placed layout, with a picture of the demand"""

import argparse
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

from layout_db import PHYSICAL, Def, kit_lefs, read_lef_masters, read_settings

# Routing layers: preferred direction and track pitch in um
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048), "M6": ("H", 0.064),
          "M7": ("V", 0.064)}
# The memories' abstracts obstruct M1 to M4 over their whole outline
MEMORY_LAYERS = {"M1", "M2", "M3", "M4"}


def read_guides(path):
    """{net: [(x0, y0, x1, y1, layer)]} in database units, from a global route guide file."""
    guides = {}
    net = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
            guides[net] = []
        elif words == ["("] or words == [")"]:
            continue
        elif len(words) == 5 and net is not None:
            try:
                x0, y0, x1, y1 = map(int, words[:4])
            except ValueError:
                raise SystemExit(f"FAIL: {path}:{number}: unreadable guide '{line}'")
            guides[net].append((x0, y0, x1, y1, words[4]))
        else:
            raise SystemExit(f"FAIL: {path}:{number}: unreadable line '{line}'")
    if not guides:
        raise SystemExit(f"FAIL: {path} holds no guides")
    return guides


def regions(layout, masters, halo):
    """Named boxes of the floorplan, from its memories, in um."""
    boxes = {name: layout.box(name, masters) for name, c in layout.components.items()
             if masters[c["master"]]["class"].startswith("BLOCK")}
    lanes = sorted((box for name, box in boxes.items() if layout.components[name]["master"] == "fakeram7_256x256"))
    buffers = sorted((box for name, box in boxes.items() if layout.components[name]["master"] == "fakeram_256x64"))
    if len(lanes) != 2 or len(buffers) != 4:
        raise SystemExit("FAIL: expected two accumulator and four input buffer memories")
    left, bottom, right, top = layout.core()
    lane_top = max(box[3] for box in lanes) + halo
    buffer_bottom = min(box[1] for box in buffers) - halo
    west = lanes[0][0] - halo
    found = {
        "west part": (left, bottom, west, buffer_bottom),
        "north of the accumulators": (west, lane_top, right, buffer_bottom),
        "accumulator channel": (lanes[0][2] + halo, bottom, lanes[1][0] - halo, lane_top),
        "solver strip": (lanes[1][2] + halo, bottom, right, lane_top),
        "north-west strip": (left, buffer_bottom, buffers[0][0] - halo, top),
        "west buffer channel": (buffers[0][2] + halo, buffer_bottom, buffers[1][0] - halo, top),
        "band pin gap": (buffers[1][2] + halo, buffer_bottom, buffers[2][0] - halo, top),
        "east buffer channel": (buffers[2][2] + halo, buffer_bottom, buffers[3][0] - halo, top),
        "north-east strip": (buffers[3][2] + halo, buffer_bottom, right, top),
    }
    return {name: box for name, box in found.items() if box[2] - box[0] > 0.5 and box[3] - box[1] > 0.5}, boxes


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def density(layout, masters, named):
    """Cell area, row area and their ratio in each region."""
    cells = defaultdict(float)
    for component in layout.components.values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None or PHYSICAL.match(component["master"]):
            continue
        x = component["x"] + master["width"] / 2
        y = component["y"] + master["height"] / 2
        for name, box in named.items():
            if inside(x, y, box):
                cells[name] += master["width"] * master["height"]
                break
    rows = defaultdict(float)
    for x0, y0, x1 in layout.rows:
        for name, box in named.items():
            if box[1] <= y0 + 0.135 < box[3]:
                rows[name] += max(0.0, min(x1, box[2]) - max(x0, box[0])) * 0.27
    return {name: (cells[name], rows[name]) for name in named}


def demand(guides, layout, units, gcell):
    """Nets crossing each gcell on each layer: {layer: {(column, row): count}}."""
    counts = {layer: defaultdict(int) for layer in LAYERS}
    for boxes in guides.values():
        seen = set()
        for x0, y0, x1, y1, layer in boxes:
            if layer not in LAYERS:
                continue
            for column in range(int(x0 / units / gcell), int((x1 - 1) / units / gcell) + 1):
                for row in range(int(y0 / units / gcell), int((y1 - 1) / units / gcell) + 1):
                    seen.add((layer, column, row))
        for layer, column, row in seen:
            counts[layer][(column, row)] += 1
    return counts


def capacity(layer, gcell, adjustment, straps):
    direction, pitch = LAYERS[layer]
    return int(gcell / pitch + 1e-6) * (1 - adjustment) * (1 - straps.get(layer, 0.0))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour(share):
    """Blue through green and yellow to red for 0 to 100% of capacity, white above."""
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 80)), (0.4, (0, 150, 80)), (0.7, (230, 220, 0)), (1.0, (230, 0, 0))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if share <= b:
            f = (share - a) / (b - a)
            return tuple(int(ca[i] + f * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed layout that was routed")
    parser.add_argument("--guides", required=True, help="the global route's guide file")
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's settings and the outline's, if any")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--picture", help="PNG of the demand, horizontal layers left and vertical right")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef_masters(kit_lefs(settings))
    print(f"Reading {args.def_file}")
    layout = Def(args.def_file)
    halo = float(settings["macro_halo"])
    adjustment = float(settings["route_adjustment"])
    straps = {}
    for layer in ("M5", "M6", "M7"):
        width, pitch, _ = map(float, settings[f"strap_{layer.lower()}"])
        straps[layer] = 2 * width / pitch
    named, memories = regions(layout, masters, halo)
    print(f"Reading {args.guides}")
    guides = read_guides(args.guides)
    counts = demand(guides, layout, layout.units, args.gcell)
    columns = int((layout.die[2] - layout.die[0]) / args.gcell) + 1
    rows = int((layout.die[3] - layout.die[1]) / args.gcell) + 1

    def blocked(layer, column, row):
        x, y = (column + 0.5) * args.gcell, (row + 0.5) * args.gcell
        return layer in MEMORY_LAYERS and any(inside(x, y, box) for box in memories.values())

    # Cell density of each region
    print(f"{'region':28s} {'box (um)':>29s} {'rows um2':>9s} {'cells um2':>9s} {'density':>7s}")
    for name, (cells, row_area) in density(layout, masters, named).items():
        box = named[name]
        share = cells / row_area if row_area else 0.0
        print(f"{name:28s} {box[0]:6.1f} {box[1]:6.1f} {box[2]:6.1f} {box[3]:6.1f} {row_area:9.0f} {cells:9.0f} {share:7.2f}")

    # Demand against capacity by region and layer
    over_memories = {name: box for name, box in memories.items()}
    print(f"{'region':28s} " + " ".join(f"{layer + ' mean/p95/max':>16s}" for layer in LAYERS))
    for title, group in (("", named), ("over ", over_memories)):
        for name, box in group.items():
            line = []
            for layer in LAYERS:
                limit = capacity(layer, args.gcell, adjustment, straps)
                shares = sorted(counts[layer].get((column, row), 0) / limit
                                for column in range(int(box[0] / args.gcell), int(box[2] / args.gcell))
                                for row in range(int(box[1] / args.gcell), int(box[3] / args.gcell))
                                if not blocked(layer, column, row))
                if shares:
                    line.append(f"{100 * sum(shares) / len(shares):4.0f}{100 * shares[int(0.95 * (len(shares) - 1))]:5.0f}"
                                f"{100 * shares[-1]:6.0f}%")
                else:
                    line.append(f"{'blocked':>16s}")
            label = title + (name if not title else ".".join(name.replace("\\", "").split(".")[-3:-1]))
            print(f"{label[:28]:28s} " + " ".join(f"{item:>16s}" for item in line))

    # Draw the share of the horizontal and of the vertical layers' capacity that each gcell's guides take
    if args.picture:
        gap = 4
        width, height = (2 * columns + gap) * args.scale, rows * args.scale
        pixels = bytearray(width * height * 3)
        for side, wanted in enumerate(("H", "V")):
            for row in range(rows):
                for column in range(columns):
                    used, room = 0, 0.0
                    for layer, (direction, _) in LAYERS.items():
                        if direction == wanted and not blocked(layer, column, row):
                            used += counts[layer].get((column, row), 0)
                            room += capacity(layer, args.gcell, adjustment, straps)
                    rgb = colour(used / room if room else 0.0)
                    for dy in range(args.scale):
                        y = (rows - 1 - row) * args.scale + dy
                        for dx in range(args.scale):
                            x = (side * (columns + gap) + column) * args.scale + dx
                            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)
        write_png(args.picture, pixels, width, height)
        print(f"Demand picture written to {args.picture}: horizontal layers left, vertical right, "
              "blue 0%, green 40%, yellow 70%, red 100% of capacity, white above")


if __name__ == "__main__":
    sys.exit(main())
