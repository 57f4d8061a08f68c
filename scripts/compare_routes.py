#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one design."""
import argparse
import re
import sys


def net_routes(path):
    routes = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"compare_routes: no NETS section in {path}")
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        wiring = entry.find("+ ROUTED")
        routes[name] = re.sub(r"\s+", " ", entry[wiring:]) if wiring >= 0 else ""
    return routes


def layer_shapes(routing):
    """Per layer, the wire segments, patches and vias of one net's routing, vias under their cut layer."""
    shapes = {}
    for piece in re.split(r"\+ ROUTED |NEW ", routing)[1:]:
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", " ".join(tokens[1:]))
        via = re.search(r"\) (VIA\S+)", " ".join(tokens))
        rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", " ".join(tokens))
        if via:
            cut = re.match(r"VIA(\d)", via.group(1))
            name = f"V{cut.group(1)}" if cut else via.group(1)
            shapes.setdefault(name, []).append((via.group(1), points[-1]))
        if rect:
            shapes.setdefault(layer, []).append(("rect", points[0], rect.groups()))
        elif len(points) > 1:
            shapes.setdefault(layer, []).append(("wire", tuple(points)))
    return {layer: sorted(items) for layer, items in shapes.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched", help="nets that the change routed again, one a line")
    parser.add_argument("--clock", default="clk|clknet|gclk|_clk", help="pattern of clock net names")
    arguments = parser.parse_args()
    before = net_routes(arguments.start)
    after = net_routes(arguments.final)
    touched = set()
    if arguments.touched:
        with open(arguments.touched) as handle:
            touched = {line.strip() for line in handle if line.strip()}
    changed = {name for name in before.keys() & after.keys() if before[name] != after[name]}
    clock = re.compile(arguments.clock, re.IGNORECASE)
    others = sorted(changed - touched)
    print(f"nets: {len(before)} before, {len(after)} after, {len(after.keys() - before.keys())} new, "
          f"{len(before.keys() - after.keys())} gone")
    print(f"rewired: {len(changed)} nets, {len(changed & touched)} of them routed again on purpose, "
          f"{len(others)} neighbours")
    clocks = [name for name in before if clock.search(name)]
    if not clocks:
        sys.exit("compare_routes: no net matches the clock pattern")
    print(f"clock nets rewired: {len([name for name in changed if clock.search(name)])} of {len(clocks)}")
    layers = set()
    for name in changed | (after.keys() - before.keys()):
        old = layer_shapes(before.get(name, ""))
        new = layer_shapes(after[name])
        layers.update(layer for layer in old.keys() | new.keys() if old.get(layer) != new.get(layer))
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))
    print(f"layers changed: {' '.join(sorted(layers, key=order)) if layers else 'none'}")
    for name in others[:20]:
        print(f"  neighbour {name}")


if __name__ == "__main__":
    main()
