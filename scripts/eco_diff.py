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


def pieces(routing):
    """The wire and via pieces of a routing statement, each with its layer."""
    found = set()
    for piece in re.split(r"\s+NEW\s+", re.sub(r"^\+ (ROUTED|FIXED|COVER)\s+", "", routing.strip().rstrip(";").strip())):
        piece = " ".join(piece.split())
        if piece:
            found.add(piece)
    return found


def piece_layers(piece):
    """The metal of a piece, and the cut of each via it names."""
    words = piece.split()
    result = {words[0]} if re.fullmatch(r"M\d+", words[0]) else set()
    for word in words[1:]:
        match = re.match(r"(?:VIA|V)(\d)(\d)", word, re.IGNORECASE)
        if match:
            result.add(f"V{min(int(match.group(1)), int(match.group(2)))}")
    return result


def above(layer, top):
    """Whether a metal, or a cut and the metal over it, lies above a metal layer."""
    level = int(re.match(r"M(\d+)", top).group(1))
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return False
    number = int(match.group(2))
    return number > level if match.group(1) == "M" else number >= level


def reported_above(path):
    """Layers above the change's own that its record reports, by net."""
    reported = defaultdict(set)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "above":
                reported[words[1]].update(words[3:])
    return reported


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--allowed", default="", help="file of the nets that the ECO may reroute, one a line")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--top-layer", help="fail on a layer changed above this metal that --record does not report")
    parser.add_argument("--record", help="the change's record, whose 'above' lines report layers above the top layer")
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    if not start["NETS"] or not final["NETS"]:
        print("FAIL  eco_diff: a DEF has no NETS section")
        return 1

    rewired, rerouted = [], []
    metals_changed = defaultdict(int)
    net_layers = defaultdict(set)
    for name in sorted(set(start["NETS"]) | set(final["NETS"])):
        before = split_net(start["NETS"].get(name, "- x ;"))
        after = split_net(final["NETS"].get(name, "- x ;"))
        if before[0] != after[0]:
            rewired.append(name)
        if before[1] != after[1]:
            rerouted.append(name)
            for piece in pieces(before[1]) ^ pieces(after[1]):
                for layer in piece_layers(piece):
                    metals_changed[layer] += 1
                    net_layers[name].add(layer)

    allowed = set()
    if args.allowed:
        with open(args.allowed) as handle:
            allowed = {line.strip() for line in handle if line.strip()}
    outside = [n for n in rerouted if n not in allowed] if args.allowed else []

    figures = {
        "nets_rewired": len(rewired),
        "nets_rerouted": len(rerouted),
        "rerouted_outside_change": len(outside),
        "layers_changed": dict(sorted(metals_changed.items())),
        "rewired": rewired,
        "rerouted": rerouted,
        "outside": outside,
    }
    print(f"nets rewired {len(rewired)}, rerouted {len(rerouted)}, outside the change {len(outside)}")
    print("pieces changed by layer: " + (", ".join(f"{k} {v}" for k, v in sorted(metals_changed.items())) or "none"))
    for name in rerouted:
        print(f"  rerouted {name}{'' if name in allowed or not args.allowed else '  (not in the change)'}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    status = 1 if outside else 0
    if args.allowed:
        print(("FAIL" if outside else "PASS") + "  eco_diff: only the change's own nets were routed again")
    if args.top_layer:
        reported = reported_above(args.record) if args.record else {}
        upper = {name: sorted(l for l in layers if above(l, args.top_layer)) for name, layers in net_layers.items()}
        upper = {name: layers for name, layers in upper.items() if layers}
        unreported = {name: [l for l in layers if l not in reported.get(name, set())] for name, layers in upper.items()}
        unreported = {name: layers for name, layers in unreported.items() if layers}
        for name, layers in sorted(upper.items()):
            print(f"  above {args.top_layer}: {name} {' '.join(layers)}{'  (not reported)' if name in unreported else ''}")
        print(("FAIL" if unreported else "PASS")
              + f"  eco_diff: every layer changed above {args.top_layer} is reported"
              + (f" ({len(upper)} nets)" if upper else " (none changed)"))
        if args.json:
            figures["above_top_layer"] = upper
            figures["unreported_above"] = unreported
            with open(args.json, "w") as handle:
                json.dump(figures, handle, indent=1)
        status = status or (1 if unreported else 0)
    return status


if __name__ == "__main__":
    sys.exit(main())
