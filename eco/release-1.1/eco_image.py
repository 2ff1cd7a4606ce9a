#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

DIE_LAYER = (235, 0)
NAME = 1  # property key of instance names

STANDARD_CELL = re.compile(r"_ASAP7_75t_[LRS]+$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_")

# colour, stipple, frame width in pixels
RELEASED = (0x787878, 0, 0)
CHANGED = (0xff3030, 0, 1)
SPARES = (0x30e0ff, 0, 1)
BLOCK = (0xe0e0e0, 1, 1)
BLACK_BOX = (0x3070ff, 2, 2)


def fail(message):
    sys.exit(f"eco_image: {message}")


def def_components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    names.add(words[1].replace("\\", ""))
    if not names:
        fail(f"{path} has no components")
    return names


def macro_size(path, macro):
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                current = words[1]
            elif words[:1] == ["SIZE"] and current == macro:
                return float(words[1]), float(words[3])
    fail(f"{path} has no size for {macro}")


def main():
    parser = argparse.ArgumentParser(description="Draws the control strip of the changed top, with the cells that the "
                                     "ECO added and the spare cells marked.")
    parser.add_argument("--gds", required=True, help="merged GDS of the changed top")
    parser.add_argument("--released-def", required=True, help="DEF of the released top, whose cells are drawn plain")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--tile", default="zpe_tile", help="macro whose west edge ends the strip")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.released_def, args.sram_lef):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    released = def_components(args.released_def)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die_layer = layout.find_layer(*DIE_LAYER)
    if die_layer is None:
        fail(f"{args.gds} has no die area")
    die = top.dbbox_per_layer(die_layer)

    tiles = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == args.tile]
    if not tiles:
        fail(f"no {args.tile} is placed in {top.name}")
    strip = db.DBox(die.left, die.bottom, min(box.left for box in tiles), die.top)

    styles = {}

    def picture_layer(label, style):
        styles[label] = (1000 + len(styles), style)
        return layout.layer(styles[label][0], 0)

    top.shapes(picture_layer("die", BLOCK)).insert(die)
    plain = top.shapes(picture_layer("released cells", RELEASED))
    changed = top.shapes(picture_layer("cells added by the ECO", CHANGED))
    spares = top.shapes(picture_layer("spare cells", SPARES))
    counts = {"released": 0, "added": 0, "spare": 0}
    for instance in top.each_inst():
        master = instance.cell.name
        if not STANDARD_CELL.search(master) or PHYSICAL_CELL.match(master):
            continue
        name = str(instance.property(NAME)).replace("\\", "")
        if SPARE.match(name):
            spares.insert(instance.dbbox())
            counts["spare"] += 1
        elif name in released:
            plain.insert(instance.dbbox())
            counts["released"] += 1
        else:
            changed.insert(instance.dbbox())
            counts["added"] += 1
    if not counts["added"] or not counts["spare"]:
        fail(f"found {counts['added']} added and {counts['spare']} spare cells")

    width, height = macro_size(args.sram_lef, "fakeram_256x128")
    srams = top.shapes(picture_layer("fakeram_256x128 (no layout)", BLACK_BOX))
    for instance in top.each_inst():
        if instance.cell.name == "fakeram_256x128":
            srams.insert(db.DBox(0, 0, width, height).transformed(instance.dcplx_trans))

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("drawing-workers", "2")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (colour, stipple, frame) in styles.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = stipple
        node.width = frame
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(strip)
    height = round(args.width * strip.height() / strip.width())
    view.save_image(args.out, args.width, height)
    print(f"eco_image: {args.out}, {counts['released']} released, {counts['added']} added and {counts['spare']} spare "
          f"cells in the strip")


if __name__ == "__main__":
    main()
