#!/usr/bin/env python3
# Layout picture of a functional ECO

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit
import layout_def
import netlist as nl

OLD_FILL = 0xD0D0D0
NEW_FILL = 0xD62728
SRAM_FILL = 0xF0F0F0
INK = 0x202020


def read(path):
    print(f"eco picture: reading {path}", flush=True)
    if not os.path.isfile(path):
        nl.fail(f"missing file {path}")
    return layout_def.read_def(path)


def draw(design, masters, cells, added, srams, area, image, width, caption, marker):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    old_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    sram_layer = layout.layer(3, 0)
    frame_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)

    # cells of the start in grey, the added ones in red, drawn at least the marker's size
    for component in cells:
        top.shapes(old_layer).insert(db.DBox(*component.box(masters, design.dbu)))
    for component in added:
        x0, y0, x1, y1 = component.box(masters, design.dbu)
        grow_x = max(0.0, (marker - (x1 - x0)) / 2)
        grow_y = max(0.0, (marker - (y1 - y0)) / 2)
        top.shapes(new_layer).insert(db.DBox(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y))
    for component in srams:
        top.shapes(sram_layer).insert(db.DBox(*component.box(masters, design.dbu)))
    die = db.DBox(*(value / design.dbu for value in design.die))
    top.shapes(frame_layer).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.left, die.top),
                                             db.DPoint(die.right, die.top), db.DPoint(die.right, die.bottom),
                                             db.DPoint(die.left, die.bottom)], 0.4))

    # caption under the area
    generator = db.TextGenerator.default_generator()
    size = area.width() / 90
    scale = size / (generator.height() * generator.dbu())
    region = generator.text(caption, 0.001, scale)
    top.shapes(text_layer).insert(region.transformed(
        db.Trans(0, False, round(area.left * 1000), round((area.bottom - 2 * size) * 1000))))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for layer, fill, frame in ((old_layer, OLD_FILL, OLD_FILL), (new_layer, NEW_FILL, NEW_FILL),
                               (sram_layer, SRAM_FILL, INK), (frame_layer, INK, INK), (text_layer, INK, INK)):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    shown = db.DBox(area.left, area.bottom - 3 * size, area.right, area.top)
    height = round(width * shown.height() / shown.width())
    view.zoom_box(shown)
    view.save_image(image, width, height)
    print(f"eco picture: wrote {image}, {width} x {height} px", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed layout with the cells that an ECO added.")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("image")
    parser.add_argument("--zoom", help="second picture, of the added cells' surroundings")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    masters = layout_def.read_lefs(kit.lefs())
    start = read(arguments.start_def)
    design = read(arguments.final_def)
    start_names = {component.name for component in start.components}
    cells = []
    added = []
    srams = []
    for component in design.components:
        if component.master in kit.SRAMS:
            srams.append(component)
        elif nl.PHYSICAL_ONLY.match(component.master):
            continue
        elif component.name in start_names:
            cells.append(component)
        else:
            added.append(component)
    print(f"eco picture: {len(cells)} cells of the start, {len(added)} added", flush=True)
    if not added:
        nl.fail("the final layout adds no cell to the start")

    import klayout.db as db

    die = db.DBox(*(value / design.dbu for value in design.die))
    caption = f"{os.path.basename(arguments.final_def)}: {len(added)} added cells in red, fill and taps left out"
    draw(design, masters, cells, added, srams, die.enlarged(2.0, 2.0), arguments.image, arguments.width,
         caption, 2.5)
    if arguments.zoom:
        boxes = [db.DBox(*component.box(masters, design.dbu)) for component in added]
        area = boxes[0]
        for box in boxes[1:]:
            area = area + box
        area = area.enlarged(8.0, 8.0) & die.enlarged(2.0, 2.0)
        draw(design, masters, cells, added, srams, area, arguments.zoom, arguments.width,
             f"the added cells and their surroundings, {area.width():.0f} x {area.height():.0f} um", 0.0)


if __name__ == "__main__":
    main()
