#!/usr/bin/env python3
# Global-route congestion map

import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout_def
import netlist as nl
import simulation
import unit_picture

HERE = os.path.dirname(os.path.abspath(__file__))
LAYER_SETTINGS = ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER")
# usage bins of the map, in percent of capacity, with their colours from cool to hot
BINS = (
    (0, 20, 0xDCE6F2),
    (20, 40, 0x9CC3E4),
    (40, 60, 0x4FA3D8),
    (60, 70, 0x7FC97F),
    (70, 80, 0xF2D13C),
    (80, 90, 0xF28E2B),
    (90, 100, 0xE0382C),
    (100, None, 0x7A0F0F),
)
INK = 0x202020
# gcells at this share or more are grouped and located
HOT = 90
CLUSTERS = 3


def flow_layers(config):
    """Routing layers from the layout settings."""
    found = {}
    for line in open(config):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(\S+)", line)
        if match and match.group(1) in LAYER_SETTINGS:
            found[match.group(1)] = match.group(2)
    missing = [name for name in LAYER_SETTINGS if name not in found]
    if missing:
        nl.fail(f"{config} does not set {', '.join(missing)}")
    return found


def read_gcells(path):
    """Grid lines, die and the capacity and usage arrays of each layer, indexed [row, column]."""
    grid = {}
    tables = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("dbu", "die", "grid_x", "grid_y"):
            grid[words[0]] = [int(value) for value in words[1:]]
        elif words[0] in ("capacity", "routed", "empty"):
            layer, row = words[1], int(words[2])
            tables.setdefault((words[0], layer), {})[row] = [float(value) for value in words[3:]]
        else:
            nl.fail(f"unreadable line in {path}: {line.strip()}")
    for key in ("dbu", "die", "grid_x", "grid_y"):
        if key not in grid:
            nl.fail(f"{path} has no {key} line")
    rows, columns = len(grid["grid_y"]), len(grid["grid_x"])
    layers = {}
    for (kind, layer), table in tables.items():
        if sorted(table) != list(range(rows)) or any(len(values) != columns for values in table.values()):
            nl.fail(f"{path}: {kind} of {layer} does not cover the {columns} x {rows} grid")
        layers.setdefault(layer, {})[kind] = numpy.array([table[row] for row in range(rows)])
    if not layers:
        nl.fail(f"{path} holds no layer")
    return grid, layers


def gcell_box(grid, row, column):
    """Outline of a gcell in um."""
    dbu = grid["dbu"][0]
    xs = grid["grid_x"] + [grid["die"][2]]
    ys = grid["grid_y"] + [grid["die"][3]]
    return xs[column] / dbu, ys[row] / dbu, xs[column + 1] / dbu, ys[row + 1] / dbu


class UnitIndex:
    """Units of the placed cells, bucketed for lookups by place."""

    def __init__(self, places, bucket=3.0):
        self.bucket = bucket
        self.cells = {}
        for x, y, unit in places:
            self.cells.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y, unit))

    def near(self, x, y, radius=3.0):
        """Most common unit among the cells within a radius of a point."""
        counts = {}
        reach = int(radius // self.bucket) + 1
        column, row = int(x // self.bucket), int(y // self.bucket)
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                for cell_x, cell_y, unit in self.cells.get((column + dx, row + dy), ()):
                    if abs(cell_x - x) <= radius and abs(cell_y - y) <= radius:
                        counts[unit] = counts.get(unit, 0) + 1
        if not counts:
            return "no cells"
        return unit_picture.GROUPS[max(counts, key=counts.get)][0]


def place_of(x, y, srams, index):
    for component, box in srams:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return f"over SRAM {unit_picture.sram_label(component.name)}"
    return index.near(x, y)


def clusters(hot):
    """Groups of touching gcells (eight neighbours) in a boolean array, largest first."""
    seen = numpy.zeros(hot.shape, dtype=bool)
    found = []
    rows, columns = hot.shape
    for row, column in zip(*numpy.nonzero(hot)):
        if seen[row, column]:
            continue
        members = []
        stack = [(row, column)]
        seen[row, column] = True
        while stack:
            here = stack.pop()
            members.append(here)
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    there = (here[0] + dy, here[1] + dx)
                    if 0 <= there[0] < rows and 0 <= there[1] < columns and hot[there] and not seen[there]:
                        seen[there] = True
                        stack.append(there)
        found.append(members)
    return sorted(found, key=len, reverse=True)


def draw(grid, ratio, srams, image, width, caption):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    bin_layers = [layout.layer(number + 1, 0) for number in range(len(BINS))]
    sram_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    text_shapes = top.shapes(text_layer)

    # gcells by bin, SRAM outlines and the die
    rows, columns = ratio.shape
    for row in range(rows):
        for column in range(columns):
            value = ratio[row, column]
            if numpy.isnan(value):
                continue
            for number, (low, high, _) in enumerate(BINS):
                if value >= low and (high is None or value < high):
                    top.shapes(bin_layers[number]).insert(db.DBox(*gcell_box(grid, row, column)))
                    break
    for component, box in srams:
        top.shapes(sram_layer).insert(db.DBox(*box))
        name = unit_picture.sram_label(component.name)
        size = unit_picture.text_size(name, 0.85 * (box[3] - box[1]), 3.2)
        unit_picture.label(text_shapes, name, (box[0] + box[2] + size) / 2, box[1] + 0.08 * (box[3] - box[1]),
                           size, vertical=True)
    die = db.DBox(*(value / grid["dbu"][0] for value in grid["die"]))
    top.shapes(frame_layer).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.left, die.top),
                                             db.DPoint(die.right, die.top), db.DPoint(die.right, die.bottom),
                                             db.DPoint(die.left, die.bottom)], 0.4))

    # legend: one swatch per bin in a single row, then the caption lines
    step_x = die.width() / len(BINS)
    y = die.bottom - 7.0
    for number, (low, high, _) in enumerate(BINS):
        x = die.left + number * step_x
        top.shapes(bin_layers[number]).insert(db.DBox(x, y, x + 3.5, y + 3.5))
        text = f"{low} to {high}%" if high is not None else f"{low}% and over"
        unit_picture.label(text_shapes, text, x + 5.0, y + 0.4, 2.8)
    for line_number, line in enumerate(caption):
        unit_picture.label(text_shapes, line, die.left, y - 5.5 * (line_number + 1), 2.8)
    bottom = y - 5.5 * len(caption) - 2.0

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    styles = [(layer, color, color) for layer, (_, _, color) in zip(bin_layers, BINS)]
    styles += [(sram_layer, None, INK), (frame_layer, INK, INK), (text_layer, INK, INK)]
    for layer, fill, frame in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = frame
        if fill is None:
            node.dither_pattern = 1
            node.width = 2
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 2.0
    area = db.DBox(die.left - margin, bottom, die.right + margin, die.top + margin)
    height = round(width * area.height() / area.width())
    view.zoom_box(area)
    view.save_image(image, width, height)
    return height


def main():
    parser = argparse.ArgumentParser(description="Global route of a placed design and its congestion map.")
    parser.add_argument("def_file", help="DEF of the clock-tree stage")
    parser.add_argument("image")
    parser.add_argument("--router", required=True, help="router command with {script}")
    parser.add_argument("--tool", default="the router", help="name of the router for the caption")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", default="constraints/flow.sdc")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    print(f"congestion map: {arguments.def_file}", flush=True)
    for path in (arguments.def_file, arguments.sdc, arguments.config):
        if not os.path.isfile(path):
            nl.fail(f"missing file {path}")
    os.makedirs(arguments.work, exist_ok=True)
    layers = flow_layers(arguments.config)

    # global route in the router
    environment = {
        "CONGESTION_LIBS": " ".join(kit.liberty("SS")),
        "CONGESTION_LEFS": " ".join(kit.lefs()),
        "CONGESTION_DEF": os.path.abspath(arguments.def_file),
        "CONGESTION_SDC": os.path.abspath(arguments.sdc),
        "CONGESTION_WORK": os.path.abspath(arguments.work),
        "PLATFORM_DIR": kit.PLATFORM,
        "LAYER_PARASITICS_FILE": os.path.abspath("flow/setrc.tcl"),
        "PRE_GLOBAL_ROUTE_FILE": os.path.abspath("flow/pre_global_route.tcl"),
        **layers,
    }
    gcells = os.path.join(arguments.work, "gcells.txt")
    if os.path.exists(gcells):
        os.remove(gcells)
    log_path = os.path.join(arguments.work, "global_route.log")
    command = arguments.router.format(script=os.path.join(HERE, "congestion_map.tcl"))
    print(f"congestion map: {command}", flush=True)
    status, seconds = simulation.run_logged(command, log_path, arguments.timeout, ("congestion:",), environment)
    print(f"congestion map: global route finished in {seconds:.0f} s with exit code {status}", flush=True)
    if status != 0 or not os.path.isfile(gcells):
        nl.fail(f"the global route failed (log {log_path})")
    grid, tables = read_gcells(gcells)

    # usage against capacity per layer
    design = layout_def.read_def(arguments.def_file)
    masters = layout_def.read_lefs(kit.lefs())
    srams = [(component, component.box(masters, design.dbu)) for component in design.components
             if component.master in kit.SRAMS]
    cells = [component for component in design.components
             if component.master not in kit.SRAMS and not nl.PHYSICAL_ONLY.match(component.master)]
    units = unit_picture.trace_units(design, masters, cells)
    index = UnitIndex((cell.x / design.dbu, cell.y / design.dbu, unit) for cell, unit in zip(cells, units))

    print(f"{'layer':6s} {'tracks':>8s} {'wires':>8s} {'use %':>6s} {'max %':>6s} {'>= 80%':>7s} {'>= 90%':>7s} "
          f"{'> 100%':>7s}")
    ratios = []
    hot_lines = []
    for layer, table in sorted(tables.items()):
        if set(table) != {"capacity", "routed", "empty"}:
            nl.fail(f"{gcells}: {layer} lacks {', '.join(sorted({'capacity', 'routed', 'empty'} - set(table)))}")
        free = table["capacity"] - table["empty"]
        wires = numpy.maximum(table["routed"] - table["empty"], 0.0)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio = numpy.where(free > 0, 100.0 * wires / free, numpy.where(wires > 0, numpy.inf, numpy.nan))
        ratios.append(ratio)
        over = numpy.nan_to_num(ratio, nan=-1.0, posinf=1e9)
        usable = numpy.maximum(free, 0.0).sum()
        print(f"{layer:6s} {usable:8.0f} {wires.sum():8.0f} {100.0 * wires.sum() / usable:6.1f} "
              f"{numpy.nanmax(ratio):6.1f} {(over >= 80).sum():7d} {(over >= 90).sum():7d} {(over > 100).sum():7d}")
        # Group the gcells at 90% or more and say where the largest groups lie.
        groups = clusters(over >= HOT)
        for members in groups[:CLUSTERS]:
            boxes = [gcell_box(grid, row, column) for row, column in members]
            x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
            x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
            places = collections.Counter(place_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, srams, index)
                                         for box in boxes)
            peak = max(over[row, column] for row, column in members)
            size = nl.plural(len(members), "gcell")
            hot_lines.append(f"{layer:6s} {size:>11s} up to {peak:5.1f}% in ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um, "
                             f"{', '.join(name for name, _ in places.most_common(2))}")
        scattered = sum(len(members) for members in groups[CLUSTERS:])
        if scattered:
            rest = nl.plural(len(groups) - CLUSTERS, "smaller group")
            hot_lines.append(f"{layer:6s} {nl.plural(scattered, 'gcell'):>11s} in {rest}")
    print(f"gcells at {HOT}% or more, in the largest groups of each layer:")
    for line in hot_lines:
        print(f"  {line}")

    # map of the fullest layer in each gcell
    with numpy.errstate(invalid="ignore"):
        fullest = numpy.fmax.reduce(ratios)
    gcell = (grid["grid_x"][1] - grid["grid_x"][0]) / grid["dbu"][0]
    names = sorted(tables)
    caption = [f"{os.path.basename(arguments.def_file)}: global route by {arguments.tool}, with the flow's capacity "
               f"adjustments,",
               f"fullest of {names[0]} to {names[-1]} in each {gcell:.2f} um gcell, wires over the tracks left to them"]
    height = draw(grid, fullest, srams, arguments.image, arguments.width, caption)
    size = os.path.getsize(arguments.image)
    print(f"congestion map: wrote {arguments.image}, {arguments.width} x {height} px, {size // 1024} kB")


if __name__ == "__main__":
    main()
