#!/usr/bin/env python3
# ============================================================================
# check_views.py : each corner's timing view carries that corner's delays
# ============================================================================
# A timing view written in a session with several corners loaded takes the
# slow corner's clock-to-output in every corner, which would hide hold at
# the level that reads it. Each output's clock-to-output at the smallest
# slew and load must therefore rise strictly from the fast view through the
# typical one to the slow one.
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("fast", "typical", "slow")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
VALUES = re.compile(r'values\(\s*"\s*([-0-9.eE+]+)')


def clock_to_output(path):
    """First cell_rise value of each output pin's rising_edge arc."""
    figures = {}
    pin = direction = None
    edge = arc = False
    for line in Path(path).open():
        match = PIN.match(line)
        if match:
            pin, direction, edge, arc = match.group(1), None, False, False
            continue
        if pin is None:
            continue
        words = line.replace(";", " ").replace(":", " ").split()
        if words[:1] == ["direction"]:
            direction = words[1]
        elif words[:1] == ["timing_type"]:
            edge = words[1] == "rising_edge"
        elif line.strip().startswith("cell_rise"):
            arc = True
        elif arc:
            arc = False
            match = VALUES.search(line)
            if direction == "output" and edge and match and pin not in figures:
                figures[pin] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="views/NAME, to which _CORNER.lib is added")
    args = parser.parse_args()

    figures = {}
    for corner in CORNERS:
        path = Path(f"{args.prefix}_{corner}.lib")
        if not path.exists():
            print(f"FAIL  views {args.prefix}: no {path}")
            return 1
        figures[corner] = clock_to_output(path)
        if not figures[corner]:
            print(f"FAIL  views {path}: no clock-to-output arc read")
            return 1
    pins = sorted(figures["slow"])
    failed = 0
    for pin in pins:
        values = [figures[corner].get(pin) for corner in CORNERS]
        if None in values:
            print(f"FAIL  {pin}: arc missing in a corner ({values})")
            failed += 1
        elif not values[0] < values[1] < values[2]:
            print(f"FAIL  {pin}: clock-to-output {values[0]} / {values[1]} / {values[2]} ps, "
                  f"not rising from fast to slow")
            failed += 1
    worst = min(pins, key=lambda pin: figures["slow"][pin] - figures["fast"].get(pin, 0.0))
    print(f"views {args.prefix}: {len(pins)} outputs, {failed} failed; closest fast and slow: {worst} "
          f"{figures['fast'].get(worst)} / {figures['typical'].get(worst)} / {figures['slow'][worst]} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
