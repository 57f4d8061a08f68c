#!/usr/bin/env python3
"""Prints how much of each routing layer's track length the signal wires use in strips along the west and east edges."""

import argparse
import re
import sys

PITCHES_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def clipped(a0, a1, low, high):
    a0, a1 = min(a0, a1), max(a0, a1)
    return max(0, min(a1, high) - max(a0, low))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--depth", type=float, default=20.0, help="strip depth from the edge in um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    depth = round(args.depth * units)
    strips = {"west": (x0, x0 + depth), "east": (x1 - depth, x1)}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        print("edge wiring: no NETS section")
        return 1

    used = {(strip, layer): 0 for strip in strips for layer in PITCHES_UM}
    segment = re.compile(r"(?:ROUTED|NEW) (M\d+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: \S+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: \S+)? \)")
    for layer, ax, ay, bx, by in segment.findall(nets.group(1)):
        if layer not in PITCHES_UM:
            continue
        ax, ay = int(ax), int(ay)
        bx = ax if bx == "*" else int(bx)
        by = ay if by == "*" else int(by)
        for strip, (low, high) in strips.items():
            if ay == by:
                used[(strip, layer)] += clipped(ax, bx, low, high)
            elif low <= ax <= high:
                used[(strip, layer)] += abs(by - ay)

    height = (y1 - y0) / units
    print(f"{'strip':<6}{'layer':<7}{'wire (um)':>11}{'of tracks':>11}")
    for (strip, layer), length in used.items():
        capacity = args.depth * height / PITCHES_UM[layer]
        print(f"{strip:<6}{layer:<7}{length / units:>11.0f}{100 * length / units / capacity:>10.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
