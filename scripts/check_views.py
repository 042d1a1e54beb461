#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py
# Hand-off views against the routed design and each other
# ----------------------------------------------------------------------

import argparse
import bisect
import collections
import os
import re
import sys

from check_floorplan import PIN_SIDES, SIGNAL_LAYERS, STACK_LAYERS, die_edges, edge_name, inside_polygon, pin_edge

SUPPLY_PINS = ("VDD", "VSS")
SUPPLY_LAYER = "M7"
MISSES_SHOWN = 12
SLACK_TOLERANCE = 0.05
PORT_GROUPS = [
    ("sd_", re.compile(r"^sd_")),
    ("ai_", re.compile(r"^ai_")),
    ("rx_", re.compile(r"^rx_")),
    ("ao_", re.compile(r"^ao_")),
    ("pd_", re.compile(r"^pd_")),
    ("ahb_", re.compile(r"^ahb_")),
    ("scan", re.compile(r"^scan_")),
    ("clock, reset", re.compile(r"^(core|fabric)_(clk|rst_n)$")),
]
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class Misses:
    def __init__(self):
        self.items = []

    def add(self, view, text):
        self.items.append((view, text))


# ======================================================================
# DEF
# ======================================================================

class Outline:
    def __init__(self):
        self.dbu = 1000.0
        self.die = []
        self.pins = {}
        self.straps = []


STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def stripe_rect(words, dbu):
    """Rectangle of a two-point stripe, whose '*' repeats the first point."""
    layer, width, x0, y0, x1, y1 = words
    x0, y0 = float(x0), float(y0)
    x1 = x0 if x1 == "*" else float(x1)
    y1 = y0 if y1 == "*" else float(y1)
    half = float(width) / 2
    if x0 == x1:
        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    else:
        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    return layer, tuple(value / dbu for value in rect)


def read_def_pins(path):
    """Die outline, each pin's layers and location, and the supply straps
    on the top layer; stops after the special nets."""
    outline = Outline()
    in_pins = False
    in_special = False
    special_net = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if in_special:
                if line.startswith("END SPECIALNETS"):
                    break
                words = line.split()
                if words[:1] == ["-"]:
                    special_net = words[1]
                for found in STRIPE.finditer(line):
                    layer, rect = stripe_rect(found.groups(), outline.dbu)
                    if layer == SUPPLY_LAYER and special_net in SUPPLY_PINS:
                        outline.straps.append((special_net, rect))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                outline.dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline.die = [(float(x) / outline.dbu, float(y) / outline.dbu)
                               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(outline.die) == 2:
                    (x0, y0), (x1, y1) = outline.die
                    outline.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif in_pins:
                words = line.split()
                if words[:1] == ["-"]:
                    pin = {"layers": set(), "location": None}
                    outline.pins[words[1].replace("\\", "")] = pin
                for index, word in enumerate(words):
                    if word == "LAYER":
                        pin["layers"].add(words[index + 1])
                    elif word in ("PLACED", "FIXED"):
                        pin["location"] = (float(words[index + 2]) / outline.dbu,
                                           float(words[index + 3]) / outline.dbu)
    return outline


# ======================================================================
# Abstract
# ======================================================================

def read_abstract(path, design):
    text = open(path).read()
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(design), re.escape(design)), text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
    abstract = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obstructions": []}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        abstract["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                abstract["obstructions"].append((layer, tuple(float(value) for value in found.groups())))
    return abstract


def area_outside(rect, die):
    """Area of a rectangle that lies outside a rectilinear die."""
    x0, y0, x1, y1 = rect
    xs = sorted({x0, x1} | {x for x, _ in die if x0 < x < x1})
    ys = sorted({y0, y1} | {y for _, y in die if y0 < y < y1})
    outside = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not inside_polygon((left + right) / 2, (bottom + top) / 2, die):
                outside += (right - left) * (top - bottom)
    return outside


def above_top(layer):
    """Metal and cut layers over M7, and the pad layers."""
    found = re.match(r"^(M|V)(\d+)$", layer)
    if found:
        return int(found.group(2)) > 7 or (found.group(1) == "V" and int(found.group(2)) >= 7)
    return layer.lower() in ("pad", "rdl", "ap")


def same_rect(first, second, tolerance=1e-3):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def check_supply_pins(abstract, outline, misses):
    """Supply pins lie on the top layer, exactly over the DEF's straps."""
    for net in SUPPLY_PINS:
        pin = abstract["pins"].get(net)
        straps = [rect for strap_net, rect in outline.straps if strap_net == net]
        if pin is None:
            misses.add("lef", "no supply pin %s" % net)
            continue
        if not straps:
            misses.add("lef", "the DEF has no %s strap on %s" % (net, SUPPLY_LAYER))
        for layer, rect in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                if layer in STACK_LAYERS:
                    misses.add("lef", "%s shape on %s at (%.3f, %.3f), the chip grid joins on %s only"
                               % (net, layer, rect[0], rect[1], SUPPLY_LAYER))
                continue
            if not any(same_rect(rect, strap) for strap in straps):
                misses.add("lef", "%s shape at x %.3f to %.3f, y %.3f to %.3f is on no %s strap of the DEF"
                           % (net, rect[0], rect[2], rect[1], rect[3], SUPPLY_LAYER))
        pin_rects = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
        for strap in straps:
            if not any(same_rect(strap, rect) for rect in pin_rects):
                misses.add("lef", "%s strap at x %.3f to %.3f has no pin shape" % (net, strap[0], strap[2]))


def check_abstract(abstract, outline, misses):
    xs = [x for x, _ in outline.die]
    ys = [y for _, y in outline.die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if abs(abstract["size"][0] - width) > 1e-3 or abs(abstract["size"][1] - height) > 1e-3:
        misses.add("lef", "size %g x %g against the die's %g x %g" % (abstract["size"] + (width, height)))

    # Nothing above the top layer, and obstructions on routing layers only
    shapes = [(layer, "obstruction") for layer, _ in abstract["obstructions"]]
    shapes += [(layer, name) for name, pin in abstract["pins"].items() for layer, _ in pin["shapes"]]
    above = collections.Counter(layer for layer, _ in shapes if above_top(layer))
    for layer, count in sorted(above.items()):
        owners = sorted({owner for shape_layer, owner in shapes if shape_layer == layer})
        misses.add("lef", "%d shapes on %s, above M7 (%s)" % (count, layer, " ".join(owners[:4])))
    for layer in sorted({layer for layer, _ in shapes} - set(STACK_LAYERS) - set(above)):
        misses.add("lef", "shapes on %s, which is not one of M1 to M7" % layer)

    outside = collections.Counter()
    layers = set()
    for layer, rect in abstract["obstructions"]:
        layers.add(layer)
        outside[layer] += area_outside(rect, outline.die)
    for layer, area in sorted(outside.items()):
        if area > 1e-6:
            misses.add("lef", "%s obstructions cover %.1f um2 outside the die" % (layer, area))

    check_supply_pins(abstract, outline, misses)
    for name in sorted(set(outline.pins) - set(abstract["pins"]) - set(SUPPLY_PINS)):
        misses.add("lef", "%s of the DEF is no pin of the abstract" % name)

    edges = die_edges(outline.die)
    sides = collections.Counter()
    for name, pin in sorted(abstract["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            sides["supply"] += 1
            if sum(area_outside(rect, outline.die) for _, rect in pin["shapes"]) > 1e-9:
                misses.add("lef", "%s reaches outside the die" % name)
            continue
        wanted = next((side for pattern, side in PIN_SIDES if pattern.search(name)), None)
        placed = outline.pins.get(name)
        if placed is None or placed["location"] is None:
            misses.add("lef", "%s is not a placed pin of the DEF" % name)
            continue
        if len(pin["shapes"]) != 1:
            misses.add("lef", "%s has %d shapes" % (name, len(pin["shapes"])))
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        edge = pin_edge({"location": ((x0 + x1) / 2, (y0 + y1) / 2)}, edges)
        side = edge_name(edge, outline) if edge else None
        touches = edge is not None and (
            (edge[0] == "h" and y0 - 1e-6 <= edge[1] <= y1 + 1e-6)
            or (edge[0] == "v" and x0 - 1e-6 <= edge[1] <= x1 + 1e-6))
        if area_outside((x0, y0, x1, y1), outline.die) > 1e-9:
            misses.add("lef", "%s reaches outside the die" % name)
        px, py = placed["location"]
        if side != wanted or not touches:
            misses.add("lef", "%s on the %s edge%s, wanted %s"
                       % (name, side, "" if touches else " but off it", wanted))
        if {layer} != placed["layers"] or layer not in SIGNAL_LAYERS:
            misses.add("lef", "%s on %s, the DEF has %s" % (name, layer, " ".join(sorted(placed["layers"]))))
        if not (x0 - 1e-6 <= px <= x1 + 1e-6 and y0 - 1e-6 <= py <= y1 + 1e-6):
            misses.add("lef", "%s moved from (%.3f, %.3f)" % (name, px, py))
        sides[wanted] += 1
    signal = sum(count for side, count in sides.items() if side != "supply")
    return ("lef     %s %g x %g um, %d signal pins (%s), %d supply pins, obstructions on %d layers, "
            "%.1f um2 outside the L"
            % (os.path.basename(abstract["path"]), abstract["size"][0], abstract["size"][1], signal,
               ", ".join("%s %d" % item for item in sorted(sides.items()) if item[0] != "supply"),
               sides["supply"], len(layers), sum(outside.values())))


# ======================================================================
# Liberty
# ======================================================================

def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces from offset %d" % start)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_liberty(path):
    text = open(path).read()
    library = {"name": re.search(r"library\s*\(\s*\"?([^\s\")]+)", text).group(1), "templates": {}, "pins": {},
               "header": " ".join(re.findall(r"/\*(.*?)\*/", text[:text.index("library")], re.S))}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\S+?)\s*\)", text):
        body = group_body(text, match.end())
        library["templates"][match.group(1)] = {
            "variables": re.findall(r"variable_\d\s*:\s*(\w+)", body),
            "indices": [numbers(found) for found in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]}
    cell = re.search(r"cell\s*\(\s*\"?([^\s\")]+)", text)
    library["cell"] = cell.group(1)
    for attribute in ("nom_voltage", "nom_temperature"):
        found = re.search(r"\b%s\s*:\s*(\S+?)\s*;" % attribute, text)
        library[attribute] = float(found.group(1)) if found else None
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text):
        body = group_body(text, match.end())
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            arc_body = group_body(body, timing.end())
            related = re.search(r"related_pin\s*:\s*\"?([^\s\";]+)", arc_body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc_body)
            tables = {}
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)",
                                     arc_body):
                table_body = group_body(arc_body, table.end())
                values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", table_body.split("values", 1)[1])]
                indices = [numbers(found) for found in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", table_body)]
                tables[table.group(1)] = {"template": table.group(2), "values": values, "indices": indices}
            arcs.append({"related": related.group(1) if related else None,
                         "type": kind.group(1) if kind else "combinational", "tables": tables})
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        library["pins"][match.group(1)] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
    return library


def table_value(library, table, load):
    """Value at the first index of the first variable and, where a variable
    is the output load, at the given load."""
    template = library["templates"].get(table["template"], {"variables": [], "indices": []})
    variables = template["variables"]
    indices = table["indices"] or template["indices"]
    rows = table["values"]
    if "total_output_net_capacitance" not in variables:
        return rows[0][0]
    axis = variables.index("total_output_net_capacitance")
    loads = indices[axis]
    line = rows[0] if axis == 1 or len(variables) == 1 else [row[0] for row in rows]
    if len(loads) == 1:
        return line[0]
    index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
    return line[index - 1] + share * (line[index] - line[index - 1])


def clock_to_output(library, port, clock, load):
    """Early and late clock-to-output of a port over its edge arcs."""
    values = [table_value(library, table, load)
              for arc in library["pins"][port]["arcs"] if arc["related"] == clock and arc["type"].endswith("_edge")
              for name, table in arc["tables"].items() if name.startswith("cell_")]
    return (min(values), max(values)) if values else None


def minimum_period(library, clock):
    values = [table["values"][0][0]
              for arc in library["pins"][clock]["arcs"] if arc["type"] == "minimum_period"
              for table in arc["tables"].values()]
    return max(values) if values else None


def setup_arc(library, port, clock):
    values = [table["values"][0][0]
              for arc in library["pins"][port]["arcs"] if arc["related"] == clock and arc["type"].startswith("setup_")
              for table in arc["tables"].values()]
    return max(values) if values else None


# ======================================================================
# Netlist, parasitics and constraints
# ======================================================================

def netlist_ports(path, design):
    text = open(path).read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(design), text, re.S)
    if not module:
        return None, 0
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                ports.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    instances = sum(1 for word in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", module.group(1), re.M)
                    if word not in VERILOG_WORDS)
    return ports, instances


def spef_summary(path):
    design = None
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    return design, nets


def sdc_summary(path):
    commands = collections.Counter()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            commands[words[0]] += 1
    return commands


# ======================================================================
# Constraints
# ======================================================================

def read_slacks(path):
    """Setup and hold slack of each port, and an output's late arrival."""
    slacks = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        values = []
        for word in words[1:4]:
            try:
                value = float(word)
            except ValueError:
                value = None
            values.append(value if value is not None and abs(value) < 1e20 else None)
        values += [None] * (3 - len(values))
        slacks[words[0]] = values
    return slacks


def port_group(port):
    return next((name for name, pattern in PORT_GROUPS if pattern.search(port)), "other")


def read_warnings(path):
    """Warnings and errors that the timer printed while it read the SDC."""
    found = []
    reading = False
    for line in open(path, errors="replace"):
        if line.startswith("check-views: reading "):
            reading = True
        elif line.startswith("check-views: read "):
            reading = False
        elif reading and re.match(r"\s*\[(WARNING|ERROR)", line):
            found.append(line.strip())
    return found


def check_constraints(work, mode, misses, report):
    project = read_slacks(os.path.join(work, "slack_%s_project.txt" % mode))
    handoff = read_slacks(os.path.join(work, "slack_%s_handoff.txt" % mode))
    warnings = read_warnings(os.path.join(work, "check_%s_handoff.txt" % mode))
    for line in warnings[:MISSES_SHOWN]:
        misses.add("sdc", "%s: %s" % (mode, line))
    if len(warnings) > MISSES_SHOWN:
        misses.add("sdc", "%s: %d more warnings" % (mode, len(warnings) - MISSES_SHOWN))

    if set(project) != set(handoff):
        misses.add("sdc", "%s ports differ: %s" % (mode, " ".join(sorted(set(project) ^ set(handoff))[:8])))
    worst = collections.OrderedDict((name, [None, None, None, None]) for name, _ in PORT_GROUPS)
    largest = 0.0
    for port in sorted(set(project) & set(handoff)):
        group = worst.setdefault(port_group(port), [None, None, None, None])
        for index, check in ((0, "setup"), (1, "hold")):
            ours, theirs = handoff[port][index], project[port][index]
            if (ours is None) != (theirs is None):
                misses.add("sdc", "%s %s %s is %s with the hand-off SDC and %s with the project's"
                           % (mode, port, check, "unconstrained" if ours is None else "timed",
                              "unconstrained" if theirs is None else "timed"))
                continue
            if ours is None:
                continue
            difference = abs(ours - theirs)
            largest = max(largest, difference)
            if difference > SLACK_TOLERANCE:
                misses.add("sdc", "%s %s %s slack %.2f ps, the project's SDC gives %.2f ps"
                           % (mode, port, check, ours, theirs))
            for offset, value in ((0, theirs), (2, ours)):
                slot = offset + index
                if group[slot] is None or value < group[slot]:
                    group[slot] = value
    report.append("sdc     %s: %d ports at SS, %d timed, %d warnings while reading, largest slack "
                  "difference %.3f ps" % (mode, len(handoff), sum(1 for values in handoff.values()
                                                                  if values[0] is not None),
                                          len(warnings), largest))
    report.append("        %-14s %12s %12s %12s %12s" % ("worst slack", "setup proj", "hold proj",
                                                         "setup ours", "hold ours"))
    for name, values in worst.items():
        if all(value is None for value in values):
            continue
        report.append("        %-14s %12s %12s %12s %12s" % ((name,) + tuple(
            "-" if value is None else "%.1f" % value for value in values)))
    return handoff


def read_arrivals(path):
    arrivals = {}
    if os.path.isfile(path):
        for line in open(path):
            clock, corner, early, late, mean = line.split()
            arrivals[(clock, corner)] = (float(early), float(late), float(mean))
    return arrivals


def check_insertion(libraries, slacks, arrivals, clock, load, misses, report):
    """The models' arcs carry the routed tree's insertion. Every output's
    late clock-to-output exceeds the early arrival at the reference
    register, every input's hold arc is above zero, and the median of the
    inputs' hold arcs lies above a quarter of the early insertion. Without
    the insertion an input's hold arc is its register's hold less its input
    path, at or below zero. At SS the gap to the arrival that the hand-off
    constraints time is reported."""
    for corner, library in libraries.items():
        reference = arrivals.get((clock, corner))
        outputs = [name for name, pin in library["pins"].items() if pin["direction"] == "output"]
        short = []
        differences = []
        for port in outputs:
            found = clock_to_output(library, port, clock, load)
            if found is None:
                continue
            if reference and found[1] < reference[0]:
                short.append(port)
            if corner == "SS" and slacks and port in slacks and slacks[port][2] is not None:
                differences.append((abs(found[1] - slacks[port][2]), port, found[1], slacks[port][2]))
        if short:
            misses.add("lib", "%s: %d outputs of %s with a clock-to-output below the %.1f ps insertion, "
                       "first %s" % (corner, len(short), clock, reference[0], short[0]))

        # An input register's hold check, seen from the port, is its clock
        # insertion less the input path, and without the insertion it falls
        # to zero or below
        holds = sorted((max(table["values"][0][0] for table in arc["tables"].values()), name)
                       for name, pin in library["pins"].items() if pin["direction"] == "input"
                       for arc in pin["arcs"]
                       if arc["related"] == clock and arc["type"].startswith("hold_") and arc["tables"])
        if not holds:
            misses.add("lib", "%s: no input has a hold arc to %s" % (corner, clock))
        else:
            values = [value for value, _ in holds]
            middle = len(values) // 2
            median = values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2
            floor = reference[0] / 4 if reference else 0.0
            if median <= floor:
                misses.add("lib", "%s: the hold arcs of %d inputs of %s do not carry the insertion, median "
                           "%.1f ps against %.1f ps, a quarter of the early insertion"
                           % (corner, len(values), clock, median, floor))
            negative = [(value, name) for value, name in holds if value <= 0]
            if negative:
                misses.add("lib", "%s: %d inputs of %s with a hold arc at or below zero, first %s"
                           % (corner, len(negative), clock, negative[0][1]))
            report.append("lib %s  %s hold arcs of %d inputs: median %.1f ps%s"
                          % (corner, clock, len(values), median,
                             ", at or below zero: " + ", ".join("%s %.1f" % (name, value)
                                                               for value, name in negative[:MISSES_SHOWN])
                             if negative else ", none at or below zero"))
        if differences:
            difference, port, model, timed = max(differences)
            report.append("lib %s  %s outputs: largest gap to the timed arrival %.1f ps (%s %.1f in the model, "
                          "%.1f timed), insertion at the reference register %.1f early, %.1f late"
                          % (corner, clock, difference, port, model, timed, reference[0], reference[1]))
        elif reference:
            report.append("lib %s  %s insertion at the reference register %.1f early, %.1f late"
                          % (corner, clock, reference[0], reference[1]))


# ======================================================================
# Main
# ======================================================================

def show(misses, report):
    """The first misses of each view, which usually share a cause."""
    by_view = collections.OrderedDict()
    for view, text in misses.items:
        by_view.setdefault(view, []).append(text)
    for view, texts in by_view.items():
        report.extend("MISS %-5s %s" % (view, text) for text in texts[:MISSES_SHOWN])
        if len(texts) > MISSES_SHOWN:
            report.append("MISS %-5s %d more" % (view, len(texts) - MISSES_SHOWN))
    report.append("views check: %s" % ("FAIL, %d misses" % len(misses.items) if misses.items else "PASS"))
    print("\n".join(report))
    sys.exit(1 if misses.items else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--abstract", help="abstract to check, by default the one among the views")
    parser.add_argument("--only", choices=["all", "lef", "sdc", "lib"], default="all",
                        help="lef checks the abstract alone, sdc compares the slack files in VIEWS/work alone, "
                             "lib the models' insertion against VIEWS/work/arrival_func.txt alone")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--output-port", default="pd_valid")
    parser.add_argument("--input-port", default="pd_ready")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF, the SDC's set_load")
    args = parser.parse_args()

    misses = Misses()
    report = []
    stem = os.path.join(args.views, args.design)
    work = os.path.join(args.views, "work")
    if args.only == "sdc":
        for mode in args.modes:
            check_constraints(work, mode, misses, report)
        show(misses, report)
    if args.only == "lib":
        libraries = {corner: read_liberty("%s_%s.lib" % (stem, corner)) for corner in args.corners}
        check_insertion(libraries, None, read_arrivals(os.path.join(work, "arrival_func.txt")),
                        args.clock, args.load, misses, report)
        show(misses, report)
    outline = read_def_pins(args.def_path)

    abstract_path = args.abstract or stem + ".lef"
    abstract = read_abstract(abstract_path, args.design)
    if abstract is None:
        misses.add("lef", "no macro %s" % args.design)
        lef_ports = set()
    else:
        abstract["path"] = abstract_path
        report.append(check_abstract(abstract, outline, misses))
        lef_ports = {name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if args.only == "lef":
        show(misses, report)

    libraries = {}
    for corner in args.corners:
        library = read_liberty("%s_%s.lib" % (stem, corner))
        libraries[corner] = library
        ports = {name for name in library["pins"] if name not in SUPPLY_PINS}
        if ports != lef_ports:
            misses.add("lib", "%s ports differ from the abstract's: %s"
                       % (corner, " ".join(sorted(ports ^ lef_ports)[:8])))
        output = clock_to_output(library, args.output_port, args.clock, args.load)
        setup = setup_arc(library, args.input_port, args.clock)
        arcs = sum(len(pin["arcs"]) for pin in library["pins"].values())
        period = minimum_period(library, args.clock)
        report.append("lib %s  %s/%s at %g V %g C: %d ports, %d arcs, %s clock-to-output %s ps early, "
                      "%s late at %g fF, %s setup %s ps, %s period %s ps"
                      % (corner, library["name"], library["cell"], library["nom_voltage"],
                         library["nom_temperature"], len(ports), arcs, args.output_port,
                         "%.1f" % output[0] if output else "-", "%.1f" % output[1] if output else "-", args.load,
                         args.input_port, "%.1f" % setup if setup is not None else "-",
                         args.clock, "%.1f" % period if period is not None else "-"))
        if output is None:
            misses.add("lib", "%s has no clock-to-output at %s" % (corner, args.output_port))
        if "estimate" not in library["header"]:
            misses.add("lib", "%s does not mark the SRAM-based figures as estimates" % corner)

    # Supply, clock period and every output's late clock-to-output follow
    # the corners from slow to fast
    order = [corner for corner in ("SS", "TT", "FF") if corner in libraries]
    for slow, fast in zip(order, order[1:]):
        if not libraries[fast]["nom_voltage"] > libraries[slow]["nom_voltage"]:
            misses.add("lib", "%s supply %s V is not above %s's %s V" % (
                fast, libraries[fast]["nom_voltage"], slow, libraries[slow]["nom_voltage"]))
        slow_period = minimum_period(libraries[slow], args.clock)
        fast_period = minimum_period(libraries[fast], args.clock)
        if slow_period is not None and fast_period is not None and fast_period >= slow_period:
            misses.add("lib", "%s minimum period %.1f ps is not below %s's %.1f ps"
                       % (fast, fast_period, slow, slow_period))
    slower_fast = collections.Counter()
    outputs = [name for name, pin in libraries[order[0]]["pins"].items() if pin["direction"] == "output"]
    for port in outputs:
        delays = []
        for corner in order:
            found = clock_to_output(libraries[corner], port, args.clock, args.load) \
                if port in libraries[corner]["pins"] else None
            delays.append(found[1] if found else None)
        if None in delays:
            continue
        for (slow, slow_delay), (fast, fast_delay) in zip(zip(order, delays), list(zip(order, delays))[1:]):
            if fast_delay >= slow_delay:
                slower_fast["%s>=%s" % (fast, slow)] += 1
    for pair, count in sorted(slower_fast.items()):
        misses.add("lib", "%d outputs with late clock-to-output %s" % (count, pair))

    ports, instances = netlist_ports(stem + ".v", args.design)
    if ports is None:
        misses.add("v", "no module %s" % args.design)
    else:
        if ports != lef_ports:
            misses.add("v", "ports differ from the abstract's: %s" % " ".join(sorted(ports ^ lef_ports)[:8]))
        report.append("v       %s: %d ports, %d instances" % (args.design, len(ports), instances))

    design, nets = spef_summary(stem + ".spef")
    if design != args.design:
        misses.add("spef", "design %s" % design)
    report.append("spef    %s: %d nets" % (design, nets))

    slacks = {}
    for mode in args.modes:
        path = "%s_%s.sdc" % (stem, mode)
        commands = sdc_summary(path)
        report.append("sdc     %s: %d clocks, %d input and %d output delay commands, %d driving cells"
                      % (mode, commands["create_clock"], commands["set_input_delay"],
                         commands["set_output_delay"], commands["set_driving_cell"]))
        if commands["source"]:
            misses.add("sdc", "%s sources %d files" % (os.path.basename(path), commands["source"]))
        slacks[mode] = check_constraints(work, mode, misses, report)
    model_sdc = os.path.join(work, "func.sdc")
    if os.path.isfile(model_sdc) and sdc_summary(model_sdc)["set_driving_cell"]:
        misses.add("sdc", "%s still sets a driving cell" % model_sdc)

    check_insertion(libraries, slacks.get("func"), read_arrivals(os.path.join(work, "arrival_func.txt")),
                    args.clock, args.load, misses, report)
    show(misses, report)


if __name__ == "__main__":
    main()
