#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import collections
import gzip
import os
import re
import sys

# ======================================================================
# Targets
# ======================================================================

UTILIZATION_TARGET = 52.0
PIN_KEEPOUT = 14.0
CHANNEL_MIN = 10.0
PIN_MARGIN = 2.0
ABUT = 0.1
# Macros stacked in one column, with no pin edge between them, may stand up
# to two rows apart to keep wide-metal spacing between their M4 shapes
STACK_GAP = 0.54
EDGE_FLUSH = 0.6
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
STACK_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DROPPED_LAYERS = ["M8", "M9", "V7", "V8", "V9", "Pad"]
STRAP_SHARE_LIMITS = {"M6": 15.0, "M7": 25.0}
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]

# Port sides by name
PIN_SIDES = [
    (re.compile(r"^(sd|ai)_"), "west"),
    (re.compile(r"^(rx|ao)_"), "south"),
    (re.compile(r"^pd_"), "notch"),
    (re.compile(r"^(ahb_|scan_|core_clk$|core_rst_n$|fabric_clk$|fabric_rst_n$)"), "north"),
]

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF(H|L)Q")
RESET_FLOP = re.compile(r"^DFFASR")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SYNC_FIRST_STAGE = re.compile(r"first_stage")

# Track pitches of the derived stack, for the strap shares
TRACK_PITCH = {"M6": 0.064, "M7": 0.064}
WIDE_SPACING = {"M6": 0.072, "M7": 0.072}
MIN_WIDTH = {"M6": 0.032, "M7": 0.032}
DIRECTION = {"M6": "horizontal", "M7": "vertical"}


class Misses:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append((check, text))


# ======================================================================
# LEF
# ======================================================================

def read_lef_sizes(paths):
    """Sizes of the masters, and the side of each block's signal pins."""
    sizes = {}
    pin_sides = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if name not in MACROS:
                continue
            sides = collections.Counter()
            for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2)):
                    x0, y0, x1, y1 = map(float, rect.groups())
                    if x0 <= 1e-6:
                        sides["west"] += 1
                    elif x1 >= width - 1e-6:
                        sides["east"] += 1
                    elif y0 <= 1e-6:
                        sides["south"] += 1
                    elif y1 >= height - 1e-6:
                        sides["north"] += 1
            pin_sides[name] = sides.most_common(1)[0][0] if sides else None
    return sizes, pin_sides


# ======================================================================
# DEF
# ======================================================================

def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = collections.Counter()
        self.special_wires = []
        self.special_layers = collections.Counter()
        self.blockage_layers = collections.Counter()


def tokens_of(handle):
    for line in handle:
        for token in line.split():
            yield token


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    design = Design()
    with opener(path, "rt") as handle:
        text = handle.read()

    design.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+(.*?);", text, re.S).group(1)
    points = [(float(x) / design.dbu, float(y) / design.dbu)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design.die = points

    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        location = None
        orientation = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (float(words[index + 2]) / design.dbu, float(words[index + 3]) / design.dbu)
                orientation = words[index + 5]
        design.components[name] = {"master": master, "location": location, "orient": orientation}

    section = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S)
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        words = entry.replace(";", " ; ").split()
        if not words:
            continue
        pin = {"name": unescape(words[0]), "net": None, "use": "SIGNAL", "layers": [], "location": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (float(words[index + 2]) / design.dbu, float(words[index + 3]) / design.dbu)
        design.pins[pin["name"]] = pin

    section = re.search(r"\nSPECIALNETS\s+\d+\s*;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)([^\n]*)", section.group(1)):
            layer, width, rest = match.group(1), float(match.group(2)) / design.dbu, match.group(3)
            design.special_layers[layer] += 1
            coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            if len(coordinates) == 2 and "SHAPE STRIPE" in rest:
                (x0, y0), (x1, y1) = coordinates
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                design.special_wires.append((layer, width, float(x0) / design.dbu, float(y0) / design.dbu,
                                             float(x1) / design.dbu, float(y1) / design.dbu))
            for via in re.findall(r"\)\s+(\S+)\s*$", rest):
                if not via.startswith("("):
                    design.special_layers["via:" + via] += 1

    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    for entry in re.split(r";\s*\n", section.group(1)):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = unescape(head.group(1))
        connections = [(unescape(component), pin) for component, pin
                       in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design.nets[name] = connections
        # A statement with one point and a via name is a via whose lower
        # layer is named, not a wire on that layer
        for layer, statement in re.findall(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\bNEW\b|$)", entry, re.S):
            if statement.count("(") >= 2 or "RECT" in statement:
                design.net_layers[layer] += 1

    section = re.search(r"\nBLOCKAGES\s+\d+\s*;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for layer in re.findall(r"LAYER\s+(\S+)", section.group(1)):
            design.blockage_layers[layer] += 1
    return design


# ======================================================================
# Geometry
# ======================================================================

def polygon_area(points):
    area = 0.0
    for index in range(len(points)):
        x0, y0 = points[index]
        x1, y1 = points[(index + 1) % len(points)]
        area += x0 * y1 - x1 * y0
    return abs(area) / 2.0


def die_edges(points):
    """Edges of the die as (orientation, fixed coordinate, low, high, inside)."""
    edges = []
    count = len(points)
    clockwise = sum(points[i][0] * points[(i + 1) % count][1] - points[(i + 1) % count][0] * points[i][1]
                    for i in range(count)) < 0
    for index in range(count):
        (x0, y0), (x1, y1) = points[index], points[(index + 1) % count]
        if abs(y0 - y1) < 1e-6:
            going_east = x1 > x0
            inside = "north" if going_east != clockwise else "south"
            edges.append(("h", y0, min(x0, x1), max(x0, x1), inside))
        else:
            going_north = y1 > y0
            inside = "west" if going_north != clockwise else "east"
            edges.append(("v", x0, min(y0, y1), max(y0, y1), inside))
    return edges


def inside_polygon(x, y, points):
    inside = False
    count = len(points)
    for index in range(count):
        (x0, y0), (x1, y1) = points[index], points[(index + 1) % count]
        if (y0 > y) != (y1 > y):
            crossing = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
            if x < crossing:
                inside = not inside
    return inside


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def pin_side(master_side, orientation):
    flips = {"N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"north": "south", "south": "north"},
             "S": {"west": "east", "east": "west", "north": "south", "south": "north"}}
    return flips.get(orientation, {}).get(master_side, master_side)


# ======================================================================
# Checks
# ======================================================================

def check_utilization(design, sizes, misses, report, tolerance):
    die_area = polygon_area(design.die)
    cell_area = 0.0
    macro_area = 0.0
    tap_area = 0.0
    for component in design.components.values():
        if component["master"] not in sizes:
            misses.add("utilization", "no LEF size for %s" % component["master"])
            continue
        width, height = sizes[component["master"]]
        if component["master"] in MACROS:
            macro_area += width * height
        elif component["master"].startswith("TAPCELL"):
            tap_area += width * height
        elif component["master"].startswith(("FILLER", "DECAP")):
            continue
        else:
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / die_area
    report.append("utilization    %.1f %% of the L (%.0f um2): cells %.0f um2, macros %.0f um2, taps %.0f um2"
                  % (utilization, die_area, cell_area, macro_area, tap_area))
    if abs(utilization - UTILIZATION_TARGET) > tolerance:
        misses.add("utilization", "%.1f %% against the target of %.0f %% (tolerance %.1f points)"
                   % (utilization, UTILIZATION_TARGET, tolerance))


def pin_edge(pin, edges):
    x, y = pin["location"]
    best = None
    for edge in edges:
        kind, fixed, low, high, _ = edge
        distance = abs((y if kind == "h" else x) - fixed)
        along = x if kind == "h" else y
        if low - 1e-3 <= along <= high + 1e-3 and (best is None or distance < best[0]):
            best = (distance, edge)
    return best[1] if best else None


def edge_name(edge, design):
    kind, fixed, low, high, inside = edge
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    if kind == "v" and abs(fixed - min(xs)) < 1e-6:
        return "west"
    if kind == "v" and abs(fixed - max(xs)) < 1e-6:
        return "east"
    if kind == "h" and abs(fixed - min(ys)) < 1e-6:
        return "south"
    if kind == "h" and abs(fixed - max(ys)) < 1e-6:
        return "north"
    return "notch"


def check_pins(design, edges, misses, report):
    sides = collections.Counter()
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            misses.add("pins", "%s is not placed" % name)
            continue
        edge = pin_edge(pin, edges)
        side = edge_name(edge, design) if edge else None
        wanted = None
        for pattern, target in PIN_SIDES:
            if pattern.search(name):
                wanted = target
                break
        if wanted is None:
            misses.add("pins", "%s belongs to no interface" % name)
            continue
        if side != wanted:
            misses.add("pins", "%s on the %s edge, wanted %s" % (name, side, wanted))
        if wanted == "north" and edge is not None:
            notch_x = max(x for x, y in design.die if abs(y - edge[1]) < 1e-6)
            if pin["location"][0] > notch_x:
                misses.add("pins", "%s is not over the west leg" % name)
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                misses.add("pins", "%s on %s" % (name, layer))
        sides[wanted] += 1
    report.append("pins           " + ", ".join("%s %d" % item for item in sorted(sides.items())))


def check_macros(design, sizes, master_pin_sides, edges, misses, report):
    macros = {name: component for name, component in design.components.items()
              if component["master"] in MACROS}
    boxes = {name: macro_box(component, sizes) for name, component in macros.items()}
    report.append("macros         %d placed" % len(macros))

    pins_by_edge = collections.defaultdict(list)
    for pin in design.pins.values():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        edge = pin_edge(pin, edges)
        if edge:
            x, y = pin["location"]
            pins_by_edge[edge].append(x if edge[0] == "h" else y)

    for name, box in sorted(boxes.items()):
        x0, y0, x1, y1 = box
        component = macros[name]
        if component["orient"] not in ("N", "FN", "FS", "S"):
            misses.add("macros", "%s stands turned (%s)" % (name, component["orient"]))
        for x, y in ((x0, y0), (x1, y0), (x1, y1), (x0, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
            probe_x = x + (1e-3 if x == x0 else -1e-3)
            probe_y = y + (1e-3 if y == y0 else -1e-3)
            if not inside_polygon(probe_x, probe_y, design.die):
                misses.add("macros", "%s lies outside the die" % name)
                break

        # Keep-outs from edges with pins, flush elsewhere
        for edge in edges:
            kind, fixed, low, high, inside = edge
            span_low, span_high = (x0, x1) if kind == "h" else (y0, y1)
            if span_high <= low or span_low >= high:
                continue
            if inside == "north":
                distance = y0 - fixed
            elif inside == "south":
                distance = fixed - y1
            elif inside == "east":
                distance = x0 - fixed
            else:
                distance = fixed - x1
            if distance < -1e-3 or distance > PIN_KEEPOUT + 5.0:
                continue
            near_pins = [along for along in pins_by_edge.get(edge, [])
                         if span_low - PIN_MARGIN <= along <= span_high + PIN_MARGIN]
            if near_pins and distance < PIN_KEEPOUT - 0.05:
                misses.add("keep-outs", "%s stands %.2f um from the %s edge, under %d pins"
                           % (name, distance, edge_name(edge, design), len(near_pins)))
            elif not near_pins and EDGE_FLUSH < distance < PIN_KEEPOUT - 0.05:
                misses.add("keep-outs", "%s stands %.2f um from the pin-free %s edge, neither flush nor clear"
                           % (name, distance, edge_name(edge, design)))

        # Channels and the pin edge
        side = pin_side(master_pin_sides.get(component["master"]), component["orient"])
        for other, other_box in boxes.items():
            if other == name:
                continue
            ox0, oy0, ox1, oy1 = other_box
            if ox0 < x1 - 1e-3 and ox1 > x0 + 1e-3 and oy0 < y1 - 1e-3 and oy1 > y0 + 1e-3:
                if name < other:
                    misses.add("macros", "%s overlaps %s" % (name, other))
                continue
            overlap_y = min(y1, oy1) - max(y0, oy0)
            overlap_x = min(x1, ox1) - max(x0, ox0)
            gaps = []
            if overlap_y > 1e-3:
                if ox0 >= x1 - 1e-3:
                    gaps.append(("east", ox0 - x1))
                if ox1 <= x0 + 1e-3:
                    gaps.append(("west", x0 - ox1))
            if overlap_x > 1e-3:
                if oy0 >= y1 - 1e-3:
                    gaps.append(("north", oy0 - y1))
                if oy1 <= y0 + 1e-3:
                    gaps.append(("south", y0 - oy1))
            for direction, gap in gaps:
                if gap > 3 * PIN_KEEPOUT:
                    continue
                if direction == side and gap < CHANNEL_MIN - 0.05:
                    misses.add("channels", "pin edge of %s faces %s across %.2f um" % (name, other, gap))
                elif (direction in ("north", "south") and side in ("west", "east")
                      and gap <= STACK_GAP + 1e-3):
                    continue
                elif ABUT < gap < CHANNEL_MIN - 0.05 and name < other:
                    misses.add("channels", "%s and %s stand %.2f um apart" % (name, other, gap))

        # A pin edge faces a channel, not the die edge
        if side:
            for edge in edges:
                kind, fixed, low, high, inside = edge
                facing = {"west": ("v", "west"), "east": ("v", "east"),
                          "south": ("h", "south"), "north": ("h", "north")}[side]
                if kind != facing[0]:
                    continue
                span_low, span_high = (y0, y1) if kind == "v" else (x0, x1)
                if span_high <= low or span_low >= high:
                    continue
                if side == "west" and inside == "west" and fixed <= x0:
                    gap = x0 - fixed
                elif side == "east" and inside == "east" and fixed >= x1:
                    gap = fixed - x1
                elif side == "south" and inside == "south" and fixed <= y0:
                    gap = y0 - fixed
                elif side == "north" and inside == "north" and fixed >= y1:
                    gap = fixed - y1
                else:
                    continue
                if gap < CHANNEL_MIN - 0.05:
                    misses.add("orientation", "pin edge of %s faces the %s edge across %.2f um"
                               % (name, edge_name(edge, design), gap))


def clock_source(net, design, drivers, depth=0):
    """Port that clocks a net, through buffers and clock gates."""
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            return pin
    if depth > 32 or net not in drivers:
        return None
    component, master = drivers[net]
    inputs = ("CLK",) if CLOCK_GATE.match(master) else ("A",)
    for pin_name in inputs:
        upstream = design.instance_nets.get(component, {}).get(pin_name)
        if upstream:
            return clock_source(upstream, design, drivers, depth + 1)
    return None


def check_scan(design, chains_path, misses, report, write_path=None):
    design.instance_nets = collections.defaultdict(dict)
    drivers = {}
    output_pins = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            design.instance_nets[component][pin] = net
            if pin in output_pins and component in design.components:
                drivers[net] = (component, design.components[component]["master"])

    loads = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            loads[net].append((component, pin))

    scan_flops = {name for name, component in design.components.items()
                  if SCAN_FLOP.match(component["master"])}
    plain = [name for name, component in design.components.items()
             if PLAIN_FLOP.match(component["master"])]
    for name in plain[:5]:
        misses.add("scan", "%s was never swapped for a scan flop" % name)
    if len(plain) > 5:
        misses.add("scan", "%d more flops were never swapped" % (len(plain) - 5))

    def follow(net, parity):
        """Next scan input or port behind a net, through buffers and inverters."""
        found = []
        for component, pin in loads.get(net, []):
            if component == "PIN":
                found.append(("PIN", pin, parity))
                continue
            master = design.components.get(component, {}).get("master", "")
            if pin == "SI" and component in scan_flops:
                found.append((component, pin, parity))
            elif BUFFER.match(master) and pin == "A":
                out = design.instance_nets[component].get("Y")
                if out:
                    found.extend(follow(out, parity))
            elif INVERTER.match(master) and pin == "A":
                out = design.instance_nets[component].get("Y")
                if out:
                    found.extend(follow(out, parity + 1))
        return found

    chained = set()
    lengths = []
    written = []
    for number in range(SCAN_CHAINS):
        port = "scan_in[%d]" % number
        if port not in design.pins or not design.pins[port]["net"]:
            misses.add("scan", "%s has no net" % port)
            continue
        net = design.pins[port]["net"]
        parity = 0
        order = []
        si_parity = []
        clocks = set()
        ended = False
        while True:
            steps = [step for step in follow(net, parity)
                     if step[0] != "PIN" or step[1].startswith("scan_out")]
            flops = [step for step in steps if step[0] != "PIN"]
            ports = [step for step in steps if step[0] == "PIN"]
            if ports:
                if ports[0][1] != "scan_out[%d]" % number:
                    misses.add("scan", "chain %d ends on %s" % (number, ports[0][1]))
                ended = True
                parity = ports[0][2]
                break
            if len(flops) != 1:
                misses.add("scan", "chain %d forks or breaks after %d flops" % (number, len(order)))
                break
            flop = flops[0][0]
            if flop in chained or flop in order:
                misses.add("scan", "chain %d loops back at %s" % (number, flop))
                break
            order.append(flop)
            si_parity.append(flops[0][2])
            clock_net = design.instance_nets[flop].get("CLK")
            clocks.add(clock_source(clock_net, design, drivers) if clock_net else None)
            net = design.instance_nets[flop].get("QN")
            parity = flops[0][2] + 1
            if not net:
                misses.add("scan", "chain %d: %s drives nothing" % (number, flop))
                break
        chained.update(order)
        lengths.append(len(order))
        written.append((number, order, si_parity, clocks, parity))
        if not ended:
            continue
        if len(clocks) != 1 or None in clocks:
            misses.add("scan", "chain %d mixes clocks %s" % (number, sorted(str(clock) for clock in clocks)))
        if order and SYNC_FIRST_STAGE.search(order[-1]):
            misses.add("scan", "chain %d ends on the synchronizer stage %s" % (number, order[-1]))
        report.append("scan chain %-3d %5d flops on %-10s scan_out inverted %d times"
                      % (number, len(order), ",".join(sorted(str(clock) for clock in clocks)), parity))

        if chains_path:
            recorded = [line.split()[2] for line in open(chains_path)
                        if line.strip() and not line.startswith("#") and line.split()[0] == str(number)]
            if recorded != order:
                misses.add("scan", "chain %d differs from the recorded order in %s"
                           % (number, os.path.basename(chains_path)))

    if write_path:
        with open(write_path, "w") as handle:
            handle.write("# chain position instance si_inversions\n")
            for number, order, si_parity, clocks, parity in written:
                for position, (flop, inversions) in enumerate(zip(order, si_parity), 1):
                    handle.write("%d %d %s %d\n" % (number, position, flop, inversions))
                handle.write("# chain %d clock %s length %d scan_out_inversions %d\n"
                             % (number, ",".join(sorted(str(clock) for clock in clocks)), len(order), parity))

    missing = scan_flops - chained
    if missing:
        misses.add("scan", "%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    resets = [name for name, component in design.components.items()
              if RESET_FLOP.match(component["master"]) and name in chained]
    if resets:
        misses.add("scan", "reset synchronizer flops in chains: %s" % resets[0])


def check_layers(design, misses, report):
    used = sorted(set(design.net_layers) | {layer for layer in design.special_layers if not layer.startswith("via:")})
    for layer in design.net_layers:
        if layer not in SIGNAL_LAYERS:
            misses.add("layers", "signal wires on %s" % layer)
    for layer in design.special_layers:
        if layer.startswith("via:"):
            if any(dropped in layer for dropped in ("VIA78", "VIA89", "M8", "M9")):
                misses.add("layers", "supply via %s above M7" % layer[4:])
        elif layer not in STACK_LAYERS:
            misses.add("layers", "supply wires on %s" % layer)
    for layer in design.blockage_layers:
        if layer in DROPPED_LAYERS:
            misses.add("layers", "blockage on %s" % layer)
    report.append("layers         signal %s; supply %s" % (
        " ".join(sorted(design.net_layers)) or "none routed yet",
        " ".join(sorted(layer for layer in design.special_layers if not layer.startswith("via:")))))


def check_strap_shares(design, misses, report):
    """Share of each layer's track length that the supply straps block."""
    for layer, limit in sorted(STRAP_SHARE_LIMITS.items()):
        pitch = TRACK_PITCH[layer]
        reach = WIDE_SPACING[layer] + MIN_WIDTH[layer] / 2.0
        vertical = DIRECTION[layer] == "vertical"
        blocked = collections.defaultdict(list)
        for wire_layer, width, x0, y0, x1, y1 in design.special_wires:
            if wire_layer != layer:
                continue
            if vertical and abs(x0 - x1) < 1e-6:
                centre, low, high = x0, min(y0, y1), max(y0, y1)
            elif not vertical and abs(y0 - y1) < 1e-6:
                centre, low, high = y0, min(x0, x1), max(x0, x1)
            else:
                continue
            first = int((centre - width / 2 - reach) / pitch) + 1
            last = int((centre + width / 2 + reach) / pitch)
            for track in range(first, last + 1):
                blocked[track].append((low, high))

        xs = [x for x, _ in design.die]
        ys = [y for _, y in design.die]
        across = (min(xs), max(xs)) if vertical else (min(ys), max(ys))
        total = 0.0
        taken = 0.0
        track = int(across[0] / pitch) + 1
        while track * pitch < across[1]:
            position = track * pitch
            if vertical:
                length = sum(max(0.0, high - low) for low, high in vertical_spans(design.die, position))
            else:
                length = sum(max(0.0, high - low) for low, high in horizontal_spans(design.die, position))
            total += length
            spans = sorted(blocked.get(track, []))
            merged = 0.0
            current = None
            for low, high in spans:
                if current and low <= current[1]:
                    current[1] = max(current[1], high)
                else:
                    if current:
                        merged += current[1] - current[0]
                    current = [low, high]
            if current:
                merged += current[1] - current[0]
            taken += min(merged, length)
            track += 1
        share = 100.0 * taken / total if total else 0.0
        report.append("straps %s      %.1f %% of the track length (limit %.0f %%)" % (layer, share, limit))
        if share > limit:
            misses.add("straps", "%s straps take %.1f %% of the tracks, over %.0f %%" % (layer, share, limit))


def vertical_spans(points, x):
    crossings = []
    count = len(points)
    for index in range(count):
        (x0, y0), (x1, y1) = points[index], points[(index + 1) % count]
        if abs(y0 - y1) < 1e-9 and min(x0, x1) <= x < max(x0, x1):
            crossings.append(y0)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def horizontal_spans(points, y):
    crossings = []
    count = len(points)
    for index in range(count):
        (x0, y0), (x1, y1) = points[index], points[(index + 1) % count]
        if abs(x0 - x1) < 1e-9 and min(y0, y1) <= y < max(y0, y1):
            crossings.append(x0)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def check_settings(config_path, misses, report):
    """The flow's own settings against the same targets."""
    with open(config_path) as handle:
        text = handle.read()

    def value(name):
        match = re.search(r"^set\s+%s\s+(\S+)" % name, text, re.M)
        return match.group(1) if match else None

    checks = [
        ("pin_keepout", lambda v: float(v) >= PIN_KEEPOUT, ">= %.0f" % PIN_KEEPOUT),
        ("channel_min", lambda v: float(v) >= CHANNEL_MIN, ">= %.0f" % CHANNEL_MIN),
        ("signal_layers", lambda v: v == "M2-M7", "M2-M7"),
    ]
    for name, test, wanted in checks:
        setting = value(name)
        if setting is None:
            misses.add("settings", "flow settings lack %s" % name)
        elif not test(setting):
            misses.add("settings", "%s is %s, wanted %s" % (name, setting, wanted))
    chains = re.search(r"set\s+scan_clock_chains\s+\{(.*?)\n\}", text, re.S)
    numbers = re.findall(r"\d+", chains.group(1)) if chains else []
    if len(set(numbers)) != SCAN_CHAINS:
        misses.add("settings", "the flow plans %d scan chains, wanted %d" % (len(set(numbers)), SCAN_CHAINS))
    report.append("settings       pin keep-out %s um, channels %s um, signals %s, %d chains"
                  % (value("pin_keepout"), value("channel_min"), value("signal_layers"), len(set(numbers))))


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--chains", default=None)
    parser.add_argument("--report", default=None)
    parser.add_argument("--write-chains", default=None)
    parser.add_argument("--utilization-tolerance", type=float, default=5.0)
    parser.add_argument("--floorplan-only", action="store_true",
                        help="macros, pins, layers and straps, for a design not yet placed")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = args.lef or (
        [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")]
        + [os.path.join(platform, "lef", "%s.lef" % macro) for macro in MACROS])
    sizes, master_pin_sides = read_lef_sizes(lefs)
    design = read_def(args.def_path)
    edges = die_edges(design.die)

    misses = Misses()
    report = ["design         %s" % args.def_path]
    check_settings(args.config, misses, report)
    if not args.floorplan_only:
        check_utilization(design, sizes, misses, report, args.utilization_tolerance)
    check_pins(design, edges, misses, report)
    check_macros(design, sizes, master_pin_sides, edges, misses, report)
    if not args.floorplan_only:
        check_scan(design, args.chains if args.chains and os.path.isfile(args.chains) else None, misses, report,
                   args.write_chains)
    check_layers(design, misses, report)
    check_strap_shares(design, misses, report)

    for check, text in misses.items:
        report.append("MISS %-10s %s" % (check, text))
    report.append("floorplan check: %s" % ("FAIL, %d misses" % len(misses.items) if misses.items else "PASS"))
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if misses.items else 0)


if __name__ == "__main__":
    main()
