#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
DIE_LAYER = (235, 0)
NAME = 1  # property key of net and instance names

STANDARD_CELL = re.compile(r"_ASAP7_75t_[LRS]+$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SUPPLY_NETS = {"VDD", "VSS"}

# colour, stipple, frame width in pixels
CELLS = (0x686868, 0, 0)
BLOCK = (0xe0e0e0, 1, 1)
BLACK_BOX = (0x3070ff, 2, 2)
CLOCK = (0xffc000, 0, 2)
SPARES = (0xff2020, 0, 2)
USED_SPARES = ((0x40ff40, 0, 0), (0x00d0ff, 0, 0), (0xffff40, 0, 0))
PORTS = (0xff40c0, 0, 0)
WIRES = {"M2": 0x4f81bd, "M3": 0xc06040, "M4": 0x9370db, "M5": 0x3cb371, "M6": 0x1e90ff, "M7": 0xc05a80}
TEXT = (0xe0e0e0, 1, 0)
MASK = (0x000000, 0, 0)


def fail(message):
    sys.exit(f"layout_image: {message}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draws a routed GDS as a PNG with its cells, macros, clock nets and ports.")
    parser.add_argument("--gds", required=True, help="merged GDS whose shapes carry net and instance names")
    parser.add_argument("--lefs", nargs="*", default=[], help="LEFs of the placed macros, whose outlines are drawn")
    parser.add_argument("--clock", required=True, help="pattern of the clock nets and buffers to draw")
    parser.add_argument("--wires", nargs="*", default=[], choices=WIRES, help="metal layers whose signal wires are drawn")
    parser.add_argument("--spares", help="pattern of the spare cells' instance names, whose outlines are marked at "
                        "every level drawn")
    parser.add_argument("--used", nargs="+", action="append", metavar=("LABEL", "PATTERN"),
                        help="a label and the patterns or instance names of the spare cells of the top cell that one "
                        "change uses, marked in a colour of each change's own above the other spare cells; repeated "
                        "for each change")
    parser.add_argument("--window", nargs=4, type=float, metavar=("XL", "YL", "XH", "YH"),
                        help="part of the die to draw, in um")
    parser.add_argument("--width", type=int, required=True, help="width of the picture in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.gds, *args.lefs]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail(f"expected one top cell in {args.gds}, found {len(layout.top_cells())}")
    top = layout.top_cell()
    die_layer = layout.find_layer(*DIE_LAYER)
    if die_layer is None:
        fail(f"{args.gds} has no die area")
    die = top.dbbox_per_layer(die_layer)
    shown = die
    if args.window:
        if args.window[0] >= args.window[2] or args.window[1] >= args.window[3]:
            fail(f"window {' '.join(f'{value:g}' for value in args.window)} is not given as XL YL XH YH")
        window = db.DBox(*args.window)
        shown = window & die
        if shown.empty() or shown.area() == 0:
            fail(f"window {window} lies outside the die {die}")
        if shown != window:
            print(f"layout_image: window cut to the die, {shown}")
    pixel = shown.width() / args.width

    # Each picture layer has a style and, but for the die and the labels, an entry in the legend. They are
    # numbered from 1000, above every layer of the platform.
    styles = {}

    def picture_layer(label, style):
        styles[label] = (1000 + len(styles), style)
        return layout.layer(styles[label][0], 0)

    def shapes(number, datatype=0):
        layer = layout.find_layer(number, datatype)
        return top.shapes(layer).each() if layer is not None else []

    die_outline = top.shapes(picture_layer("die", BLOCK))
    die_outline.insert(die)
    labels = top.shapes(picture_layer("labels", TEXT))

    # LOGIC CELLS OF EVERY LEVEL
    sizes = macro_sizes(args.lefs)
    cells = picture_layer("logic cells", CELLS)
    parents = [top] + [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name in sizes]
    for parent in parents:
        for instance in parent.each_inst():
            master = instance.cell.name
            if STANDARD_CELL.search(master) and not PHYSICAL_CELL.match(master):
                parent.shapes(cells).insert(instance.bbox())
    if all(parent.shapes(cells).is_empty() for parent in parents):
        fail(f"{top.name} holds no logic cells")

    # SIGNAL WIRES
    clock = re.compile(args.clock)
    for name in args.wires:
        wires = top.shapes(picture_layer(f"{name} signal wires", (WIRES[name], 0, 0)))
        for shape in shapes(METALS[name]):
            net = str(shape.property(NAME))
            if net not in SUPPLY_NETS and not clock.search(net):
                wires.insert(shape.bbox())
        if wires.is_empty():
            fail(f"{top.name} has no signal wires on {name}")

    # MACRO OUTLINES
    # A black box has no layout, so every outline comes from the macro's LEF size.
    for master, (width, height) in sizes.items():
        instances = [instance for instance in top.each_inst() if instance.cell.name == master]
        if not instances:
            fail(f"macro {master} is not placed in {top.name}")
        black_box = instances[0].cell.is_empty()
        label = f"{master} (no layout)" if black_box else master
        outlines = top.shapes(picture_layer(label, BLACK_BOX if black_box else BLOCK))
        for instance in instances:
            outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            outlines.insert(outline)
            if black_box:
                name = str(instance.property(NAME)).split(".")[0]
                text = db.DText(name, db.DTrans(db.DTrans.R90, outline.center()))
                text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
                labels.insert(text)

    # SPARE CELLS
    # Each spare cell of every level is marked by its outline, grown by a pixel so that a group shows at any width.
    if args.spares:
        spare = re.compile(args.spares)
        marks = picture_layer("spare cells", SPARES)
        counts = {}
        for parent in parents:
            for instance in parent.each_inst():
                if spare.search(str(instance.property(NAME)).replace("\\", "")):
                    parent.shapes(marks).insert(instance.dbbox().enlarged(pixel))
                    counts[parent.name] = counts.get(parent.name, 0) + 1
        if not counts:
            fail(f"no instance of {top.name} matches {args.spares}")
        print("layout_image: spare cells marked: " + ", ".join(f"{count} in {name}" for name, count in counts.items()))

    # USED SPARE CELLS
    # A metal change is made on one level, so only the top cell's own instances are marked, and the macros' spare cells
    # of the same names stay red. Every pattern must match, to catch a misspelt name. The marks keep the cells' own
    # outlines, so that the grown red marks of the unused cells beside them still show.
    used_labels = []
    if len(args.used or []) > len(USED_SPARES):
        fail(f"at most {len(USED_SPARES)} changes' used spare cells can be marked")
    names = [str(instance.property(NAME)).replace("\\", "") for instance in top.each_inst()]
    for (change, *patterns), style in zip(args.used or [], USED_SPARES):
        if not patterns:
            fail(f"no used spare cell given for {change}")
        label = f"spare cells used by {change}"
        used_labels.append(label)
        used_marks = top.shapes(picture_layer(label, style))
        matched = set()
        for pattern in patterns:
            used = re.compile(pattern)
            hits = {index for index, name in enumerate(names) if used.search(name)}
            if not hits:
                fail(f"no instance of {top.name} matches the used spare cells' pattern {pattern}")
            matched |= hits
        for index, instance in enumerate(top.each_inst()):
            if index in matched:
                used_marks.insert(instance.dbbox())
        print(f"layout_image: spare cells used by {change} marked: {len(matched)} in {top.name}")

    # CLOCK NETS AND BUFFERS
    clock_shapes = top.shapes(picture_layer("clock nets and buffers", CLOCK))
    for number in METALS.values():
        for shape in shapes(number):
            if clock.search(str(shape.property(NAME))):
                clock_shapes.insert(shape.bbox())
    if clock_shapes.is_empty():
        fail(f"no net of {top.name} matches {args.clock}")
    buffers = [instance for instance in top.each_inst() if clock.search(str(instance.property(NAME)))]
    if not buffers:
        fail(f"no instance of {top.name} matches {args.clock}")
    for instance in buffers:
        clock_shapes.insert(instance.dbbox().enlarged(pixel))

    # PORTS
    # A pin is a few nanometres wide, so each is grown to about three pixels to show its row.
    ports = top.shapes(picture_layer("ports", PORTS))
    for number in METALS.values():
        for shape in shapes(number, PIN_DATATYPE):
            if str(shape.property(NAME)) not in SUPPLY_NETS:
                ports.insert(shape.dbbox().enlarged(1.5 * pixel))
    if ports.is_empty():
        fail(f"{top.name} has no signal pins")

    # LEGEND AND SCALE BELOW THE PICTURE
    # A character of the legend's font is about 0.9 of the text size wide. The legend has layers of its own, 1000
    # above those of the picture, so that a window's mask can lie between them.
    size = 12 * pixel
    scale = min((factor * 10 ** power for power in range(-1, 4) for factor in (1, 2, 5)),
                key=lambda length: abs(length - shown.width() / 8))

    def legend_shapes(label):
        return top.shapes(layout.layer(styles[label][0] + 1000, 0))

    # A window's legend leaves out what it does not show.
    def is_shown(label):
        layer = layout.layer(styles[label][0], 0)
        return not top.begin_shapes_rec_touching(layer, shown.to_itype(layout.dbu)).at_end()

    entries = [(label, label, db.DBox(0, 0, size, size)) for label in styles
               if label not in ("die", "labels") and is_shown(label)]
    entries.append((f"{scale:g} um", "die", db.DBox(0, 0.3 * size, scale, 0.6 * size)))
    x, y = shown.left, shown.bottom - 2.5 * size
    for text, label, swatch in entries:
        width = swatch.width() + size * (0.5 + 0.9 * len(text))
        if x + width > shown.right:
            x, y = shown.left, y - 1.8 * size
        legend_shapes(label).insert(swatch.moved(x, y))
        legend_shapes("labels").insert(db.DText(text, db.DTrans(db.DVector(x + swatch.width() + 0.5 * size, y))))
        x += width + 2 * size
    area = shown.enlarged(4 * pixel, 4 * pixel)
    area += db.DPoint(shown.left, y - size)

    # A window's picture takes the layout around it too, so a black mask is drawn over all but the window, under the
    # legend.
    mask_number = 1000 + len(styles)
    if args.window:
        mask = db.Region(area.to_itype(layout.dbu)) - db.Region(shown.to_itype(layout.dbu))
        top.shapes(layout.layer(mask_number, 0)).insert(mask)

    # DRAWING
    # Layers are painted in the order of the list, so the used spare cells go last of the picture's to stay above the
    # clock wires.
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("drawing-workers", "2")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", str(size))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    order = sorted(styles, key=lambda label: label in used_labels)
    drawn = [(styles[label][0], styles[label][1]) for label in order]
    if args.window:
        drawn.append((mask_number, MASK))
    drawn += [(number + 1000, style) for number, style in styles.values()]
    for number, (colour, stipple, frame) in drawn:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = stipple
        node.width = frame
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(area)
    height = round(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    print(f"layout_image: {top.name} to {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
