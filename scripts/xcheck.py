#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset check of the RTL and routed netlists
# ============================================================================
import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

LEVELS = {
    "carrier": ("designs/icic_carrier.json", "icic_carrier_xcheck_tb"),
    "top":     ("design.json",               "icic_top_xcheck_tb"),
}
MODELS        = ["models/asap7_icg.sv", "models/fakeregfile_64x64.sv"]
REGISTER_LIST = "icic_xcheck_registers.svh"
PARTITION     = "icic_carrier"
MACRO         = "fakeregfile_64x64"
SHOWN         = 40


class CheckError(Exception):
    pass


def simulate(simulator, file_list, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(simulator) + ["-f", file_list],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as handle:
        return status, handle.read()


def bench_result(level, log_text, waived=()):
    unknown_lines = [line for line in re.findall(r"^UNKNOWN .*$", log_text, re.M)
                     if not any(line.endswith(f"  {name}") for name in waived)]
    summary = re.search(rf"^xcheck {level}: (\d+) checks, (\d+) unknown$", log_text, re.M)
    for line in unknown_lines[:SHOWN]:
        print(f"  {line}")
    if len(unknown_lines) > SHOWN:
        print(f"  ... {len(unknown_lines) - SHOWN} more")
    if not summary:
        return None
    waived_lines = len(re.findall(r"^UNKNOWN .*$", log_text, re.M)) - len(unknown_lines)
    return int(summary.group(1)), int(summary.group(2)) - waived_lines, len(unknown_lines)


def no_result(name, status, log_path, log_text):
    print(f"FAIL  {name}: the simulation gave no result (exit {status}), see {log_path}")
    print("\n".join(log_text.splitlines()[-15:]))
    return 1


# ============================================================================
# RTL
# ============================================================================
def sources(design_file, rtl_dir):
    # The design file names the RTL; a copy of rtl/ elsewhere can stand in.
    with open(design_file) as handle:
        patterns = json.load(handle)["files"]
    files = []
    for pattern in patterns:
        if rtl_dir != "rtl" and pattern.startswith("rtl/"):
            pattern = os.path.join(rtl_dir, pattern[4:])
        found = sorted(glob.glob(pattern))
        if not found:
            raise FileNotFoundError(f"{design_file}: {pattern} matches no file")
        files += [path for path in found if path not in files]
    return files


def run_rtl(options):
    # inputs
    design_file, bench = LEVELS[options.level]
    bench_file = os.path.join(options.bench_dir, f"{bench}.sv")
    files = MODELS + sources(design_file, options.rtl) + [bench_file]
    for path in files:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no file {path}")
    os.makedirs(options.out, exist_ok=True)

    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([
            "--timescale 1ns/1ps",
            f"+incdir+{os.path.abspath(options.bench_dir)}",
            f"--top {bench}",
            *[os.path.abspath(path) for path in files],
        ]) + "\n")

    # simulation
    log_path = os.path.join(options.out, "sim.log")
    status, log_text = simulate(options.simulator, file_list, log_path)

    # verdict
    result = bench_result(options.level, log_text)
    if not result:
        return no_result(f"xcheck {options.level}", status, log_path, log_text)
    checks, unknown, listed = result
    if status != 0 or unknown or not checks or listed != unknown:
        print(f"FAIL  xcheck {options.level}: {unknown} signals unknown or wrong after reset, {checks} checks (exit {status})")
        return 1
    print(f"PASS  xcheck {options.level}: {checks} checks, none unknown after reset")
    return 0


# ============================================================================
# Register list
# ============================================================================
# The testbench's list is a set of macros. Each is expanded here with a
# placeholder for the instance path, which gives the RTL names to be known.
DEFINE = re.compile(r"^`define\s+(\w+)\(([^)]*)\)\s*(.*)$")
CALL   = re.compile(r"`(\w+)\(")


def read_macros(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    macros = {}
    for line in text.splitlines():
        match = DEFINE.match(line.strip())
        if match:
            params = [param.strip() for param in match.group(2).split(",")]
            macros[match.group(1)] = (params, match.group(3))
    return macros


def call_arguments(text, start):
    depth = 0
    arguments = [""]
    for position in range(start, len(text)):
        char = text[position]
        if char == "(":
            depth += 1
            if depth == 1:
                continue
        elif char == ")":
            depth -= 1
            if depth == 0:
                return [argument.strip() for argument in arguments], position + 1
        elif char == "," and depth == 1:
            arguments.append("")
            continue
        arguments[-1] += char
    raise CheckError(f"{REGISTER_LIST}: unbalanced call at '{text[start:start + 40]}'")


def expand(macros, name, arguments):
    if name not in macros:
        raise CheckError(f"{REGISTER_LIST}: no macro {name}")
    params, body = macros[name]
    for param, argument in zip(params, arguments):
        body = re.sub(rf"\b{re.escape(param)}\b", argument, body)
    body = body.replace("``", "")
    signals = []
    position = 0
    while True:
        match = CALL.search(body, position)
        if not match:
            return signals
        inner, position = call_arguments(body, match.end() - 1)
        if match.group(1) == "XCHECK":
            signals.append(inner[0])
        else:
            signals += expand(macros, match.group(1), inner)


def listed(macros, name):
    # The placeholder stands for the instance path and is taken off again.
    signals = expand(macros, name, ["PATH"])
    for signal in signals:
        if not signal.startswith("PATH."):
            raise CheckError(f"{REGISTER_LIST}: {name} lists {signal} outside its instance")
    return [signal[5:] for signal in signals]


# Entries of the list that are nets formed from registers alone. The netlist
# keeps no name for them, so their registers are required in their place.
FORMED = [
    (re.compile(r"(g_group\[\d+\])\.u_lms\.update"),
     ["u_control.valid[14]", "u_config.freeze", r"\1.u_lms.stale[14]"]),
    (re.compile(r"top_rst"),
     ["u_reset_sync.stage2_n", "u_reset_sync.filter_n"]),
]


# ============================================================================
# Netlists and synthesis records
# ============================================================================
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
PORT     = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
MODULE   = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.M | re.S)
VT       = re.compile(r"_ASAP7_75t_(L|SL)$")


def model_name(master):
    # The kit models only the R cells, and L and SL cells share their function.
    return VT.sub("_ASAP7_75t_R", master)


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(2)
        instances = [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(body)
                     if master not in ("input", "output", "wire", "assign")]
        outputs = []
        for high, low, name in PORT.findall(body):
            if high:
                step = 1 if int(low) >= int(high) else -1
                outputs += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            else:
                outputs.append(name)
        modules[match.group(1)] = {"instances": instances, "outputs": outputs}
    return modules


def copy_netlist(source, target):
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", r"\1R\3", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def read_registers(path):
    # source, fate, instance, pin, polarity, detail
    if not os.path.isfile(path):
        raise CheckError(f"no register table {path}")
    kept = {}
    removed = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise CheckError(f"{path}: short line '{line.strip()}'")
            source, fate, instance = fields[:3]
            if fate == "kept":
                kept[instance] = source
            else:
                removed.add(source)
    return kept, removed


def base_name(source):
    return re.sub(r"(\[\d+\])+$", "", source)


def read_model_names(files):
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# ============================================================================
# Mapping
# ============================================================================
class Level:
    # Flops, clock gates and required registers of one netlist module.
    def __init__(self, name, module, registers, signals, models):
        kept, removed = registers
        self.name = name
        self.outputs = module["outputs"]
        self.flops = []
        self.gates = []
        self.parts = []
        self.scan_cells = 0
        by_source = {}
        by_base = {}
        for master, instance in module["instances"]:
            if master == PARTITION:
                self.parts.append(instance)
                continue
            if master == MACRO:
                continue
            cell = model_name(master)
            if cell not in models:
                raise CheckError(f"{name}: no cell model for {master} ({instance})")
            if cell.startswith("ICG"):
                self.gates.append(instance)
            elif re.match(r"(SDF|DFF)", cell):
                source = kept.get(instance)
                self.flops.append((instance, source))
                self.scan_cells += cell.startswith("SDF")
                if source:
                    by_source[source] = instance
                    by_base.setdefault(base_name(source), []).append(instance)
            elif re.match(r"(DHL|DLL)", cell):
                raise CheckError(f"{name}: latch {instance} ({master}) outside a clock gate")

        # required registers
        self.required = {}
        self.mapping = []
        self.unmapped = []
        self.removed = []
        for group, entries in signals.items():
            for entry in entries:
                found = list(by_base.get(entry, []))
                if not found:
                    for pattern, replacements in FORMED:
                        if pattern.fullmatch(entry):
                            for replacement in replacements:
                                source = pattern.sub(replacement, entry)
                                if source in by_source:
                                    found.append(by_source[source])
                                else:
                                    found += by_base.get(source, [])
                            break
                if found:
                    self.mapping.append((group, entry, len(found)))
                    for instance in found:
                        self.required.setdefault(instance, group)
                elif entry in removed or any(base_name(source) == entry for source in removed):
                    self.removed.append(entry)
                else:
                    self.unmapped.append(entry)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def probes(level, scope, label):
    # class, label and expression of every flop, clock gate latch and port
    found = []
    prefix = f"{label}." if label else ""
    for instance, source in level.flops:
        if instance in level.required:
            kind = "required"
        elif source:
            kind = "datapath"
        else:
            kind = "unexpected"
        found.append((kind, f"{prefix}{source or instance}", f"{scope}.{escaped(instance)}.QN",
                      level.required.get(instance)))
    # The latch is the kit model's inner net, since the gated clock is low
    # whenever the testbench looks.
    for instance in level.gates:
        found.append(("latch", f"{prefix}{instance}", f"{scope}.{escaped(instance)}.int_fwire_IQ", None))
    return found


def write_header(path, top, parts):
    # top is (level, probes); parts maps an instance path to its probes.
    lines = [
        "// " + "=" * 76,
        f"// {REGISTER_LIST} : gate-level probes written by xcheck.py",
        "// " + "=" * 76,
        "`define XCHECK_CARRIER(carrier) xcheck_partition(`\"carrier`\");",
        "`define XCHECK_TOP(top) xcheck_group(\"top\");",
        "`define XCHECK_EXCHANGE(top) xcheck_group(\"exchange\");",
        "",
        "int xcheck_probes = 0;",
        "int xcheck_stuck  = 0;",
        "",
        "function automatic void xcheck_still(string name, logic bad);",
        "  xcheck_probes++;",
        "  if (bad) begin",
        "    xcheck_stuck++;",
        "    $display(\"STILL  %s\", name);",
        "  end",
        "endfunction",
        "",
    ]

    def function(name, body):
        lines.append(f"function automatic void {name}();")
        lines.extend(f"  {line}" for line in body)
        lines.append("endfunction")
        lines.append("")

    def required(entries, group):
        return [f"check(\"{kind} {label}\", $isunknown({expression}));"
                for kind, label, expression, owner in entries if owner == group]

    # required, each cycle
    cases = []
    for number, (scope, entries) in enumerate(sorted(parts.items())):
        function(f"xcheck_partition_{number}", required(entries, "partition"))
        cases.append(f"  \"{scope}\": xcheck_partition_{number}();")
    lines += ["function automatic void xcheck_partition(string path);", "  case (path)", *cases,
              "    default: $error(\"xcheck: no partition %s in the netlist\", path);", "  endcase",
              "endfunction", ""]
    top_entries = top[1] if top else []
    function("xcheck_group_top", required(top_entries, "top"))
    function("xcheck_group_exchange", required(top_entries, "exchange"))
    lines += ["function automatic void xcheck_group(string group);",
              "  if (group == \"top\") xcheck_group_top();",
              "  else xcheck_group_exchange();",
              "endfunction", ""]

    # everything, once at the end
    sweep = []
    for entries in [top_entries] + [parts[scope] for scope in sorted(parts)]:
        sweep += [f"xcheck_still(\"{kind} {label}\", $isunknown({expression}));"
                  for kind, label, expression, owner in entries]
    function("xcheck_sweep", sweep)
    lines += ["final begin",
              "  xcheck_sweep();",
              "  $display(\"xcheck sweep: %0d probes, %0d unknown\", xcheck_probes, xcheck_stuck);",
              "end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_probes(outputs):
    # scan_out shows the last flop of each chain while scan_en is low.
    return [("scan" if base_name(port) == "scan_out" else "port", f"port {port}", f"dut.{port}", None)
            for port in outputs]


# ============================================================================
# Gate run
# ============================================================================
# In functional mode scan_out carries the last flop of each chain, which the
# netlist leaves unknown. The specification leaves it unspecified there, and
# only the RTL ties it low, so the bench's check of it does not count here.
WAIVED = ["scan_out known"]

CLASSES = [
    ("required",   "on the reset list, must be known"),
    ("port",       "output ports"),
    ("datapath",   "no reset by design"),
    ("latch",      "clock gate latches"),
    ("scan",       "scan path"),
    ("unexpected", "flops that synthesis did not write"),
]


def run_gates(options):
    level_name = options.level
    bench = LEVELS[level_name][1]
    bench_file = os.path.join(options.bench_dir, f"{bench}.sv")
    list_file = os.path.join(options.bench_dir, REGISTER_LIST)
    for path in (bench_file, list_file, options.macro_model, options.package):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    model_files = sorted(os.path.join(options.models, name) for name in os.listdir(options.models)
                         if re.fullmatch(r"asap7sc7p5t_\w+_RVT_\w+\.v|empty\.v", name)) \
        if os.path.isdir(options.models) else []
    if len(model_files) < 6:
        raise CheckError(f"cell models missing in {options.models}")
    models = read_model_names(model_files)
    if level_name == "top" and not (options.carrier_netlist and options.carrier_registers):
        raise CheckError("the top needs --carrier-netlist and --carrier-registers")
    os.makedirs(options.out, exist_ok=True)

    # register list
    macros = read_macros(list_file)
    partition_signals = {"partition": listed(macros, "XCHECK_CARRIER")}
    top_signals = {"top": listed(macros, "XCHECK_TOP"), "exchange": listed(macros, "XCHECK_EXCHANGE")}

    # netlists
    netlists = [(options.netlist, options.registers, top_signals if level_name == "top" else partition_signals)]
    if level_name == "top":
        netlists.append((options.carrier_netlist, options.carrier_registers, partition_signals))
    levels = {}
    for netlist, registers, signals in netlists:
        modules = read_netlist(netlist)
        name = "icic_top" if signals is top_signals else PARTITION
        if name not in modules:
            raise CheckError(f"{netlist} has no module {name}")
        levels[name] = Level(name, modules[name], read_registers(registers), signals, models)

    own = levels["icic_top" if level_name == "top" else PARTITION]
    partition = levels[PARTITION]
    if not partition.gates or not partition.scan_cells:
        raise CheckError(f"{options.netlist}: no clock gates or no scan flops, not a routed netlist")
    if level_name == "top":
        if len(own.parts) != 4:
            raise CheckError(f"icic_top holds {len(own.parts)} partitions, not 4")
        top = (own, probes(own, "dut", "") + port_probes(own.outputs))
        parts = {f"dut.{part}": probes(partition, f"dut.{part}", part) for part in own.parts}
    else:
        top = None
        parts = {"dut": probes(partition, "dut", "") + port_probes(partition.outputs)}
    write_header(os.path.join(options.out, REGISTER_LIST), top, parts)

    # simulation inputs
    # The bench is copied beside the generated list, so that its include
    # cannot find the RTL list in the bench's own folder.
    shutil.copy(bench_file, os.path.join(options.out, os.path.basename(bench_file)))
    copies = []
    for netlist, registers, signals in netlists:
        copies.append(os.path.join(options.out, os.path.basename(netlist)))
        copy_netlist(netlist, copies[-1])
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([
            "--timescale 1ns/1ps",
            "+nospecify",
            f"+incdir+{os.path.abspath(options.out)}",
            f"--top {bench}",
            *[os.path.abspath(path) for path in model_files],
            os.path.abspath(options.macro_model),
            os.path.abspath(options.package),
            *[os.path.abspath(path) for path in copies],
            os.path.abspath(os.path.join(options.out, os.path.basename(bench_file))),
        ]) + "\n")

    # simulation
    log_path = os.path.join(options.out, "sim.log")
    status, log_text = simulate(options.simulator, file_list, log_path)
    name = f"xcheck gates {level_name}"
    result = bench_result(level_name, log_text, WAIVED)
    sweep = re.search(r"^xcheck sweep: (\d+) probes, (\d+) unknown$", log_text, re.M)
    if not result or not sweep:
        return no_result(name, status, log_path, log_text)
    checks, unknown, listed_unknown = result

    # unknown by class
    everything = list(top[1]) if top else []
    for entries in parts.values():
        everything += entries
    kinds = {f"{kind} {label}": kind for kind, label, expression, owner in everything}
    still = re.findall(r"^STILL  (.*)$", log_text, re.M)
    groups = {}
    for entry in still:
        kind = kinds.get(entry, "unexpected")
        label = entry.split(" ", 1)[1]
        group = label if kind == "latch" else base_name(label)
        groups.setdefault(kind, {}).setdefault(group, 0)
        groups[kind][group] += 1
    totals = {}
    for kind, label, expression, owner in everything:
        totals[kind] = totals.get(kind, 0) + 1

    with open(os.path.join(options.out, "required.txt"), "w") as handle:
        for level in levels.values():
            for group, entry, count in level.mapping:
                handle.write(f"{level.name:12s}  {group:9s}  {count:4d}  {entry}\n")

    report = os.path.join(options.out, "unknown.txt")
    with open(report, "w") as handle:
        for kind, text in CLASSES:
            for group, count in sorted(groups.get(kind, {}).items()):
                handle.write(f"{kind:10s}  {count:5d}  {group}\n")

    print(f"{name}: {', '.join(os.path.basename(path) for path, registers, signals in netlists)}")
    print(f"  {len(partition.gates)} clock gates and {partition.scan_cells} scan flops in {PARTITION}"
          + (f", {len(own.gates)} and {own.scan_cells} in icic_top" if level_name == "top" else ""))
    print(f"  {'class':10s}  {'probes':>7s}  {'unknown':>7s}  {'groups':>6s}")
    for kind, text in CLASSES:
        unknown_count = sum(groups.get(kind, {}).values())
        print(f"  {kind:10s}  {totals.get(kind, 0):7d}  {unknown_count:7d}  {len(groups.get(kind, {})):6d}  {text}")
    for kind in ("required", "port", "latch", "scan", "unexpected"):
        for group, count in sorted(groups.get(kind, {}).items())[:SHOWN]:
            print(f"  STILL  {kind:10s}  {count:5d}  {group}")
    for line in re.findall(r"^UNKNOWN .*$", log_text, re.M):
        if any(line.endswith(f"  {waived}") for waived in WAIVED):
            print(f"  WAIVED  {line}")
    for level in levels.values():
        for entry in level.removed:
            print(f"  NOTE  {level.name}: {entry} is removed by synthesis")
        for entry in level.unmapped:
            print(f"  UNMAPPED  {level.name}: {entry} matches no register of the netlist")

    problems = []
    if listed_unknown != unknown or not checks:
        problems.append(f"{checks} checks with {unknown} unknown, {listed_unknown} listed")
    if unknown:
        problems.append(f"{unknown} required signals unknown or wrong after reset")
    if groups.get("required") or groups.get("port"):
        problems.append("required registers or ports unknown at the end")
    if groups.get("unexpected"):
        problems.append("flops that synthesis did not write unknown at the end")
    if any(level.unmapped for level in levels.values()):
        problems.append("entries of the reset list with no register in the netlist")
    if int(sweep.group(1)) != len(everything) or int(sweep.group(2)) != len(still):
        problems.append(f"sweep of {sweep.group(1)} probes where {len(everything)} were written")
    # The bench ends in $error, so exit 1, on any unknown, waived ones included.
    if status != (1 if re.search(r"^UNKNOWN ", log_text, re.M) else 0):
        problems.append(f"simulation exit {status}")
    if problems:
        for problem in problems:
            print(f"FAIL  {name}: {problem}")
        return 1
    print(f"PASS  {name}: {checks} checks, none unknown after reset; "
          f"{len(still)} of {len(everything)} probes unknown at the end, listed in {report}")
    return 0


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bench-dir", default="tb/xcheck")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--registers")
    parser.add_argument("--carrier-netlist")
    parser.add_argument("--carrier-registers")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-model", default="models/fakeregfile_64x64.sv")
    parser.add_argument("--package", default="rtl/icic_pkg.sv")
    options = parser.parse_args()
    if options.netlist:
        if not options.registers:
            raise CheckError("a netlist needs --registers")
        return run_gates(options)
    return run_rtl(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
