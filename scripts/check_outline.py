#!/usr/bin/env python3
"""Holds a layout's die and core to the outline fixed at RTL freeze (flow/settings.tcl)."""
import argparse
import re
import subprocess
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--min-aspect", type=float, default=1.0)
parser.add_argument("--max-aspect", type=float, default=1.2)
args = parser.parse_args()


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("BUILD_DIR", "build")
    script = (f'source {{{path}}}\nforeach name {{die_width die_height core_width core_height core_margin die_area_limit aspect_limit}} '
              '{ if {[info exists $name]} { puts "$name\\t[set $name]" } }\n')
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
    return {name: float(value) for name, value in (line.split("\t") for line in result.stdout.splitlines())}


fixed = read_settings(args.settings)
units = None
diearea = None
rows = []
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            diearea = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif line.startswith("COMPONENTS"):
            break

if units is None or diearea is None or not rows:
    print("FAIL outline: no UNITS, DIEAREA or ROW in", args.def_file)
    sys.exit(1)
if len(diearea) != 4:
    print("FAIL outline: the die is not a rectangle")
    sys.exit(1)
width = (diearea[2] - diearea[0]) / units
height = (diearea[3] - diearea[1]) / units
row_ys = sorted({y for _, y, _ in rows})
row_height = (row_ys[1] - row_ys[0]) if len(row_ys) > 1 else 0
core_x0 = min(x for x, _, _ in rows)
core_x1 = max(x1 for _, _, x1 in rows)
core_y0 = row_ys[0]
core_y1 = row_ys[-1] + row_height
core_width = (core_x1 - core_x0) / units
core_height = (core_y1 - core_y0) / units
aspect = height / width
print(f"die {width:.3f} x {height:.3f} um (fixed {fixed['die_width']:.3f} x {fixed['die_height']:.3f})")
print(f"core {core_width:.3f} x {core_height:.3f} um at ({core_x0 / units:.3f}, {core_y0 / units:.3f}) "
      f"(fixed {fixed['core_width']:.3f} x {fixed['core_height']:.3f} at {fixed['core_margin']:.3f})")
print(f"FIGURE aspect_ratio {aspect:.4f}")
failed = False
checks = [
    ("die width", width, fixed["die_width"]),
    ("die height", height, fixed["die_height"]),
    ("die origin x", diearea[0] / units, 0.0),
    ("die origin y", diearea[1] / units, 0.0),
    ("core width", core_width, fixed["core_width"]),
    ("core height", core_height, fixed["core_height"]),
    ("core origin x", core_x0 / units, fixed["core_margin"]),
    ("core origin y", core_y0 / units, fixed["core_margin"]),
]
for name, measured, wanted in checks:
    if abs(measured - wanted) > 0.5 / units:
        print(f"FAIL outline: {name} {measured:.3f} um, fixed at {wanted:.3f} um")
        failed = True
if "aspect_limit" in fixed:
    # a derivative's own limits: the die's area, and its longer side against its shorter in
    # either direction
    area = width * height
    longer = max(width, height) / min(width, height)
    print(f"die area {area:.0f} um2 (at most {fixed['die_area_limit']:.0f}), longer side {longer:.4f} of the shorter (at most {fixed['aspect_limit']})")
    if area > fixed["die_area_limit"]:
        print(f"FAIL outline: die area {area:.0f} um2 over {fixed['die_area_limit']:.0f}")
        failed = True
    if longer > fixed["aspect_limit"]:
        print(f"FAIL outline: longer side {longer:.4f} of the shorter, over {fixed['aspect_limit']}")
        failed = True
elif not args.min_aspect <= aspect <= args.max_aspect:
    print(f"FAIL outline: aspect {aspect:.4f} outside {args.min_aspect} to {args.max_aspect}")
    failed = True
if failed:
    sys.exit(1)
print("PASS outline")
