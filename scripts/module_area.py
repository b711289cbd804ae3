#!/usr/bin/env python3
# ============================================================================
# module_area.py : synthesized area of each partition module
# ============================================================================
import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# module and its instances in one partition
MODULES = [
    ("icic_carrier_config",   1),
    ("icic_carrier_control",  1),
    ("icic_carrier_slicer",   1),
    ("icic_carrier_window",   2),
    ("icic_carrier_taps",     4),
    ("icic_carrier_fir_lane", 32),
    ("icic_carrier_fir",      2),
    ("icic_carrier_result",   1),
    ("icic_carrier_lms",      4),
    ("icic_carrier",          1),
]
# The FIR is synthesized with its lanes, so the lane is left out of the sum.
LANE = "icic_carrier_fir_lane"
PARTITION = "icic_carrier"
PERIOD = 714

# A module alone sees its inputs at a loaded register's clock-to-output and
# its outputs free, as most of them are registered on both sides.
INPUT_DELAY = 150


# ----------------------------------------------------------------------------
# Module constraints
# ----------------------------------------------------------------------------
def clock_ports(rtl, module):
    text = (rtl / f"{module}.sv").read_text()
    header = text[text.index(f"module {module}"):text.index(");")]
    return re.findall(r"input\s+logic\s+(\w*clk)\b", header)


def module_sdc(rtl, module):
    clocks = clock_ports(rtl, module)
    if not clocks:
        raise ValueError(f"{module}: no clock port")
    lines = [f"# {module}_flow.sdc : written by scripts/module_area.py", ""]
    for clock in clocks:
        lines.append(f"create_clock -name {clock} -period {PERIOD} [get_ports {clock}]")
    lines += [
        "",
        "set constraints [file dirname [info script]]",
        "source [file join $constraints icic_margins.sdc]",
        "",
        f"set_input_delay {INPUT_DELAY} -clock {clocks[0]} [all_inputs]",
        f"set_output_delay 0 -clock {clocks[0]} [all_outputs]",
    ]
    return "\n".join(lines) + "\n"


def prepare(folder, rtl):
    (folder / "constraints").mkdir(parents=True, exist_ok=True)
    for name, target in (("rtl", rtl), ("tools", ROOT / "tools")):
        link = folder / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(target.resolve())

    # Constraints are copied, since an SDC may not read through a link. The
    # partition keeps its own.
    files = {name: (ROOT / "constraints" / name).read_text()
             for name in ("icic_margins.sdc", "icic_carrier_ports.sdc", "icic_carrier_flow.sdc")}
    for module, _ in MODULES:
        if module != PARTITION:
            files[f"{module}_flow.sdc"] = module_sdc(rtl, module)

    for name, text in files.items():
        sdc = folder / "constraints" / name
        if sdc.is_symlink():
            sdc.unlink()
        if not sdc.exists() or sdc.read_text() != text:
            sdc.write_text(text)


# ----------------------------------------------------------------------------
# Synthesis through the project's rule
# ----------------------------------------------------------------------------
# The project's rule ties a module's netlist to its constraints alone, and a
# failed run leaves its netlist behind. Either makes a stale netlist look
# current, so it is removed unless a passing run was made from these sources.
def synthesize(folder, module, cpus):
    reports = folder / "build/synth" / module
    record = reports / "run.json"
    stamp = reports / "sources.sha256"
    digest = hashlib.sha256()
    for path in sorted((folder / "rtl").glob("*.sv")) + [folder / "constraints" / f"{module}_flow.sdc"]:
        digest.update(path.name.encode() + path.read_bytes())
    current = (record.exists() and json.loads(record.read_text()).get("end") == "pass"
               and stamp.exists() and stamp.read_text() == digest.hexdigest())
    if (reports / "synth.v").exists() and not current:
        (reports / "synth.v").unlink()

    command = ["make", "--no-print-directory", "-C", str(folder), "-f", str(ROOT / "tools/tools.mk"),
               "BUILD=build", f"SYNTH_CPUS={cpus}", f"build/synth/{module}/synth.v"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout)
        raise RuntimeError(f"{folder.name}: synthesis of {module} failed")
    if json.loads(record.read_text()).get("end") != "pass":
        raise RuntimeError(f"{folder.name}: synthesis of {module} did not pass, see {record}")
    stamp.write_text(digest.hexdigest())


def read_figures(folder, module):
    reports = folder / "build/synth" / module
    results = (reports / "results.rpt").read_text()
    figures = {}
    for key in ("cells", "registers", "area"):
        match = re.search(rf"^{key}\s+([0-9.]+)", results, re.MULTILINE)
        if not match:
            raise ValueError(f"{reports}/results.rpt: no '{key}' line")
        figures[key] = float(match.group(1))

    xor = 0
    for line in (reports / "cells.rpt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and re.match(r"X(N)?OR", fields[2]):
            xor += int(fields[0])
    figures["xor"] = xor

    estimate = (reports / "estimate.rpt").read_text()
    match = re.search(r"slack (-?[0-9.]+)", estimate)
    if not match:
        raise ValueError(f"{reports}/estimate.rpt: no slack")
    figures["estimate"] = float(match.group(1))
    return figures


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def tables(names, figures):
    detail = []
    for module, count in MODULES:
        for name in names:
            entry = figures[name][module]
            detail.append([module, name, count, f"{entry['cells']:,.0f}", f"{entry['registers']:,.0f}",
                           f"{entry['xor']:,}", f"{entry['area']:,.1f}", f"{entry['estimate']:+.1f}"])
    first = rst_table(["Module", "Revision", "Instances", "Cells", "Registers", "XOR/XNOR",
                       "Area, um2", "Estimate, ps"], detail)

    # partition share
    summary = []
    base = names[0]
    for module, count in MODULES:
        if module == LANE:
            continue
        areas = [count * figures[name][module]["area"] for name in names]
        summary.append([module] + [f"{area:,.1f}" for area in areas] + [f"{areas[-1] - areas[0]:+,.1f}"])
    second = rst_table(["Module"] + [f"{name}, um2" for name in names] + [f"{names[-1]} - {base}"], summary)
    return first, second


def main():
    parser = argparse.ArgumentParser(description="Synthesize each partition module alone and table its area.")
    parser.add_argument("--out", required=True, help="folder for the runs and tables")
    parser.add_argument("--revision", action="append", required=True, metavar="NAME=RTL",
                        help="a revision's name and RTL folder; the first is the reference")
    parser.add_argument("--cpus", default=os.environ.get("SYNTH_CPUS", "0-7"))
    parser.add_argument("--module", action="append", help="synthesize only these modules and print their figures")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    names = []
    figures = {}
    for item in args.revision:
        name, _, rtl = item.partition("=")
        rtl = pathlib.Path(rtl)
        if not name or not (rtl / "icic_carrier.sv").exists():
            parser.error(f"{item}: want NAME=RTL with the partition's sources")
        folder = out / name
        prepare(folder, rtl)
        figures[name] = {}
        for module, _ in MODULES:
            if args.module and module not in args.module:
                continue
            synthesize(folder, module, args.cpus)
            figures[name][module] = read_figures(folder, module)
            if args.module:
                print(name, module, " ".join(f"{key} {value}" for key, value in figures[name][module].items()))
        names.append(name)

    if args.module:
        return

    first, second = tables(names, figures)
    text = first + "\n\n" + second + "\n"
    (out / "module_area.rst").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
