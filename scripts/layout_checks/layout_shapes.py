import re
from collections import defaultdict

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


class LayoutError(Exception):
    pass


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# LEF
def read_lef(paths, layers=None, vias=None, masters=None):
    """Layer widths and types, fixed vias, and each master's size, pins and obstructions, in microns."""
    layers = {} if layers is None else layers
    vias = {} if vias is None else vias
    masters = {} if masters is None else masters
    for path in paths:
        with open(path) as stream:
            lines = [line.split("#")[0].strip() for line in stream]
        i = 0
        while i < len(lines):
            words = lines[i].replace(";", " ; ").split()
            if words[:1] == ["LAYER"] and len(words) == 2 and words[1] not in layers:
                name, i = words[1], i + 1
                layers[name] = {"type": None, "width": None}
                while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                    inner = lines[i].replace(";", " ; ").split()
                    if inner[:1] == ["TYPE"] and layers[name]["type"] is None:
                        layers[name]["type"] = inner[1]
                    if inner[:1] == ["WIDTH"] and layers[name]["width"] is None:
                        layers[name]["width"] = float(inner[1])
                    i += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name, i = words[1], i + 1
                shapes, layer = [], None
                while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                    inner = lines[i].replace(";", " ; ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        shapes.append((layer, tuple(float(value) for value in inner[1:5])))
                    i += 1
                vias[name] = shapes
            elif words[:1] == ["MACRO"]:
                name, i = words[1], i + 1
                master = {"size": (0.0, 0.0), "pins": defaultdict(list), "obstructions": []}
                target, layer = None, None
                while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                    inner = lines[i].replace(";", " ; ").split()
                    if inner[:1] == ["SIZE"]:
                        master["size"] = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        target = master["pins"][inner[1]]
                    elif inner[:1] == ["OBS"]:
                        target = master["obstructions"]
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and target is not None:
                        values = [float(value) for value in inner[1:] if re.fullmatch(r"-?[0-9.]+", value)]
                        target.append((layer, tuple(values[:4])))
                    elif inner[:1] == ["POLYGON"] and target is not None:
                        values = [float(value) for value in inner[1:] if re.fullmatch(r"-?[0-9.]+", value)]
                        xs, ys = values[0::2], values[1::2]
                        target.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    i += 1
                masters[name] = master
            i += 1
    return layers, vias, masters


def place(rect, size, origin, orientation):
    """A master's rectangle in die coordinates for a DEF placement."""
    width, height = size
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (width - x, height - y)
        elif orientation == "FN":
            point = (width - x, y)
        elif orientation == "FS":
            point = (x, height - y)
        elif orientation == "E":
            point = (y, width - x)
        elif orientation == "W":
            point = (height - y, x)
        elif orientation == "FE":
            point = (y, x)
        elif orientation == "FW":
            point = (height - y, width - x)
        else:
            raise LayoutError(f"unknown orientation {orientation}")
        corners.append((point[0] + origin[0], point[1] + origin[1]))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# DEF
def def_statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    inside, words = False, []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " ") or line.strip() == section:
                    inside = True
                continue
            if line.startswith("END " + section):
                if words:
                    raise LayoutError(f"{path}: unterminated statement at the end of {section}")
                return
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";") and not word.startswith('"'):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if not inside:
        raise LayoutError(f"{path} has no {section} section")
    raise LayoutError(f"{path}: {section} has no end")


def def_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise LayoutError(f"{path} has no UNITS DISTANCE")


def def_vias(path, units, vias):
    """Generated vias of the DEF, by rectangles or by via rule, in microns about their origin."""
    found = dict(vias)
    for words in def_statements(path, "VIAS"):
        if words[:1] != ["-"]:
            raise LayoutError(f"unparsed via statement {' '.join(words[:6])}")
        name, shapes = words[1], []
        if "VIARULE" in words:
            value = lambda key, count: [int(word) for word in words[words.index(key) + 1:words.index(key) + 1 + count]]
            cut_x, cut_y = value("CUTSIZE", 2)
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            origin_x, origin_y = value("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
            offsets = value("OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                             (cut, 0, 0, 0, 0),
                                                             (top, top_x, top_y, offsets[2], offsets[3])):
                centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
                shapes.append((layer, tuple(value / units for value in (centre_x - half_x - grow_x, centre_y - half_y - grow_y,
                                                                        centre_x + half_x + grow_x, centre_y + half_y + grow_y))))
        else:
            for at, word in enumerate(words):
                if word == "RECT":
                    layer = words[at + 1]
                    numbers = [int(value) for value in words[at + 2:at + 10] if re.fullmatch(r"-?\d+", value)][:4]
                    shapes.append((layer, tuple(value / units for value in numbers)))
                elif word == "POLYGON":
                    raise LayoutError(f"via {name} has a polygon, which the check does not read")
        found[name] = shapes
    return found


def def_components(path, units):
    placed = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[:1] != ["-"]:
            raise LayoutError(f"unparsed component statement {' '.join(words[:6])}")
        name, master = words[1], words[2]
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                placed[name] = (master, (int(words[at + 2]) / units, int(words[at + 3]) / units), words[at + 5])
    return placed


def net_shapes(words, units, special, layers, vias):
    """Connections and shapes (layer, rectangle in microns) of one net statement."""
    connections, shapes = [], []
    at = 2
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        connections.append(tuple(words[at + 1:close]))
        at = close + 1
    layer, width, last, routing = None, 0, None, False

    def wire(a, b):
        half = width / 2
        extension = 0 if special else half
        x0, x1 = sorted((a[0], b[0]))
        y0, y1 = sorted((a[1], b[1]))
        if x0 == x1:
            return (x0 - half, y0 - extension, x1 + half, y1 + extension)
        if y0 == y1:
            return (x0 - extension, y0 - half, x1 + extension, y1 + half)
        raise LayoutError(f"diagonal wire on {layer} from {a} to {b}")

    while at < len(words):
        word = words[at]
        if word == "+" or word == "NEW":
            key = words[at + 1]
            if word == "NEW" or key in ROUTING_STARTS:
                routing = True
                at += 1 if word == "NEW" else 2
                if key == "SHIELD":
                    at += 1
                layer, last = words[at], None
                at += 1
                if special:
                    width = int(words[at]) / units
                    at += 1
                else:
                    if layers.get(layer, {}).get("width") is None:
                        raise LayoutError(f"no width for layer {layer}")
                    width = layers[layer]["width"]
                continue
            if key in ("SHAPE", "STYLE", "MASK"):
                at += 3
                continue
            if key == "RECT" and special:
                numbers = [int(value) for value in words[at + 3:at + 11] if re.fullmatch(r"-?\d+", value)][:4]
                shapes.append((words[at + 2], tuple(value / units for value in numbers)))
                at += 10
                continue
            if key == "POLYGON" and special:
                raise LayoutError("a special net has a polygon, which the check does not read")
            routing = False
            at += 2
            continue
        if not routing:
            at += 1
            continue
        if word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            point = (x, y)
            if last is not None:
                shapes.append((layer, wire(last, point)))
            last = point
            at = close + 1
        elif word == "RECT":
            numbers = [int(value) / units for value in words[at + 2:at + 6]]
            shapes.append((layer, (last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3])))
            at += 7
        elif word == "VIRTUAL":
            close = words.index(")", at)
            values = words[at + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]) / units,
                    last[1] if values[1] == "*" else int(values[1]) / units)
            at = close + 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            at += 2
        elif word == "TAPER":
            at += 1
        elif word in vias:
            repeat_x, repeat_y, step_x, step_y = 1, 1, 0, 0
            if at + 1 < len(words) and words[at + 1] == "DO":
                repeat_x, repeat_y = int(words[at + 2]), int(words[at + 4])
                step_x, step_y = int(words[at + 6]) / units, int(words[at + 7]) / units
            for column in range(repeat_x):
                for row in range(repeat_y):
                    x, y = last[0] + column * step_x, last[1] + row * step_y
                    for via_layer, (x0, y0, x1, y1) in vias[word]:
                        shapes.append((via_layer, (x + x0, y + y0, x + x1, y + y1)))
            at += 8 if repeat_x * repeat_y > 1 or (at + 1 < len(words) and words[at + 1] == "DO") else 1
        else:
            raise LayoutError(f"unparsed routing word {word!r}")
    return connections, shapes
