#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset check of the RTL
# ============================================================================
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

LEVELS = {
    "carrier": ("designs/icic_carrier.json", "icic_carrier_xcheck_tb"),
    "top":     ("design.json",               "icic_top_xcheck_tb"),
}
MODELS = ["models/asap7_icg.sv", "models/fakeregfile_64x64.sv"]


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bench-dir", default="tb/xcheck")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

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
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(options.simulator) + ["-f", file_list],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as handle:
        log_text = handle.read()

    # verdict
    unknown_lines = re.findall(r"^UNKNOWN .*$", log_text, re.M)
    summary = re.search(rf"^xcheck {options.level}: (\d+) checks, (\d+) unknown$", log_text, re.M)
    for line in unknown_lines[:40]:
        print(f"  {line}")
    if len(unknown_lines) > 40:
        print(f"  ... {len(unknown_lines) - 40} more in {log_path}")
    if not summary:
        print(f"FAIL  xcheck {options.level}: the simulation gave no result (exit {status}), see {log_path}")
        print("\n".join(log_text.splitlines()[-15:]))
        return 1
    checks, unknown = int(summary.group(1)), int(summary.group(2))
    if status != 0 or unknown or not checks or len(unknown_lines) != unknown:
        print(f"FAIL  xcheck {options.level}: {unknown} signals unknown or wrong after reset, {checks} checks (exit {status})")
        return 1
    print(f"PASS  xcheck {options.level}: {checks} checks, none unknown after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
