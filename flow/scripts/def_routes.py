"""DEF nets, wires and pin shapes"""

import re

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
BLOCKS = {"LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING"}


def plain(name):
    """Name without the escapes that DEF puts before brackets."""
    return re.sub(r"\\(.)", r"\1", name)


class Library:
    """Layers, vias and cell pin shapes of the LEFs."""

    def __init__(self, paths):
        self.metals = []
        self.cuts = []
        self.vias = {}
        self.sizes = {}
        self.pins = {}
        for path in paths:
            self.read(path)
        if not self.metals:
            raise ValueError("the LEFs hold no routing layer")

    def read(self, path):
        with open(path) as channel:
            lines = [line.split() for line in channel]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words or words[0] not in BLOCKS:
                continue
            end = ["END", words[0]] if words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else ["END", words[1]]
            body = []
            while index < len(lines) and lines[index][:2] != end:
                body.append(lines[index])
                index += 1
            index += 1
            if words[0] == "LAYER":
                kinds = [line[1] for line in body if len(line) > 1 and line[0] == "TYPE"]
                if kinds and kinds[0] == "ROUTING":
                    self.metals.append(words[1])
                elif kinds and kinds[0] == "CUT":
                    self.cuts.append(words[1])
            elif words[0] == "VIA":
                self.vias[words[1]] = [line[1] for line in body if len(line) > 1 and line[0] == "LAYER"]
            elif words[0] == "MACRO":
                self.read_macro(words[1], body)

    def read_macro(self, master, body):
        pins = {}
        pin = layer = None
        for words in body:
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                self.sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins.setdefault(pin, [])
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()][-4:]
                pins[pin].append((layer, *values))
        self.pins[master] = pins

    def via_layers(self, layers):
        """Lowest and highest routing layer of a via, and its cut layer."""
        metals = sorted({layer for layer in layers if layer in self.metals}, key=self.metals.index)
        cuts = [layer for layer in layers if layer in self.cuts]
        if len(metals) < 2 or not cuts:
            raise ValueError(f"a via on layers {layers} joins no two routing layers")
        return metals[0], metals[-1], cuts[0]


def place_point(x, y, width, height, orient):
    """Point of a cell's own frame in the frame of its placement."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


def pin_point(x, y, orient):
    """Point of a port's shape, placed by its orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def statement_elements(text, via_layers):
    """Segments, vias and patches of one wiring statement.

    Each element is (kind, layers, points): a segment has two points on one
    layer, a via one point on its two routing layers, a patch its anchor."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    while tokens and tokens[0] in ("+", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
        tokens.pop(0)
    if not tokens:
        return []
    layer = tokens.pop(0)
    elements = []
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and (x, y) != point:
                elements.append(("segment", (layer,), (point, (x, y))))
            point = (x, y)
        elif token == "RECT":
            close = tokens.index(")", index)
            elements.append(("patch", (layer,), (point,)))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            point = (int(values[0]), int(values[1]))
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            if token not in via_layers:
                raise ValueError(f"unknown via {token} in: {text.strip()}")
            bottom, top, cut = via_layers[token]
            elements.append(("via", (bottom, top, cut), (point,)))
            layer = top if layer == bottom else bottom
            index += 1
    return elements


class Net:
    """A net's lines: the head with its pins, then one line per wiring statement."""

    def __init__(self, lines):
        self.raw = lines
        self.name = plain(lines[0].split()[1])
        cut = len(lines)
        for number, line in enumerate(lines):
            words = line.split()
            if number and words[:1] == ["+"] and words[1:2] and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                cut = number
                break
        self.head = lines[:cut]
        self.wiring = [line.strip().rstrip(";").strip() for line in lines[cut:]]
        head = " ".join(line.strip() for line in self.head)
        self.pins = frozenset((plain(inst), pin) for inst, pin in
                              re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0]))
        self.clock = "+ USE CLOCK" in head

    def statements(self):
        """Wiring statements without their leading keyword."""
        return [re.sub(r"^(\+\s+(ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+", "", line) for line in self.wiring]

    def lines(self, statements=None):
        statements = self.statements() if statements is None else statements
        head = list(self.head)
        if head[-1].rstrip().endswith(";"):
            head[-1] = head[-1].rstrip()[:-1].rstrip() + "\n"
        if not statements:
            head[-1] = head[-1].rstrip() + " ;\n"
            return head
        body = [f"      + ROUTED {statements[0]}"] + [f"      NEW {text}" for text in statements[1:]]
        body[-1] += " ;"
        return head + [line + "\n" for line in body]


class Layout:
    """A DEF read section by section, with its nets kept as text."""

    def __init__(self, path, library=None):
        self.path = path
        self.sections = []
        self.nets = {}
        self.cells = {}
        self.ports = {}
        self.via_layers = {}
        self.dbu = 1000
        self.frame = []
        self.special = []
        section = None
        entry = []
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if section is None:
                    if words[:2] == ["UNITS", "DISTANCE"]:
                        self.dbu = int(words[3])
                    if words and words[0] in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
                        self.frame.append(line)
                    if words and words[0] in ("COMPONENTS", "NETS", "PINS", "VIAS", "SPECIALNETS"):
                        section = words[0]
                        self.sections.append((section, [line]))
                    else:
                        self.sections.append((None, [line]))
                    continue
                if words[:2] == ["END", section]:
                    if entry:
                        self.add(section, entry)
                    entry = []
                    self.sections.append((None, [line]))
                    section = None
                    continue
                if words[:1] == ["-"] and entry:
                    self.add(section, entry)
                    entry = []
                entry.append(line)
        if not self.cells or not self.nets:
            raise ValueError(f"{path} holds no components or no nets")
        if library is not None:
            self.resolve_vias(library)

    def add(self, section, lines):
        if section == "NETS":
            net = Net(lines)
            self.nets[net.name] = net
            self.sections.append(("NET", [net.name]))
            return
        self.sections.append((section, lines))
        text = " ".join(line.strip() for line in lines)
        words = text.split()
        if section == "COMPONENTS":
            match = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", text)
            place = match.groups() if match else ("UNPLACED", None, None, None)
            self.cells[plain(words[1])] = (words[2], place)
        elif section == "PINS":
            self.ports[plain(words[1])] = text
        elif section == "VIAS":
            self.via_layers[words[1]] = text
        elif section == "SPECIALNETS":
            self.special.append(text)

    def resolve_vias(self, library):
        for name, value in list(self.via_layers.items()):
            if isinstance(value, str):
                self.via_layers[name] = library.via_layers(value.split())
        for name, layers in library.vias.items():
            self.via_layers.setdefault(name, library.via_layers(layers))

    def pin_shapes(self, library, pin):
        """Shapes of a cell pin or a port as (layer, x1, y1, x2, y2) in database units."""
        inst, name = pin
        shapes = []
        if inst == "PIN":
            text = self.ports.get(name, "")
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if not place:
                return shapes
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *values in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                values = [int(value) for value in values]
                corners = [pin_point(values[0], values[1], orient), pin_point(values[2], values[3], orient)]
                xs = [x0 + corner[0] for corner in corners]
                ys = [y0 + corner[1] for corner in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            return shapes
        master, (status, x, y, orient) = self.cells[inst]
        if x is None or master not in library.pins:
            return shapes
        width, height = library.sizes[master]
        for layer, x1, y1, x2, y2 in library.pins[master].get(name, []):
            corners = [place_point(x1, y1, width, height, orient), place_point(x2, y2, width, height, orient)]
            xs = [int(x) + round(corner[0] * self.dbu) for corner in corners]
            ys = [int(y) + round(corner[1] * self.dbu) for corner in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return shapes

    def write(self, path, nets=None):
        """Write the DEF, with the nets given in place of the ones read."""
        nets = nets or {}
        with open(path, "w") as channel:
            for section, lines in self.sections:
                if section == "NET":
                    name = lines[0]
                    channel.writelines(nets[name] if name in nets else self.nets[name].raw)
                else:
                    channel.writelines(lines)


def layer_shapes(layout, net):
    """Wiring of a net as a sorted list of (layer, kind, points): vias on their cut layer."""
    shapes = []
    for text in net.statements():
        for kind, layers, points in statement_elements(text, layout.via_layers):
            layer = layers[2] if kind == "via" else layers[0]
            shapes.append((layer, kind, tuple(sorted(points))))
    return sorted(shapes)
