#!/usr/bin/env python3
"""Runs the reset testbench from an all-unknown start and checks the control outputs."""

import argparse
import glob
import os
import shlex
import subprocess
import sys

from scan_shift import read_netlist, read_settings, write_models

TIMEOUT_S = 600


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL, or a gate netlist, with the models it needs")
    parser.add_argument("--settings", help="flow settings, to map the kit's cell models onto a gate netlist")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list, given as -f FILE")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    sources = list(args.sources)
    if args.settings:
        settings = read_settings(args.settings)
        own_models = {os.path.splitext(os.path.basename(path))[0] for path in sources if path.endswith(".sv")}
        instances = {}
        for path in sources:
            if path.endswith(".v"):
                instances.update(read_netlist(path)[0])
        masters = {master for master, _ in instances.values()} - own_models
        connected = {master for master, pins in instances.values() if pins}
        cell_file = os.path.join(args.work, "cells.v")
        kit_models = glob.glob(os.path.join(settings["platform"], "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v"))
        write_models(masters, masters - connected, own_models, kit_models, cell_file)
        sources.insert(0, cell_file)

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for path in [*sources, args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.work, "reset.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(args.simulator) + ["-f", file_list], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            handle.write(f"{error}\n")
            status = "no result"
    lines = open(log).read().splitlines()

    misses = [line.split("RESET FAIL ", 1)[1] for line in lines if "RESET FAIL " in line]
    for line in lines:
        if line.startswith("reset "):
            print(line)
    if status != 0:
        misses.append(f"the simulation ended with {status} (see {log})")
    if "RESET PASS" not in lines and not misses:
        misses.append("the testbench did not finish its checks")
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"reset check of {os.path.basename(os.path.normpath(args.work))}: {'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
