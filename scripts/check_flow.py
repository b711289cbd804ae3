#!/usr/bin/env python3
# ============================================================================
# check_flow.py : flow slack and router violations against pending
# ============================================================================
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        keys.append(line.split()[0])
    return keys


def listed(key, keys):
    for pattern in keys:
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        if re.match(regex, key):
            return True
    return False


def read_slack(path):
    text = pathlib.Path(path).read_text()
    figures = {}
    for name, label in (("setup", "worst slack max"), ("hold", "worst slack min")):
        match = re.search(re.escape(label) + r"\s+(-?[0-9.]+)", text)
        if not match:
            raise ValueError(f"{path}: no '{label}' line")
        figures[name] = float(match.group(1))
    return figures


def read_violations(path):
    text = pathlib.Path(path).read_text()
    return len(re.findall(r"^violation type", text, re.MULTILINE))


def read_strip_wires(path, strip):
    """Count signal wires on M6 within the given distance of the west or east edge."""
    units = None
    west = east = None
    count = 0
    section = None
    layer = None
    for line in pathlib.Path(path).open():
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
            west, east = min(numbers[0::2]), max(numbers[0::2])
        elif words[0] == "NETS":
            section = "nets"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section == "nets":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layer = words[index + 1]
            if layer != "M6":
                continue
            line = re.sub(r"RECT\s*\([^)]*\)", "", line)
            xs = re.findall(r"\(\s*(-?[0-9]+|\*)\s+(?:-?[0-9]+|\*)", line)
            for x in xs:
                if x == "*":
                    continue
                position = float(x)
                if position < west + strip * units or position > east - strip * units:
                    count += 1
    if units is None or west is None:
        raise ValueError(f"{path}: no units or die area")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--slack", required=True, help="stage slack report")
    parser.add_argument("--drc", help="router violation report of a routed stage")
    parser.add_argument("--def", dest="def_file", help="routed DEF of a partition")
    parser.add_argument("--strip", type=float, default=30.0,
                        help="width of the edge strips that keep M6 to the top, um")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failures = 0

    # slack
    try:
        figures = read_slack(args.slack)
    except (OSError, ValueError) as error:
        print(f"FAIL  {args.level}: {error}")
        return 1
    for kind, value in figures.items():
        key = f"flow_slack/{args.level}/{kind}"
        if value >= 0:
            print(f"PASS  {key}: {value:+.2f} ps")
        elif listed(key, keys):
            print(f"OPEN  {key}: {value:+.2f} ps, listed in {args.pending}")
        else:
            print(f"FAIL  {key}: {value:+.2f} ps")
            failures += 1

    # router violations
    if args.drc:
        try:
            count = read_violations(args.drc)
        except OSError as error:
            print(f"FAIL  {args.level}: {error}")
            return 1
        key = f"flow_drc/{args.level}"
        if count == 0:
            print(f"PASS  {key}: 0 violations")
        elif listed(key, keys):
            print(f"OPEN  {key}: {count} violations, listed in {args.pending}")
        else:
            print(f"FAIL  {key}: {count} violations")
            failures += 1

    # The partition's abstract leaves M6 open to the top along its west and
    # east edges, so no signal of the partition may run there.
    if args.def_file:
        try:
            count = read_strip_wires(args.def_file, args.strip)
        except (OSError, ValueError) as error:
            print(f"FAIL  {args.level}: {error}")
            return 1
        key = f"flow_strips/{args.level}"
        if count == 0:
            print(f"PASS  {key}: no signal wire on M6 within {args.strip:g} um of the west and east edges")
        else:
            print(f"FAIL  {key}: {count} signal wire points on M6 within {args.strip:g} um of the west and east edges")
            failures += 1

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
