#!/usr/bin/env python3
# Hand-off views check

import argparse
import fnmatch
import json
import re
import sys
import tomllib

EDGES = ("west", "east", "south")


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


# design description and RTL

def rtl_ports(design_path):
    design = json.loads(read_text(design_path))
    top = design["top"]
    for path in design["files"]:
        text = read_text(path)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;",
                          text, re.S)
        if match:
            break
    else:
        raise ViewError(f"no module {top} in the files of {design_path}")

    ports = {}
    for item in match.group(2).split(","):
        item = item.strip()
        declared = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", item)
        if not declared:
            raise ViewError(f"cannot read the port declaration '{item}' of {top}")
        direction, bus, high, low, name = declared.groups()
        if bus:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    if not clocks:
        raise ViewError(f"{design_path} names no clocks")
    resets = [design.get("reset", {})] + design.get("more_resets", [])
    asynchronous = {reset["port"] for reset in resets if "port" in reset and not reset.get("sync", True)}
    return top, ports, clocks, asynchronous


def make_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def planned_edges(config_path):
    settings = make_settings(config_path)
    plan = {}
    for edge in EDGES:
        key = "PINS_" + edge.upper()
        if key not in settings:
            raise ViewError(f"{config_path} gives no {key}")
        plan[edge] = settings[key].split()
    die = settings.get("DIE_AREA", "").split()
    if len(die) != 4:
        raise ViewError(f"{config_path} gives no DIE_AREA")
    return plan, [float(value) for value in die]


def edge_of(name, plan):
    edges = [edge for edge, patterns in plan.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    return edges


def supply_layer(grid_path):
    match = re.search(r"define_pdn_grid\s.*?-pins\s+(\w+)", read_text(grid_path))
    if not match:
        raise ViewError(f"{grid_path} names no pin layer for the grid")
    return match.group(1)


def unread_inputs(signoff_path):
    try:
        settings = tomllib.loads(read_text(signoff_path))
    except tomllib.TOMLDecodeError as error:
        raise ViewError(f"cannot read {signoff_path}: {error}")
    names = set()
    for allowed in settings.get("allow", []):
        if allowed.get("what") == "unread_input":
            names.update(allowed.get("names", []))
    return names


def input_clocks(sdc_path):
    """Clock of each input with an input delay, the clocks' ports, and the ports held by case analysis."""
    text = read_text(sdc_path)
    clock_ports = {}
    for name, port in re.findall(r"^create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]", text, re.M):
        clock_ports[name] = port
    inputs = {}
    for line in re.findall(r"^set_input_delay .*$", text, re.M):
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
        port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
        if not clock or not port:
            raise ViewError(f"cannot read '{line}' in {sdc_path}")
        inputs.setdefault(port.group(1), set()).add(clock.group(1))
    held = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", text, re.M))
    if not clock_ports or not inputs:
        raise ViewError(f"{sdc_path} gives no clocks or no input delays")
    return inputs, clock_ports, held


# LEF

def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstructions, pin = True, None
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            if in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["rects"].append((layer, rect))
    if macro["size"] is None:
        raise ViewError(f"{path} gives no SIZE")
    return macro


# Liberty

class Group:
    __slots__ = ("kind", "name", "attributes", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(path):
    try:
        return parse_liberty(liberty_tokens(read_text(path)), path)
    except ValueError:
        raise ViewError(f"{path}: ends inside a statement")


def parse_liberty(tokens, path):
    position = 0
    root = Group("", "")
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            position += 1
            continue
        if position + 1 >= len(tokens):
            raise ViewError(f"{path}: ends inside a statement")
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                position = close + 1 + (close + 1 < len(tokens) and tokens[close + 1] == ";")
        else:
            raise ViewError(f"{path}: cannot read the statement at '{token} {following}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library, found {len(libraries)}")
    return libraries[0]


def first_value(table):
    values = table.attributes.get("values")
    if not values:
        return None
    return float(values[0][0].split(",")[0])


def liberty_pins(library, top):
    cells = [group for group in library.groups if group.kind == "cell" and group.name == top]
    if len(cells) != 1:
        raise ViewError(f"library {library.name} has no cell {top}")
    pins = {}

    def add(group, bus_direction):
        timing = []
        for arc in group.groups:
            if arc.kind != "timing":
                continue
            values = [first_value(table) for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
            timing.append((arc.attributes.get("related_pin"), arc.attributes.get("timing_type"),
                           [value for value in values if value is not None]))
        pins[group.name] = {"direction": group.attributes.get("direction", bus_direction),
                            "clock": group.attributes.get("clock") == "true", "timing": timing}

    for group in cells[0].groups:
        if group.kind == "pin":
            add(group, None)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    add(member, group.attributes.get("direction"))
    return pins


def clock_to_output(pin, clock):
    values = []
    for related, kind, firsts in pin["timing"]:
        if related == clock and kind in ("rising_edge", "falling_edge"):
            values.extend(firsts)
    return (min(values), max(values)) if values else None


# checks

def check_lef(lef, ports, clocks, plan, die, io_layers, supply, failures):
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        failures.append(f"LEF outline {lef['size'][0]} x {lef['size'][1]} differs from the die, {width} x {height}")
    pins = lef["pins"]
    for name, direction in ports.items():
        if name not in pins:
            failures.append(f"{name} is missing from the LEF")
        elif pins[name]["direction"] != direction:
            failures.append(f"{name} is {pins[name]['direction']} in the LEF, {direction} in the RTL")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ports:
            failures.append(f"the LEF has pin {name}, which the RTL lacks")
            continue
        wanted = "CLOCK" if name in clocks else "SIGNAL"
        if pin["use"] != wanted:
            failures.append(f"{name} is USE {pin['use']} in the LEF, expected {wanted}")
        planned = edge_of(name, plan)
        if len(planned) != 1:
            failures.append(f"{name} is planned on {len(planned)} edges")
            continue
        if not pin["rects"]:
            failures.append(f"{name} has no shape in the LEF")
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            touched = [edge for edge, on in (("west", x0 <= 0.0005), ("east", x1 >= width - 0.0005),
                                             ("south", y0 <= 0.0005), ("north", y1 >= height - 0.0005)) if on]
            if touched != planned:
                where = "the " + " and the ".join(touched) + " edge" if touched else "no edge"
                failures.append(f"{name} lies on {where}, planned on the {planned[0]}")
            if layer != io_layers[planned[0]]:
                failures.append(f"{name} is on {layer}, planned on {io_layers[planned[0]]}")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"the LEF has no {use} pin {name}")
            continue
        layers = {layer for layer, rect in pin["rects"]}
        if layers != {supply}:
            failures.append(f"{name} is on {', '.join(sorted(layers)) or 'no layer'}, planned on {supply}")

    metals = sorted({int(layer[1:]) for layer in lef["obstructions"] if re.fullmatch(r"M\d+", layer)})
    for level in range(1, int(supply[1:])):
        rects = lef["obstructions"].get(f"M{level}", [])
        if not any(x0 <= 0.0005 and y0 <= 0.0005 and x1 >= width - 0.0005 and y1 >= height - 0.0005
                   for x0, y0, x1, y1 in rects):
            failures.append(f"M{level} is not obstructed over the whole outline")
    print(f"views: LEF {lef['size'][0]} x {lef['size'][1]} um, {len(pins)} pins, "
          f"obstructions on M{metals[0] if metals else '?'} to M{metals[-1] if metals else '?'}")


def check_liberty(corner, pins, ports, clocks, inputs, clock_ports, skipped, failures):
    for name, direction in ports.items():
        if name not in pins:
            failures.append(f"{name} is missing from the {corner} view")
        elif pins[name]["direction"] != direction:
            failures.append(f"{name} is {pins[name]['direction']} in the {corner} view, {direction} in the RTL")
    for name in pins:
        if name not in ports:
            failures.append(f"the {corner} view has pin {name}, which the RTL lacks")
    for clock in clocks:
        if clock in pins and not pins[clock]["clock"]:
            failures.append(f"{clock} is not a clock pin in the {corner} view")

    checked = 0
    for name, clock_names in sorted(inputs.items()):
        if name in skipped or name not in pins:
            continue
        for clock_name in sorted(clock_names):
            port = clock_ports.get(clock_name)
            kinds = {kind for related, kind, values in pins[name]["timing"] if related == port}
            for check in ("setup", "hold"):
                if not kinds & {f"{check}_rising", f"{check}_falling"}:
                    failures.append(f"{name} has no {check} arc to {port} in the {corner} view")
            checked += 1
    print(f"views: {corner} view, {len(pins)} pins, setup and hold looked up for {checked} inputs")


def compare_corners(slow, fast, ports, clock_ports, failures):
    compared = 0
    worst = 0.0
    for name, direction in sorted(ports.items()):
        if direction != "output" or name not in slow or name not in fast:
            continue
        for port in sorted(set(clock_ports.values())):
            slow_times = clock_to_output(slow[name], port)
            fast_times = clock_to_output(fast[name], port)
            if slow_times is None and fast_times is None:
                continue
            if slow_times is None or fast_times is None:
                view = "SS" if slow_times is None else "FF"
                failures.append(f"{name} has no clock-to-output arc from {port} in the {view} view")
                continue
            for side, index in (("early", 0), ("late", 1)):
                if fast_times[index] >= slow_times[index]:
                    failures.append(f"{side} clock-to-output of {name} at FF ({fast_times[index]:.1f} ps) is not "
                                    f"below the SS view's ({slow_times[index]:.1f} ps)")
            worst = max(worst, fast_times[1] / slow_times[1])
            compared += 1
    if compared == 0:
        failures.append("no clock-to-output arc found to compare between FF and SS")
    else:
        print(f"views: clock-to-output of {compared} outputs compared, FF at most {100 * worst:.0f}% of SS")


def main():
    parser = argparse.ArgumentParser(description="Check the LEF and Liberty views against the RTL and the floorplan.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", required=True, help="the platform's config.mk, for the pin layers")
    parser.add_argument("--grid", default="flow/pdn.tcl", help="grid script that names the supply pin layer")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for the unread inputs")
    parser.add_argument("--sdc", required=True, help="functional constraints as written for the chip")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", metavar="CORNER=FILE")
    arguments = parser.parse_args()

    failures = []
    try:
        top, ports, clocks, asynchronous = rtl_ports(arguments.design)
        print(f"views: {top} has {len(ports)} ports in the RTL, clocks {' '.join(clocks)}")
        plan, die = planned_edges(arguments.config)
        platform = make_settings(arguments.platform)
        layers = {}
        for edge, key in (("west", "IO_PLACER_H"), ("east", "IO_PLACER_H"), ("south", "IO_PLACER_V")):
            if key not in platform:
                raise ViewError(f"{arguments.platform} gives no {key}")
            layers[edge] = platform[key]
        supply = supply_layer(arguments.grid)
        inputs, clock_ports, held = input_clocks(arguments.sdc)
        unread = unread_inputs(arguments.signoff)
        skipped = held | unread
        for name, direction in sorted(ports.items()):
            if direction == "input" and name not in inputs and name not in held | set(clocks) | asynchronous:
                failures.append(f"{name} has no input delay in {arguments.sdc}")
        print(f"views: {len(inputs)} inputs with a clock in {arguments.sdc}, "
              f"{len(skipped)} held or unread left out ({', '.join(sorted(skipped))})")

        print(f"views: reading {arguments.lef}")
        check_lef(read_lef(arguments.lef), ports, clocks, plan, die, layers, supply, failures)

        views = {}
        for item in arguments.liberty:
            corner, _, path = item.partition("=")
            if not path:
                raise ViewError(f"give a Liberty file as CORNER=FILE, not '{item}'")
            print(f"views: reading {path}")
            library = read_liberty(path)
            if library.attributes.get("time_unit") != "1ps":
                raise ViewError(f"{path} does not count time in ps")
            views[corner] = liberty_pins(library, top)
            check_liberty(corner, views[corner], ports, clocks, inputs, clock_ports, skipped, failures)
        if "SS" not in views or "FF" not in views:
            raise ViewError("the SS and FF views are both needed")
        compare_corners(views["SS"], views["FF"], ports, clock_ports, failures)
    except ViewError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} problems in the views")
        sys.exit(1)
    print(f"PASS: LEF and {len(views)} Liberty views agree with the RTL, the pin plan and each other")


if __name__ == "__main__":
    main()
