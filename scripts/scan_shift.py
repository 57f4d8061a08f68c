#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate netlist and checks what comes back."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PATTERN_CYCLES = 128
TIMEOUT_S = 1800
CELL_VOLTAGE = re.compile(r"_ASAP7_75t_(\w+)$")
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.S | re.M)
MODULE_NAME = re.compile(r"^module\s+(\w+)", re.M)
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("BUILD_DIR", "build")
    script = f'source {{{path}}}\nforeach name [info vars] {{ if {{![array exists $name]}} {{ puts "$name\\t[set $name]" }} }}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def chain_clocks(settings):
    counts = settings["scan_chains"].split()
    firsts = dict(zip(*[iter(settings["scan_first_chain"].split())] * 2))
    clocks = {}
    for clock, count in zip(counts[0::2], counts[1::2]):
        for number in range(int(firsts[clock]), int(firsts[clock]) + int(count)):
            clocks[number] = clock
    return clocks


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(connections)})
    assigns = {target: source for target, source in ASSIGN.findall(text)}
    return instances, assigns


# cell models

def write_models(masters, physical, own_models, kit_models, path):
    """Maps the kit's RVT models onto every threshold voltage that the netlist uses."""
    voltages = sorted({match.group(1) for match in map(CELL_VOLTAGE.search, masters) if match})
    sources = [open(model).read() for model in sorted(kit_models)]
    written = set()
    with open(path, "w") as handle:
        handle.write("// written by scripts/scan_shift.py from the kit's RVT cell models\n")
        for index, voltage in enumerate(voltages):
            for text in sources:
                if index:
                    text = PRIMITIVE.sub("", text)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{voltage}", text)
                text = MODULE.sub(lambda match: "" if match.group(1) in own_models else match.group(0), text)
                written |= set(MODULE_NAME.findall(text))
                handle.write(text)
        for name in sorted(physical - written):
            handle.write(f"module {name} ();\nendmodule\n")
            written.add(name)
    missing = set(masters) - written
    if missing:
        raise SystemExit(f"scan shift: no model for {', '.join(sorted(missing))}")


# chain tracing

def trace_chains(instances, assigns, numbers):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    outputs = defaultdict(list)
    for target, source in assigns.items():
        outputs[source].append(target)

    def reached(net, port):
        frontier, visited = [(net, 0)], set()
        while frontier:
            current, inverted = frontier.pop(0)
            if current in visited:
                continue
            visited.add(current)
            if current == port or port in outputs.get(current, []):
                return None, inverted, True
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    return name, inverted, False
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if pin == "A" and REPEATER.match(master) and "Y" in pins:
                    frontier.append((pins["Y"], inverted ^ bool(INVERTER.match(master))))
        return None, 0, False

    chains = {}
    seen = set()
    for number in numbers:
        net, flops, parity, ends = f"scan_in[{number}]", 0, 0, False
        while True:
            flop, inverted, ends = reached(net, f"scan_out[{number}]")
            parity ^= inverted
            if flop is None or flop in seen:
                break
            seen.add(flop)
            flops += 1
            parity ^= 1
            net = instances[flop][1].get("QN")
        chains[number] = {"flops": flops, "invert": parity, "ends": ends}
    return chains


# simulation

def read_shift_log(path):
    samples = []
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "shift":
            samples.append((words[2][::-1], words[3][::-1]))
    return samples


def compare(chain, number, samples):
    length = chain["flops"]
    wrong = 0
    compared = 0
    for cycle in range(length, len(samples)):
        sent = samples[cycle - length][0][number]
        returned = samples[cycle][1][number]
        if sent not in "01":
            continue
        expected = str(int(sent) ^ chain["invert"])
        compared += 1
        wrong += returned != expected
    return compared, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list, given as -f FILE")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    os.makedirs(args.work, exist_ok=True)
    clocks = chain_clocks(settings)

    instances, assigns = read_netlist(args.netlist)
    own_models = {os.path.splitext(os.path.basename(path))[0] for path in args.models}
    masters = {master for master, _ in instances.values()} - own_models
    connected = {master for master, pins in instances.values() if pins}
    cell_file = os.path.join(args.work, "cells.v")
    kit_models = glob.glob(os.path.join(settings["platform"], "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v"))
    write_models(masters, masters - connected, own_models, kit_models, cell_file)

    chains = trace_chains(instances, assigns, sorted(clocks))
    longest = max(chain["flops"] for chain in chains.values())
    cycles = longest + PATTERN_CYCLES

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for path in [cell_file, *args.models, args.netlist, args.bench]:
            handle.write(os.path.abspath(path) + "\n")
    log = os.path.join(args.work, "shift.log")
    command = shlex.split(args.simulator) + ["-f", file_list, f"+cycles={cycles}"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            handle.write(f"{error}\n")
            status = "no result"
    samples = read_shift_log(log)

    misses = []
    if status != 0:
        misses.append(f"the simulation ended with {status} (see {log})")
    if len(samples) != cycles:
        misses.append(f"{len(samples)} of {cycles} shift cycles were logged")
    passed = 0
    for number, chain in sorted(chains.items()):
        clock = clocks[number]
        if not chain["ends"] or chain["flops"] == 0:
            misses.append(f"chain {number} does not run from scan_in[{number}] to scan_out[{number}]")
            print(f"chain {number}: broken after {chain['flops']} flops")
            continue
        compared, wrong = compare(chain, number, samples) if samples else (0, 0)
        parity = "inverting" if chain["invert"] else "non-inverting"
        print(f"chain {number}: {chain['flops']} flops on {clock}, {parity}, {compared - wrong} of {compared} bits returned")
        if compared < PATTERN_CYCLES or wrong:
            misses.append(f"chain {number} returned {compared - wrong} of {compared} bits")
        else:
            passed += 1

    lengths = sorted(chain["flops"] for chain in chains.values())
    print(f"scan shift: {len(chains)} chains, {lengths[0]} to {lengths[-1]} flops, {sum(lengths)} in all")
    print(f"FIGURE scan_chains_passed {passed}")
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"scan shift: {'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
