#!/usr/bin/env python3
# ============================================================================
# targets.py : targets that sign-off does not judge
# ============================================================================
import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
SLVT_SHARE_MAX_PCT = 25.0
UTILIZATION_MAX_PCT = 66.0
UTILIZATION_BASE_PCT = 61.0
UTILIZATION_BASE_NEAR_PCT = 2.0
UTILIZATION_FINAL_PCT = (65.5, 66.5)
IR_DROP_SUM_MAX_PCT = 3.0
PORT_SKEW_TARGET_PS = 30.0
PORT_SKEW_BAR_PS = 35.7
PARTITION_COPIES = 4

PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_CELL = re.compile(r"^spare_\d+_")
CELL_LINE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R))\s+\S+\s*\(")
THRESHOLD = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Items and pending rows
# ----------------------------------------------------------------------------
class Judge:
    def __init__(self, check, pending_file):
        self.check = check
        self.items = []
        self.rows = read_pending(pending_file, check)

    def item(self, name, ok, detail):
        self.items.append((f"{self.check}/{name}" if name else self.check, ok, detail))

    def note(self, name, detail):
        self.items.append((f"{self.check}/{name}", None, detail))

    def finish(self):
        failed = 0
        used = set()
        for name, ok, detail in self.items:
            row = next((key for key in self.rows if covers(key, name)), None)
            if ok is None:
                status = "INFO"
            elif ok:
                status = "PASS"
            elif row:
                status = "OPEN"
                used.add(row)
            else:
                status = "FAIL"
                failed += 1
            print(f"{status:5} {name:36} {detail}")
        for key in self.rows:
            if key not in used:
                print(f"FAIL  {key:36} nothing fails under this pending row, remove it")
                failed += 1
        print(f"targets {self.check}: {failed} failed")
        return 1 if failed else 0


def covers(key, name):
    return fnmatch.fnmatchcase(name, key) or name.startswith(key + "/")


def read_pending(path, check):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        if ":" not in key and key.split("/")[0] == check:
            rows.append(key)
    return rows


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CannotRun(f"{what} is not a number: {text!r}")


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
def check_flat(judge, args):
    for path in args.figures:
        path = Path(path)
        view = path.parent.name.replace("_", "/")
        if not path.exists():
            judge.item(f"{view}", False, f"no figures at {path}")
            continue
        with path.open() as stream:
            rows = [row for row in csv.reader(stream, delimiter="\t") if row]
        figures = {row[0]: row[1:] for row in rows if len(row) == 3}
        skews = [row[1:] for row in rows if len(row) == 3 and row[0] == "port_skew_ps"]
        missing = {"source", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"} - figures.keys()
        if missing or not skews:
            judge.item(f"{view}", False, f"{path} lacks {', '.join(sorted(missing)) or 'port_skew_ps'}")
            continue
        source = figures["source"][0]
        if source not in ("placed", "routes", "signoff"):
            raise CannotRun(f"{path} names an unknown top source {source!r}")
        note = {"placed": ", estimate on the placed top", "routes": ", estimate on the top's global routes",
                "signoff": ""}[source]
        for side in ("setup", "hold"):
            worst = number(figures[f"{side}_wns_ps"][0], f"{side} WNS in {path}")
            total = number(figures[f"{side}_tns_ps"][0], f"{side} TNS in {path}")
            judge.item(f"{side}/{view}", worst >= 0, f"WNS {worst:.1f} ps, TNS {total:.1f} ps{note}")
        for value, detail in skews:
            if value == "none":
                judge.item(f"port_skew/{view}", False, detail)
                continue
            skew = number(value, f"port skew in {path}")
            if source == "placed":
                judge.item(f"port_skew/{view}", False,
                           f"not measured: the placed top has no clock tree ({skew:.1f} ps against the planned arrival)")
                continue
            over = " (over the 30 ps target)" if skew > PORT_SKEW_TARGET_PS else ""
            judge.item(f"port_skew/{view}", skew <= PORT_SKEW_BAR_PS,
                       f"{skew:.1f} ps (at most {PORT_SKEW_BAR_PS}){over}{note}, {detail}")


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
def count_cells(path):
    path = Path(path)
    if not path.exists():
        raise CannotRun(f"no netlist at {path}")
    counts = {"LVT": 0, "SLVT": 0, "RVT": 0}
    copies = 0
    for line in path.open():
        match = CELL_LINE.match(line)
        if match and not PHYSICAL_CELL.match(match.group(1)):
            counts[THRESHOLD[match.group(2)]] += 1
        elif re.match(r"^\s*icic_carrier\s+\S+\s*\(", line):
            copies += 1
    if sum(counts.values()) == 0:
        raise CannotRun(f"no standard cell found in {path}")
    return counts, copies


def share(counts):
    return 100.0 * counts["SLVT"] / sum(counts.values())


def check_slvt(judge, args):
    carrier, _ = count_cells(args.carrier)
    top, copies = count_cells(args.top)
    if copies != PARTITION_COPIES:
        raise CannotRun(f"{args.top} holds {copies} partitions, not {PARTITION_COPIES}")
    design = {vt: top[vt] + copies * carrier[vt] for vt in top}
    for name, counts in (("icic_carrier", carrier), ("icic_top", top), ("design", design)):
        judge.item(name, share(counts) <= SLVT_SHARE_MAX_PCT,
                   f"{share(counts):.1f}% SLVT (at most {SLVT_SHARE_MAX_PCT:g}%), "
                   f"{counts['SLVT']} of {sum(counts.values())} cells, LVT {counts['LVT']}, RVT {counts['RVT']}")


# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------
def read_lef(paths):
    sizes, sites = {}, {}
    for path in paths:
        macro = site = None
        for line in Path(path).open():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE":
                site = words[1]
            elif words[0] == "SIZE" and (macro or site):
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                else:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = site = None
    return sizes, sites


def check_utilization(judge, args):
    sizes, sites = read_lef(args.lef)
    path = Path(args.def_file)
    if not path.exists():
        raise CannotRun(f"no layout at {path}")
    units = None
    rows = []
    cell_area = macro_area = spare_area = 0.0
    cells = spares = 0
    section = None
    for line in path.open():
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "ROW":
            rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section == "components" and words[0] == "-":
            name, master = words[1], words[2]
            if PHYSICAL_CELL.match(master) and not master.startswith("TAPCELL"):
                continue
            if master not in sizes:
                raise CannotRun(f"{master} of {name} is in no LEF given")
            width, height = sizes[master]
            if master.startswith("fakeregfile"):
                macro_area += width * height
            else:
                cell_area += width * height
                cells += 1
            if SPARE_CELL.match(name):
                spare_area += width * height
                spares += 1
    if not units or not rows or cells == 0:
        raise CannotRun(f"{path} has no units, rows or cells")
    site_height = {name: size[1] for name, size in sites.items()}
    west = min(x for _, x, _, _, _ in rows) / units
    south = min(y for _, _, y, _, _ in rows) / units
    east = max(x + count * step for _, x, _, count, step in rows) / units
    north = max(y / units + site_height[site] for site, _, y, _, _ in rows)
    core = (east - west) * (north - south)
    used = 100.0 * (cell_area + macro_area) / core
    areas = (f"{cell_area:.0f} um2 of cells and taps and {macro_area:.0f} um2 of macros "
             f"in {core:.0f} um2 of core")
    # The final revision sizes the outline and must land in a one-point band
    # around 66%. The base must stay under 66% and land near 61%. Each run
    # answers only for the pending rows of its own revision.
    other = "/base" if args.revision == "final" else "/final"
    judge.rows = [key for key in judge.rows if not key.endswith(other)]
    if args.revision == "final":
        low, high = UTILIZATION_FINAL_PCT
        judge.item("icic_carrier/final", low <= used <= high,
                   f"{used:.1f}% (final revision {low:g} to {high:g}%), {areas}")
    else:
        judge.item("icic_carrier", used <= UTILIZATION_MAX_PCT,
                   f"{used:.1f}% (at most {UTILIZATION_MAX_PCT:g}%), {areas}")
        judge.item("icic_carrier/base", abs(used - UTILIZATION_BASE_PCT) <= UTILIZATION_BASE_NEAR_PCT,
                   f"{used:.1f}% (base revision near {UTILIZATION_BASE_PCT:g}%, "
                   f"{UTILIZATION_BASE_PCT - UTILIZATION_BASE_NEAR_PCT:g} to "
                   f"{UTILIZATION_BASE_PCT + UTILIZATION_BASE_NEAR_PCT:g}%)")

    # The spares count as cells above, and their own line gives the figure
    # without them.
    judge.note("icic_carrier/spares",
               f"{spares} spare cells, {spare_area:.1f} um2 ({100.0 * spare_area / core:.2f}% of the core), "
               f"{100.0 * (cell_area + macro_area - spare_area) / core:.1f}% without them")


# ----------------------------------------------------------------------------
# Top channels
# ----------------------------------------------------------------------------
def check_channels(judge, args):
    path = Path(args.log)
    if not path.exists():
        raise CannotRun(f"no floorplan check log at {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"^(PASS|FAIL)\s+channels\s+(.*)$", line)
        if match:
            judge.item("", match.group(1) == "PASS", match.group(2))
            return
    raise CannotRun(f"{path} has no channels line; the floorplan check did not run to it")


# ----------------------------------------------------------------------------
# Static IR drop of both levels
# ----------------------------------------------------------------------------
def level_drops(path):
    path = Path(path)
    if not path.exists():
        raise CannotRun(f"no sign-off report at {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path} has no ir check; that level's sign-off has not run it")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"^drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"^\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not value:
            raise CannotRun(f"{path}: {item['name']} has no drop ({item.get('text')!r})")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise CannotRun(f"{path}: the ir check has no drop per supply net")
    return drops


def check_ir(judge, args):
    carrier = level_drops(args.carrier)
    top = level_drops(args.top)
    if carrier.keys() != top.keys():
        raise CannotRun(f"the levels name other supply nets: {sorted(carrier)} and {sorted(top)}")
    for net in sorted(carrier):
        total = carrier[net] + top[net]
        judge.item(net, total <= IR_DROP_SUM_MAX_PCT,
                   f"{total:.2f}% (at most {IR_DROP_SUM_MAX_PCT:g}%), partition {carrier[net]:.2f}% and top {top[net]:.2f}%")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
CHECKS = {
    "flat_timing": check_flat,
    "slvt_share": check_slvt,
    "utilization": check_utilization,
    "channels": check_channels,
    "ir_drop": check_ir,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    commands = parser.add_subparsers(dest="check", required=True)
    command = commands.add_parser("flat_timing")
    command.add_argument("figures", nargs="+")
    command = commands.add_parser("slvt_share")
    command.add_argument("--carrier", required=True)
    command.add_argument("--top", required=True)
    command = commands.add_parser("utilization")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--revision", choices=("base", "final"), default="base")
    command = commands.add_parser("channels")
    command.add_argument("--log", required=True)
    command = commands.add_parser("ir_drop")
    command.add_argument("--carrier", required=True)
    command.add_argument("--top", required=True)
    args = parser.parse_args()

    judge = Judge(args.check, args.pending)
    try:
        CHECKS[args.check](judge, args)
    except (CannotRun, OSError, json.JSONDecodeError) as error:
        judge.item("", False, f"cannot run: {error}")
    sys.exit(judge.finish())


if __name__ == "__main__":
    main()
