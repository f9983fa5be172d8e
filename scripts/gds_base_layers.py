#!/usr/bin/env python3
"""Base-layer comparison of two GDS revisions"""

import argparse
import sys
from collections import Counter
import time
from pathlib import Path

import klayout.db as db

# Layers below M1, by GDS layer number, as the kit's KLayout layer properties
# and DRC deck number them. Every datatype of these numbers is compared.
BASE_LAYERS = {
    1: "NWELL",
    2: "FIN",
    3: "P_SUB",
    7: "GATE",
    8: "DUMMY",
    10: "GCUT",
    11: "ACTIVE",
    12: "NSELECT",
    13: "PSELECT",
    16: "LIG",
    17: "LISD",
    18: "V0",
    29: "V0.LABEL",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    99: "SRAMDRC",
    100: "BOUNDARY",
    110: "SRAMVT",
}

# Metal and via layers from M1 up, the text layer, pads and the die area,
# which a metal-only revision may change or which carry no device
OTHER_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 96, 101, 235}

# Layers that the flow's stream step draws from the DEF and no mask takes.
# The kit's .lyt has the DEF reader produce placement blockages on a layer
# named PLACEMENT_BLK, which the layer properties do not number; the stream
# wrote it as 31/0, the top's one soft placement blockage (the west channel).
# These layers are listed but not compared.
STREAM_LAYERS = {31: "PLACEMENT_BLK"}

MAX_THREADS = 2

failures = []


def stop(message):
    print(f"FAIL  {message}")
    print(f"GDS BASE LAYERS FAIL: {message}")
    sys.exit(1)


def read_layout(label, path):
    if not path.is_file() or path.stat().st_size == 0:
        stop(f"no GDS {label} at {path}")
    layout = db.Layout()
    started = time.time()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        stop(f"cannot read GDS {label} {path}: {error}")
    print(f"read {label}: {path} ({layout.cells()} cells, dbu {layout.dbu:g} um, {time.time() - started:.1f} s)")
    return layout


def top_cell(label, layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            stop(f"GDS {label} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"GDS {label} has {len(tops)} top cells ({', '.join(c.name for c in tops[:5])}), name one with --top")
    return tops[0]


def layer_selection(text):
    """Parse a comma-separated list of LAYER or LAYER/DATATYPE."""
    selection = []
    for item in filter(None, (part.strip() for part in text.split(","))):
        number, _, datatype = item.partition("/")
        try:
            selection.append((int(number), int(datatype) if datatype else None))
        except ValueError:
            stop(f"layer map entry '{item}' is not LAYER or LAYER/DATATYPE")
    if not selection:
        stop(f"layer map '{text}' names no layer")
    return selection


def drawn_layers(layout, cell):
    """Return the layer/datatype pairs that hold shapes under cell, with their layer index."""
    layers = {}
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def xor_region(inputs, dbu, tile_um, threads):
    """XOR two shape sources tile by tile and return the merged difference."""
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", inputs[0])
    processor.input("b", inputs[1])
    processor.output("x", difference)
    processor.dbu = dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute("base-layer XOR")
    difference.merge()
    return difference


def locations(region, dbu, limit):
    """Centres of the first few difference polygons, bottom-left first."""
    boxes = [polygon.bbox() for polygon in region.each()]
    boxes.sort(key=lambda box: (box.bottom, box.left))
    return [(box.center().x * dbu, box.center().y * dbu) for box in boxes[:limit]]


def shape_source(cell, layers, key):
    """Return the flat polygons of a layer, their count and its labels."""
    index = layers.get(key)
    if index is None:
        return db.Region(), 0, Counter()
    polygons = db.Region(cell.begin_shapes_rec(index))
    labels = Counter((text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each())
    return polygons, polygons.count(), labels


def abstract_placements(layout, cell):
    """Instances of cells that hold no shapes, such as macros streamed as empty cells."""
    empty = {child.cell_index() for child in layout.each_cell() if child.bbox().empty()}
    placements = []
    for instance in cell.each_inst():
        if instance.cell_index in empty:
            placements.append(f"{instance.cell.name} {instance.dcplx_trans}")
    return sorted(placements)


def main():
    parser = argparse.ArgumentParser(description="Compare the layers below M1 of two GDS files")
    parser.add_argument("gds_a", type=Path)
    parser.add_argument("gds_b", type=Path)
    parser.add_argument("--top", default="", help="top cell, by default the single top cell of each file")
    parser.add_argument("--layers", default="", help="compare only these, e.g. 7,11/0,18/0")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--locations", type=int, default=3, help="differing locations listed per layer")
    args = parser.parse_args()
    started = time.time()
    threads = max(1, min(args.threads, MAX_THREADS))

    # Read both revisions
    layout_a = read_layout("A", args.gds_a)
    layout_b = read_layout("B", args.gds_b)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        stop(f"database units differ: {layout_a.dbu:g} um in A, {layout_b.dbu:g} um in B")
    cell_a = top_cell("A", layout_a, args.top)
    cell_b = top_cell("B", layout_b, args.top)
    if cell_a.name != cell_b.name:
        stop(f"top cells differ: {cell_a.name} in A, {cell_b.name} in B")
    print(f"top cell {cell_a.name}: {cell_a.child_instances()} instances in A, {cell_b.child_instances()} in B")

    # Sort the drawn layers into base, other and unknown
    layers_a = drawn_layers(layout_a, cell_a)
    layers_b = drawn_layers(layout_b, cell_b)
    drawn = sorted(set(layers_a) | set(layers_b))
    for key in drawn:
        if key[0] in STREAM_LAYERS:
            where = "A and B" if key in layers_a and key in layers_b else ("A" if key in layers_a else "B")
            print(f"note  {key[0]}/{key[1]:<4} {STREAM_LAYERS[key[0]]} in {where}: drawn by the stream step, no mask, not compared")
            continue
        if key[0] not in BASE_LAYERS and key[0] not in OTHER_LAYERS:
            where = "A and B" if key in layers_a and key in layers_b else ("A" if key in layers_a else "B")
            print(f"FAIL  {key[0]}/{key[1]:<4} unknown layer in {where}, not in the kit's layer table")
            failures.append(f"{key[0]}/{key[1]} unknown")
    selected = [key for key in drawn if key[0] in BASE_LAYERS]
    if args.layers:
        wanted = layer_selection(args.layers)
        selected = [key for key in selected if any(key[0] == number and datatype in (None, key[1])
                                                   for number, datatype in wanted)]
        if not selected:
            stop(f"layer map '{args.layers}' matches no layer below M1 in either file")
    if not selected:
        stop("no layer below M1 holds a shape in either file")
    print(f"comparing {len(selected)} layers below M1, {threads} threads, {args.tile:g} um tiles")

    # XOR each layer
    equal = 0
    for key in selected:
        layer_started = time.time()
        name = f"{key[0]}/{key[1]}"
        source_a, count_a, labels_a = shape_source(cell_a, layers_a, key)
        source_b, count_b, labels_b = shape_source(cell_b, layers_b, key)
        difference = xor_region((source_a, source_b), layout_a.dbu, args.tile, threads)
        area = difference.area() * layout_a.dbu ** 2
        moved_labels = sorted((labels_a - labels_b) + (labels_b - labels_a), key=lambda item: (item[2], item[1]))
        row = f"{name:<7} {BASE_LAYERS[key[0]]:<9} {count_a:>8} / {count_b:>8} shapes"
        if labels_a or labels_b:
            row += f", {sum(labels_a.values())} / {sum(labels_b.values())} labels"
        elapsed = f"({time.time() - layer_started:.1f} s)"
        if key not in layers_a or key not in layers_b:
            print(f"FAIL  {row} in {'A' if key in layers_a else 'B'} only, {area:.6f} um2 {elapsed}")
            failures.append(f"{name} in one file only")
        elif difference.is_empty() and not moved_labels:
            print(f"PASS  {row}, 0 um2 differ {elapsed}")
            equal += 1
            continue
        else:
            print(f"FAIL  {row}, {area:.6f} um2 differ in {difference.count()} polygons"
                  f" and {len(moved_labels)} labels {elapsed}")
            failures.append(f"{name} differs")
        for x, y in locations(difference, layout_a.dbu, args.locations):
            print(f"        at ({x:.3f}, {y:.3f}) um")
        for text, x, y in moved_labels[:args.locations]:
            print(f"        label {text} at ({x * layout_a.dbu:.3f}, {y * layout_a.dbu:.3f}) um")

    # Compare placements of cells that the GDS holds as empty abstracts
    placements_a = abstract_placements(layout_a, cell_a)
    placements_b = abstract_placements(layout_b, cell_b)
    if placements_a != placements_b:
        only_a = sorted(set(placements_a) - set(placements_b))
        only_b = sorted(set(placements_b) - set(placements_a))
        print(f"FAIL  empty cells placed differently: A only {only_a[:3]}, B only {only_b[:3]}")
        failures.append("empty cell placement")
    elif placements_a:
        print(f"NOTE  {len(placements_a)} cells hold no shapes, so only their placement is compared: "
              + ", ".join(placements_a))

    print(f"finished in {time.time() - started:.1f} s")
    if failures:
        shown = ", ".join(failures[:6]) + (f" and {len(failures) - 6} more" if len(failures) > 6 else "")
        print(f"GDS BASE LAYERS FAIL: {shown}")
        sys.exit(1)
    print(f"GDS BASE LAYERS PASS: {equal} layers equal")


if __name__ == "__main__":
    main()
