#!/usr/bin/env python3
"""Finds exactly one clock gate between the clk port and each SRAM's clock pin of a layout."""
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--port", default="clk")
args = parser.parse_args()

env = dict(os.environ)
env.setdefault("FLOW_HOME", "/opt/orfs/flow")
env.setdefault("BUILD_DIR", "build")
result = subprocess.run(["tclsh"], input=f"source {{{args.settings}}}\nputs $macro_master\n", capture_output=True,
                        text=True, env=env)
if result.returncode != 0 or not result.stdout.strip():
    print(f"FAIL sram gates: cannot read macro_master from {args.settings}: {result.stderr.strip()}")
    sys.exit(1)
macro_master = result.stdout.strip()

text = open(args.def_file).read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not components or not nets:
    print(f"FAIL sram gates: no COMPONENTS or NETS in {args.def_file}")
    sys.exit(1)

masters = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
    masters[match.group(1)] = match.group(2)

# clock pins: the nets of a tree are driven from these outputs, and a gate's clock comes in on CLK
outputs = {"Y", "GCLK"}
net_of = {}
driver_of = {}
port_nets = set()
for entry in nets.group(1).split("\n    - ")[1:]:
    name = entry.split(None, 1)[0]
    head = entry.split("+", 1)[0]
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if inst == "PIN":
            if pin == args.port:
                port_nets.add(name)
            continue
        net_of[(inst, pin)] = name
        if pin in outputs:
            driver_of[name] = (inst, pin)

srams = sorted(inst for inst, master in masters.items() if master == macro_master)
if not srams:
    print(f"FAIL sram gates: no {macro_master} in {args.def_file}")
    sys.exit(1)

failures = 0
for sram in srams:
    net = net_of.get((sram, "clk"))
    gates = []
    path = []
    while net is not None and net not in port_nets and len(path) < 50:
        if net not in driver_of:
            net = None
            break
        inst, pin = driver_of[net]
        master = masters.get(inst, "?")
        path.append(f"{inst} ({master})")
        if master.startswith("ICG"):
            gates.append(inst)
            enable = net_of.get((inst, "ENA"))
            tied = enable is None or (enable in driver_of and masters[driver_of[enable][0]].startswith("TIE"))
            if tied:
                print(f"FAIL sram gates: {sram}: the gate {inst} has no driven enable")
                failures += 1
            net = net_of.get((inst, "CLK"))
        elif master.startswith(("BUF", "INV")):
            net = net_of.get((inst, "A"))
        else:
            net = None
    if net not in port_nets:
        print(f"FAIL sram gates: {sram}: the clock path does not reach the {args.port} port ({' <- '.join(path)})")
        failures += 1
    elif len(gates) != 1:
        print(f"FAIL sram gates: {sram}: {len(gates)} clock gates on the path from {args.port}, not 1")
        failures += 1
    else:
        print(f"sram gates: {sram} behind {gates[0]} ({masters[gates[0]]}), {len(path)} cells from {args.port}")

if failures:
    print(f"FAIL sram gates: {failures} of {len(srams)} SRAMs")
    sys.exit(1)
print(f"sram gates: PASS, {len(srams)} SRAMs each behind exactly one clock gate")
