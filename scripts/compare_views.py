#!/usr/bin/env python3
"""Compares the hand-off views with the final layout: the abstract, pin list and pin order against
the DEF, and the timing models at SS and FF against the block's own timing."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = ("ss", "ff")
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = ("VDD", "VSS")
TIMEOUT_S = 1800

# named ports of each interface and the clock of their budgets
PORTS = {
    "ret_data[0]": "clk",
    "ret_data[255]": "clk",
    "ret_data[511]": "clk",
    "csr_wdata[0]": "cfg_clk",
    "csr_wdata[31]": "cfg_clk",
    "leaf_data[0]": "clk",
    "leaf_data[255]": "clk",
    "leaf_data[511]": "clk",
    "csr_rdata[0]": "cfg_clk",
    "csr_rdata[31]": "cfg_clk",
}
CLOCKS = ("clk", "cfg_clk")


class Unreadable(Exception):
    pass


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("BUILD_DIR", "build")
    script = f'source {{{path}}}\nforeach name [info vars] {{ if {{![array exists $name]}} {{ puts "$name\\t[set $name]" }} }}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def microns(text, units):
    return round(float(text) * units)


# abstract
def read_lef(path, design):
    """Size, pins and obstruction layers of the macro, in database units."""
    units = None
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_port = in_obs = in_units = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if in_units:
            if keyword == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif words == ["END", "UNITS"]:
                in_units = False
            else:
                raise Unreadable(f"{where}: unread line in UNITS: {line.strip()}")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and macro is None:
            continue
        elif words == ["UNITS"]:
            in_units = True
        elif keyword == "MACRO":
            if words[1] != design:
                raise Unreadable(f"{where}: macro {words[1]} is not {design}")
            macro = {"size": None, "origin": (0, 0)}
        elif words == ["END", "LIBRARY"] and (macro is None or macro.get("end")):
            continue
        elif macro is None:
            raise Unreadable(f"{where}: unread line outside the macro: {line.strip()}")
        elif units is None:
            raise Unreadable(f"{where}: no database units before the macro")
        elif pin is None and not in_obs and keyword in ("FOREIGN", "CLASS", "SYMMETRY"):
            continue
        elif pin is None and not in_obs and keyword == "ORIGIN":
            macro["origin"] = (microns(words[1], units), microns(words[2], units))
        elif pin is None and not in_obs and keyword == "SIZE" and words[2] == "BY":
            macro["size"] = (microns(words[1], units), microns(words[3], units))
        elif pin is None and not in_obs and keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise Unreadable(f"{where}: pin {pin} appears twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and not in_port and keyword in ("DIRECTION", "USE"):
            pins[pin][keyword.lower()] = words[1]
        elif pin is not None and not in_port and keyword == "SHAPE":
            continue
        elif pin is not None and words == ["PORT"]:
            in_port = True
            layer = None
        elif in_port and words == ["END"]:
            in_port = False
        elif pin is not None and not in_port and words == ["END", pin]:
            pin = None
        elif words == ["OBS"] and pin is None:
            in_obs = True
            layer = None
        elif in_obs and words == ["END"]:
            in_obs = False
        elif (in_port or in_obs) and keyword == "LAYER":
            layer = words[1]
        elif (in_port or in_obs) and keyword == "RECT" and layer and len(words) == 6 and words[5] == ";":
            x0, y0, x1, y1 = (microns(word, units) for word in words[1:5])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if in_port:
                pins[pin]["shapes"].append((layer, box))
            else:
                obstructions[layer] = obstructions.get(layer, 0) + 1
        elif pin is None and not in_obs and words == ["END", design]:
            macro["end"] = True
        else:
            raise Unreadable(f"{where}: unread line: {line.strip()}")
    if macro is None or not macro.get("end") or macro["size"] is None:
        raise Unreadable(f"{path}: no complete macro {design} with a SIZE")
    return units, macro, pins, obstructions


def transform(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def read_def(path):
    """Units, die area and the placed shapes of each port; only the head and PINS are read."""
    units = die = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                if not points:
                    raise Unreadable(f"{path}: DIEAREA is not one rectangle: {line.strip()}")
                die = tuple(int(value) for value in points.groups())
            elif line.startswith("PINS "):
                lines.append(line)
                for line in handle:
                    lines.append(line)
                    if line.startswith("END PINS"):
                        break
                break
    if units is None or die is None or not lines or not lines[-1].startswith("END PINS"):
        raise Unreadable(f"{path}: no units, DIEAREA or complete PINS section")
    declared = int(lines[0].split()[1])
    pins = {}
    for statement in " ".join(lines[1:-1]).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unreadable(f"{path}: unread pin statement: {' '.join(tokens[:8])}")
        name = tokens[1].replace("\\", "")
        shapes = []
        pending = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word != "+":
                raise Unreadable(f"{path}: unread word {word} in pin {name}")
            keyword = tokens[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                index += 3
            elif keyword in ("SPECIAL", "PORT"):
                index += 2
            elif keyword == "LAYER":
                values = tokens[index + 3:index + 11]
                if len(values) < 8 or values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    raise Unreadable(f"{path}: unread LAYER of pin {name}")
                pending.append((tokens[index + 2], [int(value) for value in (values[1], values[2], values[5], values[6])]))
                index += 11
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise Unreadable(f"{path}: unread placement of pin {name}")
                x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
                for layer, (x0, y0, x1, y1) in pending:
                    corners = [transform(orient, x0, y0), transform(orient, x1, y1)]
                    box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                           max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
                    shapes.append((layer, box))
                pending = []
                index += 7
            else:
                raise Unreadable(f"{path}: unread keyword {keyword} in pin {name}")
        if pending:
            raise Unreadable(f"{path}: pin {name} has shapes without a placement")
        pins[name] = shapes
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return units, die, pins


def read_pin_order(path, units):
    """Edge, layer and position along the edge of each port."""
    order = {}
    header = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not header:
            if words != ["port", "edge", "layer", "position", "pitch"]:
                raise Unreadable(f"{path}:{number}: unread header: {line.strip()}")
            header = True
            continue
        if len(words) not in (4, 5) or words[1] not in ("west", "east", "south", "north"):
            raise Unreadable(f"{path}:{number}: unread line: {line.strip()}")
        port, edge, layer, position = words[:4]
        bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", port)
        if bus and len(words) != 5:
            raise Unreadable(f"{path}:{number}: bus {port} without a pitch")
        first, last = (int(bus.group(2)), int(bus.group(3))) if bus else (0, 0)
        step = 1 if last >= first else -1
        for offset, bit in enumerate(range(first, last + step, step)):
            name = f"{bus.group(1)}[{bit}]" if bus else port
            if name in order:
                raise Unreadable(f"{path}:{number}: {name} appears twice")
            order[name] = (edge, layer, round((float(position) + offset * (float(words[4]) if bus else 0.0)) * units))
    if not header:
        raise Unreadable(f"{path}: no header line")
    return order


def read_pin_list(path, units):
    pins = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or words[0] not in ("west", "east", "south", "north", "core"):
            raise Unreadable(f"{path}:{number}: unread line: {line.strip()}")
        pins.setdefault(words[1], []).append((words[0], words[2], microns(words[3], units), microns(words[4], units)))
    return pins


def read_netlist_ports(path, design):
    """Ports of the module, bits expanded, with their direction."""
    text = ""
    with open(path) as handle:
        for line in handle:
            if ");" in text and line.strip() and not re.match(r"\s*(input|output|inout)\b", line):
                break
            text += line
    head = re.search(rf"module {re.escape(design)}\s*\((.*?)\);(.*)", text, re.S)
    if not head:
        raise Unreadable(f"{path}: no module {design}")
    listed = [name.strip() for name in head.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", head.group(2), re.M)
    if sorted(name for *_, name in declarations) != sorted(listed):
        raise Unreadable(f"{path}: the port list and the declarations of {design} differ")
    ports = {}
    buses = []
    for direction, msb, lsb, name in declarations:
        buses.append((direction, msb, lsb, name))
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports, buses


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def edge_of(box, width, height):
    if box[0] <= 0:
        return "west", center(box)[1]
    if box[2] >= width:
        return "east", center(box)[1]
    if box[1] <= 0:
        return "south", center(box)[0]
    if box[3] >= height:
        return "north", center(box)[0]
    return "core", center(box)[0]


def compare_abstract(args, design):
    rows = []
    lef_units, macro, lef_pins, obstructions = read_lef(args.lef, design)
    def_units, die, def_pins = read_def(args.layout)
    if lef_units != def_units:
        raise Unreadable(f"the LEF counts {lef_units} and the DEF {def_units} units a micron")
    units = def_units
    tolerance = round(0.001 * units)
    order = read_pin_order(args.pin_order, units)
    pin_list = read_pin_list(os.path.join(args.views, f"{design}.pins"), units)
    netlist_ports, _ = read_netlist_ports(os.path.join(args.views, f"{design}.v"), design)

    def row(name, checked, misses):
        rows.append((name, checked, misses))

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    misses = []
    if macro["size"] != (width, height):
        misses.append(f"SIZE {macro['size'][0] / units} BY {macro['size'][1] / units} against the die's {width / units} BY {height / units}")
    if (die[0], die[1]) != macro["origin"]:
        misses.append(f"the die starts at ({die[0] / units}, {die[1] / units}) and the macro at its ORIGIN {macro['origin']}")
    row("size against DIEAREA", 1, misses)

    # names
    misses = [f"{name} is in the LEF only" for name in sorted(set(lef_pins) - set(def_pins))]
    misses += [f"{name} is in the DEF only" for name in sorted(set(def_pins) - set(lef_pins))]
    row("pin names against DEF ports", len(def_pins), misses)

    # signal shapes
    signals = sorted(name for name in lef_pins if name not in SUPPLIES)
    misses = []
    for name in signals:
        mine = sorted((layer, center(box)) for layer, box in lef_pins[name]["shapes"])
        theirs = sorted((layer, center(box)) for layer, box in def_pins.get(name, []))
        if name not in def_pins:
            continue
        if len(mine) != len(theirs) or not mine:
            misses.append(f"{name} has {len(mine)} shapes in the LEF and {len(theirs)} in the DEF")
            continue
        for (layer, (x, y)), (other_layer, (other_x, other_y)) in zip(mine, theirs):
            if layer != other_layer or abs(x - other_x) > tolerance or abs(y - other_y) > tolerance:
                misses.append(f"{name} is on {layer} at ({x / units:.3f}, {y / units:.3f}) in the LEF "
                              f"and on {other_layer} at ({other_x / units:.3f}, {other_y / units:.3f}) in the DEF")
    row("signal pin layer and center", len(signals), misses)

    # pin order
    misses = [f"{name} is in the pin order only" for name in sorted(set(order) - set(signals))]
    for name in signals:
        if name not in order:
            misses.append(f"{name} is not in the pin order")
            continue
        edge, layer, position = order[name]
        for shape_layer, box in lef_pins[name]["shapes"]:
            shape_edge, shape_position = edge_of(box, width, height)
            if (shape_edge, shape_layer) != (edge, layer) or abs(shape_position - position) > tolerance:
                misses.append(f"{name} is on the {shape_edge} edge, {shape_layer}, at {shape_position / units:.3f} um, "
                              f"and the pin order puts it on the {edge} edge, {layer}, at {position / units:.3f} um")
    row("signal pins against the pin order", len(signals), misses)

    # the pin order copy
    committed = args.committed_pin_order
    misses = []
    if os.path.abspath(args.pin_order) != os.path.abspath(committed) and open(args.pin_order).read() != open(committed).read():
        misses.append(f"{args.pin_order} differs from {committed}")
    row(f"pin order copy against {committed}", 1, misses)

    # supplies
    misses = []
    for name in SUPPLIES:
        pin = lef_pins.get(name)
        if not pin or not pin["shapes"]:
            misses.append(f"{name} has no shape in the LEF")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            misses.append(f"{name} is on {', '.join(layers)}, not on {SUPPLY_LAYER} only")
        if sorted(pin["shapes"]) != sorted(def_pins.get(name, [])):
            misses.append(f"the {len(pin['shapes'])} shapes of {name} in the LEF differ from the {len(def_pins.get(name, []))} in the DEF")
        wanted = {"VDD": "POWER", "VSS": "GROUND"}[name]
        if pin["use"] != wanted:
            misses.append(f"{name} has USE {pin['use']}, not {wanted}")
    row("supply pins on M9 only", len(SUPPLIES), misses)

    # obstructions
    misses = [f"OBS has no shape on {layer}" for layer in SIGNAL_LAYERS if not obstructions.get(layer)]
    row("OBS shapes on M1 to M7", len(SIGNAL_LAYERS), misses)

    # pin list
    misses = [f"{name} is in the pin list only" for name in sorted(set(pin_list) - set(def_pins))]
    misses += [f"{name} is not in the pin list" for name in sorted(set(def_pins) - set(pin_list))]
    for name, entries in sorted(pin_list.items()):
        shapes = def_pins.get(name)
        if not shapes:
            continue
        bound = (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
                 max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))
        x, y = center(bound)
        edge = edge_of(bound, width, height)[0]
        for listed_edge, layer, listed_x, listed_y in entries:
            if (listed_edge, layer) != (edge, shapes[0][0]) or abs(listed_x - x) > tolerance or abs(listed_y - y) > tolerance:
                misses.append(f"{name} is listed on the {listed_edge} edge, {layer}, at ({listed_x / units:.3f}, {listed_y / units:.3f}), "
                              f"and the DEF has it on the {edge} edge, {shapes[0][0]}, at ({x / units:.3f}, {y / units:.3f})")
    row("pin list against DEF ports", len(def_pins), misses)

    # netlist ports
    misses = [f"{name} is a port of the netlist only" for name in sorted(set(netlist_ports) - set(signals))]
    misses += [f"{name} is no port of the netlist" for name in sorted(set(signals) - set(netlist_ports))]
    for name in signals:
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(lef_pins[name]["direction"])
        if name in netlist_ports and direction != netlist_ports[name]:
            misses.append(f"{name} is {lef_pins[name]['direction']} in the LEF and {netlist_ports[name]} in the netlist")
    row("netlist ports and LEF directions", len(signals), misses)
    return rows


# timing
def liberty_group(text, start):
    """Text of the group whose opening brace follows start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise Unreadable("an unclosed Liberty group")


def read_model(path, design, corner):
    """The clock tree paths of each clock port at a clock slew of 0, rise, in ps."""
    text = open(path).read()
    library = re.search(r"^library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not library or library.group(1) != f"{design}_{corner}":
        raise Unreadable(f"{path}: the library is not {design}_{corner}")
    unit = re.search(r"time_unit\s*:\s*\"1ps\"", text)
    if not unit:
        raise Unreadable(f"{path}: the time unit is not 1ps")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = liberty_group(text, match.end())
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        templates[match.group(1)] = [float(value) for value in index.group(1).split(",")] if index else []
    paths = {}
    for clock in CLOCKS:
        match = re.search(rf"pin\s*\(\s*\"?{re.escape(clock)}\"?\s*\)", text)
        if not match:
            raise Unreadable(f"{path}: no pin {clock}")
        body = liberty_group(text, match.end())
        for timing in re.finditer(r"timing\s*\(\s*\)", body):
            group = liberty_group(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", group)
            if not rise or rise.group(1) not in templates:
                raise Unreadable(f"{path}: unread {kind.group(1)} of {clock}")
            axis = templates[rise.group(1)]
            values = [float(value) for value in rise.group(2).split(",")]
            if not axis or axis[0] != 0.0 or len(axis) != len(values):
                raise Unreadable(f"{path}: the {kind.group(1)} table of {clock} starts at no slew of 0")
            paths[(clock, kind.group(1).split("_")[0])] = values[0]
        for side in ("min", "max"):
            if (clock, side) not in paths:
                raise Unreadable(f"{path}: no {side}_clock_tree_path on {clock}")
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text))
    return paths, pins


def write_wrapper(path, top, design, buses):
    with open(path, "w") as handle:
        handle.write(f"module {top} ({', '.join(name for *_, name in buses)});\n")
        for direction, msb, lsb, name in buses:
            handle.write(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for *_, name in buses)
        handle.write(f"  {design} u_block ({connections});\nendmodule\n")


def read_result(path):
    slacks = {}
    references = {}
    arrivals = {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is incomplete")
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 5:
            slacks[(fields[1], fields[2])] = (None if fields[3] == "none" else float(fields[3]), fields[4])
        elif fields[0] == "reference" and len(fields) == 5:
            if fields[1] in references:
                raise Unreadable(f"{path}: {fields[1]} has more than one reference register")
            references[fields[1]] = {"pin": fields[2], "late": float(fields[3]), "early": float(fields[4])}
        elif fields[0] == "arrival" and len(fields) == 9:
            derates, clock, kind, side, count = fields[1:6]
            figures = None if count == "0" else dict(zip(("mean", "min", "max"), map(float, fields[6:9])))
            arrivals[(derates, clock, kind, side)] = (int(count), figures)
        else:
            raise Unreadable(f"{path}: unread line: {line}")
    return slacks, references, arrivals


def combine(arrivals, derates, clock, side):
    """Count, mean, min and max over the flops and SRAMs together."""
    parts = [arrivals.get((derates, clock, kind, side)) for kind in ("flops", "srams")]
    if parts[0] is None or parts[1] is None:
        raise Unreadable(f"no {derates} {side} arrival of {clock}")
    parts = [(count, figures) for count, figures in parts if count]
    if not parts:
        return 0, None
    count = sum(part[0] for part in parts)
    return count, {
        "mean": sum(part[0] * part[1]["mean"] for part in parts) / count,
        "min": min(part[1]["min"] for part in parts),
        "max": max(part[1]["max"] for part in parts),
    }


def run_sessions(args, design, buses, misses):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_views.tcl")
    wrapper = os.path.join(args.work, f"{design}_wrapper.v")
    top = f"{design}_wrapper"
    write_wrapper(wrapper, top, design, buses)
    running = {}
    for corner in CORNERS:
        for side in ("block", "model"):
            name = f"{side}_{corner}"
            result = os.path.join(args.work, f"{name}.tsv")
            if os.path.exists(result):
                os.remove(result)
            env = dict(os.environ, VIEWS_SETTINGS=args.settings, VIEWS_SIDE=side, VIEWS_CORNER=corner, VIEWS_RESULT=result,
                       VIEWS_PATHS=os.path.join(args.work, f"{name}_paths.rpt"), VIEWS_PORTS=" ".join(PORTS),
                       VIEWS_SDC=os.path.join(args.views, f"func_views_{corner}.sdc"),
                       VIEWS_LAYOUT=args.layout, VIEWS_SPEF=os.path.join(args.views, f"{design}_{corner}.spef"),
                       VIEWS_MODEL=os.path.join(args.views, f"{design}_{corner}.lib"), VIEWS_LEF=args.lef,
                       VIEWS_WRAPPER=wrapper, VIEWS_TOP=top)
            env.setdefault("FLOW_HOME", "/opt/orfs/flow")
            env.setdefault("BUILD_DIR", "build")
            for variable in ("VIEWS_SDC", "VIEWS_SPEF", "VIEWS_MODEL"):
                if not os.path.isfile(env[variable]):
                    misses.append(f"no {env[variable]}")
            log = open(os.path.join(args.work, f"{name}.log"), "w")
            try:
                running[name] = (subprocess.Popen(shlex.split(args.tool) + [script], env=env, stdout=log,
                                                  stderr=subprocess.STDOUT), result)
            except OSError as error:
                misses.append(f"the {name} session did not start: {error}")
    results = {}
    deadline = time.monotonic() + args.timeout
    for name, (process, result) in running.items():
        try:
            status = process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = f"a time-out after {args.timeout} s"
        if status != 0 or not os.path.exists(result):
            misses.append(f"the {name} session ended with {status} (see {args.work}/{name}.log)")
            continue
        try:
            results[name] = read_result(result)
        except (Unreadable, ValueError) as error:
            misses.append(f"the {name} session's result is unreadable: {error}")
    return results


def compare_timing(args, design, misses):
    directions, buses = read_netlist_ports(os.path.join(args.views, f"{design}.v"), design)
    for port in PORTS:
        if port not in directions:
            raise Unreadable(f"{port} is no port of the netlist")
    models = {}
    model_rows = []
    signals = {name for name in directions}
    for corner in CORNERS:
        models[corner], pins = read_model(os.path.join(args.views, f"{design}_{corner}.lib"), design, corner)
        found = [f"{name} is a pin of the {corner.upper()} model only" for name in sorted(pins - signals)]
        found += [f"{name} is no pin of the {corner.upper()} model" for name in sorted(signals - pins)]
        model_rows.append((f"{corner.upper()} model pins against the netlist", len(signals), found))
    results = run_sessions(args, design, buses, misses)

    slack_rows = []
    latency_rows = []
    for corner in CORNERS:
        block = results.get(f"block_{corner}")
        model = results.get(f"model_{corner}")
        if not block or not model:
            continue
        block_slacks, references, arrivals = block
        model_slacks = model[0]
        for clock in CLOCKS:
            if clock not in references:
                misses.append(f"{corner}: the block's constraints give {clock} no reference register")
        for port, clock in PORTS.items():
            output = directions[port] == "output"
            for check in ("setup", "hold"):
                block_slack, block_end = block_slacks.get((port, check), (None, "-"))
                model_slack, model_end = model_slacks.get((port, check), (None, "-"))
                label = f"{'output ' if output else ''}{check}"
                if block_slack is None or model_slack is None:
                    misses.append(f"{corner} {port} {label}: no path in the {'block' if block_slack is None else 'model'}")
                    continue
                wanted = port if output else f"u_block/{port}"
                if model_end != wanted or (output and block_end != port):
                    misses.append(f"{corner} {port} {label}: the paths end at {block_end} in the block and at {model_end} in the model")
                # the block's budgets count from the reference register's clock arrival, the
                # wrapper's from the clock port, so that arrival is the expected difference
                reference = references.get(clock)
                if reference is None:
                    continue
                arrival = reference["late" if check == "setup" else "early"]
                expected = arrival if output == (check == "hold") else -arrival
                difference = model_slack - block_slack
                rest = difference - expected
                slack_rows.append((corner, port, label, block_slack, model_slack, difference, expected, rest))
                if abs(rest) > args.tolerance:
                    misses.append(f"{corner} {port} {label}: the model is {rest:+.1f} ps off the block once the "
                                  f"reference register's {arrival:.1f} ps are taken off (paths in {args.work})")
        for clock in CLOCKS:
            late_count, late = combine(arrivals, "derated", clock, "late")
            _, early = combine(arrivals, "derated", clock, "early")
            _, bare_late = combine(arrivals, "bare", clock, "late")
            _, bare_early = combine(arrivals, "bare", clock, "early")
            if not late or not early or not bare_late or not bare_early:
                misses.append(f"{corner}: no register arrival of {clock}")
                continue
            model_min = models[corner][(clock, "min")]
            model_max = models[corner][(clock, "max")]
            latency_rows.append((corner, clock, late_count, early, late, model_min, bare_early["min"], model_max,
                                 bare_late["max"]))
            if abs(model_min - bare_early["min"]) > args.tolerance:
                misses.append(f"{corner} {clock}: min_clock_tree_path {model_min:.1f} ps against the earliest "
                              f"register arrival without derates, {bare_early['min']:.1f} ps")
            if abs(model_max - bare_late["max"]) > args.tolerance:
                misses.append(f"{corner} {clock}: max_clock_tree_path {model_max:.1f} ps against the latest "
                              f"register arrival without derates, {bare_late['max']:.1f} ps")
        for clock, reference in sorted(references.items()):
            print(f"{corner.upper()} reference register of {clock}: {reference['pin']}, "
                  f"late {reference['late']:.1f} ps, early {reference['early']:.1f} ps")
    return model_rows, slack_rows, latency_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=os.path.join(os.environ.get("BUILD_DIR", "build"), "views"))
    parser.add_argument("--layout", default=os.path.join(os.environ.get("BUILD_DIR", "build"), "final", "serpens_cpb.def"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", help="abstract to compare (default: the views' own)")
    parser.add_argument("--pin-order", help="pin order to compare (default: the views' copy)")
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD_DIR", "build"), "checks", "compare-views"))
    parser.add_argument("--tool", default="openroad -threads 4 -no_splash -exit",
                        help="timing tool command that runs a Tcl script given last")
    parser.add_argument("--parts", nargs="+", choices=("abstract", "timing"), default=["abstract", "timing"])
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="s a session")
    args = parser.parse_args()

    misses = []
    rows = []
    slack_rows = latency_rows = []
    try:
        settings = read_settings(args.settings)
        design = settings["design"]
        args.lef = args.lef or os.path.join(args.views, f"{design}.lef")
        args.pin_order = args.pin_order or os.path.join(args.views, f"{design}_pin_order.tsv")
        # the settings name the committed pin order of the product (a derivative has its own)
        args.committed_pin_order = settings.get("pin_order", os.path.join("flow", "pin_order.tsv"))
        os.makedirs(args.work, exist_ok=True)
        if "abstract" in args.parts:
            rows = compare_abstract(args, design)
        if "timing" in args.parts:
            model_rows, slack_rows, latency_rows = compare_timing(args, design, misses)
            rows += model_rows
    except (Unreadable, OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        misses.append(f"could not run: {error}")

    if rows:
        print(f"{'view':<44}{'checked':>8}{'misses':>8}")
        for name, checked, found in rows:
            print(f"{name:<44}{checked:>8}{len(found):>8}")
            misses.extend(found)
    if slack_rows:
        print(f"{'corner':<7}{'port':<15}{'check':<13}{'block':>9}{'model':>9}{'diff':>9}{'latency':>9}{'rest':>7}")
        for corner, port, label, block_slack, model_slack, difference, expected, rest in slack_rows:
            print(f"{corner.upper():<7}{port:<15}{label:<13}{block_slack:>9.1f}{model_slack:>9.1f}{difference:>9.1f}"
                  f"{expected:>9.1f}{rest:>7.1f}")
    if latency_rows:
        print(f"{'corner':<7}{'clock':<9}{'sinks':>6}{'early min/mean/max':>21}{'late min/mean/max':>21}"
              f"{'model min':>10}{'bare min':>9}{'model max':>10}{'bare max':>9}")
        for corner, clock, count, early, late, model_min, bare_min, model_max, bare_max in latency_rows:
            spread = [f"{figures['min']:.1f}/{figures['mean']:.1f}/{figures['max']:.1f}" for figures in (early, late)]
            print(f"{corner.upper():<7}{clock:<9}{count:>6}{spread[0]:>21}{spread[1]:>21}"
                  f"{model_min:>10.1f}{bare_min:>9.1f}{model_max:>10.1f}{bare_max:>9.1f}")
    if "timing" in args.parts and len(slack_rows) != 2 * len(CORNERS) * len(PORTS):
        misses.append(f"{len(slack_rows)} of {2 * len(CORNERS) * len(PORTS)} slack comparisons were made")
    if "timing" in args.parts and len(latency_rows) != len(CORNERS) * len(CLOCKS):
        misses.append(f"{len(latency_rows)} of {len(CORNERS) * len(CLOCKS)} latency comparisons were made")

    for part in sorted({"abstract", "timing"} - set(args.parts)):
        print(f"note: the {part} part was not run (--parts {' '.join(args.parts)})")
    for miss in misses[:40]:
        print(f"MISS: {miss}")
    if len(misses) > 40:
        print(f"MISS: and {len(misses) - 40} more")
    print(f"compare views: {'PASS' if not misses else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
