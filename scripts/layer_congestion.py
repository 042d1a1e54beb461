#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layer_congestion.py
# Routing demand per layer from global-route guides
# ----------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

import numpy

# Track pitch and direction of the derived stack's routing layers
LAYERS = {
    "M2": (0.039, "h"), "M3": (0.036, "v"), "M4": (0.048, "h"),
    "M5": (0.048, "v"), "M6": (0.064, "h"), "M7": (0.064, "v"),
}
# Macro obstructions cover M1 to M4
MACRO_LAYERS = ("M2", "M3", "M4")
MACRO_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0),
               "fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
ORIENT_SWAP = {"R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"}


# ======================================================================
# Inputs
# ======================================================================

def read_def(path):
    """Die box, macro boxes and special-net wires by layer, in um."""
    text = open(path).read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    numbers = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    xs, ys = numbers[0::2], numbers[1::2]
    die = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
    macros = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(fake\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        width, height = MACRO_SIZES[master]
        if orient in ORIENT_SWAP:
            width, height = height, width
        macros.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
    straps = []
    special = re.search(r"\nSPECIALNETS.*?\nEND SPECIALNETS", text, re.S)
    for layer, width, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)",
                                          special.group(0) if special else ""):
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", body)
        if len(points) < 2:
            continue
        (x0, y0), (x1, y1) = points[0], points[1]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = int(width) / 2.0
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        if y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        straps.append((layer, tuple(value / dbu for value in box)))
    return die, macros, straps


def read_guides(path):
    """Guide boxes as (layer, x0, y0, x1, y1) in um; the file is in DEF units."""
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                x0, y0, x1, y1 = (int(value) / 1000.0 for value in fields[:4])
                boxes.append((fields[4], x0, y0, x1, y1))
    if not boxes:
        sys.exit("layer_congestion: %s holds no guide on M2 to M7" % path)
    return boxes


# ======================================================================
# Maps
# ======================================================================

def spread(grid, x0, y0, x1, y1, weight, size):
    """Adds weight times the overlap length or area of a box to each bin."""
    columns, rows = grid.shape[1], grid.shape[0]
    for column in range(max(0, int(x0 // size)), min(columns, int(x1 // size) + 1)):
        overlap_x = min(x1, (column + 1) * size) - max(x0, column * size)
        if overlap_x <= 0 and x1 > x0:
            continue
        for row in range(max(0, int(y0 // size)), min(rows, int(y1 // size) + 1)):
            overlap_y = min(y1, (row + 1) * size) - max(y0, row * size)
            if overlap_y <= 0 and y1 > y0:
                continue
            grid[row, column] += weight(max(overlap_x, 0.0), max(overlap_y, 0.0))


def layer_maps(die, macros, straps, guides, size):
    columns = int(numpy.ceil(die[2] / size))
    rows = int(numpy.ceil(die[3] / size))
    demand, capacity = {}, {}
    for layer, (pitch, direction) in LAYERS.items():
        # Track length of a bin: tracks across it times its length
        capacity[layer] = numpy.full((rows, columns), size * size / pitch)
        demand[layer] = numpy.zeros((rows, columns))
        blocked = [box for strap_layer, box in straps if strap_layer == layer]
        if layer in MACRO_LAYERS:
            blocked += macros
        for x0, y0, x1, y1 in blocked:
            spread(capacity[layer], x0, y0, x1, y1, lambda ox, oy: -ox * oy / pitch, size)
        capacity[layer] = numpy.maximum(capacity[layer], 0.0)
    for layer, x0, y0, x1, y1 in guides:
        direction = LAYERS[layer][1]
        # One track along the guide, at its middle across it
        if direction == "h":
            middle = (y0 + y1) / 2
            spread(demand[layer], x0, middle, x1, middle, lambda ox, oy: ox, size)
        else:
            middle = (x0 + x1) / 2
            spread(demand[layer], middle, y0, middle, y1, lambda ox, oy: oy, size)
    return demand, capacity


def write_png(path, maps, inside, scale):
    """Usage of each layer side by side, green to red, grey outside the L."""
    tiles = []
    for layer in maps:
        usage = maps[layer]
        tile = numpy.zeros(usage.shape + (3,), dtype=numpy.uint8)
        level = numpy.clip(usage, 0.0, 1.0)
        tile[..., 0] = (255 * level).astype(numpy.uint8)
        tile[..., 1] = (255 * (1.0 - level)).astype(numpy.uint8)
        tile[usage > 1.0] = (160, 0, 160)
        tile[~inside] = (200, 200, 200)
        tiles.append(numpy.flipud(tile))
        tiles.append(numpy.full((usage.shape[0], 2, 3), 255, dtype=numpy.uint8))
    image = numpy.concatenate(tiles, axis=1).repeat(scale, axis=0).repeat(scale, axis=1)
    raw = b"".join(b"\x00" + row.tobytes() for row in image)
    height, width = image.shape[:2]

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="inner corner of the L in um")
    parser.add_argument("--window", type=float, default=50.0, help="half width of the corner window in um")
    parser.add_argument("--bin", type=float, default=5.4)
    parser.add_argument("--png", default=None)
    args = parser.parse_args()

    die, macros, straps = read_def(args.def_path)
    guides = read_guides(args.guides)
    demand, capacity = layer_maps(die, macros, straps, guides, args.bin)

    rows, columns = next(iter(demand.values())).shape
    centres_x = (numpy.arange(columns) + 0.5) * args.bin
    centres_y = (numpy.arange(rows) + 0.5) * args.bin
    grid_x, grid_y = numpy.meshgrid(centres_x, centres_y)
    inside = ~((grid_x > args.notch[0]) & (grid_y > args.notch[1]))
    corner = (inside & (abs(grid_x - args.notch[0]) <= args.window)
              & (abs(grid_y - args.notch[1]) <= args.window))

    print("layer_congestion: %d guides, %d strap wires, %d macros, bins of %.1f um"
          % (len(guides), len(straps), len(macros), args.bin))
    print("%-6s %12s %12s %12s %10s %10s %10s" % ("layer", "block use", "corner use", "corner max",
                                                 "bins > 90%", "bins >100%", "strap metal"))
    usage = {}
    for layer in LAYERS:
        with numpy.errstate(divide="ignore", invalid="ignore"):
            usage[layer] = numpy.where(capacity[layer] > 0, demand[layer] / capacity[layer], 0.0)
        full = args.bin * args.bin / LAYERS[layer][0]
        strap_share = 1.0 - capacity[layer][corner].sum() / (full * corner.sum()) if layer not in MACRO_LAYERS else float("nan")
        print("%-6s %11.1f%% %11.1f%% %11.1f%% %10d %10d %9.1f%%" % (
            layer, 100 * demand[layer][inside].sum() / capacity[layer][inside].sum(),
            100 * demand[layer][corner].sum() / capacity[layer][corner].sum(),
            100 * usage[layer][corner].max(), int((usage[layer][corner] > 0.9).sum()),
            int((usage[layer][corner] > 1.0).sum()), 100 * strap_share))
    if args.png:
        write_png(args.png, usage, inside, 3)
        print("layer_congestion: wrote %s (M2 to M7 from left, usage green to red, over 100%% purple)" % args.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
