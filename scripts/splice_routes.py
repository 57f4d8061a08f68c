#!/usr/bin/env python3
"""Copy the routing of some nets from one DEF of a design into another, leaving every other line."""
import argparse
import sys


def net_entries(lines, path):
    """Name to (first, last) line index of each entry of the NETS section."""
    entries = {}
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        sys.exit(f"splice_routes: no NETS section in {path}")
    index = start + 1
    while not lines[index].startswith("END NETS"):
        line = lines[index].strip()
        if not line.startswith("- "):
            sys.exit(f"splice_routes: {path}:{index + 1}: unexpected line in NETS")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[name] = (first, index)
        index += 1
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF that keeps every net but those given")
    parser.add_argument("--routed", required=True, help="DEF that holds the new routing")
    parser.add_argument("--nets", required=True, help="file with a net name first on each line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.split()[0] for line in handle if line.strip()]
    with open(arguments.base) as handle:
        base = handle.read().split("\n")
    with open(arguments.routed) as handle:
        routed = handle.read().split("\n")
    base_entries = net_entries(base, arguments.base)
    routed_entries = net_entries(routed, arguments.routed)

    replacements = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"splice_routes: net {name} is missing from one of the files")
        first, last = routed_entries[name]
        entry = routed[first:last + 1]
        if not any("+ ROUTED" in line for line in entry):
            sys.exit(f"splice_routes: net {name} has no routing in {arguments.routed}")
        base_first, base_last = base_entries[name]
        if base[base_first].split("+")[0].split() != routed[first].split("+")[0].split():
            sys.exit(f"splice_routes: net {name} has other pins in the two files")
        replacements[base_first] = (base_last, entry)

    spliced = []
    index = 0
    while index < len(base):
        if index in replacements:
            last, entry = replacements[index]
            spliced.extend(entry)
            index = last + 1
        else:
            spliced.append(base[index])
            index += 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(spliced))
    print(f"splice_routes: {len(replacements)} nets spliced into {arguments.out}")


if __name__ == "__main__":
    main()
