#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a stitched netlist
# ============================================================================
import argparse
import os
import re
import shlex
import subprocess
import sys

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
CARRIER_CHAINS = 8
TOP_CHAINS     = 4
CARRIERS       = 4
PLAN = {
    "carrier": CARRIER_CHAINS,
    "top":     TOP_CHAINS,
    "full":    TOP_CHAINS + CARRIERS * CARRIER_CHAINS,
}
PARTITION = "icic_carrier"
MACRO     = "fakeregfile_64x64"
WINDOW    = 200
SPARE     = re.compile(r"spare_\d+_")


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X | re.S)


def tokens(text, path):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ScanError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup != "skip":
            yield match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise ScanError(f"{self.path}: unexpected end of file")
        if expected is not None and item != expected:
            raise ScanError(f"{self.path}: expected '{expected}', found '{item}' (token {self.position})")
        self.position += 1
        return item

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ScanError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        item = self.take()
        if item[0].isdigit():
            return number_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return bus_bits(item, high, low)
        if item in module.ranges:
            return bus_bits(item, *module.ranges[item])
        return [item]

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            raise ScanError(f"{self.path}: parameters on instance of {master}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def number_bits(item):
    if "'" not in item:
        raise ScanError(f"unsized constant {item} in a connection")
    width, value = item.split("'")
    return [f"constant {value}"] * int(width)


def read_netlist(path):
    if not os.path.isfile(path):
        raise ScanError(f"no netlist {path}")
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships simulation models for the RVT cells only. L and SL cells have
# the same function, so the netlists are simulated with the RVT names.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


def model_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def read_outputs(files):
    outputs = {}
    block = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
    declaration = re.compile(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]")
    for path in files:
        with open(path) as handle:
            for match in block.finditer(handle.read()):
                names = set()
                for found in declaration.finditer(match.group(2)):
                    names.update(part.strip() for part in found.group(1).split(",") if part.strip())
                outputs[match.group(1)] = names
    return outputs


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self, bit, start, length, inversions, members, order):
        self.bit = bit
        self.start = start
        self.length = length
        self.inversions = inversions
        self.members = members
        self.first = order[-1] if order else "-"
        self.last = order[0] if order else "-"


class Tracer:
    # Each chain is followed backward from its scan_out bit, since every net
    # has one driver, through buffers, inverters and scan flops to scan_in.
    def __init__(self, modules, outputs, tied_through):
        self.modules = modules
        self.outputs = outputs
        self.tied_through = tied_through
        self.drivers = {}
        self.aliases = {}
        self.flops = {}
        self.spares = {}
        self.chains = {}

    def partition_output(self, port):
        # Tied through, the partition drives nothing but scan_out.
        partition = self.modules.get(PARTITION)
        if partition is None:
            return port == "scan_out"
        return partition.ports.get(port) == "output"

    def index(self, module):
        if module.name in self.drivers:
            return
        drivers = {}
        flops = {}
        for master, name, pins in module.instances:
            if master == PARTITION:
                for pin, net in pins.items():
                    if self.partition_output(pin.split("[")[0]):
                        drivers[net] = (master, name, pin, pins)
                continue
            outputs = self.outputs.get(model_name(master))
            if outputs is None:
                if master == MACRO:
                    continue
                raise ScanError(f"{module.name}: no model for {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs:
                    drivers[net] = (master, name, pin, pins)
            if master.startswith("SDFH"):
                flops[name] = pins

        # A spare flop is named spare_* and has its SE held low by a tie
        # cell. It stays off the chains, and any other flop off a chain is a
        # fault.
        def tied_low(net):
            driver = drivers.get(net)
            return driver is not None and driver[0].startswith("TIELO")
        spares = {name for name, pins in flops.items() if SPARE.match(name) and tied_low(pins.get("SE"))}
        self.drivers[module.name] = drivers
        self.aliases[module.name] = dict(module.assigns)
        self.flops[module.name] = set(flops) - spares
        self.spares[module.name] = spares

    def trace(self, module, bit):
        key = (module.name, bit)
        if key in self.chains:
            return self.chains[key]
        self.index(module)
        drivers = self.drivers[module.name]
        aliases = self.aliases[module.name]
        net = f"scan_out[{bit}]"
        length = 0
        inversions = 0
        members = set()
        order = []
        seen = set()
        while not re.fullmatch(r"scan_in\[\d+\]", net):
            if net in seen:
                raise ScanError(f"{module.name}: scan_out[{bit}] runs in a loop at {net}")
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                raise ScanError(f"{module.name}: scan_out[{bit}] reaches {net}, which has no driver")
            master, name, pin, pins = drivers[net]
            inner = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if master == PARTITION and inner:
                start = int(inner.group(1))
                if not self.tied_through:
                    chain = self.trace(self.modules[PARTITION], start)
                    length += chain.length
                    inversions += chain.inversions
                    order.append(f"{name}/chain{start}")
                    start = chain.start
                net = pins.get(f"scan_in[{start}]")
            elif master.startswith("SDFH") and pin == "QN":
                length += 1
                inversions += 1
                members.add(name)
                order.append(name)
                net = pins.get("SI")
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", master) and pin == "Y":
                inversions += 1
                net = pins.get("A")
            else:
                raise ScanError(f"{module.name}: scan_out[{bit}] reaches {master} {name}.{pin}")
            if net is None:
                raise ScanError(f"{module.name}: the scan input of {name} is open")
        chain = Chain(bit, int(net[8:-1]), length, inversions, members, order)
        self.chains[key] = chain
        return chain

    def unchained(self, module):
        width = module.ranges["scan_out"][0] + 1
        stitched = set()
        for bit in range(width):
            stitched |= self.trace(module, bit).members
        return sorted(self.flops[module.name] - stitched)


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------
INSTANCE_LINE = re.compile(r"^(\s*)(\w+_ASAP7_75t_)(L|SL)(\s)", re.M)


def copy_netlist(source, target):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(INSTANCE_LINE.sub(r"\1\2R\4", text))


def write_stub(top, path):
    # The partition is tied through, scan_in bit to scan_out bit.
    widths = {}
    for master, name, pins in top.instances:
        if master != PARTITION:
            continue
        for pin in pins:
            port = pin.split("[")[0]
            index = int(pin[len(port) + 1:-1]) if "[" in pin else -1
            widths[port] = max(widths.get(port, -1), index)
    if "scan_in" not in widths or "scan_out" not in widths:
        raise ScanError(f"{top.name}: no {PARTITION} instance with scan ports")
    lines = [f"module {PARTITION} ({', '.join(sorted(widths))});"]
    for port, high in sorted(widths.items()):
        kind = "output" if port == "scan_out" else "input"
        lines.append(f"  {kind} {f'[{high}:0] ' if high >= 0 else ''}{port};")
    lines.append("  assign scan_out = scan_in;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_chains(chains, level, path):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"
    lines = [
        f'localparam string LEVEL = "{level}";',
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int WINDOW = {WINDOW};",
        f"localparam int CHAIN_BIT [CHAINS] = {array(c.bit for c in chains)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = {array(c.length for c in chains)};",
        f"localparam bit CHAIN_INVERT [CHAINS] = {array(c.inversions % 2 for c in chains)};",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--carrier-netlist")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-model", default="models/fakeregfile_64x64.sv")
    parser.add_argument("--bench", default="tb/scan/icic_scan_tb.sv")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    # inputs
    model_files = sorted(os.path.join(options.models, name) for name in os.listdir(options.models)
                         if re.fullmatch(r"asap7sc7p5t_\w+_RVT_\w+\.v|empty\.v", name)) if os.path.isdir(options.models) else []
    if len(model_files) < 6:
        raise ScanError(f"cell models missing in {options.models}")
    for path in (options.macro_model, options.bench):
        if not os.path.isfile(path):
            raise ScanError(f"no file {path}")
    if options.level == "full" and not options.carrier_netlist:
        raise ScanError("the full run needs --carrier-netlist")
    os.makedirs(options.out, exist_ok=True)

    # netlists
    modules = read_netlist(options.netlist)
    top_name = "icic_carrier" if options.level == "carrier" else "icic_top"
    if top_name not in modules:
        raise ScanError(f"{options.netlist} has no module {top_name}")
    if options.level == "full":
        partition = read_netlist(options.carrier_netlist)
        if PARTITION not in partition:
            raise ScanError(f"{options.carrier_netlist} has no module {PARTITION}")
        modules[PARTITION] = partition[PARTITION]
    top = modules[top_name]

    # chains
    tracer = Tracer(modules, read_outputs(model_files), options.level == "top")
    width = top.ranges.get("scan_out", (-1, 0))[0] + 1
    if top.ranges.get("scan_in", (-1, 0))[0] + 1 != width:
        raise ScanError(f"{top_name}: scan_in and scan_out differ in width")
    chains = [tracer.trace(top, bit) for bit in range(width)]
    problems = []
    for chain in chains:
        if chain.start != chain.bit:
            problems.append(f"scan_out[{chain.bit}] is fed from scan_in[{chain.start}]")
    stitched = [chain for chain in chains if chain.length > 0]
    if len(stitched) != PLAN[options.level]:
        problems.append(f"{len(stitched)} chains, the plan has {PLAN[options.level]}")
    spares = {}
    for name in sorted({top_name, PARTITION} & set(modules)):
        left = tracer.unchained(modules[name])
        if left:
            problems.append(f"{name}: {len(left)} scan flops on no chain, first {left[0]}")
        spares[name] = len(tracer.spares.get(name, ()))

    print(f"scan_shift {options.level}: {options.netlist}")
    for name, count in sorted(spares.items()):
        if count:
            print(f"  {name}: {count} spare flops off the chains")
    for chain in chains:
        print(f"  chain {chain.bit:2d}  {chain.length:5d} flops  {chain.inversions:5d} inversions"
              f"  first {chain.first}  last {chain.last}")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1

    # simulation inputs
    netlists = [os.path.join(options.out, f"{top_name}.v")]
    copy_netlist(options.netlist, netlists[0])
    if options.level == "full":
        netlists.append(os.path.join(options.out, f"{PARTITION}.v"))
        copy_netlist(options.carrier_netlist, netlists[1])
    elif options.level == "top":
        netlists.append(os.path.join(options.out, f"{PARTITION}_tied.v"))
        write_stub(top, netlists[1])
    write_chains(chains, options.level, os.path.join(options.out, "chains.svh"))

    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([
            "--timescale 1ns/1ps",
            "+nospecify",
            f"+incdir+{os.path.abspath(options.out)}",
            "+define+SCAN_TOP" if options.level != "carrier" else "",
            "--top icic_scan_tb",
            *[os.path.abspath(path) for path in model_files],
            os.path.abspath(options.macro_model),
            *[os.path.abspath(path) for path in netlists],
            os.path.abspath(options.bench),
        ]) + "\n")

    # simulation
    log_path = os.path.join(options.out, "sim.log")
    command = shlex.split(options.simulator) + ["-f", file_list, f"+seed={options.seed}"]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as handle:
        log_text = handle.read()

    # verdict
    results = re.findall(r"^chain\s+(\d+)\s+.*\b(PASS|FAIL)\b.*$", log_text, re.M)
    summary = re.search(r"^scan_shift \w+: (\d+) chains, (\d+) passed, (\d+) failed$", log_text, re.M)
    for line in re.findall(r"^chain\s+\d+\s+.*$", log_text, re.M):
        print(f"  {line}")
    if not summary or len(results) != len(chains):
        print(f"FAIL  simulation gave no complete result (exit {status}), see {log_path}")
        print("\n".join(log_text.splitlines()[-15:]))
        return 1
    failed = int(summary.group(3))
    passed = int(summary.group(2))
    if status != 0 or failed or passed != len(chains):
        print(f"FAIL  {failed} of {len(chains)} chains did not return the pattern (exit {status})")
        return 1
    print(f"PASS  {passed} of {len(chains)} scan paths return the pattern, {len(stitched)} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
