#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : cells of a layout by the step that added them
# ============================================================================
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ----------------------------------------------------------------------------
# Classes by instance name
# ----------------------------------------------------------------------------
# The layout steps name what they add. Everything else came from synthesis,
# including cells that the repair later resized.
CLASSES = [
    ("spare",          r"^spare_\d+_"),
    ("hold buffer",    r"^hold\d+$"),
    ("clock buffer",   r"^clkbuf_"),
    ("repair buffer",  r"^(rebuffer|split|load_slew|max_length|wire)\d+$"),
    ("port buffer",    r"^(input|output)\d+$"),
    ("rebuilt logic",  r"^remap\d+$"),
    ("tap",            r"^TAP_"),
]
SKIPPED = re.compile(r"^(FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).open():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def classify(name, master):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("fakeregfile"):
        return "macro"
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return "synthesis"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    count, area, buffers = Counter(), Counter(), Counter()
    inside = False
    for line in Path(args.def_file).open():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if not inside or len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            sys.exit(f"cell_classes: {master} of {name} is in no LEF given")
        label = classify(name, master)
        count[label] += 1
        area[label] += sizes[master]
        if master.startswith("BUF") or master.startswith("HB"):
            buffers[label] += 1

    print(f"{'class':<16} {'cells':>8} {'buffers':>8} {'area um2':>10}")
    for label in sorted(count, key=lambda key: -area[key]):
        print(f"{label:<16} {count[label]:>8} {buffers[label]:>8} {area[label]:>10.1f}")
    print(f"{'all':<16} {sum(count.values()):>8} {sum(buffers.values()):>8} {sum(area.values()):>10.1f}")


if __name__ == "__main__":
    main()
