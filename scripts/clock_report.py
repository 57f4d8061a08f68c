#!/usr/bin/env python3
"""Reports clock insertion delay and skew of a layout at each corner and holds them to the budget."""

import argparse
import fnmatch
import os
import shlex
import subprocess
import sys
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")
TIMEOUT_S = 1200


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("BUILD_DIR", "build")
    script = f'source {{{path}}}\nforeach name [info vars] {{ if {{![array exists $name]}} {{ puts "$name\\t[set $name]" }} }}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def corner_figures(table):
    sinks = defaultdict(list)
    for line in open(table):
        clock, name, insertion, trunk, gate, leaf, early = line.rstrip("\n").split("\t")
        insertion, trunk, gate, leaf, early = map(float, (insertion, trunk, gate, leaf, early))
        sinks[clock].append({
            "name": name,
            "insertion": insertion,
            "early": early,
            "trunk": trunk,
            "tree": insertion - trunk,
            "gate": gate,
            "leaf": insertion - leaf,
        })
    figures = {}
    for clock, rows in sinks.items():
        figures[clock] = {
            "sinks": len(rows),
            "insertion": max(row["insertion"] for row in rows),
            "skew": max(row["insertion"] for row in rows) - min(row["insertion"] for row in rows),
            **{part: max(row[part] for row in rows) for part in ("trunk", "tree", "gate", "leaf")},
            "latest": max(rows, key=lambda row: row["insertion"])["name"],
            "pins": {row["name"]: row for row in rows},
        }
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF of a layout after the clock tree")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tool", required=True, help="layout tool command that runs a Tcl script given last")
    parser.add_argument("--insertion", type=float, default=350.0)
    parser.add_argument("--skew", type=float, default=80.0)
    parser.add_argument("--trunk", type=float, default=85.0)
    parser.add_argument("--tree", type=float, default=265.0)
    parser.add_argument("--pin", action="append", default=[], help="instance whose clock pin arrivals are printed")
    parser.add_argument("--gate", action="append", default=[],
                        help="clock gates (a glob) whose lag, from the gate's clock input to its registers, is printed")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
    if not os.path.exists(args.layout):
        print(f"MISS: no layout after the clock tree at '{args.layout}'")
        print("clock report: FAIL")
        return 1

    misses = []
    results = {}
    running = {}
    for corner in CORNERS:
        table = os.path.join(args.work, f"{corner.lower()}.tsv")
        if os.path.exists(table):
            os.remove(table)
        libraries = [library.replace("_SS_", f"_{corner}_") for library in settings["slow_libs"].split()]
        env = dict(os.environ, CLOCK_LAYOUT=args.layout, CLOCK_TABLE=table,
                   CLOCK_LIBERTY=" ".join(libraries), CLOCK_SPEF=os.path.join(args.work, f"{corner.lower()}.spef"))
        log = open(os.path.join(args.work, f"{corner.lower()}.log"), "w")
        try:
            running[corner] = (subprocess.Popen(shlex.split(args.tool) + [script], env=env, stdout=log, stderr=subprocess.STDOUT), table)
        except OSError as error:
            misses.append(f"the {corner} run did not start: {error}")
    for corner, (process, table) in running.items():
        try:
            status = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "no result"
        if status != 0 or not os.path.exists(table):
            misses.append(f"the {corner} run ended with {status} (see {args.work}/{corner.lower()}.log)")
            continue
        results[corner] = corner_figures(table)

    # the gate and the leaf wire are parts of the tree, printed for the reader but held to no limit
    limits = {part: getattr(args, part) for part in ("insertion", "skew", "trunk", "tree")}
    print(f"{'corner':<7}{'clock':<9}{'sinks':>7}{'insertion':>11}{'skew':>7}{'trunk':>7}{'tree':>7}{'gate':>7}{'leaf':>7}")
    print(f"{'limit':<16}{'':>7}{limits['insertion']:>11.1f}{limits['skew']:>7.1f}{limits['trunk']:>7.1f}{limits['tree']:>7.1f}{'':>7}{'':>7}")
    for corner, figures in results.items():
        for clock, figure in sorted(figures.items()):
            print(f"{corner:<7}{clock:<9}{figure['sinks']:>7}{figure['insertion']:>11.1f}{figure['skew']:>7.1f}"
                  f"{figure['trunk']:>7.1f}{figure['tree']:>7.1f}{figure['gate']:>7.1f}{figure['leaf']:>7.1f}")
            if clock == "none":
                misses.append(f"{figure['sinks']} clock pins reach no clock port")
                continue
            for part, limit in limits.items():
                if figure[part] > limit:
                    misses.append(f"{corner} {clock}: {part} {figure[part]:.1f} ps is over {limit:.0f} ps")
    for corner in results:
        if "clk" in results[corner]:
            print(f"FIGURE clock_insertion_{corner.lower()}_ps {results[corner]['clk']['insertion']:.1f}")
            print(f"FIGURE clock_skew_{corner.lower()}_ps {results[corner]['clk']['skew']:.1f}")
    if "SS" in results and "clk" in results["SS"]:
        print(f"latest clk pin at SS: {results['SS']['clk']['latest']}")

    for name in args.pin:
        for corner, figures in results.items():
            row = next((figure["pins"][name] for figure in figures.values() if name in figure["pins"]), None)
            if row is None:
                misses.append(f"no clock pin of {name} at {corner}")
                continue
            print(f"pin {name} {corner}: late {row['insertion']:.1f} ps, early {row['early']:.1f} ps, "
                  f"midway {(row['insertion'] + row['early']) / 2:.1f} ps")

    # lag of the named clock gates: the registers behind a gate take the clock this much after the
    # gate's input does, so the gate's enable must settle that much earlier
    for pattern in args.gate:
        for corner in CORNERS:
            path = os.path.join(args.work, f"{corner.lower()}.tsv.gates")
            if corner not in results or not os.path.exists(path):
                misses.append(f"no clock gate table at {corner}")
                continue
            rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
            chosen = sorted(row for row in rows if fnmatch.fnmatchcase(row[0], pattern))
            if not chosen:
                misses.append(f"no clock gate {pattern} at {corner}")
                continue
            for name, gate_in, registers, count in chosen:
                print(f"gate {name} {corner}: clock in {float(gate_in):.1f} ps, {count} registers at {float(registers):.1f} ps, "
                      f"lag {float(registers) - float(gate_in):.1f} ps")

    for miss in misses:
        print(f"MISS: {miss}")
    print(f"clock report: {'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
