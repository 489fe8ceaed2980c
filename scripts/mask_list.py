#!/usr/bin/env python3
"""Mask list: the GDS layers that differ between two layouts."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

POLYGON_SHAPES = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


class Unusable(Exception):
    pass


def kit_layer_names(path):
    if not os.path.isfile(path):
        raise Unusable(f"no layer properties file {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names[int(source[1]), int(source[2])] = entry.findtext("name")
    return names


# A bare name or number stands for every datatype of that GDS layer.
def allowed_layers(words, names):
    allowed = set()
    for word in words:
        numbers = re.fullmatch(r"(\d+)(?:/(\d+))?", word)
        if numbers:
            allowed.add((int(numbers[1]), None if numbers[2] is None else int(numbers[2])))
            continue
        found = {(layer, None) for (layer, _), name in names.items() if name.split(".")[0] == word}
        if not found:
            raise Unusable(f"the kit's layer map has no layer {word}")
        allowed |= found
    return allowed


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unusable(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unusable(f"{path} cannot be read ({str(error).splitlines()[0]})")

    # The library's unused cells come out as top cells of their own, so the top is the one with instances.
    tops = list(layout.top_cells())
    if top_name:
        tops = [cell for cell in tops if cell.name == top_name]
    elif len(tops) > 1:
        tops = [cell for cell in tops if not cell.is_leaf()]
    if len(tops) != 1:
        names = " ".join(cell.name for cell in tops)
        raise Unusable(f"{path} has {'no top cell' if not tops else 'several top cells (' + names + ')'}")
    top = tops[0]

    ghosts = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())
    if ghosts:
        raise Unusable(f"{path} places cells that it does not define: {' '.join(ghosts[:5])}")
    return layout, top


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def flat_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index]:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.size()

    shapes = collections.Counter()
    texts = collections.Counter()
    for index, number in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes[layer_key(layout, layer)] += cell.shapes(layer).size() * number
            texts[layer_key(layout, layer)] += sum(1 for _ in cell.shapes(layer).each(db.Shapes.STexts)) * number
    return shapes, texts


# Cell by cell comparison
# A layer whose cells hold the same shapes in both files, and whose cells are placed alike, is the
# same flat, so only the other layers go to the XOR. Shapes without area differ unseen by an XOR,
# so every differing one is counted here.
def hierarchy_changes(before, after):
    changed = set()
    no_area = collections.Counter()
    below = {}
    current = {}

    def layers_below(side, index):
        layout = side[0]
        if (id(layout), index) not in below:
            found = set()
            for child in [index] + list(layout.cell(index).called_cells()):
                for layer in layout.layer_indexes():
                    shapes = layout.cell(child).shapes(layer)
                    if shapes.is_empty():
                        continue
                    found.add(layer_key(layout, layer))
                    for shape in shapes.each(POLYGON_SHAPES):
                        if shape.polygon.area() == 0:
                            no_area[layer_key(layout, layer)] += 1
            below[id(layout), index] = found
        return below[id(layout), index]

    def shape_differs(shape, *_):
        changed.add(current["layer"])
        if isinstance(shape, db.Path):
            shape = shape.polygon()
        if isinstance(shape, (db.Polygon, db.SimplePolygon, db.Box)) and shape.area() == 0:
            no_area[current["layer"]] += 1
        elif isinstance(shape, (db.Edge, db.EdgePair)):
            no_area[current["layer"]] += 1

    def layer_started(info, *_):
        current["layer"] = (info.layer, info.datatype)

    diff = db.LayoutDiff()
    diff.on_begin_layer = layer_started
    diff.on_layer_in_a_only = lambda info: changed.add((info.layer, info.datatype))
    diff.on_layer_in_b_only = lambda info: changed.add((info.layer, info.datatype))
    diff.on_instance_in_a_only = lambda instance, _: changed.update(layers_below(before, instance.cell_index))
    diff.on_instance_in_b_only = lambda instance, _: changed.update(layers_below(after, instance.cell_index))
    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape_differs)
        setattr(diff, f"on_{kind}_in_b_only", shape_differs)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.NoTextDetails | db.LayoutDiff.NoTextOrientation)
    diff.compare(before[1], after[1], flags)
    return changed, no_area


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.insert_layer(db.LayerInfo(layer, datatype)) if index is None else index


def xor_areas(before, after, layers, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    for number, (layer, datatype) in enumerate(layers):
        for name, (layout, top) in ((f"a{number}", before), (f"b{number}", after)):
            processor.input(name, layout, top.cell_index(), layer_index(layout, layer, datatype))
        results[layer, datatype] = db.Region()
        processor.output(f"x{number}", results[layer, datatype])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    if layers:
        processor.execute("mask list XOR")
    dbu = before[0].dbu
    return {key: region.area() * dbu * dbu for key, region in results.items()}


def text_differences(before, after, layer, datatype):
    sets = []
    for layout, top in (before, after):
        texts = db.Texts(top.begin_shapes_rec(layer_index(layout, layer, datatype)))
        sets.append(collections.Counter((text.string, text.x, text.y) for text in texts.each()))
    return sum(((sets[0] - sets[1]) + (sets[1] - sets[0])).values())


def compare(options, say):
    started = time.time()
    layer_properties = options.layer_properties
    if not layer_properties:
        if not os.environ.get("PDK_ROOT"):
            raise Unusable("PDK_ROOT is not set, so the kit's layer names cannot be read")
        layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                        "sg13g2.lyp")
    names = kit_layer_names(layer_properties)
    allowed = allowed_layers(options.allow.replace(",", " ").split(), names)

    before = read_layout(options.before, options.top)
    after = read_layout(options.after, options.top)
    if abs(before[0].dbu - after[0].dbu) > 1e-9:
        raise Unusable(f"database units differ ({before[0].dbu} and {after[0].dbu} um)")
    say(f"mask_list: before {options.before} (top {before[1].name}, {before[0].dbu} um units)")
    say(f"mask_list: after  {options.after} (top {after[1].name})")
    numbers = [str(layer) if datatype is None else f"{layer}/{datatype}" for layer, datatype in
               sorted(allowed, key=lambda item: (item[0], item[1] or 0))]
    say(f"mask_list: may differ {options.allow} (GDS layers {' '.join(numbers)})")

    counts_before, texts_before = flat_counts(*before)
    counts_after, texts_after = flat_counts(*after)
    changed, no_area = hierarchy_changes(before, after)
    layers = sorted({layer_key(layout, index) for layout in (before[0], after[0]) for index in layout.layer_indexes()})
    flat = [key for key in layers if key in changed or options.flat]

    xor_started = time.time()
    areas = xor_areas(before, after, flat, options.threads, options.tile)
    texts = {key: text_differences(before, after, *key) for key in flat if texts_before[key] or texts_after[key]}
    xor_seconds = time.time() - xor_started

    say(f"{'layer':<22} {'gds':>7} {'before':>10} {'after':>10}  {'check':<6} {'xor':<24} result")
    outside = []
    differing = 0
    for key in layers:
        parts = []
        if areas.get(key):
            parts.append(f"{areas[key]:.4f} um2")
        if texts.get(key):
            parts.append(f"{texts[key]} texts")
        if no_area[key]:
            parts.append(f"{no_area[key]} shapes without area")
        name = names.get(key, "-")
        result = "differs" if parts else "same"
        if parts:
            differing += 1
            if (key[0], None) not in allowed and key not in allowed:
                outside.append(f"{name} {key[0]}/{key[1]}")
        say(f"{name:<22} {f'{key[0]}/{key[1]}':>7} {counts_before[key]:>10} {counts_after[key]:>10}  "
            f"{'flat' if key in flat else 'cells':<6} {', '.join(parts) or '0':<24} {result}")

    say(f"mask_list: {len(layers)} layers, {len(flat)} compared flat with {options.threads} threads "
        f"({xor_seconds:.1f} s), {time.time() - started:.1f} s in all")
    if outside:
        say(f"mask_list: FAIL, {len(outside)} changed layer{'s' if len(outside) > 1 else ''} outside "
            f"{options.allow}: {', '.join(outside)}")
        return 1
    say(f"mask_list: PASS, {differing} of {len(layers)} layers differ"
        f"{', all within ' + options.allow if differing else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer and list the layers that differ.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", required=True,
                        help="layers that may differ: kit names (Metal1), GDS layers (8) or layer/datatype (8/22)")
    parser.add_argument("--out", help="table file, written as well as printed")
    parser.add_argument("--top", help="top cell, where a file has more than one with instances")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="XOR tile size (um)")
    parser.add_argument("--flat", action="store_true",
                        help="XOR every layer, also those that are the same cell by cell")
    parser.add_argument("--layer-properties", help="layer names (default: the kit's sg13g2.lyp)")
    options = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        status = compare(options, say)
    except (Unusable, RuntimeError, OSError, ElementTree.ParseError) as error:
        say(f"mask_list: FAIL, {error}")
        status = 1
    if options.out:
        with open(options.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
