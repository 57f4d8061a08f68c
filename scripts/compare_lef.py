#!/usr/bin/env python3
"""Compares a grade's abstract with release 1.0's: outline, pin names, directions, layers and shapes,
supply pins included, and the obstructions on M8 and M9, where the top may route between the
supply straps, must be equal."""

import argparse
import sys

from compare_views import Unreadable, read_lef

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef", help="abstract of the grade")
parser.add_argument("reference", help="abstract of release 1.0")
parser.add_argument("--design", default="serpens_cpb")
args = parser.parse_args()

TOP_LAYERS = ("M8", "M9")


def top_obstructions(path):
    """Rectangles of the obstructions on the layers the top may route over the block."""
    shapes = set()
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words and words[0] == "RECT" and layer in TOP_LAYERS:
            shapes.add((layer, tuple(words[1:5])))
    return shapes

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
top_shapes, reference_top_shapes = top_obstructions(args.lef), top_obstructions(args.reference)
for layer in TOP_LAYERS:
    ours = {shape for shape in top_shapes if shape[0] == layer}
    theirs = {shape for shape in reference_top_shapes if shape[0] == layer}
    if not theirs:
        misses.append(f"release 1.0's abstract has no obstruction on {layer}")
    if ours != theirs:
        misses.append(f"obstructions on {layer}: {len(ours - theirs)} new, {len(theirs - ours)} missing")

supplies = [name for name in pins if pins[name]["use"] in ("POWER", "GROUND")]
print(f"compare_lef: {len(pins)} pins ({len(supplies)} supplies) with {shapes} shapes, "
      f"{len(top_shapes)} obstructions on M8 and M9, "
      f"size {macro['size'][0] / units:.3f} x {macro['size'][1] / units:.3f} um")
for miss in misses[:20]:
    print(f"FAIL compare_lef: {miss}")
if len(misses) > 20:
    print(f"FAIL compare_lef: {len(misses) - 20} more")
if misses:
    sys.exit(1)
print("PASS compare_lef")
