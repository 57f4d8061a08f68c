#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT_PCT = 35.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
args = parser.parse_args()

component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
counts = {"L": 0, "SL": 0, "R": 0, "other": 0}
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = component.match(line)
        if not match:
            continue
        master = match.group(1)
        # physical-only cells carry no logic and are left out
        if master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram")):
            continue
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        counts[suffix.group(1) if suffix else "other"] += 1

total = sum(counts.values())
if total == 0:
    print("FAIL vt_mix: no standard cells found in", args.def_file)
    sys.exit(1)
slvt_pct = 100.0 * counts["SL"] / total
print(f"cells {total}  LVT {counts['L']}  SLVT {counts['SL']}  RVT {counts['R']}  other {counts['other']}")
print(f"FIGURE slvt_pct {slvt_pct:.2f}")
if counts["other"]:
    print("FAIL vt_mix: cells of no known Vt flavour")
    sys.exit(1)
if slvt_pct > args.limit:
    print(f"FAIL vt_mix: SLVT {slvt_pct:.2f}% over {args.limit}%")
    sys.exit(1)
print("PASS vt_mix")
