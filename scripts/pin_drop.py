#!/usr/bin/env python3
# ============================================================================
# pin_drop.py : static drop at the supply pins of the top's partitions
# ============================================================================
# Reads the voltage of every supply pin that a sign-off ir run wrote
# (ir/NET.voltage.csv) and prints, for each supply net, the worst drop over
# the pins of the instances whose names match the pattern, and over all
# pins. A report, not a check: it fails only when it cannot read a run.
import argparse
import csv
import fnmatch
import sys
from pathlib import Path

SUPPLY_V = {"VDD": 0.7, "VSS": 0.0}


def worst(path, pattern):
    rows = 0
    block = (0.0, None)
    whole = (0.0, None)
    net = path.name.split(".")[0]
    level = SUPPLY_V[net]
    with path.open() as handle:
        for row in csv.DictReader(handle):
            rows += 1
            drop = abs(float(row["Voltage"]) - level)
            if drop > whole[0]:
                whole = (drop, row["Instance"])
            if fnmatch.fnmatch(row["Instance"], pattern) and drop > block[0]:
                block = (drop, row["Instance"])
    if rows == 0 or block[1] is None:
        raise ValueError(f"{path}: no pin of {pattern}")
    return net, level, block, whole


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pattern", default="u_carrier*")
    parser.add_argument("runs", nargs="+", help="sign-off output folders")
    args = parser.parse_args()
    status = 0
    for run in args.runs:
        for net in SUPPLY_V:
            path = Path(run) / "ir" / f"{net}.voltage.csv"
            try:
                net, _, block, whole = worst(path, args.pattern)
            except (OSError, KeyError, ValueError) as error:
                print(f"pin_drop: cannot run: {error}")
                status = 1
                continue
            supply = SUPPLY_V["VDD"]
            print(f"{run} {net}: {args.pattern} pins {block[0] * 1e3:.2f} mV "
                  f"({100 * block[0] / supply:.2f}%) at {block[1]}; "
                  f"all pins {whole[0] * 1e3:.2f} mV ({100 * whole[0] / supply:.2f}%) at {whole[1]}")
    sys.exit(status)


if __name__ == "__main__":
    main()
