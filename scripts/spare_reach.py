#!/usr/bin/env python3
# ============================================================================
# spare_reach.py : distance from each cell to its nearest spare cluster
# ============================================================================
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read(path, blocks):
    units = None
    clusters = collections.defaultdict(list)
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                place = PLACED.search(line)
                if place is None:
                    continue
                point = (int(place.group(1)), int(place.group(2)))
                spare = SPARE.match(words[1])
                if spare:
                    clusters[spare.group(1)].append(point)
                elif not PHYSICAL.match(words[2]) and words[2] not in blocks:
                    cells.append(point)
    return units, clusters, cells


def main():
    parser = argparse.ArgumentParser(description="distance from each cell to its nearest spare cluster")
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], help="master left out, such as a macro")
    parser.add_argument("--within", type=float, default=20.0, help="reach to count against, um")
    args = parser.parse_args()

    units, clusters, cells = read(args.def_file, set(args.block))
    if units is None or not clusters or not cells:
        print(f"FAIL  spare_reach: {args.def_file} has no units, no spare cluster or no cell")
        return 1
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in clusters.values()]
    distances = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) / units for x, y in cells)
    count = len(distances)
    beyond = sum(1 for distance in distances if distance > args.within)
    print(f"spare_reach {args.def_file}: {len(centres)} clusters, {count} cells, distance in x plus y")
    print(f"  median {distances[count // 2]:.1f} um, 90% {distances[int(count * 0.9)]:.1f} um, "
          f"max {distances[-1]:.1f} um, beyond {args.within:.0f} um {beyond} ({100.0 * beyond / count:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
