#!/usr/bin/env python3
"""Routing usage of a global route by layer, over the die and over the center channel, and a map of it."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# preferred direction and track pitch in um of the signal layers
LAYERS = {"M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}
# the SRAMs block these layers over their whole area
MACRO_LAYERS = ("M1", "M2", "M3", "M4")


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("BUILD_DIR", "build")
    script = f'source {{{path}}}\nforeach name {{macro_places center_box die_width die_height}} {{ if {{[info exists $name]}} {{ puts "$name\\t[set $name]" }} }}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def read_guides(path):
    """Wire segments of each net (rectangles over more than one gcell), and the gcell size."""
    segments = []
    size = None
    with open(path) as handle:
        net = None
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = map(int, words[:4])
                cell = min(x1 - x0, y1 - y0)
                size = cell if size is None else min(size, cell)
                segments.append((net, words[4], x0, y0, x1, y1))
    return segments, size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--map", help="PGM file for the map of the highest usage of each gcell")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    segments, size = read_guides(args.guides)
    units = args.units
    columns = int(float(settings["die_width"]) * units // size) + 1
    rows = int(float(settings["die_height"]) * units // size) + 1

    # macros in gcells
    places = settings.get("macro_places", "").split()
    blocked = set()
    for index in range(0, len(places), 4):
        x, y = float(places[index + 2]), float(places[index + 3])
        for column in range(int(x * units // size), int((x + 33.25) * units // size) + 1):
            for row in range(int(y * units // size), int((y + 84.0) * units // size) + 1):
                blocked.add((column, row))

    demand = defaultdict(lambda: defaultdict(set))
    for net, layer, x0, y0, x1, y1 in segments:
        if layer not in LAYERS:
            continue
        direction = LAYERS[layer][0]
        first_column, last_column = x0 // size, (x1 - 1) // size
        first_row, last_row = y0 // size, (y1 - 1) // size
        if direction == "H" and last_column == first_column or direction == "V" and last_row == first_row:
            continue
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                demand[layer][(column, row)].add(net)

    def capacity(layer, cell):
        if layer in MACRO_LAYERS and cell in blocked:
            return 0.0
        return size / units / LAYERS[layer][1]

    box = [float(value) for value in settings.get("center_box", "").split()]
    center = (lambda column, row: box[0] * units <= column * size < box[2] * units and box[1] * units <= row * size < box[3] * units) if box else None
    totals = {}
    for layer in LAYERS:
        for region in ("die", "center"):
            used = available = 0.0
            for column in range(columns):
                for row in range(rows):
                    if region == "center" and not (center and center(column, row)):
                        continue
                    available += capacity(layer, (column, row))
                    used += len(demand[layer].get((column, row), ()))
            totals[(layer, region)] = (used, available)
    for region in ("die", "center"):
        if region == "center" and not box:
            continue
        used = sum(totals[(layer, region)][0] for layer in LAYERS)
        available = sum(totals[(layer, region)][1] for layer in LAYERS)
        by_layer = " ".join(f"{layer} {100 * totals[(layer, region)][0] / max(totals[(layer, region)][1], 1):.1f}%" for layer in LAYERS)
        print(f"usage {region}: {100 * used / available:.1f}% ({by_layer})")

    # gcells over 90% on some layer, in the center and over the die
    crowded = defaultdict(int)
    peak = {}
    for column in range(columns):
        for row in range(rows):
            worst = 0.0
            for layer in LAYERS:
                limit = capacity(layer, (column, row))
                count = len(demand[layer].get((column, row), ()))
                if limit > 0:
                    worst = max(worst, count / limit)
                elif count:
                    worst = max(worst, 2.0)
            peak[(column, row)] = worst
            if worst > 0.9:
                crowded["die"] += 1
                if center and center(column, row):
                    crowded["center"] += 1
    center_cells = sum(1 for column in range(columns) for row in range(rows) if center and center(column, row))
    print(f"gcells with a layer over 90%: {100 * crowded['die'] / (columns * rows):.1f}% of the die"
          + (f", {100 * crowded['center'] / max(center_cells, 1):.1f}% of the center channel" if box else ""))

    if args.map:
        with open(args.map, "w") as handle:
            handle.write(f"P2\n{columns} {rows}\n100\n")
            for row in reversed(range(rows)):
                handle.write(" ".join(str(min(100, round(100 * peak[(column, row)] / 1.2))) for column in range(columns)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
