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

from check_floorplan import PIN_SIDES, SIGNAL_LAYERS, die_edges, edge_name, inside_polygon, pin_edge

SUPPLY_PINS = ("VDD", "VSS")
MISSES_SHOWN = 12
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


def read_def_pins(path):
    """Die outline and each pin's layers and location; stops after the pins."""
    outline = Outline()
    in_pins = False
    pin = None
    with open(path) as handle:
        for line in handle:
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
                break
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


def check_abstract(abstract, outline, misses):
    xs = [x for x, _ in outline.die]
    ys = [y for _, y in outline.die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if abs(abstract["size"][0] - width) > 1e-3 or abs(abstract["size"][1] - height) > 1e-3:
        misses.add("lef", "size %g x %g against the die's %g x %g" % (abstract["size"] + (width, height)))

    outside = collections.Counter()
    layers = set()
    for layer, rect in abstract["obstructions"]:
        layers.add(layer)
        outside[layer] += area_outside(rect, outline.die)
    for layer, area in sorted(outside.items()):
        if area > 1e-6:
            misses.add("lef", "%s obstructions cover %.1f um2 outside the die" % (layer, area))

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
    library = {"name": re.search(r"library\s*\(\s*\"?([^\s\")]+)", text).group(1), "templates": {}, "pins": {}}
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
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--output-port", default="pd_valid")
    parser.add_argument("--input-port", default="pd_ready")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF, the SDC's set_load")
    args = parser.parse_args()

    misses = Misses()
    report = []
    stem = os.path.join(args.views, args.design)
    outline = read_def_pins(args.def_path)

    abstract = read_abstract(stem + ".lef", args.design)
    if abstract is None:
        misses.add("lef", "no macro %s" % args.design)
        lef_ports = set()
    else:
        abstract["path"] = stem + ".lef"
        report.append(check_abstract(abstract, outline, misses))
        lef_ports = {name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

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

    for mode in ("func", "shift"):
        commands = sdc_summary("%s_%s.sdc" % (stem, mode))
        report.append("sdc     %s: %d clocks, %d input and %d output delay commands, %d driving cells"
                      % (mode, commands["create_clock"], commands["set_input_delay"],
                         commands["set_output_delay"], commands["set_driving_cell"]))
    model_sdc = os.path.join(args.views, "work", "func.sdc")
    if os.path.isfile(model_sdc) and sdc_summary(model_sdc)["set_driving_cell"]:
        misses.add("sdc", "%s still sets a driving cell" % model_sdc)

    # The first misses of each view, which usually share a cause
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


if __name__ == "__main__":
    main()
