#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_layers.py
# Nothing above M7, and no signal wire on M1
# ----------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import def_reader

DROPPED = ("M8", "M9", "V7", "V8", "V9", "Pad")
REQUIRED_IN_MAP = ("M8", "M9", "V7", "V8")
SIGNAL_BOTTOM = "M1"
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 5


class Findings:
    def __init__(self):
        self.items = collections.OrderedDict()

    def add(self, kind, where):
        self.items.setdefault(kind, []).append(where)

    def lines(self):
        output = []
        for kind, places in self.items.items():
            shown = ", ".join(places[:SHOWN])
            more = " and %d more" % (len(places) - SHOWN) if len(places) > SHOWN else ""
            output.append("%-44s %6d  %s%s" % (kind, len(places), shown, more))
        return output


# ======================================================================
# DEF
# ======================================================================

def check_def(path, lefs, findings):
    technology = def_reader.read_technology(lefs) if lefs else None
    layout = def_reader.read_def(path, technology)
    dropped = set(DROPPED)

    for axis, start, count, step, layers in layout.tracks:
        for layer in set(layers) & dropped:
            findings.add("tracks on %s" % layer, "TRACKS %s %d" % (axis, start))

    for name, layers in layout.via_layers.items():
        for layer in set(layers) & dropped:
            findings.add("via definition on %s" % layer, name)

    for pin in layout.pins:
        for port in pin["ports"]:
            for layer, _ in port["shapes"]:
                if layer in dropped:
                    findings.add("pin shape on %s" % layer, pin["name"])
                if layer == SIGNAL_BOTTOM and pin["use"] not in SUPPLY_USES:
                    findings.add("signal pin on %s" % layer, pin["name"])
            for via, _ in port["vias"]:
                for layer in set(def_reader.via_layer_names(layout, technology, via)) & dropped:
                    findings.add("pin via on %s" % layer, pin["name"])

    for label, nets in (("special net", layout.special_nets), ("net", layout.nets)):
        for net in nets:
            supply = net["use"] in SUPPLY_USES
            for layer, _, start, end, _ in net["wires"]:
                if layer in dropped:
                    findings.add("%s wire on %s" % (label, layer), net["name"])
                if layer == SIGNAL_BOTTOM and not supply:
                    findings.add("signal wire on %s" % layer,
                                 "%s (%d %d)" % (net["name"], start[0], start[1]))
            for layer, rect, shape in net["rects"]:
                if layer in dropped:
                    findings.add("%s %s on %s" % (label, shape, layer), net["name"])
                if layer == SIGNAL_BOTTOM and not supply:
                    findings.add("signal %s on %s" % (shape, layer),
                                 "%s (%d %d)" % (net["name"], rect[0], rect[1]))
            for via, point, _ in net["vias"]:
                for layer in set(def_reader.via_layer_names(layout, technology, via)) & dropped:
                    findings.add("%s via on %s" % (label, layer),
                                 "%s %s (%d %d)" % (net["name"], via, point[0], point[1]))

    for kind, name in layout.fills:
        layers = {name} if kind == "LAYER" else set(def_reader.via_layer_names(layout, technology, name))
        for layer in layers & dropped:
            findings.add("fill on %s" % layer, name)

    return {"nets": len(layout.nets), "special nets": len(layout.special_nets),
            "pins": len(layout.pins), "vias defined": len(layout.vias)}


# ======================================================================
# GDS
# ======================================================================

def dropped_numbers(layer_file):
    """GDS layer numbers of the dropped layers, from the KLayout technology."""
    with open(layer_file) as handle:
        text = handle.read()
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise def_reader.ReadError("%s has no layer map" % layer_file)
    numbers = {}
    for name, layer, _ in entries:
        base = name.split(".")[0]
        if base in DROPPED:
            numbers[int(layer)] = base
    missing = [name for name in REQUIRED_IN_MAP if name not in numbers.values()]
    if missing:
        raise def_reader.ReadError("%s maps no GDS layer for %s" % (layer_file, ", ".join(missing)))
    return numbers


def check_gds(path, layer_file, findings):
    try:
        import klayout.db as db
    except ImportError:
        raise def_reader.ReadError("the klayout Python module is missing; run with $PYTHON_EXE")
    numbers = dropped_numbers(layer_file)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not tops:
        raise def_reader.ReadError("%s holds no cell" % path)
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for top in tops:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                box = iterator.shape().bbox().transformed(iterator.trans())
                findings.add("GDS shape on %s (%d/%d)" % (numbers[info.layer], info.layer, info.datatype),
                             "%s (%.3f %.3f)" % (iterator.cell().name,
                                                 box.left * layout.dbu, box.bottom * layout.dbu))
                shapes += 1
                iterator.next()
    return {"top cells": ", ".join(top.name for top in tops),
            "layers": len(list(layout.layer_indexes())),
            "dropped numbers": ", ".join("%s=%d" % (name, number)
                                         for number, name in sorted(numbers.items()))}


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Nothing above M7, and no signal wire on M1")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the fixed vias that the DEF places")
    parser.add_argument("--gds")
    parser.add_argument("--layers", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt"),
        help="KLayout technology with the kit's full layer map")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = []
    findings = Findings()
    try:
        if not args.def_file and not args.gds:
            raise def_reader.ReadError("give --def, --gds or both")
        for path in [args.def_file, args.gds, args.layers if args.gds else None] + args.lef:
            if path and not os.path.isfile(path):
                raise def_reader.ReadError("%s does not exist" % path)
        if args.def_file:
            summary = check_def(args.def_file, args.lef, findings)
            lines.append("DEF %s: %s" % (args.def_file, ", ".join(
                "%d %s" % (value, key) for key, value in summary.items())))
        if args.gds:
            summary = check_gds(args.gds, args.layers, findings)
            lines.append("GDS %s: top %s, %d layers, checked %s"
                         % (args.gds, summary["top cells"], summary["layers"],
                            summary["dropped numbers"]))
    except (OSError, def_reader.ReadError) as error:
        failures.append("cannot run: %s" % error)
    except RuntimeError as error:
        failures.append("cannot run: %s" % error)

    lines.append("")
    if findings.items:
        lines.append("%-44s %6s  %s" % ("finding", "count", "where"))
        lines.extend(findings.lines())
        failures.append("%d items break the layer rules" % sum(len(places) for places in findings.items.values()))
    elif not failures:
        lines.append("No shape above M7 and no signal wire on M1.")
    lines.append("")
    lines.extend(failures)
    lines.append("check_layers: %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
