# ----------------------------------------------------------------------
# def_reader.py
# DEF and technology LEF reading for the layout checks
# ----------------------------------------------------------------------

import gzip
import re


class ReadError(Exception):
    pass


TOKEN = re.compile(r'"[^"]*"|[()]|;|[^\s();]+')
COMMENT = re.compile(r"(^|\s)#.*")
WIRING_OPTIONS = ("SHAPE", "STYLE", "MASK")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def statements(path):
    """Yield (section, tokens, line) for every statement of a DEF file.

    A statement runs to its semicolon.  Section headers such as
    'NETS 12 ;' open a section and 'END NETS' closes it.
    """
    sections = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS",
                "BLOCKAGES", "FILLS", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
                "SLOTS", "COMPONENTMASKSHIFT")
    section = None
    tokens = []
    start = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = COMMENT.sub("", line)
            for token in TOKEN.findall(line):
                if start is None:
                    start = number
                if not tokens and token == "END":
                    tokens.append(token)
                    continue
                if tokens == ["END"]:
                    if token == "DESIGN":
                        return
                    if token != section:
                        raise ReadError("%s:%d: END %s inside section %s"
                                        % (path, number, token, section))
                    section = None
                    tokens = []
                    start = None
                    continue
                if token != ";":
                    tokens.append(token)
                    continue
                if section is None and tokens and tokens[0] in sections:
                    section = tokens[0]
                    tokens = []
                    start = None
                    continue
                yield section, tokens, start
                tokens = []
                start = None
    if tokens:
        raise ReadError("%s: file ends inside a statement from line %d" % (path, start))


# ======================================================================
# Geometry
# ======================================================================

def transform(rect, origin, orientation):
    """Place a rectangle given in a pin's or via's own frame."""
    x1, y1, x2, y2 = rect
    if orientation in ("N", None):
        corners = [(x1, y1), (x2, y2)]
    elif orientation == "S":
        corners = [(-x1, -y1), (-x2, -y2)]
    elif orientation == "E":
        corners = [(-y1, x1), (-y2, x2)]
    elif orientation == "W":
        corners = [(y1, -x1), (y2, -x2)]
    elif orientation == "FN":
        corners = [(-x1, y1), (-x2, y2)]
    elif orientation == "FS":
        corners = [(x1, -y1), (x2, -y2)]
    elif orientation == "FE":
        corners = [(y1, x1), (y2, x2)]
    elif orientation == "FW":
        corners = [(-y1, -x1), (-y2, -x2)]
    else:
        raise ReadError("unknown orientation %s" % orientation)
    xs = [corner[0] + origin[0] for corner in corners]
    ys = [corner[1] + origin[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def segment_rect(start, end, width, extension):
    """Rectangle of a straight wire between two points."""
    half = width / 2.0
    if start[0] == end[0]:
        low, high = sorted((start[1], end[1]))
        return (start[0] - half, low - extension, start[0] + half, high + extension)
    if start[1] == end[1]:
        low, high = sorted((start[0], end[0]))
        return (low - extension, start[1] - half, high + extension, start[1] + half)
    raise ReadError("diagonal wire from %s to %s" % (start, end))


def inside_intervals(polygon, position, vertical):
    """Stretches of a line that lie inside a rectilinear outline.

    A vertical line at x = position is cut by the outline's horizontal
    edges, and a horizontal line by its vertical edges.
    """
    crossings = []
    count = len(polygon)
    for index in range(count):
        (ax, ay), (bx, by) = polygon[index], polygon[(index + 1) % count]
        if vertical and ay == by and min(ax, bx) <= position < max(ax, bx):
            crossings.append(ay)
        if not vertical and ax == bx and min(ay, by) <= position < max(ay, by):
            crossings.append(ax)
    crossings.sort()
    return [(crossings[index], crossings[index + 1])
            for index in range(0, len(crossings) - 1, 2)]


# ======================================================================
# Technology LEF
# ======================================================================

class Technology:
    """Layers and fixed vias of a technology LEF, in microns."""

    def __init__(self):
        self.layers = {}
        self.vias = {}

    def spacing(self, layer, width):
        """Spacing that a wire of the given width needs on a layer.

        The widest parallel run of the spacing table is taken, because
        supply straps run the length of the block.
        """
        record = self.layers[layer]
        table = record.get("spacing_table")
        if table:
            chosen = table[0][1]
            for threshold, values in table:
                if width >= threshold - 1e-9:
                    chosen = values
            return chosen[-1]
        if "spacing" in record:
            return record["spacing"]
        raise ReadError("layer %s has no spacing rule" % layer)


def read_technology(paths):
    technology = Technology()
    for path in paths:
        with open_text(path) as handle:
            text = re.sub(r"#.*", "", handle.read())
        words = TOKEN.findall(text)
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER" and index + 2 < len(words) and words[index + 2] != ";":
                name = words[index + 1]
                end = _block_end(words, index, name)
                technology.layers[name] = _layer_record(words[index + 2:end])
                index = end + 2
                continue
            if word == "VIA" and index + 2 < len(words) and words[index + 2] != ";":
                name = words[index + 1]
                end = _block_end(words, index, name)
                technology.vias[name] = _via_record(words[index + 2:end])
                index = end + 2
                continue
            if word in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "SPACING",
                        "PROPERTYDEFINITIONS", "UNITS"):
                closing = words[index + 1] if word not in ("SPACING", "PROPERTYDEFINITIONS", "UNITS") else word
                end = _block_end(words, index, closing)
                index = end + 2
                continue
            index += 1
    return technology


def _block_end(words, index, name):
    for position in range(index + 2, len(words) - 1):
        if words[position] == "END" and words[position + 1] == name:
            return position
    raise ReadError("LEF block %s has no END" % name)


def _layer_record(words):
    record = {}
    statements_of = []
    current = []
    for word in words:
        if word == ";":
            statements_of.append(current)
            current = []
        else:
            current.append(word)
    for statement in statements_of:
        if not statement:
            continue
        key = statement[0]
        if key == "TYPE":
            record["type"] = statement[1]
        elif key == "DIRECTION":
            record["direction"] = statement[1]
        elif key == "PITCH":
            record["pitch"] = float(statement[1])
        elif key == "OFFSET":
            record["offset"] = float(statement[1])
        elif key == "WIDTH":
            record["width"] = float(statement[1])
        elif key == "SPACING" and len(statement) == 2:
            record["spacing"] = float(statement[1])
        elif key == "SPACINGTABLE" and statement[1:2] == ["PARALLELRUNLENGTH"]:
            rows = []
            position = statement.index("WIDTH") if "WIDTH" in statement else len(statement)
            while position < len(statement):
                following = position + 1
                while following < len(statement) and statement[following] != "WIDTH":
                    following += 1
                values = [float(value) for value in statement[position + 1:following]]
                rows.append((values[0], values[1:]))
                position = following
            record["spacing_table"] = rows
    return record


def _via_record(words):
    rectangles = []
    layer = None
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            layer = words[index + 1]
            index += 3
            continue
        if words[index] == "RECT":
            numbers = [float(value) for value in words[index + 1:index + 5]]
            rectangles.append((layer, tuple(numbers)))
            index += 6
            continue
        index += 1
    return rectangles


# ======================================================================
# DEF content
# ======================================================================

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = []
        self.tracks = []
        self.vias = {}
        self.via_layers = {}
        self.via_cuts = {}
        self.components = []
        self.pins = []
        self.special_nets = []
        self.nets = []
        self.fills = []


def _points(tokens, index, previous=None):
    """Read '( x y [ext] )' groups from index; '*' repeats the last value."""
    points = []
    last = list(previous[:2]) if previous else [None, None]
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        point = []
        for axis in range(2):
            value = values[axis]
            if value == "*":
                if last[axis] is None:
                    raise ReadError("'*' with no previous point")
                point.append(last[axis])
            else:
                point.append(int(value))
        extension = int(values[2]) if len(values) > 2 else None
        last = point[:]
        points.append((point[0], point[1], extension))
        index = close + 1
    return points, index


def read_def(path, technology=None,
             wanted=("DIEAREA", "TRACKS", "VIAS", "COMPONENTS", "PINS",
                     "SPECIALNETS", "NETS", "FILLS")):
    layout = Layout()

    def switch(via, layer):
        routing = [name for name in via_layer_names(layout, technology, via)
                   if name != layer and not is_cut(technology, layout, via, name)]
        if len(routing) != 1:
            raise ReadError("via %s has no routing layer but %s" % (via, layer))
        return routing[0]
    for section, tokens, line in statements(path):
        try:
            if section is None:
                _top_statement(layout, tokens, wanted)
            elif section not in wanted:
                continue
            elif section == "VIAS":
                _via_definition(layout, tokens)
            elif section == "COMPONENTS":
                _component(layout, tokens)
            elif section == "PINS":
                _pin(layout, tokens)
            elif section == "SPECIALNETS":
                layout.special_nets.append(_net(tokens, True, switch))
            elif section == "NETS":
                layout.nets.append(_net(tokens, False, switch))
            elif section == "FILLS":
                _fill(layout, tokens)
        except (ValueError, IndexError, ReadError) as error:
            raise ReadError("%s:%d: cannot read %s statement '%s' (%s)"
                            % (path, line, section or "top-level",
                               " ".join(tokens[:12]), error))
    if layout.units is None:
        raise ReadError("%s: no UNITS DISTANCE MICRONS statement" % path)
    return layout


def _top_statement(layout, tokens, wanted):
    key = tokens[0] if tokens else ""
    if key == "DESIGN":
        layout.design = tokens[1]
    elif key == "UNITS":
        layout.units = int(tokens[3])
    elif key == "DIEAREA" and "DIEAREA" in wanted:
        points, _ = _points(tokens, 1)
        if len(points) == 2:
            (x1, y1, _), (x2, y2, _) = points
            layout.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        else:
            layout.die = [(x, y) for x, y, _ in points]
    elif key == "TRACKS" and "TRACKS" in wanted:
        axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
        layers = []
        index = 7
        while index < len(tokens):
            if tokens[index] == "LAYER":
                index += 1
                while index < len(tokens) and tokens[index] not in ("MASK", "SAMEMASK"):
                    layers.append(tokens[index])
                    index += 1
            else:
                index += 1
        layout.tracks.append((axis, start, count, step, layers))


def _options(tokens, start, inner=()):
    """Split '+ KEY ...' options of a statement into (KEY, words) pairs.

    A '+' followed by one of the inner keys stays within the option
    before it, as '+ SHAPE STRIPE' does within a wiring statement.
    """
    options = []
    index = start
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError("expected '+' at '%s'" % tokens[index])
        following = index + 1
        while following < len(tokens) and not (
                tokens[following] == "+" and following + 1 < len(tokens)
                and tokens[following + 1] not in inner):
            following += 1
        options.append((tokens[index + 1], tokens[index + 2:following]))
        index = following
    return options


def _via_definition(layout, tokens):
    name = tokens[1]
    options = dict()
    rectangles = []
    for key, words in _options(tokens, 2):
        if key == "RECT":
            points, _ = _points(words, 1)
            (x1, y1, _), (x2, y2, _) = points
            rectangles.append((words[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif key == "POLYGON":
            points, _ = _points(words, 1)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            rectangles.append((words[0], (min(xs), min(ys), max(xs), max(ys))))
        else:
            options[key] = words
    if "VIARULE" in options:
        cut_width, cut_height = [int(value) for value in options["CUTSIZE"]]
        bottom, cut, top = options["LAYERS"]
        spacing_x, spacing_y = [int(value) for value in options["CUTSPACING"]]
        enclosure = [int(value) for value in options["ENCLOSURE"]]
        rows, columns = [int(value) for value in options.get("ROWCOL", ["1", "1"])]
        origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
        offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_width + (columns - 1) * spacing_x
        height = rows * cut_height + (rows - 1) * spacing_y
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            centre_x = origin[0] + shift_x
            centre_y = origin[1] + shift_y
            rectangles.append((layer, (centre_x - width / 2.0 - enclose_x,
                                       centre_y - height / 2.0 - enclose_y,
                                       centre_x + width / 2.0 + enclose_x,
                                       centre_y + height / 2.0 + enclose_y)))
        rectangles.append((cut, (origin[0] - width / 2.0, origin[1] - height / 2.0,
                                 origin[0] + width / 2.0, origin[1] + height / 2.0)))
        layout.via_cuts[name] = (cut,)
    elif not rectangles:
        raise ReadError("via %s has neither a rule nor shapes" % name)
    layout.vias[name] = rectangles
    layout.via_layers[name] = sorted({layer for layer, _ in rectangles})


def _component(layout, tokens):
    name, master = tokens[1], tokens[2]
    status, location, orientation = None, None, None
    for key, words in _options(tokens, 3):
        if key in ("PLACED", "FIXED", "COVER"):
            points, index = _points(words, 0)
            status = key
            location = points[0][:2]
            orientation = words[index]
        elif key == "UNPLACED":
            status = key
    layout.components.append({"name": name, "master": master, "status": status,
                              "location": location, "orientation": orientation})


def _pin(layout, tokens):
    pin = {"name": tokens[1], "net": None, "use": "SIGNAL", "direction": None,
           "special": False, "ports": []}
    port = None
    for key, words in _options(tokens, 2):
        if key == "NET":
            pin["net"] = words[0]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words[0]
        elif key == "USE":
            pin["use"] = words[0]
        elif key == "PORT":
            port = {"shapes": [], "vias": [], "location": (0, 0), "orientation": "N"}
            pin["ports"].append(port)
        elif key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "vias": [], "location": (0, 0), "orientation": "N"}
                pin["ports"].append(port)
            if key == "LAYER":
                layer = words[0]
                index = 1
                while words[index] != "(":
                    index += 2
                points, _ = _points(words, index)
                (x1, y1, _), (x2, y2, _) = points
                port["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key == "POLYGON":
                layer = words[0]
                index = 1
                while words[index] != "(":
                    index += 2
                points, _ = _points(words, index)
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key == "VIA":
                points, _ = _points(words, 1)
                port["vias"].append((words[0], points[0][:2]))
            else:
                points, index = _points(words, 0)
                port["location"] = points[0][:2]
                port["orientation"] = words[index]
    layout.pins.append(pin)


def _net(tokens, special, other_layer):
    """A net's use and its wiring as wires, vias and rectangles.

    Each wire is (layer, width, start, end, extension), each via
    (name, point, orientation) and each rectangle (layer, rect, kind).
    """
    net = {"name": tokens[1], "use": "SIGNAL", "wires": [], "vias": [], "rects": [],
           "layers": set()}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    for key, words in _options(tokens, index, WIRING_OPTIONS):
        if key == "USE":
            net["use"] = words[0]
        elif key in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            if key == "SHIELD":
                words = words[1:]
            _wiring(net, words, special, other_layer)
        elif key == "RECT" and special:
            points, _ = _points(words, 1)
            (x1, y1, _), (x2, y2, _) = points
            net["rects"].append((words[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "rect"))
            net["layers"].add(words[0])
        elif key == "POLYGON" and special:
            points, _ = _points(words, 1)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            net["rects"].append((words[0], (min(xs), min(ys), max(xs), max(ys)), "polygon"))
            net["layers"].add(words[0])
        elif key == "VIA" and special:
            name = words[0]
            position = 1
            orientation = "N"
            if words[position] in ORIENTATIONS:
                orientation = words[position]
                position += 1
            points, _ = _points(words, position)
            for x, y, _ in points:
                net["vias"].append((name, (x, y), orientation))
    return net


def _wiring(net, words, special, other_layer):
    """Read one wiring statement: paths joined by NEW.

    A via in a path moves the points after it to the via's other
    routing layer.
    """
    paths = []
    current = []
    for word in words:
        if word == "NEW":
            paths.append(current)
            current = []
        else:
            current.append(word)
    paths.append(current)
    for path in paths:
        layer = path[0]
        net["layers"].add(layer)
        index = 1
        width = None
        if special:
            width = int(path[index])
            index += 1
        while index < len(path) and path[index] != "(":
            if path[index] in ("+",):
                index += 1
            elif path[index] in ("SHAPE", "STYLE", "TAPERRULE", "MASK"):
                index += 2
            elif path[index] == "TAPER":
                index += 1
            else:
                raise ReadError("unexpected '%s' in wiring" % path[index])
        previous = None
        while index < len(path):
            word = path[index]
            if word == "(":
                points, index = _points(path, index, previous)
                for point in points:
                    if previous is not None:
                        net["wires"].append((layer, width, previous[:2], point[:2],
                                             (previous[2], point[2])))
                    previous = point
                continue
            if word == "RECT":
                points = path[index + 1:index + 7]
                if points[0] != "(" or points[5] != ")" or previous is None:
                    raise ReadError("malformed RECT patch")
                dx1, dy1, dx2, dy2 = [int(value) for value in points[1:5]]
                x, y = previous[:2]
                net["rects"].append((layer, (x + dx1, y + dy1, x + dx2, y + dy2), "patch"))
                index += 7
                continue
            if word == "VIRTUAL":
                points, index = _points(path, index + 1)
                previous = points[0]
                continue
            if word == "MASK":
                index += 2
                continue
            if word in ("+", "SHAPE", "STYLE"):
                index += 2 if word != "+" else 1
                continue
            if previous is None:
                raise ReadError("via %s with no point" % word)
            orientation = "N"
            index += 1
            if index < len(path) and path[index] in ORIENTATIONS:
                orientation = path[index]
                index += 1
            net["vias"].append((word, previous[:2], orientation))
            if index < len(path):
                layer = other_layer(word, layer)
                net["layers"].add(layer)


def _fill(layout, tokens):
    if tokens[1] in ("LAYER", "VIA"):
        layout.fills.append((tokens[1], tokens[2]))


# ======================================================================
# Shapes on a layer
# ======================================================================

def via_shapes(layout, technology, name, point, orientation):
    """Metal and cut rectangles of a placed via, in database units."""
    if name in layout.vias:
        rectangles = layout.vias[name]
    elif technology is not None and name in technology.vias:
        scale = layout.units
        rectangles = [(layer, tuple(value * scale for value in rect))
                      for layer, rect in technology.vias[name]]
    else:
        raise ReadError("via %s is defined neither in the DEF nor in the LEF" % name)
    return [(layer, transform(rect, point, orientation)) for layer, rect in rectangles]


def is_cut(technology, layout, via, layer):
    if technology is not None and layer in technology.layers:
        return technology.layers[layer].get("type") == "CUT"
    return layer in layout.via_cuts.get(via, ())


def via_layer_names(layout, technology, name):
    if name in layout.via_layers:
        return layout.via_layers[name]
    if technology is not None and name in technology.vias:
        return sorted({layer for layer, _ in technology.vias[name]})
    raise ReadError("via %s is defined neither in the DEF nor in the LEF" % name)


def net_shapes(layout, technology, net, layer, default_width=None):
    """Rectangles of a net's wiring on one layer, in database units."""
    shapes = []
    for wire_layer, width, start, end, extensions in net["wires"]:
        if wire_layer != layer:
            continue
        if width is None:
            if default_width is None:
                raise ReadError("no width for %s wires" % layer)
            width = default_width
        extension = width / 2.0
        shapes.append(segment_rect(start, end, width, extension))
    for rect_layer, rect, _ in net["rects"]:
        if rect_layer == layer:
            shapes.append(rect)
    for name, point, orientation in net["vias"]:
        for via_layer, rect in via_shapes(layout, technology, name, point, orientation):
            if via_layer == layer:
                shapes.append(rect)
    return shapes


def pin_shapes(layout, technology, pin, layer):
    shapes = []
    for port in pin["ports"]:
        for shape_layer, rect in port["shapes"]:
            if shape_layer == layer:
                shapes.append(transform(rect, port["location"], port["orientation"]))
        for name, point in port["vias"]:
            for via_layer, rect in via_shapes(layout, technology, name, point, "N"):
                if via_layer == layer:
                    shapes.append(transform(rect, port["location"], port["orientation"]))
    return shapes
