#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
SYNC_FIRST_STAGE = re.compile(r"\.meta(\[|\$|$)")
REPEATERS = ("BUF", "HB", "INV", "CKINV")
SPARE_PREFIX = "spare_"


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("BUILD_DIR", "build")
    script = f'source {{{path}}}\nforeach name [info vars] {{ if {{![array exists $name]}} {{ puts "$name\\t[set $name]" }} }}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def tcl_list(text):
    return text.split()


def read_directions(lefs):
    directions = defaultdict(dict)
    for lef in lefs:
        macro = pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_pin_order(path):
    """Expected (edge, layer, position in um) of each port."""
    order = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "port":
            continue
        port, edge, layer, position = words[:4]
        pitch = float(words[4]) if len(words) > 4 else 0.0
        bus = re.match(r"^(.+)\[(\d+):(\d+)\]$", port)
        names = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)] if bus else [port]
        for offset, name in enumerate(names):
            if name in order:
                raise ValueError(f"{name} appears twice in {path}")
            order[name] = (edge, layer, float(position) + offset * pitch)
    return order


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[unescape(words[1])] = {
            "master": words[2],
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        pins[unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "net": unescape(net.group(1)) if net else None,
            "special": "+ SPECIAL" in entry,
        }
    nets = {}
    for entry in statements(text, "NETS"):
        name = unescape(entry.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    rows = [tuple(int(value) for value in match) for match in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    return units, die, components, pins, nets, rows


class Report:
    def __init__(self):
        self.misses = []

    def check(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", help="pin order file (default: the settings' pin_order)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = settings["platform"]
    lefs = tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    directions = read_directions(lefs)
    sizes = {}
    for lef in lefs:
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[macro] = (float(width), float(height))
    units, die, components, pins, nets, rows = read_def(args.def_file)
    report = Report()

    # core and utilization
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[2] * row[4] for row in rows)
    core_y1 = max(row[1] + row[3] * 270 for row in rows)
    macro_master = settings["macro_master"]
    macros = {name: item for name, item in components.items() if item["master"] == macro_master}
    macro_width, macro_height = sizes[macro_master]
    for item in macros.values():
        core_y1 = max(core_y1, item["y"] + round(macro_height * units))
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units / units
    used = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in components.values() if item["master"] in sizes and not item["master"].startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    ceiling = float(settings["utilization_ceiling"])
    report.check(utilization <= ceiling, f"utilization {100 * utilization:.1f}% is over {100 * ceiling:.0f}%")
    print(f"utilization: {100 * utilization:.1f}% of {core_area:.0f} um2")

    # macros
    report.check(len(macros) == 9, f"{len(macros)} instances of {macro_master}, not 9")
    places = tcl_list(settings.get("macro_places", ""))
    if places:
        # a derivative's banks stand where its outline puts them, with their pins on M4 tracks,
        # which are half a pitch off the grid for a bank mirrored about the x axis
        orients = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
        wanted = {places[index]: (orients[places[index + 1]], round(float(places[index + 2]) * units), round(float(places[index + 3]) * units))
                  for index in range(0, len(places), 4)}
        grid = round(float(settings["macro_grid"]) * units)
        report.check(set(wanted) == set(macros), f"the outline places {sorted(wanted)}, the layout holds {sorted(macros)}")
        for name, item in sorted(macros.items()):
            if not report.check(name in wanted, f"{name} has no place in the outline"):
                continue
            orient, x, y = wanted[name]
            report.check(item["orient"] == orient, f"{name} is turned {item['orient']}, not {orient}")
            report.check(abs(item["x"] - x) <= 1 and abs(item["y"] - y) <= 1,
                         f"{name} is at ({item['x'] / units:.3f}, {item['y'] / units:.3f}), not at the outline's ({x / units:.3f}, {y / units:.3f})")
            offset = grid // 2 if item["orient"] in ("FS", "S") else 0
            report.check((item["y"] - offset) % grid == 0, f"{name} puts its pins off the M4 tracks")
    else:
        north = max(item["y"] + round(macro_height * units) for item in macros.values()) if macros else 0
        for name, item in sorted(macros.items()):
            bank = re.search(r"(?:^|\.)u_vb([0-7])\.", name)
            wanted = ("FN" if int(bank.group(1)) < 4 else "N") if bank else "N"
            report.check(bank or name.startswith("u_tb."), f"{name} is neither a vertex bank nor the triangle buffer")
            report.check(item["orient"] == wanted, f"{name} is turned {item['orient']}, not {wanted}")
            top = item["y"] + round(macro_height * units)
            if bank:
                wanted_top = core_y1 - (int(bank.group(1)) % 4) * round((macro_height + float(settings["bank_gap"])) * units)
                report.check(abs(top - wanted_top) <= 0.3 * units, f"{name} is {(wanted_top - top) / units:.2f} um off its place in the column under the north edge")
            grid = round(float(settings["macro_grid"]) * units)
            report.check(item["y"] % grid == 0, f"{name} is off the {settings['macro_grid']} um grid")

    # keep-outs
    keepout = round(float(settings["pin_keepout"]) * units)
    zones = []
    for name, item in macros.items():
        width = round(macro_width * units)
        height = round(macro_height * units)
        if item["orient"] in ("FN", "S"):
            zones.append((name, item["x"] + width, item["y"], item["x"] + width + keepout, item["y"] + height))
        else:
            zones.append((name, item["x"] - keepout, item["y"], item["x"], item["y"] + height))
    intruders = defaultdict(int)
    for name, item in components.items():
        master = item["master"]
        if master == macro_master or master.startswith("TAPCELL") or master not in sizes or item["x"] is None:
            continue
        width, height = (round(value * units) for value in sizes[master])
        for macro, x0, y0, x1, y1 in zones:
            if item["x"] < x1 and item["x"] + width > x0 and item["y"] < y1 and item["y"] + height > y0:
                intruders[macro] += 1
    for macro, count in sorted(intruders.items()):
        report.check(False, f"{count} cells stand in the keep-out in front of {macro}")

    # pins
    span = float(settings["south_pin_span"]) * units
    edge = units
    edge_reach = units
    for name, pin in pins.items():
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            report.check(pin["layer"] in (None, settings.get("top_supply_layer", "M9")), f"supply pin {name} is on {pin['layer']}")
            continue
        if name.startswith("ret_"):
            report.check(abs(pin["x"] - die[0]) <= edge, f"{name} is not on the west edge")
        elif name.startswith("leaf_"):
            report.check(abs(pin["x"] - die[2]) <= edge, f"{name} is not on the east edge")
        else:
            report.check(abs(pin["y"] - die[1]) <= edge and pin["x"] <= span, f"{name} is not on the south edge near the southwest corner")
        report.check(pin["layer"] in ("M4", "M5"), f"{name} is on {pin['layer']}")

    # pin order
    order = read_pin_order(args.pin_order or settings["pin_order"])
    signal_pins = {name: pin for name, pin in pins.items() if not (pin["special"] or pin["net"] in ("VDD", "VSS"))}
    for name in sorted(set(signal_pins) - set(order)):
        report.check(False, f"{name} is not in the pin order")
    for name, (edge, layer, position) in sorted(order.items()):
        pin = signal_pins.get(name)
        if not report.check(pin is not None and pin["x"] is not None, f"{name} of the pin order is not a placed port"):
            continue
        report.check(pin["layer"] == layer, f"{name} is on {pin['layer']}, not {layer} as the pin order says")
        along = {"west": pin["y"], "east": pin["y"], "south": pin["x"], "north": pin["x"]}.get(edge)
        across = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}.get(edge)
        if not report.check(along is not None, f"{name} has no edge {edge}"):
            continue
        report.check(0 <= across <= edge_reach and abs(along - round(position * units)) <= 1,
                     f"{name} is at ({pin['x'] / units:.3f}, {pin['y'] / units:.3f}), not at {position:.3f} um on the {edge} edge")
    print(f"pin order: {len(order)} ports")

    # routing layers
    low, high = settings["signal_layers"].split("-")
    report.check(int(low[1:]) >= 1 and high == "M7", f"signals on {settings['signal_layers']}, not within M1 to M7")
    clock_low, clock_high = settings["clock_layers"].split("-")
    report.check(int(clock_high[1:]) <= 7, f"clocks on {settings['clock_layers']}, above M7")

    # scan chains
    pin_nets = defaultdict(list)
    for name, members in nets.items():
        for inst, pin in members:
            pin_nets[(inst, pin)].append(name)

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if name_direction(pin) == "INPUT":
                    return ("PIN", pin)
                continue
            master = components.get(inst, {}).get("master")
            if directions.get(master, {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def name_direction(port):
        return "INPUT" if port.startswith(("scan_in", "scan_en", "clk", "cfg_", "csr_req", "csr_we", "csr_addr", "csr_wdata", "rst_n", "ret_valid", "ret_data", "leaf_ready")) else "OUTPUT"

    def net_of(inst, pin):
        found = pin_nets.get((inst, pin))
        return found[0] if found else None

    def clock_of(inst):
        net = net_of(inst, "CLK")
        for _ in range(32):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = source[0]
            net = net_of(cell, "CLK") or net_of(cell, "A")
        return None

    # spare cells (spare_*) wait unconnected for a metal-only fix: their flops stay off the chains
    spares = {name for name in components if name.startswith(SPARE_PREFIX)}
    flops = {name for name, item in components.items() if SCAN_FLOP.match(item["master"]) and name not in spares}
    plain = {name for name, item in components.items() if FLOP.match(item["master"]) and name not in flops and name not in spares}
    report.check(not plain, f"{len(plain)} flops are not scan flops")
    domains = {name: clock_of(name) for name in flops}

    def first_stage(flop):
        if SYNC_FIRST_STAGE.search(flop):
            return True
        frontier = [net_of(flop, "D")]
        for _ in range(4):
            following = []
            for net in frontier:
                source = driver(net) if net else None
                if source is None or source[0] == "PIN":
                    continue
                cell = source[0]
                if cell in flops:
                    if domains.get(cell) != domains[flop]:
                        return True
                    continue
                master = components[cell]["master"]
                following += [net_of(cell, pin) for pin, way in directions.get(master, {}).items() if way == "INPUT"]
            frontier = following
        return False

    def reached(net):
        """The scan flop and scan output that a net reaches, through repair buffers and inverters."""
        flop = port = None
        frontier, visited = [net], set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    port = pin
                elif pin == "SI" and inst in flops and flop is None:
                    flop = inst
                elif inst in components and components[inst]["master"].startswith(REPEATERS) and pin == "A":
                    output = net_of(inst, "Y")
                    if output:
                        frontier.append(output)
        return flop, port

    limit = int(settings["max_chain_length"])
    seen = set()
    chain_counts = dict(zip(tcl_list(settings["scan_chains"])[0::2], map(int, tcl_list(settings["scan_chains"])[1::2])))
    first_chains = dict(zip(tcl_list(settings["scan_first_chain"])[0::2], map(int, tcl_list(settings["scan_first_chain"])[1::2])))
    chain_clock = {}
    for clock, count in chain_counts.items():
        for number in range(first_chains[clock], first_chains[clock] + count):
            chain_clock[number] = clock
    for number in sorted(chain_clock):
        expected = chain_clock[number]
        net = pins.get(f"scan_in[{number}]", {}).get("net")
        order = []
        ends = False
        while net is not None:
            flop, port = reached(net)
            if port == f"scan_out[{number}]":
                ends = True
            if flop is None or flop in seen:
                break
            seen.add(flop)
            order.append(flop)
            net = net_of(flop, "QN")
        report.check(ends and order, f"chain {number} does not run from scan_in[{number}] to scan_out[{number}]")
        if not order:
            continue
        report.check(len(order) <= limit, f"chain {number} holds {len(order)} flops, over {limit}")
        clocks = {domains[flop] for flop in order}
        report.check(clocks == {expected}, f"chain {number} is clocked by {sorted(map(str, clocks))}, not {expected}")
        report.check(not first_stage(order[-1]), f"chain {number} ends on the synchronizer first stage {order[-1]}")
        print(f"chain {number}: {len(order)} flops on {','.join(sorted(map(str, clocks)))}")
    report.check(seen == flops, f"{len(flops - seen)} scan flops are on no chain")

    for miss in report.misses:
        print(f"MISS: {miss}")
    if spares:
        print(f"spare cells: {len(spares)} left out of the scan targets")
    print(f"floorplan check: {len(report.misses)} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
