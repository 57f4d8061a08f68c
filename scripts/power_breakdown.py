#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

CLASSES = ["SRAM macros", "clock gates", "clock buffers", "sequential cells", "hold buffers", "repair buffers",
           "other logic", "fill and tap"]
SHORT = ["sram", "gates", "clkbuf", "seq", "hold", "repair", "logic"]
UNITS = ["u_fill", "u_gather", "u_quant", "u_bounds", "u_pack", "u_csr", "u_csr_bridge"]
REPAIR = ("rebuffer", "split", "load_slew", "port_buffer")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def classify(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "sequential cells"
    if PHYSICAL.match(cell):
        return "fill and tap"
    if "." not in name and name.startswith("clk"):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR):
        return "repair buffers"
    return "other logic"


def unit_of(name, kind):
    if "." in name:
        return name.split(".", 1)[0]
    if kind == "clock buffers":
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    return "top"


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[:2]
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()}")
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, 1):
            # the annotation loop closes the file
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number} does not parse: {line.strip()}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def summarize(folder, clocks, macro_mw):
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))

    def pin(instance, name):
        key = f"{instance}.{name}"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    roots = []
    for clock in clocks:
        if clock not in activity:
            fail(f"no activity for the clock port {clock}")
        roots.append(activity[clock])

    # a gated clock can toggle at a root's rate only with another duty, so both are compared
    def full_rate(rate, duty):
        return any(rate > 0 and abs(rate / root - 1) < 0.005 and abs(duty - high) < 0.01 for root, high in roots)

    summary = {"classes": {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES},
               "units": defaultdict(lambda: defaultdict(float)), "srams": [],
               "clock": {part: [0, 0.0] for part in ["buffers above the gates", "buffers below a gate", "clock gates"]},
               "flops": {part: [0, 0.0] for part in ["free-running clock", "behind a gate", "no clock"]}}
    for name, cell, internal, switching, leakage, total in rows:
        kind = classify(name, cell)
        entry = summary["classes"][kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value * 1e3
        summary["units"][unit_of(name, kind)][kind] += total * 1e3

        if kind == "SRAM macros":
            clock_rate, _ = pin(name, "clk")
            enable_rate, enable_duty = pin(name, "ce_in")
            summary["srams"].append((name, total * 1e3, clock_rate / max(root for root, _ in roots), enable_duty,
                                     enable_rate))
        elif kind == "clock buffers":
            part = "buffers above the gates" if full_rate(*pin(name, "A")) else "buffers below a gate"
            summary["clock"][part][0] += 1
            summary["clock"][part][1] += total * 1e3
        elif kind == "clock gates":
            summary["clock"]["clock gates"][0] += 1
            summary["clock"]["clock gates"][1] += total * 1e3
        elif kind == "sequential cells":
            rate, duty = pin(name, "CLK")
            part = "no clock" if rate == 0 else "free-running clock" if full_rate(rate, duty) else "behind a gate"
            summary["flops"][part][0] += 1
            summary["flops"][part][1] += total * 1e3

    summary["srams"].sort()
    summary["fixed"] = len(summary["srams"]) * macro_mw
    summary["total"] = sum(entry[4] for entry in summary["classes"].values()) + summary["fixed"]
    return summary


def unit_order(units):
    srams = sorted(unit for unit in units if units[unit].get("SRAM macros"))
    named = [unit for unit in UNITS if unit in units]
    last = ["clock tree", "spares", "top"]
    rest = sorted(unit for unit in units if unit not in srams + named + last)
    return named + rest + srams + [unit for unit in last if unit in units]


def print_single(summary, macro_mw):
    total = summary["total"]
    print(f"{'class':<24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for kind, entry in summary["classes"].items():
        sums = [a + b for a, b in zip(sums, entry)]
        print(f"{kind:<24} {entry[0]:>7} " + " ".join(f"{value:>9.3f}" for value in entry[1:]) +
              f" {100 * entry[4] / total:>5.1f}%")
    fixed = f"SRAM charge {len(summary['srams'])}x{macro_mw:g}"
    print(f"{fixed:<24} {'':>7} {'':>9} {'':>9} {'':>9} {summary['fixed']:>9.3f} "
          f"{100 * summary['fixed'] / total:>5.1f}%")
    print(f"{'total':<24} {sums[0]:>7} " + " ".join(f"{value:>9.3f}" for value in sums[1:3]) +
          f" {sums[3]:>9.3f} {total:>9.3f}")

    print(f"\n{'unit (mW)':<14} " + " ".join(f"{label:>7}" for label in SHORT) + f" {'total':>8}")
    units = summary["units"]
    for unit in unit_order(units):
        values = [units[unit].get(kind, 0.0) for kind in CLASSES[:len(SHORT)]]
        print(f"{unit:<14} " + " ".join(f"{value:>7.3f}" for value in values) + f" {sum(units[unit].values()):>8.3f}")

    print(f"\n{'SRAM':<14} {'mW':>7} {'clk rate':>8} {'ce duty':>8} {'ce toggles/s':>12}")
    for name, power, clock_rate, duty, rate in summary["srams"]:
        print(f"{name:<14} {power:>7.3f} {clock_rate:>8.3f} {duty:>8.3f} {rate:>12.4g}")

    print(f"\n{'clock tree':<24} {'cells':>7} {'mW':>8}")
    for part, (count, power) in summary["clock"].items():
        print(f"{part:<24} {count:>7} {power:>8.3f}")

    print(f"\n{'flops':<24} {'cells':>7} {'mW':>8}")
    for part, (count, power) in summary["flops"].items():
        print(f"{part:<24} {count:>7} {power:>8.3f}")


def print_compare(base, new):
    def table(title, labels, old, now, digits=3):
        print(f"\n{title:<24} {'baseline':>9} {'new':>9} {'change':>9}")
        for label in labels:
            a, b = old.get(label, 0.0), now.get(label, 0.0)
            print(f"{label:<24} {a:>9.{digits}f} {b:>9.{digits}f} {b - a:>+9.{digits}f}")

    classes = lambda s: {**{kind: entry[4] for kind, entry in s["classes"].items()},
                         "SRAM charge": s["fixed"], "total": s["total"]}
    table("class (mW)", CLASSES + ["SRAM charge", "total"], classes(base), classes(new))

    units = lambda s: {unit: sum(values.values()) for unit, values in s["units"].items()}
    labels = unit_order({**base["units"], **new["units"]})
    table("unit (mW)", labels, units(base), units(new))

    names = sorted({row[0] for row in base["srams"] + new["srams"]})
    table("SRAM (mW)", names, {row[0]: row[1] for row in base["srams"]}, {row[0]: row[1] for row in new["srams"]})
    table("SRAM clk rate", names, {row[0]: row[2] for row in base["srams"]},
          {row[0]: row[2] for row in new["srams"]})
    table("SRAM ce duty", names, {row[0]: row[3] for row in base["srams"]}, {row[0]: row[3] for row in new["srams"]})

    for key, title in (("clock", "clock tree"), ("flops", "flops")):
        parts = list(base[key])
        table(f"{title} (cells)", parts, {p: base[key][p][0] for p in parts}, {p: new[key][p][0] for p in parts}, 0)
        table(f"{title} (mW)", parts, {p: base[key][p][1] for p in parts}, {p: new[key][p][1] for p in parts})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder holding power/ and activity/")
    parser.add_argument("--compare", metavar="NEW", help="a second folder, shown against the first")
    parser.add_argument("--clocks", default="clk,cfg_clk", help="clock ports whose rate counts as free-running")
    parser.add_argument("--macro-mw", type=float, default=6.0, help="fixed charge per SRAM in sign-off's settings")
    args = parser.parse_args()
    clocks = args.clocks.split(",")

    base = summarize(args.folder, clocks, args.macro_mw)
    if args.compare:
        print_compare(base, summarize(args.compare, clocks, args.macro_mw))
    else:
        print_single(base, args.macro_mw)


if __name__ == "__main__":
    main()
