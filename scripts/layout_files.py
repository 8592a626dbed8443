# ============================================================================
# layout_files.py : LEF, DEF, netlist and flow setting readers
# ============================================================================
import os
import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


# ============================================================================
# Flow settings
# ============================================================================
def read_config(path, values):
    """Variables of a flow config.mk, with $(NAME) expanded from values."""
    if not os.path.isfile(path):
        raise LayoutError(f"no flow settings at {path}")
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()

    def expand(text, depth=0):
        if depth > 8:
            return text
        def lookup(match):
            name = match.group(1)
            if name in settings:
                return expand(settings[name], depth + 1)
            return values.get(name, os.environ.get(name, ""))
        return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", lookup, text)

    return {name: expand(value) for name, value in settings.items()}


# ============================================================================
# LEF
# ============================================================================
@dataclass
class Pin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    obstruction_layers: set = field(default_factory=set)


@dataclass
class Library:
    layers: list = field(default_factory=list)
    direction: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    macros: dict = field(default_factory=dict)

    def layer_index(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"no LEF at {path}")
        macro = None
        pin = None
        layer = None
        in_obstruction = False
        in_properties = False
        site = None
        for raw in open(path):
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if in_properties or key == "PROPERTYDEFINITIONS":
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if site is not None:
                if key == "SIZE":
                    library.sites[site] = (float(words[1]), float(words[3]))
                elif key == "END":
                    site = None
                continue
            if macro is None:
                if key == "SITE" and len(words) > 1:
                    site = words[1]
                elif key == "LAYER" and len(words) > 1:
                    layer = words[1]
                elif key == "TYPE" and layer and words[1:2] == ["ROUTING"]:
                    if layer not in library.layers:
                        library.layers.append(layer)
                elif key == "DIRECTION" and layer:
                    library.direction[layer] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif key == "MACRO":
                    macro = Macro(words[1])
                continue
            if pin is not None:
                if key == "DIRECTION":
                    pin.direction = words[1]
                elif key == "USE":
                    pin.use = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    pin.shapes.append((layer, *map(float, words[1:5])))
                elif key == "END" and len(words) > 1 and words[1] == pin.name:
                    macro.pins[pin.name] = pin
                    pin = None
                continue
            if in_obstruction:
                if key == "LAYER":
                    macro.obstruction_layers.add(words[1])
                elif key == "END":
                    in_obstruction = False
                continue
            if key == "CLASS":
                macro.kind = words[1]
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = Pin(words[1])
            elif key == "OBS":
                in_obstruction = True
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                library.macros[macro.name] = macro
                macro = None
    return library


# ============================================================================
# DEF
# ============================================================================
@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Port:
    name: str
    net: str = ""
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Design:
    name: str = ""
    units: float = 1000.0
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special_layers: dict = field(default_factory=dict)


def statements(lines):
    """Statements of one DEF section, as lists of words without the ';'."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and not word.startswith("\\"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    if not os.path.isfile(path):
        raise LayoutError(f"no DEF at {path}")
    design = Design()
    sections = {}
    current = None
    for line in open(path):
        head = line.split(None, 1)[0] if line.strip() else ""
        if current is None:
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                current = head
                sections[current] = []
            elif head == "DESIGN":
                design.name = line.split()[1]
            elif head == "UNITS":
                design.units = float(line.split()[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                design.die = tuple(value / design.units for value in numbers[:4])
            elif head == "ROW":
                words = line.split()
                design.rows.append(row_box(words, design.units))
        elif head == "END" and line.split()[1:2] == [current]:
            current = None
        else:
            sections[current].append(line)
    if not design.name:
        raise LayoutError(f"{path} has no DESIGN line")

    scale = design.units
    for words in statements(sections.get("COMPONENTS", [])):
        if words[0] != "-":
            continue
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component.status = word
                component.x = float(words[index + 2]) / scale
                component.y = float(words[index + 3]) / scale
                component.orient = words[index + 5]
        design.components[component.name] = component

    for words in statements(sections.get("PINS", [])):
        if words[0] != "-":
            continue
        design.ports[words[1]] = read_port(words, scale)

    for words in statements(sections.get("NETS", [])):
        if words[0] != "-":
            continue
        members = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        design.nets[words[1]] = members

    for words in statements(sections.get("BLOCKAGES", [])):
        if words[0] != "-" or "RECT" not in words:
            continue
        index = words.index("RECT")
        box = [float(words[index + offset]) / scale for offset in (2, 3, 6, 7)]
        kind = words[1]
        design.blockages.append({
            "kind": kind,
            "soft": "SOFT" in words,
            "component": words[words.index("COMPONENT") + 1] if "COMPONENT" in words else "",
            "layer": words[words.index("LAYER") + 1] if kind == "LAYER" else "",
            "box": tuple(box),
        })

    for words in statements(sections.get("SPECIALNETS", [])):
        if words[0] != "-":
            continue
        layers = design.special_layers.setdefault(words[1], set())
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and not words[index + 1].startswith("("):
                layers.add(words[index + 1])
            elif word == "LAYER":
                layers.add(words[index + 1])
    return design


def row_box(words, scale):
    """Row as name, site, origin, counts and steps in um."""
    return {
        "name": words[1],
        "site": words[2],
        "x": float(words[3]) / scale,
        "y": float(words[4]) / scale,
        "count": (int(words[7]), int(words[9])),
        "step": (float(words[11]) / scale, float(words[12]) / scale),
    }


def row_boxes(design, library):
    boxes = []
    for row in design.rows:
        if row["site"] not in library.sites:
            raise LayoutError(f"no LEF site {row['site']} for row {row['name']}")
        width, height = library.sites[row["site"]]
        count_x, count_y = row["count"]
        step_x, step_y = row["step"]
        x1 = row["x"] + (count_x - 1) * step_x + width
        y1 = row["y"] + (count_y - 1) * step_y + height
        boxes.append((row["name"], row["x"], row["y"], x1, y1))
    return boxes


def read_port(words, scale):
    port = Port(words[1])
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            port.net = words[index + 1]
        elif word == "DIRECTION":
            port.direction = words[index + 1]
        elif word == "USE":
            port.use = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            step = index + 2
            if words[step] == "MASK":
                step += 2
            if words[step] == "SPACING" or words[step] == "DESIGNRULEWIDTH":
                step += 2
            numbers = [float(words[step + offset]) / scale for offset in (1, 2, 5, 6)]
            pending.append((layer, *numbers))
            index = step + 7
            continue
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x = float(words[index + 2]) / scale
            y = float(words[index + 3]) / scale
            orient = words[index + 5]
            for layer, x0, y0, x1, y1 in pending:
                box = transform_box((x0, y0, x1, y1), orient)
                port.shapes.append((layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y))
            pending = []
        index += 1
    return port


def transform_box(box, orient):
    """A pin rectangle of a port turned about the port's origin."""
    x0, y0, x1, y1 = box
    corners = {
        "N": [(x0, y0), (x1, y1)],
        "S": [(-x0, -y0), (-x1, -y1)],
        "FN": [(-x0, y0), (-x1, y1)],
        "FS": [(x0, -y0), (x1, -y1)],
        "W": [(-y0, x0), (-y1, x1)],
        "E": [(y0, -x0), (y1, -x1)],
        "FW": [(y0, x0), (y1, x1)],
        "FE": [(-y0, -x0), (-y1, -x1)],
    }[orient]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# ============================================================================
# Placed geometry
# ============================================================================
TURNED = ("W", "E", "FW", "FE")


def placed_size(macro, orient):
    if orient in TURNED:
        return macro.height, macro.width
    return macro.width, macro.height


def place_point(macro, orient, x, y):
    """A point of a master, in the placed instance's frame."""
    width = macro.width
    height = macro.height
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]


def component_box(component, library):
    macro = library.macros.get(component.master)
    if macro is None:
        raise LayoutError(f"no LEF view of {component.master} ({component.name})")
    width, height = placed_size(macro, component.orient)
    return (component.x, component.y, component.x + width, component.y + height)


def pin_side(component, library):
    """Side of a placed macro that most of its signal pins lie on."""
    macro = library.macros[component.master]
    width, height = placed_size(macro, component.orient)
    votes = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin.shapes:
            ax, ay = place_point(macro, component.orient, x0, y0)
            bx, by = place_point(macro, component.orient, x1, y1)
            distance = {
                "west": min(ax, bx),
                "east": width - max(ax, bx),
                "south": min(ay, by),
                "north": height - max(ay, by),
            }
            votes[min(distance, key=distance.get)] += 1
    return max(votes, key=votes.get)


def overlap(box_a, box_b, margin=0.001):
    """Whether two boxes share more than a touching edge."""
    return (min(box_a[2], box_b[2]) - max(box_a[0], box_b[0]) > margin and
            min(box_a[3], box_b[3]) - max(box_a[1], box_b[1]) > margin)


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ============================================================================
# Verilog netlist
# ============================================================================
def netlist_masters(path, known):
    """Master of every instance in a flat netlist, counted by name."""
    if not os.path.isfile(path):
        raise LayoutError(f"no netlist at {path}")
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in known:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts
