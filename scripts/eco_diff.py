#!/usr/bin/env python3
# ============================================================================
# eco_diff.py : nets and metal layers that a metal-only change routed
# ============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict


def sections(path):
    """Nets of a DEF, by name."""
    parts = {"NETS": {}}
    current = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            word = stripped.split(" ", 1)[0]
            if current is None:
                if word in parts and stripped.endswith(";"):
                    current = word
                continue
            if word == "END" and stripped.split()[1:2] == [current]:
                current = None
                continue
            if stripped.startswith("- "):
                entry = [stripped]
            else:
                entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                name = text.split()[1]
                parts[current][name] = text
                entry = []
    return parts


def split_net(text):
    """Connections and routing of one net entry."""
    head, _, rest = text.partition(" + ")
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    routing = ""
    match = re.search(r"\+ (ROUTED|FIXED|COVER)\b.*", text)
    if match:
        routing = match.group(0)
    return connections, routing


def layers(routing):
    """Metal and via layers that a routing statement uses."""
    found = set()
    for token in re.findall(r"\b(M\d+|V\d+|[A-Za-z0-9_]*VIA[A-Za-z0-9_]*|V\d+_\S*)\b", routing):
        found.add(token)
    metals = {t for t in found if re.fullmatch(r"M\d+", t)}
    vias = {t for t in found if not re.fullmatch(r"M\d+", t)}
    return metals, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--allowed", default="", help="file of the nets that the ECO may reroute, one a line")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    if not start["NETS"] or not final["NETS"]:
        print("FAIL  eco_diff: a DEF has no NETS section")
        return 1

    rewired, rerouted = [], []
    metals_changed = defaultdict(int)
    for name in sorted(set(start["NETS"]) | set(final["NETS"])):
        before = split_net(start["NETS"].get(name, "- x ;"))
        after = split_net(final["NETS"].get(name, "- x ;"))
        if before[0] != after[0]:
            rewired.append(name)
        if before[1] != after[1]:
            rerouted.append(name)
            for routing in (before[1], after[1]):
                for metal in layers(routing)[0]:
                    metals_changed[metal] += 1

    allowed = set()
    if args.allowed:
        with open(args.allowed) as handle:
            allowed = {line.strip() for line in handle if line.strip()}
    outside = [n for n in rerouted if n not in allowed] if args.allowed else []

    figures = {
        "nets_rewired": len(rewired),
        "nets_rerouted": len(rerouted),
        "rerouted_outside_change": len(outside),
        "metals_touched": dict(sorted(metals_changed.items())),
        "rewired": rewired,
        "rerouted": rerouted,
        "outside": outside,
    }
    print(f"nets rewired {len(rewired)}, rerouted {len(rerouted)}, outside the change {len(outside)}")
    print("metal layers in rerouted nets: " + (", ".join(f"{k} {v}" for k, v in sorted(metals_changed.items())) or "none"))
    for name in rerouted:
        print(f"  rerouted {name}{'' if name in allowed or not args.allowed else '  (not in the change)'}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    if not args.allowed:
        return 0
    print(("FAIL" if outside else "PASS") + "  eco_diff: only the change's own nets were routed again")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
