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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--slack", required=True, help="stage slack report")
    parser.add_argument("--drc", help="router violation report of a routed stage")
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

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
