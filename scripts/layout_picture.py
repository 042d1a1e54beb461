#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py
# Floorplan picture, generated and committed as doc/layout.png
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

import def_reader
import unit_names

# ======================================================================
# Style
# ======================================================================

# Units in data-flow order, transmit side first
UNIT_COLOURS = [
    ("u_send_intake",    "#4e79a7"),
    ("u_segmenter",      "#86b5dc"),
    ("u_retransmit",     "#9467bd"),
    ("u_path_picker",    "#f28e2b"),
    ("u_tx_output",      "#f6c04a"),
    ("u_rx_steering",    "#e15759"),
    ("g_bank[0]",        "#2f7d32"),
    ("g_bank[1]",        "#59a14f"),
    ("g_bank[2]",        "#9bd48d"),
    ("g_bank[3]",        "#c3e6a0"),
    ("u_loss_inference", "#ff9da7"),
    ("u_ack_generator",  "#8c564b"),
    ("u_ack_in_queue",   "#17becf"),
    ("u_ack_out_queue",  "#bcbd22"),
    ("u_ahb_registers",  "#b8a9d9"),
    ("u_clock_reset",    "#555555"),
]
TOP_LEVEL_COLOUR = "#c8c8c8"

# Interface prefixes and the unit whose colour their pins take
PIN_GROUPS = [
    ("sd_",   "u_send_intake"),
    ("ai_",   "u_ack_in_queue"),
    ("rx_",   "u_rx_steering"),
    ("ao_",   "u_ack_out_queue"),
    ("pd_",   "u_tx_output"),
    ("ahb_",  "u_ahb_registers"),
    ("scan_", "u_clock_reset"),
]
CLOCK_PINS_LABEL = "clk, rst"

MACRO_LABELS = [
    ("u_send_intake",    "send"),
    ("u_bitmap",         "bitmap"),
    ("u_context",        "context"),
    ("u_path_picker",    "path"),
    ("u_loss_inference", "loss"),
    ("u_ack_in_queue",   "in queue"),
    ("u_ack_out_queue",  "out queue"),
]

PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|DECAP|FILLER)")

PIN_TICK = 2.4
PIN_TICK_WIDTH = 0.24
CHARACTER_WIDTH = 3.3

BIN = 1.08
MIN_DENSITY = 0.08
DENSITY_LEVELS = [(0.30, 0.40), (0.60, 0.70), (9.99, 1.00)]
VOTE_RADII = [2, 5, 10, 20, 40]


def blend(colour, share):
    value = int(colour[1:], 16)
    channels = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(255 - share * (255 - channel)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def darken(colour, share=0.75):
    value = int(colour[1:], 16)
    channels = [round(((value >> shift) & 0xff) * share) for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# ======================================================================
# Reading
# ======================================================================

def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with def_reader.open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def placement(tokens):
    for key in ("PLACED", "FIXED", "COVER"):
        if key in tokens:
            index = tokens.index(key)
            return (int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 5]
    return None, None


def read_layout(path, core_path=""):
    """Outline, components and signal pins, read up to the nets."""
    layout = {"units": 1000, "die": [], "components": [], "pins": []}
    for section, tokens, _ in def_reader.statements(path):
        if section in ("SPECIALNETS", "NETS"):
            break
        if section is None and tokens[:1] == ["UNITS"]:
            layout["units"] = int(tokens[3])
        elif section is None and tokens[:1] == ["DIEAREA"]:
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            layout["die"] = list(zip(numbers[0::2], numbers[1::2]))
        elif section == "COMPONENTS":
            location, orientation = placement(tokens)
            if location is not None:
                layout["components"].append(
                    (unit_names.core_name(tokens[1], core_path), tokens[2], location, orientation))
        elif section == "PINS":
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            location, _ = placement(tokens)
            if use in ("POWER", "GROUND") or location is None:
                continue
            layer = tokens[tokens.index("LAYER") + 1]
            layout["pins"].append((tokens[1].replace("\\", ""), layer, location))
    if len(layout["die"]) == 2:
        (x1, y1), (x2, y2) = layout["die"]
        layout["die"] = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    scale = 1.0 / layout["units"]
    layout["die"] = [(x * scale, y * scale) for x, y in layout["die"]]
    layout["components"] = [(name, master, (x * scale, y * scale), orientation)
                            for name, master, (x, y), orientation in layout["components"]]
    layout["pins"] = [(name, layer, (x * scale, y * scale))
                      for name, layer, (x, y) in layout["pins"]]
    return layout


# ======================================================================
# Cells by unit
# ======================================================================

def unit_of(name, units):
    head = name.split(".", 1)[0]
    if head != name and head in units:
        return head
    return None


def box_sum(grid, radius):
    padded = numpy.pad(grid, ((0, 0), (radius + 1, radius), (radius + 1, radius)))
    total = padded.cumsum(axis=1).cumsum(axis=2)
    size = 2 * radius + 1
    return (total[:, size:, size:] - total[:, :-size, size:]
            - total[:, size:, :-size] + total[:, :-size, :-size])


def unit_bins(layout, sizes, macro_masters):
    """Cell density of each bin and the unit that owns it.

    Most logic cells lose their hierarchy in synthesis, and only registers
    and a few kept cells carry their unit in the name. A bin therefore
    takes the unit that owns most of the named cell area around it.
    """
    units = [unit for unit, _ in UNIT_COLOURS]
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    columns = int(math.ceil(max(xs) / BIN))
    rows = int(math.ceil(max(ys) / BIN))
    area = numpy.zeros((rows, columns))
    votes = numpy.zeros((len(units), rows, columns))
    for name, master, (x, y), _ in layout["components"]:
        if master in macro_masters or PHYSICAL_MASTERS.match(master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        column = min(columns - 1, int((x + width / 2) / BIN))
        row = min(rows - 1, int((y + height / 2) / BIN))
        area[row, column] += width * height
        unit = unit_of(name, units)
        if unit is not None:
            votes[units.index(unit), row, column] += width * height

    # Density over three by three bins, so that the gaps between cells of
    # one region do not show as holes
    density = box_sum(area[numpy.newaxis], 1)[0] / (9 * BIN * BIN)
    owner = numpy.full((rows, columns), -1)
    for radius in VOTE_RADII:
        nearby = box_sum(votes, radius)
        found = (owner < 0) & (density > MIN_DENSITY) & (nearby.sum(axis=0) > 0)
        owner[found] = nearby.argmax(axis=0)[found]
    owner[(owner < 0) & (density > MIN_DENSITY)] = len(units)
    return owner, density


# ======================================================================
# Drawing
# ======================================================================

class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame, dither=0, width=1):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame, dither, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def label(self, layer, text, x, y, halign=0, valign=1):
        shape = db.DText(text, db.DTrans(x, y))
        shape.halign = halign
        shape.valign = valign
        self.top.shapes(layer).insert(shape)

    def lettering(self, layer, text, centre, height, length):
        """Drawn capitals running up a tall shape, scaled to fit and centred."""
        region = self.font.text(text.upper(), self.layout.dbu, 1.0)
        bounds = region.bbox()
        scale = min(height / (bounds.height() * self.layout.dbu),
                    length / (bounds.width() * self.layout.dbu))
        region = self.font.text(text.upper(), self.layout.dbu, scale)
        region.transform(db.Trans(db.Trans.R90, 0, 0))
        bounds = region.bbox()
        region.move(round(centre[0] / self.layout.dbu) - bounds.center().x,
                    round(centre[1] / self.layout.dbu) - bounds.center().y)
        self.region(layer, region)

    def save(self, path, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("default-text-size", "2")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, dither, line_width in self.styles:
            style = lay.LayerPropertiesNode()
            style.source = "%d/0@1" % number
            style.fill_color = fill
            style.frame_color = frame
            style.dither_pattern = dither
            style.width = line_width
            view.insert_layer(view.end_layers(), style)
        # The view's own font has a fixed pixel size. Drawing at a third of
        # the resolution with threefold oversampling makes it readable at
        # 1000 px and smooths the edges.
        height = round(width * view_box.height() / view_box.width())
        view.save_image_with_options(path, width, height, 0, 3, 1.0 / 3, view_box, False)


def macro_label(name):
    for part, label in MACRO_LABELS:
        if part in name.split("."):
            index = re.search(r"\[(\d+)\]", name)
            if "queue" in label or index is None:
                return label
            return "%s %s" % (label, index.group(1))
    return name.split(".")[-1]


def pin_group(name):
    if name == "core_clk":
        return name
    for prefix, _ in PIN_GROUPS:
        if name.startswith(prefix):
            return prefix
    return CLOCK_PINS_LABEL


def pin_side(x, y, die):
    xs = sorted({point[0] for point in die})
    ys = sorted({point[1] for point in die})
    width, height = xs[-1], ys[-1]
    tolerance = 0.5
    if x < tolerance:
        return "west"
    if x > width - tolerance:
        return "east"
    if y < tolerance:
        return "south"
    if y > height - tolerance:
        return "north"
    return "notch"


def draw(layout, sizes, macro_masters, owner, density, out_path, width):
    picture = Picture()
    die = layout["die"]
    die_width = max(x for x, _ in die)
    die_height = max(y for _, y in die)
    units = [unit for unit, _ in UNIT_COLOURS]

    # Cells by unit and density
    scale = 1.0 / picture.layout.dbu
    for index, colour in enumerate([colour for _, colour in UNIT_COLOURS] + [TOP_LEVEL_COLOUR]):
        low = 0.0
        for high, share in DENSITY_LEVELS:
            shade = blend(colour, share)
            layer = picture.layer(shade, shade)
            region = db.Region()
            selected = numpy.argwhere((owner == index) & (density > low) & (density <= high))
            for row, column in selected:
                region.insert(db.Box(round(column * BIN * scale), round(row * BIN * scale),
                                     round((column + 1) * BIN * scale),
                                     round((row + 1) * BIN * scale)))
            picture.region(layer, region.merged())
            low = high

    # Macros
    macro_layer = picture.layer(0xe6e6e6, 0x202020, 0, 1)
    pin_edge_layer = picture.layer(0x404040, 0x404040)
    macro_text_layer = picture.layer(0x202020, 0x202020)
    for name, master, (x, y), orientation in layout["components"]:
        if master not in macro_masters:
            continue
        macro_width, macro_height = sizes[master]
        picture.box(macro_layer, x, y, x + macro_width, y + macro_height)
        edge = 0.9
        if orientation in ("FN", "S", "FW", "E"):
            picture.box(pin_edge_layer, x + macro_width - edge, y, x + macro_width, y + macro_height)
        else:
            picture.box(pin_edge_layer, x, y, x + edge, y + macro_height)
        picture.lettering(macro_text_layer, macro_label(name),
                          (x + macro_width / 2, y + macro_height / 2),
                          min(3.6, 0.42 * macro_width), 0.85 * macro_height)

    # Outline
    outline_layer = picture.layer(0x000000, 0x000000, 1, 2)
    picture.path(outline_layer, die + die[:1], 0.0)
    text_layer = picture.layer(0x000000, 0x000000)
    picture.label(text_layer, "%g x %g um" % (die_width, die_height),
                  die_width, die_height, halign=2, valign=0)
    notch = [point for point in die if 0 < point[0] < die_width and 0 < point[1] < die_height]
    notch_x, notch_y = notch[0]
    picture.label(text_layer, "(%g, %g)" % (notch_x, notch_y),
                  notch_x + 1.5, notch_y + PIN_TICK + 1.5, halign=0, valign=2)

    # Pins by side and interface
    groups = {}
    for name, layer_name, (x, y) in layout["pins"]:
        side = pin_side(x, y, die)
        groups.setdefault((side, pin_group(name)), {"layer": layer_name, "along": []})
        groups[(side, pin_group(name))]["along"].append(y if side in ("west", "east") else x)
    colour_of = dict(UNIT_COLOURS)
    north_next = None
    for (side, group), record in sorted(groups.items(), key=lambda item: min(item[1]["along"])):
        unit = dict(PIN_GROUPS).get(group)
        colour = darken(colour_of[unit]) if unit else 0x000000
        layer = picture.layer(colour, colour)
        half = PIN_TICK_WIDTH / 2
        for along in record["along"]:
            if side == "west":
                picture.box(layer, -PIN_TICK, along - half, 0.0, along + half)
            elif side == "east":
                picture.box(layer, die_width, along - half, die_width + PIN_TICK, along + half)
            elif side == "south":
                picture.box(layer, along - half, -PIN_TICK, along + half, 0.0)
            elif side == "north":
                picture.box(layer, along - half, die_height, along + half, die_height + PIN_TICK)
            else:
                picture.box(layer, along - half, notch_y, along + half, notch_y + PIN_TICK)

        low, high = min(record["along"]), max(record["along"])
        middle = (low + high) / 2
        text = "%s %d (%s)" % (group, len(record["along"]), record["layer"])
        gap = PIN_TICK + 1.5
        if side == "west":
            picture.label(layer, text, -gap, middle, halign=2, valign=1)
        elif side == "east":
            picture.label(layer, text, die_width + gap, middle, halign=0, valign=1)
        elif side == "south" and middle < die_width / 2:
            picture.label(layer, text, low, -gap, halign=0, valign=0)
        elif side == "south":
            picture.label(layer, text, high, -gap, halign=2, valign=0)
        elif side == "north":
            start = low if north_next is None else max(low, north_next)
            picture.label(layer, text, start, die_height + gap, halign=0, valign=2)
            north_next = start + (len(text) + 2) * CHARACTER_WIDTH
        else:
            picture.label(layer, text, middle, notch_y + gap, halign=1, valign=2)

    # Legend
    legend = [(unit, colour) for unit, colour in UNIT_COLOURS
              if (owner == units.index(unit)).any()]
    if (owner == len(units)).any():
        legend.append(("top level", TOP_LEVEL_COLOUR))
    legend.append(("macro, pin edge", None))
    per_row = 6
    for index, (name, colour) in enumerate(legend):
        x = (index % per_row) * die_width / per_row
        y = -17.0 - (index // per_row) * 6.0
        if colour is None:
            picture.box(macro_layer, x, y - 1.6, x + 3.2, y + 1.6)
            picture.box(pin_edge_layer, x, y - 1.6, x + 0.8, y + 1.6)
        else:
            swatch = picture.layer(blend(colour, 1.0), blend(colour, 1.0))
            picture.box(swatch, x, y - 1.6, x + 3.2, y + 1.6)
        picture.label(text_layer, name, x + 4.6, y, halign=0, valign=1)
    bottom = y - 4.0

    view_box = db.DBox(-38.0, bottom, die_width + 6.0, die_height + 12.0)
    picture.save(out_path, view_box, width)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    unit_names.add_core_path_option(parser)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = read_layout(args.def_path, args.core_path)
    missing = sorted({master for _, master, _, _ in layout["components"] if master not in sizes})
    if missing:
        print("layout_picture: no LEF size for %s" % ", ".join(missing), file=sys.stderr)
        return 1

    macro_masters = {master for _, master, _, _ in layout["components"]
                     if min(sizes[master]) > 5.0}
    owner, density = unit_bins(layout, sizes, macro_masters)

    units = [unit for unit, _ in UNIT_COLOURS]
    named = sum(1 for name, _, _, _ in layout["components"] if unit_of(name, units))
    macros = sum(1 for _, master, _, _ in layout["components"] if master in macro_masters)
    print("layout_picture: %d components, %d named by unit, %d macros, %d pins"
          % (len(layout["components"]), named, macros, len(layout["pins"])))

    draw(layout, sizes, macro_masters, owner, density, args.out, args.width)
    print("layout_picture: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
