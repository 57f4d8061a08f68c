#!/usr/bin/env python3
"""Worst setup slack of each path class from a summary of the worst path to every endpoint."""

import argparse
import re
import sys
from collections import defaultdict

CLASSES = [
    ("event counters", r"u_csr\.g_counter"),
    ("fill box reduction", r"u_fill\."),
    ("plane coder", r"u_quant\.u_plane_coder"),
    ("exponent coder", r"u_quant\.u_exponent"),
    ("vertex coder", r"u_quant\.u_vertex_coder"),
    ("crossbar operands", r"u_gather\.u_crossbar"),
    ("scheduler", r"u_gather\.u_scheduler"),
    ("clock gates", r"u_icg/ENA"),
]
LINE = re.compile(r"(\S+) \(\S+\) (\S+) \(\S+\)\s+(-?[\d.]+)$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("summary")
args = parser.parse_args()

worst = {}
failing = defaultdict(int)
paths = 0
for line in open(args.summary):
    match = LINE.match(line.strip())
    if not match:
        continue
    start, end, slack = match.group(1), match.group(2), float(match.group(3))
    paths += 1
    if "u_ram" in start or "u_ram" in end:
        name = "SRAM reads and writes"
    elif re.match(r"(ret_|leaf_)", start) or re.match(r"(ret_|leaf_)", end):
        name = "stream ports"
    else:
        name = next((label for label, pattern in CLASSES if re.search(pattern, end)), "other " + end.split(".")[0])
    if slack < 0:
        failing[name] += 1
    if name not in worst or slack < worst[name][0]:
        worst[name] = (slack, start, end)

if not paths:
    print(f"FAIL path classes: no path in {args.summary}")
    sys.exit(1)
for name, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
    print(f"{slack:8.1f} ps {failing[name]:6d} failing  {name:24s} {start} -> {end}")
