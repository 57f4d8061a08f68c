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
    for name in others[:20]:
        print(f"  neighbour {name}")


if __name__ == "__main__":
    main()
