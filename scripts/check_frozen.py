#!/usr/bin/env python3
# ============================================================================
# check_frozen.py : revision keeps the base's macros and power grid
# ============================================================================
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SHOWN = 6
TOKEN = re.compile(r"[();]|(?:\\.|[^\s();\\])+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYS = {"EEQMASTER", "SOURCE", "WEIGHT", "REGION", "PROPERTY", "HALO", "ROUTEHALO", "MASKSHIFT"}
NET_KEYS = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Statement reader
# ----------------------------------------------------------------------------
class Statement:
    def __init__(self, tokens, line, where):
        self.tokens = tokens
        self.line = line
        self.where = where
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'more'} at {token!r}")
        self.index += 1
        return token

    def integer(self):
        token = self.take()
        if not re.fullmatch(r"-?\d+", token):
            self.fail(f"expected an integer at {token!r}")
        return int(token)

    def fail(self, reason):
        near = " ".join(self.tokens[max(0, self.index - 10):self.index + 4])
        raise CannotRun(f"{self.where}, statement from line {self.line}: unparsed ({reason}) near: {near}")


def read_def(path, required, optional=()):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no DEF at {path}")
    found = {}
    units = None
    section = None
    pending = []
    start = 0
    with path.open(errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if all(name in found and "done" in found[name] for name in required):
                    break
                if words[0] == "UNITS":
                    units = " ".join(words)
                elif words[0] in required + optional and words[0] not in found:
                    section = words[0]
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CannotRun(f"{path} line {number}: unparsed section header: {line.strip()}")
                    found[section] = {"count": int(words[1]), "statements": []}
                continue
            if words[0] == "END" and words[1:] == [section]:
                if pending:
                    raise CannotRun(f"{path} line {start}: unparsed, no ';' before END {section}")
                found[section]["done"] = True
                section = None
                continue
            if not pending:
                start = number
            tokens = TOKEN.findall(line)
            if ";" in tokens[:-1]:
                raise CannotRun(f"{path} line {number}: unparsed, text after ';': {line.strip()}")
            pending.extend(tokens)
            if tokens[-1] == ";":
                found[section]["statements"].append(Statement(pending[:-1], start, path))
                pending = []
    for name in required + optional:
        if name not in found:
            if name in required:
                raise CannotRun(f"{path} has no {name} section")
            continue
        if "done" not in found[name]:
            raise CannotRun(f"{path}: {name} section has no END")
        if len(found[name]["statements"]) != found[name]["count"]:
            raise CannotRun(f"{path}: {name} declares {found[name]['count']} entries and holds "
                            f"{len(found[name]['statements'])}")
    return units, {name: value["statements"] for name, value in found.items()}


# ----------------------------------------------------------------------------
# Macro masters
# ----------------------------------------------------------------------------
def block_masters(lefs):
    masters = set()
    for lef in lefs:
        lef = Path(lef)
        if not lef.is_file():
            raise CannotRun(f"no LEF at {lef}")
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.replace(";", " ;").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["PIN"]:
                macro = None
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                if words[1] == "BLOCK":
                    masters.add(macro)
                macro = None
    if not masters:
        raise CannotRun(f"no master of class BLOCK in {', '.join(str(lef) for lef in lefs)}")
    return masters


# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------
def macro_placements(statements, masters):
    macros = {}
    for statement in statements:
        statement.take("-")
        name = statement.take()
        master = statement.take()
        placement = ("UNPLACED", None, None, None)
        while statement.peek() is not None:
            statement.take("+")
            key = statement.take()
            if key in ("PLACED", "FIXED", "COVER"):
                statement.take("(")
                x = statement.integer()
                y = statement.integer()
                statement.take(")")
                orient = statement.take()
                if orient not in ORIENTS:
                    statement.fail(f"orientation {orient!r}")
                placement = (key, x, y, orient)
            elif key == "UNPLACED":
                placement = ("UNPLACED", None, None, None)
            elif key in COMPONENT_KEYS:
                while statement.peek() not in (None, "+"):
                    statement.take()
            else:
                statement.fail(f"component keyword {key!r}")
        if master in masters:
            macros[name] = (master,) + placement
    return macros


def describe_macro(name, value):
    master, status, x, y, orient = value
    if status == "UNPLACED":
        return f"{name} {master} UNPLACED"
    return f"{name} {master} {status} ({x} {y}) {orient}"


def compare_macros(base, revision):
    differences = []
    for name in sorted(base.keys() | revision.keys()):
        if name not in revision:
            differences.append(f"only in base: {describe_macro(name, base[name])}")
        elif name not in base:
            differences.append(f"only in revision: {describe_macro(name, revision[name])}")
        elif base[name] != revision[name]:
            moved = describe_macro(name, revision[name]).split(" ", 2)[2]
            differences.append(f"moved: {describe_macro(name, base[name])} -> {moved}")
    return differences


# ----------------------------------------------------------------------------
# Special nets
# ----------------------------------------------------------------------------
def point(statement, previous):
    statement.take("(")
    values = []
    while statement.peek() != ")":
        values.append(statement.take())
    statement.take(")")
    if len(values) not in (2, 3):
        statement.fail("point of two or three values")
    x = previous[0] if values[0] == "*" else values[0]
    y = previous[1] if values[1] == "*" else values[1]
    if previous[0] is None and "*" in values[:2]:
        statement.fail("'*' in a first point")
    extension = values[2] if len(values) == 3 else None
    for value in (x, y) + ((extension,) if extension is not None else ()):
        if not re.fullmatch(r"-?\d+", value):
            statement.fail(f"coordinate {value!r}")
    return (int(x), int(y), extension)


def wire_path(statement, net, shapes):
    layer = statement.take()
    width = statement.integer()
    options = []
    while statement.peek() == "+" and statement.tokens[statement.index + 1:statement.index + 2] \
            in (["SHAPE"], ["STYLE"], ["MASK"]):
        statement.take("+")
        options.append(statement.take())
        options.append(statement.take())
    options = tuple(options)
    current = point(statement, (None, None))
    lone = True
    while True:
        token = statement.peek()
        # Segments are keyed with their ends in order, so that a path may be
        # reversed, split or joined and still compare equal.
        if token == "(":
            following = point(statement, current)
            ends = sorted([current, following], key=lambda end: (end[0], end[1]))
            shapes[(net, "wire", layer, width, options) + tuple(ends)] += 1
            current = following
            lone = False
        elif token == "MASK":
            statement.take()
            options = options + ("MASK", statement.take())
        elif token is not None and token not in ("+", "NEW"):
            via = statement.take()
            orient = "N"
            if statement.peek() in ORIENTS:
                orient = statement.take()
            array = ()
            if statement.peek() == "DO":
                statement.take()
                array = (statement.integer(), statement.take("BY"), statement.integer(), statement.take("STEP"),
                         statement.integer(), statement.integer())
            shapes[(net, "via", layer, width, options, via, orient, current[:2]) + array] += 1
            lone = False
        else:
            break
    if lone:
        statement.fail("path of one point")


def special_nets(statements):
    shapes = Counter()
    headers = {}
    used_vias = set()
    for statement in statements:
        statement.take("-")
        net = statement.take()
        connections = []
        while statement.peek() == "(":
            statement.take("(")
            connection = []
            while statement.peek() != ")":
                connection.append(statement.take())
            statement.take(")")
            connections.append(" ".join(connection))
        use = None
        while statement.peek() is not None:
            statement.take("+")
            key = statement.take()
            if key in WIRING:
                if key == "SHIELD":
                    statement.take()
                wire_path(statement, net, shapes)
                while statement.peek() == "NEW":
                    statement.take()
                    wire_path(statement, net, shapes)
            elif key == "RECT":
                layer = statement.take()
                corners = sorted([point(statement, (None, None)), point(statement, (None, None))])
                shapes[(net, "rect", layer) + tuple(corners)] += 1
            elif key == "POLYGON":
                layer = statement.take()
                corners = []
                while statement.peek() == "(":
                    corners.append(point(statement, corners[-1] if corners else (None, None)))
                shapes[(net, "polygon", layer) + tuple(corners)] += 1
            elif key == "VIA":
                via = statement.take()
                orient = statement.take() if statement.peek() in ORIENTS else "N"
                while statement.peek() == "(":
                    shapes[(net, "via", None, None, (), via, orient, point(statement, (None, None))[:2])] += 1
            elif key == "USE":
                use = statement.take()
            elif key in NET_KEYS:
                while statement.peek() not in (None, "+"):
                    statement.take()
            else:
                statement.fail(f"special net keyword {key!r}")
        if net in headers:
            statement.fail(f"net {net} given twice")
        headers[net] = (tuple(sorted(connections)), use)
    for shape in shapes:
        if shape[1] == "via":
            used_vias.add(shape[5])
    return headers, shapes, used_vias


def via_definitions(statements):
    definitions = {}
    for statement in statements:
        statement.take("-")
        definitions[statement.take()] = " ".join(statement.tokens[statement.index:])
    return definitions


def describe_shape(shape):
    net, kind, layer = shape[:3]
    if kind == "wire":
        width, options, start, end = shape[3:7]
        ends = " ".join(f"({x} {y}{'' if ext is None else ' ' + ext})" for x, y, ext in (start, end))
        return f"{net} {layer} {width} {' '.join(options)} {ends}".replace("  ", " ")
    if kind == "via":
        via, orient, (x, y) = shape[5:8]
        return f"{net} via {via} {orient} at ({x} {y})"
    return f"{net} {kind} {layer} " + " ".join(f"({x} {y})" for x, y, _ in shape[3:])


def shape_order(shape):
    flat = []
    pending = list(shape[2:])
    while pending:
        part = pending.pop(0)
        if isinstance(part, tuple):
            pending[:0] = part
        else:
            flat.append((0, part, "") if isinstance(part, int) else (1, 0, str(part)))
    return (shape[0], ("wire", "via", "rect", "polygon").index(shape[1]), flat)


def compare_special_nets(base, revision):
    base_headers, base_shapes, base_vias, base_definitions = base
    revision_headers, revision_shapes, revision_vias, revision_definitions = revision
    differences = []
    for net in sorted(base_headers.keys() | revision_headers.keys()):
        if net not in revision_headers:
            differences.append(f"net only in base: {net}")
        elif net not in base_headers:
            differences.append(f"net only in revision: {net}")
        elif base_headers[net] != revision_headers[net]:
            differences.append(f"net {net} connects or is used otherwise: {base_headers[net]} -> "
                               f"{revision_headers[net]}")
    for via in sorted(base_vias & revision_vias):
        if base_definitions.get(via) != revision_definitions.get(via):
            differences.append(f"via {via} defined otherwise: {base_definitions.get(via)} -> "
                               f"{revision_definitions.get(via)}")
    missing = base_shapes - revision_shapes
    extra = revision_shapes - base_shapes
    differences += [f"only in base: {describe_shape(shape)}" for shape in sorted(missing, key=shape_order)[:3]]
    differences += [f"only in revision: {describe_shape(shape)}" for shape in sorted(extra, key=shape_order)[:3]]
    return differences, sum(missing.values()), sum(extra.values())


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def report(name, ok, detail, differences=()):
    print(f"{'PASS' if ok else 'FAIL':5} {name:36} {detail}")
    for line in differences[:SHOWN]:
        print(f"      {line}")
    if len(differences) > SHOWN:
        print(f"      and {len(differences) - SHOWN} more lines like these")
    return 0 if ok else 1


def summary(shapes):
    nets = Counter()
    for shape, count in shapes.items():
        nets[shape[0]] += count
    return ", ".join(f"{net} {count:,}" for net, count in sorted(nets.items()))


def main():
    parser = argparse.ArgumentParser(description="Compare a revision's macros and power grid with the base's.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        masters = block_masters(args.lef)
        layouts = {}
        for side, path in (("base", args.base), ("revision", args.revision)):
            units, sections = read_def(path, ("COMPONENTS", "SPECIALNETS"), ("VIAS",))
            vias = via_definitions(sections.get("VIAS", []))
            headers, shapes, used = special_nets(sections["SPECIALNETS"])
            layouts[side] = (units, macro_placements(sections["COMPONENTS"], masters), (headers, shapes, used, vias))
        if layouts["base"][0] != layouts["revision"][0]:
            raise CannotRun(f"units differ: {layouts['base'][0]} and {layouts['revision'][0]}")
        if not layouts["base"][1]:
            raise CannotRun(f"{args.base} places no instance of {', '.join(sorted(masters))}")
        if not layouts["base"][2][1]:
            raise CannotRun(f"{args.base} has no special net wiring")
    except (CannotRun, OSError) as error:
        report("frozen", False, f"cannot run: {error}")
        print(f"frozen {args.level}: cannot run")
        sys.exit(2)

    failed = 0
    base_macros, revision_macros = layouts["base"][1], layouts["revision"][1]
    differences = compare_macros(base_macros, revision_macros)
    kinds = Counter(value[0] for value in base_macros.values())
    counted = ", ".join(f"{master} {count}" for master, count in sorted(kinds.items()))
    if differences:
        detail = f"{len(differences)} of {len(base_macros | revision_macros)} macros differ ({counted} in base)"
    else:
        detail = f"{len(base_macros)} macros ({counted}), same names, origins and orientations"
    failed += report("frozen/macros", not differences, detail, differences)

    base_grid, revision_grid = layouts["base"][2], layouts["revision"][2]
    differences, missing, extra = compare_special_nets(base_grid, revision_grid)
    base_total, revision_total = sum(base_grid[1].values()), sum(revision_grid[1].values())
    if differences:
        detail = (f"{base_total:,} shapes in base, {revision_total:,} in revision: "
                  f"{missing:,} only in base, {extra:,} only in revision")
    else:
        detail = f"{base_total:,} shapes ({summary(base_grid[1])}), {len(base_grid[3])} via definitions, all match"
    failed += report("frozen/special_nets", not differences, detail, differences)

    print(f"frozen {args.level}: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
