import re


class LayoutError(Exception):
    pass


# ORIENTATIONS
# Maps a point of a master of size (width, height) into its placed frame, with the lower left corner of the
# placed outline at the origin
TRANSFORMS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}

# Pin shapes in the PINS section turn about the pin's own location
PIN_TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def placed_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def place_rect(rect, size, origin, orient):
    x1, y1, x2, y2 = rect
    turn = TRANSFORMS[orient]
    ax, ay = turn(x1, y1, *size)
    bx, by = turn(x2, y2, *size)
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b, slack=0.0):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.kind = ""
        self.pins = {}
        self.directions = {}
        self.uses = {}
        self.obstructions = []

    @property
    def area(self):
        return self.size[0] * self.size[1]


def read_lef(path, layers, macros, vias):
    """Reads routing and cut layers in order, masters with their pin shapes, and fixed vias"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    macro = None
    pin = None
    via = None
    layer = None
    in_layer_block = None
    in_obs = False
    site = None
    skipping = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if skipping is not None:
            if key == "END" and len(words) > 1 and words[1] == skipping:
                skipping = None
            continue
        if in_layer_block is not None:
            if key == "TYPE" and len(words) > 1:
                kind = words[1].rstrip(";")
                if kind in ("ROUTING", "CUT") and in_layer_block not in layers["order"]:
                    layers["order"].append(in_layer_block)
                    layers["kind"][in_layer_block] = kind
            elif key == "WIDTH" and len(words) > 2 and words[2] != ";":
                # The first row of a spacing table: the spacing of wires of any width
                layers.setdefault("spacing", {}).setdefault(in_layer_block, float(words[2].rstrip(";")))
            elif key == "WIDTH" and len(words) > 1:
                layers["width"].setdefault(in_layer_block, float(words[1].rstrip(";")))
            elif key == "SPACING" and len(words) > 1 and re.fullmatch(r"[\d.]+", words[1].rstrip(";")):
                layers.setdefault("spacing", {}).setdefault(in_layer_block, float(words[1].rstrip(";")))
            elif key == "DIRECTION" and len(words) > 1:
                layers.setdefault("direction", {}).setdefault(in_layer_block, words[1].rstrip(";"))
            elif key == "END" and len(words) > 1 and words[1] == in_layer_block:
                in_layer_block = None
            continue
        if via is not None:
            if key == "LAYER":
                layer = words[1].rstrip(";")
            elif key == "RECT" and layer is not None:
                values = [float(v) for v in words[1:5]]
                vias.setdefault(via, []).append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                         max(values[0], values[2]), max(values[1], values[3]))))
            elif key == "END" and len(words) > 1 and words[1] == via:
                via = None
            continue
        if site is not None:
            if key == "SIZE":
                layers["sites"][site] = (float(words[1]), float(words[3].rstrip(";")))
            elif key == "END" and len(words) > 1 and words[1] == site:
                site = None
            continue
        if macro is None and key in ("PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE", "VIARULE"):
            skipping = words[1] if key in ("NONDEFAULTRULE", "VIARULE") else key
            continue
        if macro is None:
            if key == "SITE" and len(words) > 1:
                site = words[1]
            elif key == "LAYER" and len(words) > 1:
                in_layer_block = words[1]
            elif key == "VIA" and len(words) > 1:
                via = words[1]
                vias.setdefault(via, [])
                layer = None
            elif key == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
                macros[macro.name] = macro
                in_obs = False
            continue
        if key == "END" and len(words) > 1 and words[1] == macro.name:
            macro = None
            continue
        if key == "SIZE":
            macro.size = (float(words[1]), float(words[3].rstrip(";")))
        elif key == "CLASS" and pin is None:
            macro.kind = " ".join(w.rstrip(";") for w in words[1:]).strip()
        elif key == "OBS":
            in_obs = True
        elif key == "PIN" and not in_obs:
            pin = words[1]
            macro.pins[pin] = []
        elif pin is not None and key == "DIRECTION":
            macro.directions[pin] = words[1].rstrip(";")
        elif pin is not None and key == "USE":
            macro.uses[pin] = words[1].rstrip(";")
        elif pin is not None and key == "LAYER":
            layer = words[1].rstrip(";")
        elif pin is not None and key == "RECT":
            values = [float(v.rstrip(";")) for v in words[1:5] if v != "MASK"]
            macro.pins[pin].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                            max(values[0], values[2]), max(values[1], values[3]))))
        elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif in_obs and key == "LAYER":
            layer = words[1].rstrip(";")
        elif in_obs and key == "RECT":
            values = [float(v.rstrip(";")) for v in words[1:5] if v != "MASK"]
            macro.obstructions.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
        elif in_obs and key == "END" and len(words) == 1:
            in_obs = False


class Library:
    def __init__(self, paths):
        self.layers = {"order": [], "kind": {}, "width": {}, "direction": {}, "sites": {}}
        self.macros = {}
        self.vias = {}
        for path in paths:
            read_lef(path, self.layers, self.macros, self.vias)
        if not self.layers["order"]:
            raise LayoutError("no routing layers in " + " ".join(paths))

    def level(self, layer):
        try:
            return self.layers["order"].index(layer)
        except ValueError:
            raise LayoutError(f"layer {layer} is not in the technology LEF")

    def master(self, name):
        if name not in self.macros or self.macros[name].size is None:
            raise LayoutError(f"master {name} has no LEF view")
        return self.macros[name]


# DEF
class Component:
    __slots__ = ("name", "master", "status", "origin", "orient", "source")

    def __init__(self, name, master, status, origin, orient, source):
        self.name = name
        self.master = master
        self.status = status
        self.origin = origin
        self.orient = orient
        self.source = source


class Design:
    def __init__(self, path, library, routes=True):
        self.path = path
        self.read_routes = routes
        self.library = library
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.vias = {}
        self.wires = []          # (layer, rect, net, special)
        self.via_shapes = []     # (via name, x, y, net, special)
        self.signal_routed = 0
        self._read()

    def box(self, component):
        master = self.library.master(component.master)
        width, height = placed_size(master.size, component.orient)
        x, y = component.origin
        return (x, y, x + width, y + height)

    def pin_shapes(self, component, pin):
        master = self.library.master(component.master)
        return [(layer, place_rect(rect, master.size, component.origin, component.orient))
                for layer, rect in master.pins.get(pin, [])]

    def via_rects(self, name, x, y):
        if name in self.vias:
            shapes = self.vias[name]
        elif name in self.library.vias:
            shapes = self.library.vias[name]
        else:
            raise LayoutError(f"{self.path}: via {name} is defined nowhere")
        return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in shapes]

    def core(self):
        if not self.rows:
            raise LayoutError(f"{self.path}: no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))

    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
        if not match:
            raise LayoutError(f"{self.path}: no UNITS line")
        self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
        if not match:
            raise LayoutError(f"{self.path}: no rectangular DIEAREA")
        self.die = tuple(int(v) / self.units for v in match.groups())
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            x, y = int(x) / self.units, int(y) / self.units
            width = int(count_x) * int(step_x) / self.units
            site_height = self._site_height(site)
            height = max(int(count_y) - 1, 0) * int(step_y) / self.units + site_height
            self.rows.append((x, y, x + width, y + height))
        sections = {}
        for match in re.finditer(r"^\s*(COMPONENTS|PINS|VIAS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^\s*END\s+\1\b",
                                 text, re.M | re.S):
            sections[match.group(1)] = match.group(2)
        for name in ("COMPONENTS", "PINS"):
            if name not in sections:
                raise LayoutError(f"{self.path}: no {name} section")
        self._vias(sections.get("VIAS", ""))
        self._components(sections["COMPONENTS"])
        self._pins(sections["PINS"])
        if self.read_routes:
            self._routes(sections.get("SPECIALNETS", ""), True)
            self._routes(sections.get("NETS", ""), False)

    def _site_height(self, site):
        if site not in self.library.layers["sites"]:
            raise LayoutError(f"{self.path}: site {site} is not in the LEF")
        return self.library.layers["sites"][site][1]

    def _vias(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            shapes = []
            if "+ VIARULE" in statement or "VIARULE" in words:
                value = dict()
                i = 2
                while i < len(words):
                    if words[i] == "+":
                        key = words[i + 1]
                        if key == "LAYERS":
                            value[key] = words[i + 2:i + 5]
                            i += 5
                        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                            value[key] = [int(v) for v in words[i + 2:i + 4]]
                            i += 4
                        elif key in ("ENCLOSURE", "OFFSET"):
                            value[key] = [int(v) for v in words[i + 2:i + 6]]
                            i += 6
                        else:
                            value[key] = words[i + 2]
                            i += 3
                    else:
                        i += 1
                bottom, cut, top = value["LAYERS"]
                cut_x, cut_y = value["CUTSIZE"]
                space_x, space_y = value["CUTSPACING"]
                rows, columns = value.get("ROWCOL", [1, 1])
                array_x = (columns * cut_x + (columns - 1) * space_x) / 2 / self.units
                array_y = (rows * cut_y + (rows - 1) * space_y) / 2 / self.units
                bx, by, tx, ty = [v / self.units for v in value["ENCLOSURE"]]
                shapes.append((cut, (-array_x, -array_y, array_x, array_y)))
                shapes.append((bottom, (-array_x - bx, -array_y - by, array_x + bx, array_y + by)))
                shapes.append((top, (-array_x - tx, -array_y - ty, array_x + tx, array_y + ty)))
            else:
                rect = r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                for match in re.finditer(rect, statement):
                    layer = match.group(1)
                    x1, y1, x2, y2 = (int(v) / self.units for v in match.groups()[1:])
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                if not shapes:
                    raise LayoutError(f"{self.path}: via {name} has no shapes that this script reads")
            self.vias[name] = shapes

    def _components(self, body):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?)$", re.S)
        place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
        source = re.compile(r"\+\s*SOURCE\s+(\S+)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = pattern.match(statement)
            if not match:
                raise LayoutError(f"{self.path}: unparsed component: {statement[:80]}")
            name, master, rest = match.groups()
            found = place.search(rest)
            if found:
                status, x, y, orient = found.groups()
                origin = (int(x) / self.units, int(y) / self.units)
            else:
                status, origin, orient = "UNPLACED", None, None
            found = source.search(rest)
            self.components.append(Component(name, master, status, origin, orient, found.group(1) if found else ""))

    def _pins(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            shapes = []
            placed = []
            pending = []
            i = 2
            while i < len(words):
                word = words[i]
                if word == "LAYER":
                    layer = words[i + 1]
                    j = i + 2
                    if words[j] == "MASK":
                        j += 2
                    if words[j] == "SPACING" or words[j] == "DESIGNRULEWIDTH":
                        j += 2
                    x1, y1, x2, y2 = int(words[j + 1]), int(words[j + 2]), int(words[j + 5]), int(words[j + 6])
                    pending.append((layer, (x1, y1, x2, y2)))
                    i = j + 8
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                    turn = PIN_TURNS[orient]
                    for layer, (x1, y1, x2, y2) in pending:
                        ax, ay = turn(x1, y1)
                        bx, by = turn(x2, y2)
                        shapes.append((layer, ((x + min(ax, bx)) / self.units, (y + min(ay, by)) / self.units,
                                               (x + max(ax, bx)) / self.units, (y + max(ay, by)) / self.units)))
                    placed.append((x / self.units, y / self.units))
                    pending = []
                    i += 6
                else:
                    i += 1
            self.pins[name] = {"shapes": shapes, "placed": placed, "special": "+ SPECIAL" in statement or
                               " SPECIAL " in statement}

    def _routes(self, body, special):
        # Walks every routing statement of each net: wires between points, vias at points and rectangles
        number = re.compile(r"-?\d+")
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            i = 2
            layer = None
            width = None
            last = None
            routed = False
            while i < len(words):
                word = words[i]
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (word == "NEW" and i + 1 < len(words)):
                    if word in ("ROUTED", "FIXED", "COVER") and words[i - 1] != "+":
                        i += 1
                        continue
                    layer = words[i + 1]
                    i += 2
                    width = None
                    if special and i < len(words) and number.fullmatch(words[i]):
                        width = int(words[i]) / self.units
                        i += 1
                    elif not special:
                        width = self.library.layers["width"].get(layer, 0.0)
                    last = None
                    routed = True
                    continue
                if layer is None:
                    i += 1
                    continue
                if word == "(":
                    end = words.index(")", i)
                    values = words[i + 1:end]
                    x = last[0] if values[0] == "*" else int(values[0]) / self.units
                    y = last[1] if values[1] == "*" else int(values[1]) / self.units
                    extension = 0.0 if special else width / 2
                    if len(values) > 2 and values[2] != "*":
                        extension = int(values[2]) / self.units
                    point = (x, y, extension)
                    if last is not None:
                        half = (width or 0.0) / 2
                        x1, y1 = min(last[0], x), min(last[1], y)
                        x2, y2 = max(last[0], x), max(last[1], y)
                        if x1 == x2:
                            rect = (x1 - half, y1 - last[2], x2 + half, y2 + point[2])
                        else:
                            rect = (x1 - last[2], y1 - half, x2 + point[2], y2 + half)
                        self.wires.append((layer, rect, net, special))
                    last = point
                    i = end + 1
                    continue
                if word == "RECT" and i + 1 < len(words) and words[i + 1] == "(":
                    # A rectangle relative to the last point, given as ( dx1 dy1 dx2 dy2 )
                    end = words.index(")", i + 1)
                    values = [int(v) / self.units for v in words[i + 2:end]]
                    if len(values) != 4:
                        raise LayoutError(f"{self.path}: net {net} has an unparsed RECT")
                    base = last or (0.0, 0.0)
                    self.wires.append((layer, (base[0] + values[0], base[1] + values[1], base[0] + values[2],
                                               base[1] + values[3]), net, special))
                    i = end + 1
                    continue
                if word == "+" and i + 1 < len(words):
                    key = words[i + 1]
                    # A net's second routing statement, such as its routed wire after fixed runs, starts anew
                    if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        i += 1
                        continue
                    if key == "RECT" and special:
                        rect_layer = words[i + 2]
                        values = [int(v) / self.units for v in words[i + 3:i + 11] if v not in ("(", ")")]
                        self.wires.append((rect_layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                        max(values[0], values[2]), max(values[1], values[3])),
                                           net, special))
                        i += 11
                        continue
                    if key == "POLYGON":
                        raise LayoutError(f"{self.path}: net {net} has a polygon, which this script does not read")
                    if key in ("SHAPE", "MASK", "STYLE", "USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL",
                               "PATTERN", "ESTCAP", "FIXEDBUMP", "NONDEFAULTRULE", "TAPER", "TAPERRULE",
                               "PROPERTY", "SHIELDNET", "VPIN", "SUBNET"):
                        if key not in ("SHAPE", "MASK", "STYLE"):
                            layer = None
                        i += 3
                        continue
                    i += 2
                    continue
                if word in ("MASK", "STYLE"):
                    i += 2
                    continue
                if word == "VIRTUAL":
                    i += 5
                    continue
                if word == "TAPER" or word in TRANSFORMS:
                    i += 1
                    continue
                if word == "DO":
                    raise LayoutError(f"{self.path}: net {net} has a via array (DO), which this script does not read")
                if last is not None and not word.startswith("+") and word != ")":
                    self.via_shapes.append((word, last[0], last[1], net, special))
                i += 1
            if routed and not special:
                self.signal_routed += 1
