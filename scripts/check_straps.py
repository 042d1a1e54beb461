#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_straps.py
# Share of M6 and M7 tracks taken by supply straps
# ----------------------------------------------------------------------

import argparse
import bisect
import collections
import os
import sys

import def_reader

LIMITS = {"M7": 25.0, "M6": 15.0}
SUPPLY_USES = ("POWER", "GROUND")


# ======================================================================
# Supply shapes
# ======================================================================

def supply_shapes(layout, technology, layer):
    """Rectangles of every supply net and supply pin on one layer."""
    shapes = []
    widths = collections.Counter()
    for net in layout.special_nets:
        if net["use"] not in SUPPLY_USES:
            continue
        for wire_layer, width, _, _, _ in net["wires"]:
            if wire_layer == layer and width:
                widths[width] += 1
        shapes.extend(def_reader.net_shapes(layout, technology, net, layer))
    for pin in layout.pins:
        if pin["use"] in SUPPLY_USES:
            shapes.extend(def_reader.pin_shapes(layout, technology, pin, layer))
    return [shape for shape in shapes if shape[2] > shape[0] and shape[3] > shape[1]], widths


# ======================================================================
# Tracks
# ======================================================================

def track_positions(layout, layer, vertical):
    """Positions of the layer's preferred-direction tracks."""
    axis = "X" if vertical else "Y"
    positions = set()
    for track_axis, start, count, step, layers in layout.tracks:
        if track_axis == axis and layer in layers:
            positions.update(start + index * step for index in range(count))
    return sorted(positions)


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def overlap(first, second):
    total = 0
    for low, high in first:
        for other_low, other_high in second:
            total += max(0, min(high, other_high) - max(low, other_low))
    return total


# A track is taken along every stretch where a wire of the layer's minimum
# width, centred on it, would break the spacing rule to a supply shape. The
# spacing is the technology LEF's for the shape's width, so a wide strap
# blocks more than its own footprint.
def layer_share(layout, technology, layer):
    record = technology.layers.get(layer)
    if record is None or record.get("type") != "ROUTING":
        raise def_reader.ReadError("layer %s is not a routing layer of the LEF" % layer)
    vertical = record.get("direction") == "VERTICAL"
    scale = layout.units
    wire_width = record["width"] * scale

    positions = track_positions(layout, layer, vertical)
    if not positions:
        raise def_reader.ReadError("the DEF has no %s tracks for %s"
                                   % ("X" if vertical else "Y", layer))
    shapes, widths = supply_shapes(layout, technology, layer)
    if not shapes:
        raise def_reader.ReadError("no supply shape on %s" % layer)

    blocked = collections.defaultdict(list)
    for x1, y1, x2, y2 in shapes:
        across = (x1, x2) if vertical else (y1, y2)
        along = (y1, y2) if vertical else (x1, x2)
        spacing = technology.spacing(layer, (across[1] - across[0]) / scale) * scale
        reach_low = across[0] - spacing - wire_width / 2.0
        reach_high = across[1] + spacing + wire_width / 2.0
        first = bisect.bisect_left(positions, reach_low)
        for index in range(first, len(positions)):
            position = positions[index]
            if position >= reach_high:
                break
            if position > reach_low:
                blocked[position].append(along)

    total = 0.0
    taken = 0.0
    touched = 0
    counted = 0
    for position in positions:
        inside = def_reader.inside_intervals(layout.die, position, vertical)
        length = sum(high - low for low, high in inside)
        if length <= 0:
            continue
        counted += 1
        total += length
        if position in blocked:
            covered = overlap(merge(blocked[position]), inside)
            taken += covered
            if covered > 0:
                touched += 1
    if total == 0:
        raise def_reader.ReadError("no %s track lies inside the outline" % layer)
    return {"layer": layer, "share": 100.0 * taken / total, "tracks": counted,
            "touched": touched, "shapes": len(shapes),
            "widths": ", ".join("%.3f x %d" % (width / scale, count)
                                for width, count in sorted(widths.items()))}


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Share of M6 and M7 tracks taken by supply straps")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="technology LEF (default build/kit/asap7_tech_m7.lef)")
    parser.add_argument("--limit", action="append", default=[], metavar="LAYER=PCT",
                        help="override a limit (defaults M7=25 M6=15)")
    parser.add_argument("--report")
    args = parser.parse_args()

    limits = dict(LIMITS)
    for item in args.limit:
        layer, value = item.split("=")
        limits[layer] = float(value)

    lines = []
    failures = []
    try:
        lefs = args.lef or ["build/kit/asap7_tech_m7.lef"]
        for path in lefs + [args.def_file]:
            if not os.path.isfile(path):
                raise def_reader.ReadError("%s does not exist" % path)
        technology = def_reader.read_technology(lefs)
        layout = def_reader.read_def(args.def_file, technology,
                                     wanted=("DIEAREA", "TRACKS", "VIAS", "PINS", "SPECIALNETS"))
        if len(layout.die) < 4:
            raise def_reader.ReadError("the DEF has no DIEAREA")

        lines.append("Supply strap track share of %s" % args.def_file)
        lines.append("")
        lines.append("%-6s %8s %8s %8s %8s %8s  %s"
                     % ("layer", "share", "limit", "tracks", "touched", "shapes", "strap widths (um x count)"))
        for layer in sorted(limits, reverse=True):
            result = layer_share(layout, technology, layer)
            verdict = "" if result["share"] <= limits[layer] else "  over the limit"
            lines.append("%-6s %7.2f%% %7.1f%% %8d %8d %8d  %s%s"
                         % (layer, result["share"], limits[layer], result["tracks"],
                            result["touched"], result["shapes"], result["widths"] or "-",
                            verdict))
            if verdict:
                failures.append("%s straps take %.2f%% of its tracks (limit %.1f%%)"
                                % (layer, result["share"], limits[layer]))
    except (OSError, def_reader.ReadError) as error:
        failures.append("cannot run: %s" % error)

    lines.append("")
    lines.extend(failures)
    lines.append("check_straps: %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
