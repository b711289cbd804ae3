#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : the router's overflow map of the top, by region
# ============================================================================
"""Draw the global router's congestion report over the top's floorplan and
sum its overflow by region and net group.

The report lists each gcell over capacity with its nets; the map colours
each such gcell by its overflow (yellow 1 track to red 6 and more), over the
partitions (blue) and deskew macros (grey). ImageMagick writes the PNG."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile


def read_def(path, carrier_lef):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    lef = open(carrier_lef).read()
    carrier_size = [float(v) for v in re.search(
        r"MACRO icic_carrier.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S).groups()]
    macro_size = (8.36, 28.0)
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (icic_carrier|fakeregfile_64x64) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text):
        width, height = carrier_size if master == "icic_carrier" else macro_size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        blocks.append((name, master, (x0, y0, x0 + width, y0 + height)))
    if not blocks:
        sys.exit("congestion_map: no partitions or macros in " + path)
    return die, blocks


def read_congestion(path):
    cells = []
    pattern = re.compile(r"srcs: (.*?)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                         r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    text = open(path).read()
    for match in pattern.finditer(text):
        nets = [item[4:] for item in match.group(1).split() if item.startswith("net:")]
        box = tuple(float(v) for v in match.group(5, 6, 7, 8))
        cells.append((box, int(match.group(2)), int(match.group(3)), int(match.group(4)), nets))
    entries = text.count("violation type:")
    if entries != len(cells):
        sys.exit("congestion_map: parsed %d of %d entries in %s" % (len(cells), entries, path))
    return cells


def regions(die, blocks):
    partitions = sorted((box for name, master, box in blocks if master == "icic_carrier"))
    low, high = partitions[0][1], partitions[0][3]
    result = []
    edges = [die[0]] + [v for box in partitions for v in (box[0], box[2])] + [die[2]]
    for channel in range(5):
        left, right = edges[2 * channel], edges[2 * channel + 1]
        result.append(("mouth %d (south channel within 10 um, channel up to 10 um)" % channel,
                       (left - 10, die[1], right + 10, low + 10)))
    for number, box in enumerate(partitions, 1):
        result.append(("south channel under u_carrier%d" % number, (box[0], die[1], box[2], low)))
        result.append(("north channel over u_carrier%d" % number, (box[0], high, box[2], die[3])))
        result.append(("over u_carrier%d" % number, (box[0], low, box[2], high)))
    for channel in range(5):
        left, right = edges[2 * channel], edges[2 * channel + 1]
        result.append(("vertical channel %d" % channel, (left, low, right, high)))
    return result


def inside(box, region):
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return region[0] <= cx < region[2] and region[1] <= cy < region[3]


def draw(die, blocks, cells, png, area, scale):
    x0, y0, x1, y1 = area
    width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, colour):
        px0 = max(0, int((box[0] - x0) * scale))
        px1 = min(width, int((box[2] - x0) * scale + 0.999))
        py0 = max(0, int((y1 - box[3]) * scale))
        py1 = min(height, int((y1 - box[1]) * scale + 0.999))
        for row in range(py0, py1):
            start = (row * width + px0) * 3
            pixels[start:start + (px1 - px0) * 3] = bytes(colour) * (px1 - px0)

    for name, master, box in blocks:
        fill(box, (200, 210, 235) if master == "icic_carrier" else (150, 150, 150))
    for box, capacity, usage, over, nets in cells:
        level = min(over, 6) / 6.0
        fill(box, (255, int(230 * (1 - level)), 0))
    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        handle.write(bytes(pixels))
        ppm = handle.name
    subprocess.run(["convert", ppm, png], check=True)
    os.unlink(ppm)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--carrier-lef", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--groups", help="net and group per line, from route_demand.tcl")
    parser.add_argument("--png", action="append", default=[], help="PNG[:x0,y0,x1,y1[:scale]]")
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, args.carrier_lef)
    cells = read_congestion(args.congestion)
    group_of = {}
    if args.groups:
        for line in open(args.groups):
            name, group = line.rstrip("\n").split("\t")
            group_of[name.replace("\\", "")] = group

    total = sum(over for box, capacity, usage, over, nets in cells)
    print("%-62s %6s %8s  %s" % ("region", "gcells", "overflow", "nets in its gcells by group"))
    for name, region in regions(die, blocks) + [("whole die", tuple(die))]:
        chosen = [cell for cell in cells if inside(cell[0], region)]
        if not chosen:
            continue
        groups = collections.Counter()
        seen = set()
        for box, capacity, usage, over, nets in chosen:
            for net in nets:
                if net not in seen:
                    seen.add(net)
                    groups[group_of.get(net.replace("\\", ""), "unknown")] += 1
        summary = ", ".join("%s %d" % item for item in groups.most_common(6))
        print("%-62s %6d %8d  %s" % (name, len(chosen), sum(c[3] for c in chosen), summary))
    print("total overflow of the report: %d in %d gcells" % (total, len(cells)))

    for request in args.png:
        parts = request.split(":")
        area = tuple(float(v) for v in parts[1].split(",")) if len(parts) > 1 else tuple(die)
        scale = float(parts[2]) if len(parts) > 2 else 4.0
        draw(die, blocks, cells, parts[0], area, scale)


if __name__ == "__main__":
    main()
