#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SHOWN = 5

# The platform's DEF reader puts placement blockages and regions on named layers without numbers, and the GDS
# writer numbers them itself. These are the numbers it gave them in release 1.3's top. If a new file numbers them
# otherwise, they show as unknown layers and the check fails.
WRITER_LAYERS = {(31, 0): "placement blockages", (32, 0): "regions"}


def read_layer_map(path):
    """Name of every layer in the platform's layer properties, and the set of metal and via layers from M1 up."""
    names = {}
    metals = set()
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip() or "unnamed"
        names[key] = name
        if re.fullmatch(r"[MV][1-9]", name.split()[0]):
            metals.add(key)
    first_words = {name.split()[0] for name in names.values()}
    if "M1" not in first_words or "V0" not in first_words:
        raise ValueError(f"{path} names no M1 or no V0 layer")
    for key, name in WRITER_LAYERS.items():
        names.setdefault(key, name)
    return names, metals


def load(path, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


def layers_in_use(layout, names):
    """Layer index of every (layer, datatype) that holds shapes in any cell. Unknown layers raise."""
    used = {}
    for index in layout.layer_indexes():
        if all(cell.shapes(index).is_empty() for cell in layout.each_cell()):
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if info.layer < 0 or key not in names:
            raise ValueError(f"layer {info} is not in the platform's layer map")
        used[key] = index
    return used


def label(key, names):
    return f"{key[0]}/{key[1]} {names[key]}"


def is_via(layout, cell, metal_indexes):
    """A via cell has shapes on metal and via layers only, and no children."""
    if cell.child_cells() or cell.is_empty():
        return False
    return all(cell.shapes(index).is_empty() for index in layout.layer_indexes() if index not in metal_indexes)


def placement(instance, names):
    text = f"{names[instance.cell_index]} {instance.dcplx_trans}"
    if instance.is_regular_array():
        text += f" array {instance.da} {instance.db} {instance.na}x{instance.nb}"
    return text


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    return str(shape)


def digest(texts):
    texts = sorted(texts)
    return len(texts), hashlib.sha256("\n".join(texts).encode()).hexdigest()


def cell_digests(layout, cell, used):
    """Count and hash of a cell's own shapes on each layer, and of its child instances."""
    cell_names = {index: layout.cell(index).name for index in range(layout.cells())}
    layers = {key: digest(shape_text(shape) for shape in cell.shapes(index).each())
              for key, index in used.items() if not cell.shapes(index).is_empty()}
    instances = digest(placement(instance, cell_names) for instance in cell.each_inst())
    return layers, instances


def shape_difference(base, new, name, key, base_used, new_used):
    """Counts of a cell's shapes on one layer in both files, and the boxes of a few that differ, in um."""
    boxes = []
    counts = []
    for layout, used in ((base, base_used), (new, new_used)):
        shapes = list(layout.cell(name).shapes(used[key]).each()) if key in used else []
        boxes.append({shape_text(shape): str(shape.dbbox()) for shape in shapes})
        counts.append(len(shapes))
    old, now = boxes
    shown = [f"only in the base {old[text]}" for text in sorted(set(old) - set(now))[:2]]
    shown += [f"only in the new file {now[text]}" for text in sorted(set(now) - set(old))[:2]]
    return ", ".join([f"{counts[0]} shapes in the base", f"{counts[1]} in the new file", *shown])


def instance_difference(base, new, name):
    counters = []
    for layout in (base, new):
        cell_names = {index: layout.cell(index).name for index in range(layout.cells())}
        instances = layout.cell(name).each_inst()
        counters.append(collections.Counter(placement(instance, cell_names) for instance in instances))
    old, now = counters
    shown = [f"only in the base {text}" for text in sorted(old - now)[:2]]
    shown += [f"only in the new file {text}" for text in sorted(now - old)[:2]]
    return ", ".join([f"{sum(old.values())} instances in the base", f"{sum(now.values())} in the new file", *shown])


def box_text(polygon, dbu):
    return str(polygon.bbox().to_dtype(dbu))


def compare(args, say):
    """Prints the three comparisons, and returns the number of differences and a summary."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    lyp = args.lyp or os.path.join(platform, "KLayout/asap7.lyp")
    names, metals = read_layer_map(lyp)
    base, base_top = load(args.base, args.top)
    new, new_top = load(args.new, args.top)
    if abs(base.dbu - new.dbu) > 1e-12:
        raise ValueError(f"database units differ, {base.dbu} and {new.dbu} um")
    base_used = layers_in_use(base, names)
    new_used = layers_in_use(new, names)
    say(f"base {args.base}: {base.cells()} cells, {len(base_used)} layers")
    say(f"new  {args.new}: {new.cells()} cells, {len(new_used)} layers")
    say(f"layer map {lyp}: metal and via layers from M1 up are layers "
        f"{' '.join(str(number) for number in sorted({key[0] for key in metals}))}, every datatype")
    faults = 0

    # TOP PLACEMENTS
    # Vias of the top's routing are cells too, and the change may add, move or remove them.
    base_metal = {index for key, index in base_used.items() if key in metals}
    new_metal = {index for key, index in new_used.items() if key in metals}
    base_vias = {cell.name for cell in base.each_cell() if is_via(base, cell, base_metal)}
    new_vias = {cell.name for cell in new.each_cell() if is_via(new, cell, new_metal)}
    placements = []
    via_counts = []
    for layout, top, vias in ((base, base_top, base_vias), (new, new_top, new_vias)):
        cell_names = {index: layout.cell(index).name for index in range(layout.cells())}
        counter = collections.Counter()
        via_count = 0
        for instance in top.each_inst():
            if cell_names[instance.cell_index] in vias:
                via_count += 1
            else:
                counter[placement(instance, cell_names)] += 1
        placements.append(counter)
        via_counts.append(via_count)
    only_base = placements[0] - placements[1]
    only_new = placements[1] - placements[0]
    say()
    say("TOP PLACEMENTS")
    say(f"{sum(placements[0].values())} placements of cells and blocks in the base, {sum(placements[1].values())} "
        f"in the new file, {sum(only_base.values())} only in the base, {sum(only_new.values())} only in the new file")
    say(f"via placements, not compared: {via_counts[0]} in the base, {via_counts[1]} in the new file")
    for title, counter in (("only in the base", only_base), ("only in the new file", only_new)):
        for text in sorted(counter)[:SHOWN]:
            say(f"  {title}: {text}")
    faults += sum(only_base.values()) + sum(only_new.values())

    # CELL LAYOUTS
    base_cells = {cell.name for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    new_cells = {cell.name for cell in new.each_cell() if cell.cell_index() != new_top.cell_index()}
    differences = []
    for name in sorted(base_cells - new_cells):
        if name not in base_vias:
            differences.append(f"{name}: only in the base")
    for name in sorted(new_cells - base_cells):
        if name not in new_vias:
            differences.append(f"{name}: only in the new file")
    common = sorted(base_cells & new_cells)
    for name in common:
        base_layers, base_instances = cell_digests(base, base.cell(name), base_used)
        new_layers, new_instances = cell_digests(new, new.cell(name), new_used)
        if base_instances != new_instances:
            differences.append(f"{name}: " + instance_difference(base, new, name))
        for key in sorted(set(base_layers) | set(new_layers)):
            if base_layers.get(key) != new_layers.get(key):
                differences.append(f"{name} layer {label(key, names)}: " +
                                   shape_difference(base, new, name, key, base_used, new_used))
    say()
    say("CELL LAYOUTS")
    say(f"{len(common)} cells in both files compared on every layer, {len(base_cells ^ new_cells)} in one file only "
        f"(via cells may be), {len(differences)} differences")
    for text in differences[:SHOWN]:
        say(f"  {text}")
    faults += len(differences)

    # LAYERS BELOW M1
    # Deep mode keeps the hierarchy, so the fins and gates of the 16 tiles are compared once per cell.
    base_layers = {key for key in base_used if key not in metals}
    new_layers = {key for key in new_used if key not in metals}
    say()
    say("LAYERS BELOW M1")
    for key in sorted(base_layers - new_layers):
        say(f"  {label(key, names)}: only in the base")
    for key in sorted(new_layers - base_layers):
        say(f"  {label(key, names)}: only in the new file")
    faults += len(base_layers ^ new_layers)
    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("THREADS", "4"))
    compared = sorted(base_layers & new_layers)
    differing = 0
    for key in compared:
        base_region = db.Region(base_top.begin_shapes_rec(base_used[key]), store)
        new_region = db.Region(new_top.begin_shapes_rec(new_used[key]), store)
        xor = (base_region ^ new_region).flatten()
        count = xor.count()
        if count == 0:
            say(f"  {label(key, names)}: equal")
            continue
        differing += 1
        boxes = [box_text(polygon, base.dbu) for polygon in list(xor.each())[:SHOWN]]
        say(f"  {label(key, names)}: {count} XOR polygons, such as {' '.join(boxes)}")
    say(f"{len(compared)} layers compared by XOR of the flattened top, {differing} differ, "
        f"{len(base_layers ^ new_layers)} in one file only")
    faults += differing
    if not compared:
        raise ValueError("no layer below M1 was compared")
    say()
    return faults, (f"layers below M1 {len(compared)}, cells {len(common)}, "
                    f"top placements {sum(placements[0].values())}")


def main():
    parser = argparse.ArgumentParser(
        description="Checks that a metal-only change keeps the base layers, every cell and the top's placements "
                    "of a GDS file.")
    parser.add_argument("--base", required=True, help="GDS file of the released layout")
    parser.add_argument("--new", required=True, help="GDS file of the changed layout")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--lyp", help="KLayout layer properties of the platform")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    start = time.time()
    try:
        faults, summary = compare(args, say)
        verdict = f"PASS, {summary}" if faults == 0 else f"FAIL, differences {faults}, {summary}"
    except Exception as error:
        faults = 1
        verdict = f"FAIL, {type(error).__name__}: {error}"
    say(f"base layers: {verdict} ({(time.time() - start) / 60:.1f} min)")
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
