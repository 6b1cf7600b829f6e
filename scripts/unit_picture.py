#!/usr/bin/env python3
# Layout picture by unit

import argparse
import collections
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout_def
import netlist as nl

# units from west to east, with the names of their cells
UNITS = (
    ("record intake and loaders", 0xE6862E, r"u_front_end\.u_record_queue\.|u_back_end\.u_codebook\."),
    ("residual ring and fetch", 0xBCBD22, r"u_front_end\.u_residual_buffer\."),
    ("decoder windows and codes", 0xD62728, r"u_front_end\.g_decoder\[\d\]\.u_decoder\.(?!store_|g_store\[)"),
    ("decoder residual stores", 0xF4A6A0, r"u_front_end\.g_decoder\[\d\]\.u_decoder\.(store_|g_store\[)"),
    ("sequencer", 0xE377C2, r"u_back_end\.u_sequencer\."),
    ("basis evaluator", 0x2CA02C, r"u_back_end\.u_basis\."),
    ("lanes", 0x1F77B4, r"u_back_end\.u_lane_array\."),
    ("color queue", 0x9467BD, r"u_back_end\.u_color_queue\."),
    ("registers and bridge", 0x17BECF, r"u_regs\."),
)
CLOCK = ("clock tree and reset", 0x505050, r"u_reset_sync\.")
UNTRACED = ("not traced", 0xC8C8C8, r"$^")
GROUPS = UNITS + (CLOCK, UNTRACED)
PATTERNS = [re.compile(pattern) for _, _, pattern in GROUPS]
SRAM_FILL = 0xF0F0F0
INK = 0x202020
SPARE_INK = 0xFF00FF
USED_FILL = 0xFFD000
ROUTE_INK = 0x000000
SPARE_MODULE = re.compile(r"spare_(\d+)_")

# Clock and scan pins are not followed, and neither are nets with more sinks than this (resets, enables, scan
# enable), which would carry one unit's colour across the block.
SKIPPED_PINS = {"CLK", "SI", "SE", "clk"}
FANOUT_LIMIT = 48
CHANNELS = ("red", "green", "blue")


def unit_of_name(name):
    for index, pattern in enumerate(PATTERNS):
        if pattern.match(name):
            return index
    return None


def sram_label(name):
    words = name.split(".")
    if "u_codebook" in words:
        bank = name.split("g_bank[")[1][0]
        channel = int(name.split("g_channel[")[1][0])
        return f"codebook {CHANNELS[channel]} bank {bank}"
    for word in words:
        if word.startswith("u_ring_"):
            return f"residual ring {word[len('u_ring_'):]}"
    return words[-2] if len(words) > 1 else name


def trace_units(design, masters, cells):
    """Give each logic cell the unit of its nearest named cell, first through the cells it drives, then through
    the cells that drive it."""
    index_of = {component.name: index for index, component in enumerate(cells)}
    inputs = [[] for _ in cells]
    outputs = [[] for _ in cells]
    drivers = []
    sinks = []
    clock_nets = set()
    for net, pins in design.connections.items():
        driver = None
        loads = []
        for instance, pin in pins:
            index = index_of.get(instance)
            if index is None:
                continue
            direction = masters[cells[index].master].directions.get(pin)
            if direction == "OUTPUT":
                driver = index
            elif pin not in SKIPPED_PINS:
                loads.append(index)
            if pin in ("CLK", "clk") and direction == "INPUT":
                clock_nets.add(len(drivers))
        if net.startswith("clknet_") or net in ("clk", "hclk"):
            clock_nets.add(len(drivers))
        if len(loads) > FANOUT_LIMIT:
            loads = []
        number = len(drivers)
        drivers.append(driver)
        sinks.append(loads)
        if driver is not None:
            outputs[driver].append(number)
        for load in loads:
            inputs[load].append(number)

    # seed units from names, and the clock tree from the clock nets
    unit = [unit_of_name(component.name) for component in cells]
    clock_group = GROUPS.index(CLOCK)
    for number in clock_nets:
        driver = drivers[number]
        if driver is not None and unit[driver] is None:
            unit[driver] = clock_group
    seeds = sum(1 for value in unit if value is not None)

    # walk back from each named cell through the logic that feeds it
    queue = collections.deque(index for index, value in enumerate(unit) if value is not None and value != clock_group)
    while queue:
        index = queue.popleft()
        for number in inputs[index]:
            driver = drivers[number]
            if driver is not None and unit[driver] is None:
                unit[driver] = unit[index]
                queue.append(driver)
    backward = sum(1 for value in unit if value is not None) - seeds

    # then forward from every cell with a unit, for logic that feeds only ports or wide nets
    queue = collections.deque(index for index, value in enumerate(unit) if value is not None and value != clock_group)
    while queue:
        index = queue.popleft()
        for number in outputs[index]:
            for load in sinks[number]:
                if unit[load] is None:
                    unit[load] = unit[index]
                    queue.append(load)
    forward = sum(1 for value in unit if value is not None) - seeds - backward
    print(f"unit picture: {seeds} cells named or on the clock, {backward} traced from their loads, "
          f"{forward} from their drivers", flush=True)
    untraced = GROUPS.index(UNTRACED)
    return [untraced if value is None else value for value in unit]


def label(shapes, text, x, y, size, vertical=False):
    """Write text as polygons, size being the letter height in um, from its lower left corner (or upward)."""
    import klayout.db as db

    generator = db.TextGenerator.default_generator()
    scale = size / (generator.height() * generator.dbu())
    region = generator.text(text, 0.001, scale)
    rotation = 1 if vertical else 0
    shapes.insert(region.transformed(db.Trans(rotation, False, round(x * 1000), round(y * 1000))))


def text_size(text, length, largest):
    """Letter height that fits the text into a length in um."""
    return min(largest, length / (0.8 * len(text)))


def spare_rings(design, masters, spares):
    """A box around each spare module, and around the revision's spare ties, widened to show at a glance."""
    import klayout.db as db

    boxes = {}
    for component in spares:
        module = SPARE_MODULE.match(component.name)
        key = module.group(1) if module else component.name
        box = db.DBox(*component.box(masters, design.dbu))
        boxes[key] = boxes[key] + box if key in boxes else box
    return [box.enlarged(1.5, 1.5) for box in boxes.values()]


def read_used(path):
    """The spare cells named in the first column of a list of used spares (lines with # are comments)."""
    if not os.path.isfile(path):
        nl.fail(f"missing file {path}")
    names = []
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                names.append(line.split("\t")[0].strip())
    if not names:
        nl.fail(f"{path} names no spare cell")
    return names


def touched_nets(design, used_names, path=None):
    """The nets of a list (one a line), or else the signal nets on a used spare's pins, clock and scan pins left out."""
    if path:
        if not os.path.isfile(path):
            nl.fail(f"missing file {path}")
        names = sorted({line.strip().replace("\\", "") for line in open(path) if line.strip()})
        missing = [name for name in names if name not in design.connections]
        if not names or missing:
            nl.fail(f"{path} names no net, or nets not in the layout: {' '.join(missing)}")
        return names
    used = set(used_names)
    return sorted(net for net, pins in design.connections.items()
                  if any(instance in used and pin not in SKIPPED_PINS for instance, pin in pins))


def draw(design, masters, cells, units, srams, image, width, caption, spares=(), used=(), zoom=False):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = [layout.layer(number + 1, 0) for number in range(len(GROUPS))]
    sram_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    text_shapes = top.shapes(text_layer)
    spare_layer = layout.layer(103, 0)
    used_layer = layout.layer(104, 0)
    route_layer = layout.layer(105, 0)

    # cells, SRAMs and the die
    for component, group in zip(cells, units):
        top.shapes(layers[group]).insert(db.DBox(*component.box(masters, design.dbu)))
    for component in srams:
        x0, y0, x1, y1 = component.box(masters, design.dbu)
        top.shapes(sram_layer).insert(db.DBox(x0, y0, x1, y1))
        name = sram_label(component.name)
        size = text_size(name, 0.85 * (y1 - y0), 3.2)
        label(text_shapes, name, (x0 + x1 + size) / 2, y0 + 0.08 * (y1 - y0), size, vertical=True)
    rings = spare_rings(design, masters, spares) if spares else []
    for component in spares:
        top.shapes(spare_layer).insert(db.DBox(*component.box(masters, design.dbu)))
    for ring in rings:
        top.shapes(spare_layer).insert(db.DPath([ring.p1, db.DPoint(ring.left, ring.top), ring.p2,
                                                 db.DPoint(ring.right, ring.bottom), ring.p1], 0.5))
    # used spares, their names when zoomed in, and the routed segments of their nets
    used_box = db.DBox()
    used_rings = []
    for component in used:
        box = db.DBox(*component.box(masters, design.dbu))
        # a wide ring on the whole block, a thin one when zoomed in
        ring = box.enlarged(0.3, 0.3) if zoom else box.enlarged(1.2, 1.2)
        top.shapes(used_layer).insert(box)
        top.shapes(used_layer).insert(db.DPath([ring.p1, db.DPoint(ring.left, ring.top), ring.p2,
                                                db.DPoint(ring.right, ring.bottom), ring.p1], 0.12 if zoom else 0.6))
        used_box += ring
        used_rings.append((ring, component.name))
    if zoom and used_rings:
        # the names in a column east of the used cells, north to south, each with a leader to its cell
        cells_box = db.DBox()
        for ring, _ in used_rings:
            cells_box += ring
        column = max(cells_box.right, used_box.right) + 4.0
        step = 1.8
        top_y = (cells_box.top + cells_box.bottom) / 2 + step * len(used_rings) / 2
        for number, (ring, name) in enumerate(sorted(used_rings, key=lambda item: -item[0].center().y)):
            y = top_y - number * step
            top.shapes(route_layer).insert(db.DPath([db.DPoint(ring.right, ring.center().y),
                                                     db.DPoint(column - 0.3, y + 0.45)], 0.04))
            text = name.replace("spare_", "")
            label(text_shapes, text, column, y, 0.9)
            used_box += db.DBox(column, y, column + 0.8 * 0.9 * len(text), y + 0.9)
    for net in design.wires:
        for layer, x0, y0, x1, y1 in design.wires[net]["segments"]:
            path = db.DPath([db.DPoint(x0 / design.dbu, y0 / design.dbu), db.DPoint(x1 / design.dbu, y1 / design.dbu)], 0.12)
            top.shapes(route_layer).insert(path)
            used_box += path.bbox()
    die = db.DBox(*(value / design.dbu for value in design.die))
    top.shapes(frame_layer).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.left, die.top),
                                             db.DPoint(die.right, die.top), db.DPoint(die.right, die.bottom),
                                             db.DPoint(die.left, die.bottom)], 0.4))

    # Lay out the legend below the die in rows of three, west to east first (none when zoomed in).
    counts = collections.Counter(units)
    columns = 3
    step_x = die.width() / columns
    step_y = 5.5
    for number, (name, _, _) in enumerate(GROUPS if not zoom else ()):
        x = die.left + (number % columns) * step_x
        y = die.bottom - 7.0 - (number // columns) * step_y
        top.shapes(layers[number]).insert(db.DBox(x, y, x + 3.5, y + 3.5))
        label(text_shapes, f"{name} ({counts[number]})", x + 5.0, y + 0.4, 2.8)
    entries = len(GROUPS)
    if spares and not zoom:
        x = die.left + (entries % columns) * step_x
        y = die.bottom - 7.0 - (entries // columns) * step_y
        top.shapes(spare_layer).insert(db.DBox(x, y, x + 3.5, y + 3.5))
        label(text_shapes, f"spare cells ({len(spares)}, {len(rings)} groups ringed)", x + 5.0, y + 0.4, 2.8)
        entries += 1
    if used and not zoom:
        x = die.left + (entries % columns) * step_x
        y = die.bottom - 7.0 - (entries // columns) * step_y
        top.shapes(used_layer).insert(db.DBox(x, y, x + 3.5, y + 3.5))
        label(text_shapes, f"spares used ({len(used)}), their nets' routes in black", x + 5.0, y + 0.4, 2.8)
        entries += 1
    rows = (entries + columns - 1) // columns
    if not zoom:
        label(text_shapes, caption, die.left, die.bottom - 7.0 - rows * step_y, text_size(caption, die.width(), 2.8))
    bottom = die.bottom - 9.0 - rows * step_y

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    # The last layers of the list are drawn on top: the used spares and their routes, then the text.
    styles = [(layer, color, color) for layer, (_, color, _) in zip(layers, GROUPS)]
    styles += [(sram_layer, SRAM_FILL, INK), (frame_layer, INK, INK), (spare_layer, SPARE_INK, SPARE_INK),
               (route_layer, ROUTE_INK, ROUTE_INK), (used_layer, USED_FILL, INK), (text_layer, INK, INK)]
    for layer, fill, frame in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 2.0
    area = db.DBox(die.left - margin, bottom, die.right + margin, die.top + margin)
    if zoom:
        # the used spares and their routes, with the caption written below them
        area = used_box.enlarged(4.0, 4.0)
        size = text_size(caption, area.width(), 1.2)
        label(text_shapes, caption, area.left + 0.5, area.bottom - 1.5 * size, size)
        area = db.DBox(area.left, area.bottom - 2.5 * size, area.right, area.top)
    height = round(width * area.height() / area.width())
    view.zoom_box(area)
    view.save_image(image, width, height)
    return height


def print_crossings(design, masters, cells, units):
    """Signal nets whose driver and loads lie in different units, with their half-perimeter wire length."""
    index_of = {component.name: index for index, component in enumerate(cells)}
    pairs = collections.defaultdict(lambda: [0, 0.0])
    for pins in design.connections.values():
        driver = None
        loads = []
        for instance, pin in pins:
            index = index_of.get(instance)
            if index is None or pin in SKIPPED_PINS:
                continue
            if masters[cells[index].master].directions.get(pin) == "OUTPUT":
                driver = index
            else:
                loads.append(index)
        if driver is None or not loads or len(loads) > FANOUT_LIMIT:
            continue
        xs = [cells[index].x / design.dbu for index in [driver] + loads]
        ys = [cells[index].y / design.dbu for index in [driver] + loads]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        for unit in {units[index] for index in loads} - {units[driver]}:
            pairs[(units[driver], unit)][0] += 1
            pairs[(units[driver], unit)][1] += length
    print("unit picture: nets between units, from the driver's unit to a load's, half-perimeter length of the net")
    print(f"{'from':28s} {'to':28s} {'nets':>6s} {'mm':>8s}")
    for (source, target), (count, length) in sorted(pairs.items(), key=lambda item: -item[1][1]):
        print(f"{GROUPS[source][0]:28s} {GROUPS[target][0]:28s} {count:6d} {length / 1000:8.2f}")


def main():
    parser = argparse.ArgumentParser(description="Picture of a layout with its standard cells coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--crossings", action="store_true", help="also print the nets between units")
    parser.add_argument("--spares", action="store_true", help="mark the spare cells (prefix spare_) and ring their groups")
    parser.add_argument("--used", help="list of used spares (first column), marked apart, with their nets' routes")
    parser.add_argument("--nets", help="with --used, the nets whose routes are drawn, one a line (default: the nets on "
                        "the used spares' pins, clock and scan pins left out)")
    parser.add_argument("--zoom", action="store_true", help="show only the used spares and their routes")
    arguments = parser.parse_args()
    if arguments.zoom and not arguments.used:
        nl.fail("--zoom needs --used")

    print(f"unit picture: reading {arguments.def_file}", flush=True)
    if not os.path.isfile(arguments.def_file):
        nl.fail(f"missing file {arguments.def_file}")
    masters = layout_def.read_lefs(kit.lefs())
    used_names = read_used(arguments.used) if arguments.used else []
    design = layout_def.read_def(arguments.def_file)
    if used_names:
        nets = touched_nets(design, used_names, arguments.nets)
        design = layout_def.read_def(arguments.def_file, wire_nets=set(nets))
        print(f"unit picture: {len(nets)} nets on the used spares, {len(design.wires)} of them routed", flush=True)
        if len(design.wires) != len(nets):
            nl.fail(f"{len(nets) - len(design.wires)} nets on the used spares have no routing")
    cells = []
    srams = []
    for component in design.components:
        if component.master in kit.SRAMS:
            srams.append(component)
        elif not nl.PHYSICAL_ONLY.match(component.master):
            cells.append(component)
    print(f"unit picture: {len(cells)} logic cells, {len(srams)} SRAMs, {len(design.connections)} nets", flush=True)
    if len(srams) != 8:
        nl.fail(f"expected 8 SRAMs, found {len(srams)}")

    spares = []
    if arguments.spares or arguments.used:
        spares = [component for component in cells if component.name.startswith("spare_")]
        cells = [component for component in cells if not component.name.startswith("spare_")]
        print(f"unit picture: {len(spares)} spare cells marked", flush=True)
        if not spares:
            nl.fail("no spare cells (prefix spare_) in the layout")

    by_name = {component.name: component for component in spares}
    missing = [name for name in used_names if name not in by_name]
    if missing:
        nl.fail(f"used spares not in the layout's spare cells: {' '.join(missing)}")
    used = [by_name[name] for name in used_names]
    spares = [component for component in spares if component.name not in set(used_names)] if arguments.spares else []

    units = trace_units(design, masters, cells)
    counts = collections.Counter(units)
    for number, (name, _, _) in enumerate(GROUPS):
        print(f"unit picture: {name}: {counts[number]} cells", flush=True)
    named = sum(counts[number] for number in range(len(UNITS)))
    if named < 0.9 * len(cells):
        nl.fail(f"only {named} of {len(cells)} cells traced to a unit")

    if arguments.crossings:
        print_crossings(design, masters, cells, units)

    caption = f"{os.path.basename(arguments.def_file)}: standard cells by unit, SRAMs labelled, fill and taps left out"
    if spares:
        caption += ", spares in magenta"
    if used:
        caption += ", used spares in yellow, their nets' routes in black"
    height = draw(design, masters, cells, units, srams, arguments.image, arguments.width, caption, spares, used,
                  arguments.zoom)
    size = os.path.getsize(arguments.image)
    print(f"unit picture: wrote {arguments.image}, {arguments.width} x {height} px, {size // 1024} kB")


if __name__ == "__main__":
    main()
