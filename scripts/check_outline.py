#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--min-aspect", type=float, default=1.0)
parser.add_argument("--max-aspect", type=float, default=1.2)
args = parser.parse_args()

units = None
diearea = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            diearea = [int(value) for value in re.findall(r"-?\d+", line)]
            break

if units is None or diearea is None:
    print("FAIL outline: no UNITS or DIEAREA in", args.def_file)
    sys.exit(1)
if len(diearea) != 4:
    print("FAIL outline: the die is not a rectangle")
    sys.exit(1)
width = (diearea[2] - diearea[0]) / units
height = (diearea[3] - diearea[1]) / units
aspect = height / width
print(f"die {width:.3f} x {height:.3f} um")
print(f"FIGURE aspect_ratio {aspect:.4f}")
if not args.min_aspect <= aspect <= args.max_aspect:
    print(f"FAIL outline: aspect {aspect:.4f} outside {args.min_aspect} to {args.max_aspect}")
    sys.exit(1)
print("PASS outline")
