# DEF and LEF reader for layout pictures

import re

import netlist as nl

ORIENT_SWAPS = {"E", "W", "FE", "FW"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


class Master:
    __slots__ = ("width", "height", "directions")

    def __init__(self):
        self.width = 0.0
        self.height = 0.0
        self.directions = {}


def read_lefs(paths):
    """Cell sizes in um and pin directions of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master())
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        nl.fail(f"no MACRO in {', '.join(paths)}")
    return masters


class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, masters, dbu):
        """Outline in um as (x0, y0, x1, y1)."""
        master = masters.get(self.master)
        if master is None:
            nl.fail(f"no LEF view of {self.master} ({self.name})")
        width, height = master.width, master.height
        if self.orient in ORIENT_SWAPS:
            width, height = height, width
        x0, y0 = self.x / dbu, self.y / dbu
        return x0, y0, x0 + width, y0 + height


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.components = []
        self.connections = {}
        self.wires = {}


def read_def(path, wire_nets=None):
    """Components, net connections and, for the nets in wire_nets, their routed segments and vias.

    A segment is (layer, x0, y0, x1, y1) in database units, and a via is (layer, x, y, via name) with the layer
    it starts from."""
    design = Design()
    section = None
    pending = ""
    net = None
    in_header = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design.dbu = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for pair in POINT.findall(stripped) for value in pair]
                    design.die = tuple(values[:4])
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                placed = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        placed = index
                if words[0] != "-" or placed is None:
                    continue
                design.components.append(Component(unescape(words[1]), words[2], int(words[placed + 2]),
                                                   int(words[placed + 3]), words[placed + 5]))
                continue

            # nets: connections come first, then the attributes and the routing
            if stripped.startswith("- "):
                words = stripped.split()
                net = unescape(words[1])
                design.connections[net] = []
                in_header = True
                stripped = stripped[len(words[0]) + len(words[1]) + 2:]
            if net is None:
                continue
            if in_header:
                head = stripped.split("+", 1)[0]
                for instance, pin in CONNECTION.findall(head):
                    design.connections[net].append((unescape(instance), unescape(pin)))
                if "+" in stripped or stripped.endswith(";"):
                    in_header = False
            if wire_nets is None or net not in wire_nets:
                continue
            read_route(design.wires.setdefault(net, {"segments": [], "vias": []}), stripped)
    if design.dbu is None or design.die is None:
        nl.fail(f"{path} has no UNITS or DIEAREA line")
    if not design.components:
        nl.fail(f"{path} has no placed components")
    return design


ROUTE_START = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)")


def read_route(wire, text):
    """Add the segments and vias of one line of a net's routing."""
    match = ROUTE_START.search(text)
    if not match:
        return
    layer = match.group(1)
    rest = text[match.end():]
    points = []
    previous = None
    for found in POINT.finditer(rest):
        x, y = found.groups()
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        previous = (x, y)
        points.append((x, y, found.end()))
    if not points:
        return
    tail = rest[points[-1][2]:].replace(";", " ").split()
    for (x0, y0, _), (x1, y1, _) in zip(points, points[1:]):
        wire["segments"].append((layer, x0, y0, x1, y1))
    if len(points) == 1:
        x, y, _ = points[0]
        if tail and tail[0] != "RECT":
            wire["vias"].append((layer, x, y, tail[0]))
        else:
            wire["segments"].append((layer, x, y, x, y))
    elif tail and tail[0] != "RECT":
        x, y, _ = points[-1]
        wire["vias"].append((layer, x, y, tail[0]))
