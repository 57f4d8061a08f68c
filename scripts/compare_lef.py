#!/usr/bin/env python3
"""Compares a grade's abstract with release 1.0's: outline, pin names, directions, layers and shapes,
supply pins included, must be equal."""

import argparse
import sys

from compare_views import Unreadable, read_lef

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef", help="abstract of the grade")
parser.add_argument("reference", help="abstract of release 1.0")
parser.add_argument("--design", default="serpens_cpb")
args = parser.parse_args()

try:
    units, macro, pins, obstructions = read_lef(args.lef, args.design)
    reference_units, reference_macro, reference_pins, reference_obstructions = read_lef(args.reference, args.design)
except (OSError, Unreadable) as error:
    print(f"FAIL compare_lef: {error}")
    sys.exit(1)

misses = []
if units != reference_units:
    misses.append(f"database units {units} against {reference_units}")
for key in ("size", "origin"):
    if macro[key] != reference_macro[key]:
        misses.append(f"{key} {macro[key]} against {reference_macro[key]}")
for name in sorted(set(reference_pins) - set(pins)):
    misses.append(f"pin {name} is missing")
for name in sorted(set(pins) - set(reference_pins)):
    misses.append(f"pin {name} is new")
shapes = 0
for name in sorted(set(pins) & set(reference_pins)):
    pin, reference_pin = pins[name], reference_pins[name]
    for key in ("direction", "use"):
        if pin[key] != reference_pin[key]:
            misses.append(f"pin {name} {key} {pin[key]} against {reference_pin[key]}")
    if sorted(pin["shapes"]) != sorted(reference_pin["shapes"]):
        misses.append(f"pin {name} shapes differ: {sorted(pin['shapes'])[:2]} against {sorted(reference_pin['shapes'])[:2]}")
    shapes += len(pin["shapes"])
if sorted(obstructions) != sorted(reference_obstructions):
    misses.append(f"obstruction layers {sorted(obstructions)} against {sorted(reference_obstructions)}")

supplies = [name for name in pins if pins[name]["use"] in ("POWER", "GROUND")]
print(f"compare_lef: {len(pins)} pins ({len(supplies)} supplies) with {shapes} shapes, "
      f"size {macro['size'][0] / units:.3f} x {macro['size'][1] / units:.3f} um")
for miss in misses[:20]:
    print(f"FAIL compare_lef: {miss}")
if len(misses) > 20:
    print(f"FAIL compare_lef: {len(misses) - 20} more")
if misses:
    sys.exit(1)
print("PASS compare_lef")
