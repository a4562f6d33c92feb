#!/usr/bin/env python3
"""Base-layer XOR of two streams"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The stream-out builds its technology from this template, which names the
# layer-properties file (asap7.lyp) that holds every layer's name and number.
KIT_TECHNOLOGY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")

# M1 and every layer under it, by the names in the layer-properties file
BASE_LAYERS = ["well", "P_SUB", "fin", "Active", "Nselect", "Pselect", "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC",
               "Gate", "Dummy", "GCut", "LIG", "LISD", "V0", "M1"]

# Every standard cell draws these, so a stream without one lacks its cells.
CELL_LAYERS = ["well/drawing", "fin/drawing", "Active/drawing", "Nselect/drawing", "Pselect/drawing",
               "SDT/drawing", "Gate/drawing", "GCut/drawing", "LIG/drawing", "LISD/drawing", "V0/drawing",
               "M1/drawing"]


def say(message):
    print(message, flush=True)


def main():
    parser = argparse.ArgumentParser(description="XOR two streams on M1 and every layer under it.")
    parser.add_argument("reference", help="the A0 stream")
    parser.add_argument("revised", help="the B0 stream of the same level")
    parser.add_argument("--technology", default=KIT_TECHNOLOGY, help="the stream-out's technology template")
    parser.add_argument("--out", help="write the differences to this stream")
    parser.add_argument("--blocks", action="append", default=[],
                        help="a cell to XOR on its own, apart from the rest of the top (a partition); repeat for each")
    args = parser.parse_args()
    failures = []

    layers = base_layers(args.technology, failures)
    reference = read_stream(args.reference, failures)
    revised = read_stream(args.revised, failures)
    if reference is None or revised is None or not layers:
        finish(failures, args)
    if reference[0].dbu != revised[0].dbu:
        failures.append(f"database units differ: {reference[0].dbu} and {revised[0].dbu} um")
        finish(failures, args)
    if reference[1].name != revised[1].name:
        failures.append(f"top cells differ: {reference[1].name} and {revised[1].name}")

    # XOR each layer flat, shapes and texts both. A block is XORed in its own
    # cell, once, and the top without the blocks' cells; the blocks'
    # placements must then match.
    difference = db.Layout()
    difference.dbu = reference[0].dbu
    difference_top = difference.create_cell(reference[1].name + "_XOR")
    total = 0
    parts = [(reference[1].name, [])] if not args.blocks else [(reference[1].name, args.blocks)]
    for block in args.blocks:
        placements = [block_placements(*stream, block, failures) for stream in (reference, revised)]
        say(f"block {block}: {len(placements[0])} placements in A0, {len(placements[1])} in B0")
        if placements[0] != placements[1]:
            failures.append(f"block {block} is placed differently")
        parts.append((block, []))
    for cell_name, skipped in parts:
        if cell_name != reference[1].name:
            say(f"block {cell_name}:")
        elif skipped:
            say(f"{cell_name} without {' '.join(skipped)}:")
        for label, number, datatype in layers:
            shapes_a, texts_a = layer_content(*reference, number, datatype, cell_name, skipped)
            shapes_b, texts_b = layer_content(*revised, number, datatype, cell_name, skipped)
            xor = shapes_a ^ shapes_b
            text_changes = len(texts_a ^ texts_b)
            count = xor.count() + text_changes
            total += count
            say(f"{label:16s} {number:3d}/{datatype:<3d} A0 {shapes_a.count():8d} shapes {len(texts_a):5d} texts, "
                f"B0 {shapes_b.count():8d} shapes {len(texts_b):5d} texts, XOR {xor.count()} polygons "
                f"{xor.area() * difference.dbu ** 2:.4f} um2 {text_changes} texts")
            where = "" if cell_name == reference[1].name else f"{cell_name}: "
            if count:
                failures.append(f"{where}{label} {number}/{datatype} differs: {xor.count()} XOR polygons, "
                                f"{text_changes} texts, first at {first_box(xor, difference.dbu)}")
                difference_top.shapes(difference.layer(number, datatype)).insert(xor)
            if label in CELL_LAYERS and shapes_a.is_empty() and not skipped:
                failures.append(f"{where}{label} {number}/{datatype} not found in {args.reference}")
    say(f"FIGURE xor_base_differences {total}")
    finish(failures, args, difference if total else None)


def block_placements(layout, top, block, failures):
    """Every placement of a block under the top, as transformations."""
    cell = layout.cell(block)
    if cell is None:
        failures.append(f"no block {block} in the stream")
        return []
    found = []
    iterator = top.begin_instances_rec()
    iterator.targeted_instances = [cell.cell_index()]
    iterator.all_targets_enabled = False
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == cell.cell_index():
            found.append(str(iterator.trans() * iterator.inst_trans()))
        iterator.next()
    if not found:
        failures.append(f"block {block} is not placed under the top")
    return sorted(found)


def base_layers(technology, failures):
    """Read the layer-properties file that the template names, and return
    every purpose of each base layer as (name/purpose, layer, datatype)."""
    if not os.path.exists(technology):
        failures.append(f"no technology template {technology}")
        return []
    properties_name = ElementTree.parse(technology).getroot().findtext("layer-properties_file")
    if not properties_name:
        failures.append(f"{technology} names no layer-properties file")
        return []
    properties = os.path.join(os.path.dirname(technology), properties_name)
    if not os.path.exists(properties):
        failures.append(f"no layer-properties file {properties}")
        return []
    say(f"layers from {properties}")
    found = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(.+?)\s*", entry.findtext("name") or "")
        if match:
            number, datatype, name, purpose = match.groups()
            found.setdefault(name, []).append((f"{name}/{purpose.replace(' ', '_')}", int(number), int(datatype)))
    layers = []
    for name in BASE_LAYERS:
        if name not in found:
            failures.append(f"layer {name} not in {properties}")
        layers += found.get(name, [])
    say(f"{len(layers)} layer purposes of {len(BASE_LAYERS)} base layers: {' '.join(BASE_LAYERS)}")
    return layers


def read_stream(path, failures):
    if not os.path.exists(path):
        failures.append(f"no such stream {path}")
        return None
    say(f"reading {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        failures.append(f"{path} has {len(tops)} top cells")
        return None
    return layout, tops[0]


def layer_content(layout, top, number, datatype, cell_name, skipped):
    """Flat shapes and texts of one layer under a cell, without the skipped
    cells, empty where the stream lacks the layer."""
    index = layout.find_layer(number, datatype)
    cell = layout.cell(cell_name)
    if index is None or cell is None:
        return db.Region(), set()

    def shapes_under():
        iterator = cell.begin_shapes_rec(index)
        blocked = [layout.cell(name).cell_index() for name in skipped if layout.cell(name) is not None]
        if blocked:
            iterator.unselect_cells(blocked)
        return iterator

    shapes = db.Region(shapes_under())
    shapes.merge()
    texts = set()
    for text in db.Texts(shapes_under()).each():
        texts.add((text.string, text.x, text.y))
    return shapes, texts


def first_box(region, dbu):
    box = region.bbox() if region.count() == 0 else next(iter(region.each())).bbox()
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um"


def finish(failures, args, difference=None):
    if difference is not None and args.out:
        difference.write(args.out)
        say(f"differences written to {args.out}")
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    say(f"PASS: {args.revised} matches {args.reference} on M1 and every layer under it")
    sys.exit(0)


if __name__ == "__main__":
    main()
