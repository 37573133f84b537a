#!/usr/bin/env python3
"""Layer XOR of two chip layouts."""

import argparse
import csv
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as kdb

METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
POLYGON_SHAPES = kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths
LABEL_PROPERTY = "label"


class Failure(Exception):
    pass


def default_layer_properties():
    root = os.environ.get("PDK_ROOT")
    return os.path.join(root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp") if root else None


def read_layer_properties(path):
    if not path:
        raise Failure("no layer properties file: set PDK_ROOT or give --layer-properties")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read layer properties {path}: {error}")
    names = {}
    numbers = {}
    order = []
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source or "." not in name:
            continue
        layer, datatype = int(source.group(1)), int(source.group(2))
        base = name.split(".")[0]
        names.setdefault((layer, datatype), name)
        numbers.setdefault(base, layer)
        if base not in order:
            order.append(base)
    if "Metal1" not in order:
        raise Failure(f"{path} names no Metal1 layer")
    return names, numbers, order


def layer_name(pair, names, numbers):
    if pair in names:
        return names[pair]
    for base, layer in numbers.items():
        if layer == pair[0]:
            return f"{base}.{pair[1]}"
    return f"{pair[0]}/{pair[1]}"


def parse_layer_specs(specs, names, numbers):
    whole_layers = set()
    pairs = set()
    by_name = {name: pair for pair, name in names.items()}
    for token in (item for spec in specs for item in re.split(r"[,\s]+", spec) if item):
        if re.fullmatch(r"\d+/\d+", token):
            pairs.add(tuple(int(value) for value in token.split("/")))
        elif re.fullmatch(r"\d+", token):
            whole_layers.add(int(token))
        elif token in numbers:
            whole_layers.add(numbers[token])
        elif token in by_name:
            pairs.add(by_name[token])
        else:
            raise Failure(f"metal layer {token} is not in the layer properties")
    return whole_layers, pairs


def read_layout(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {str(error).strip()}")
    if top_name:
        top = layout.cell(top_name) if layout.has_cell(top_name) else None
        if top is None or not top.is_top():
            raise Failure(f"{path} holds no top cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} holds {len(tops)} top cells, give --top")
    return layout, tops[0]


def reachable_cells(layout, top):
    return {layout.cell_name(index): layout.cell(index) for index in [top.cell_index()] + list(top.called_cells())}


def instance_key(layout, instance):
    text = str(instance.cell_inst)
    return layout.cell_name(instance.cell_index) + text[text.index(" "):]


def flatten_unmatched(base, base_top, eco, eco_top):
    base_cells = reachable_cells(base, base_top)
    eco_cells = reachable_cells(eco, eco_top)
    flattened = [0, 0]
    for name in sorted(base_cells.keys() & eco_cells.keys()):
        base_keys = [instance_key(base, instance) for instance in base_cells[name].each_inst()]
        eco_keys = [instance_key(eco, instance) for instance in eco_cells[name].each_inst()]
        sides = [(base, base_cells[name], base_keys, Counter(base_keys) - Counter(eco_keys)),
                 (eco, eco_cells[name], eco_keys, Counter(eco_keys) - Counter(base_keys))]
        for side, (layout, cell, keys, surplus) in enumerate(sides):
            if not surplus:
                continue
            doomed = []
            for instance, key in zip(cell.each_inst(), keys):
                if surplus[key] > 0:
                    surplus[key] -= 1
                    doomed.append(instance)

            # Hold the layout's updates until every instance is flattened, because updating after each one took
            # 25 minutes for two thousand instances in the chip's top cell
            layout.start_changes()
            for instance in doomed:
                instance.flatten()
            layout.end_changes()
            flattened[side] += len(doomed)
    return flattened


def placements(layout, top):
    counts = {cell.cell_index(): 0 for cell in layout.each_cell()}
    counts[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def local_labels(shapes):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(kdb.Shapes.STexts))


def changed_cells(cells, base_layer, eco_layer):
    changed = []
    for cell in cells:
        before = cell.shapes(base_layer)
        after = cell.shapes(eco_layer)
        if before.is_empty() and after.is_empty():
            continue
        if not (kdb.Region(before) ^ kdb.Region(after)).is_empty() or local_labels(before) != local_labels(after):
            changed.append(cell.name)
    return changed


def compare_layer(top, base_layer, eco_layer, store):
    before = kdb.Region(recursive_shapes(top, base_layer, POLYGON_SHAPES), store)
    after = kdb.Region(recursive_shapes(top, eco_layer, POLYGON_SHAPES), store)
    area = (before ^ after).area()

    # Match labels by string and position
    before_labels = kdb.Texts(recursive_shapes(top, base_layer, kdb.Shapes.STexts), store)
    after_labels = kdb.Texts(recursive_shapes(top, eco_layer, kdb.Shapes.STexts), store)
    if before_labels.is_empty() and after_labels.is_empty():
        return area, 0
    before_marks = before_labels.polygons(1, LABEL_PROPERTY)
    after_marks = after_labels.polygons(1, LABEL_PROPERTY)
    same = kdb.Region.SamePropertiesConstraint
    label_changes = (before_labels.interacting(before_marks.not_(after_marks, same)).count()
                     + after_labels.interacting(after_marks.not_(before_marks, same)).count())
    return area, label_changes


def recursive_shapes(cell, layer, flags):
    iterator = cell.begin_shapes_rec(layer)
    iterator.shape_flags = flags
    return iterator


def format_area(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out-csv", required=True)
    parser.add_argument("--metal-layers", nargs="+", default=METAL_STACK)
    parser.add_argument("--layer-properties", default=default_layer_properties())
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    start = time.time()

    # Drop a stale table, so that a failed run leaves none behind
    if os.path.exists(args.out_csv):
        os.remove(args.out_csv)

    names, numbers, order = read_layer_properties(args.layer_properties)
    whole_layers, pairs = parse_layer_specs(args.metal_layers, names, numbers)

    # Take the layers that the kit lists ahead of Metal1 (Substrate to Cont) as the front end
    front_end = {numbers[base] for base in order[:order.index("Metal1")]}
    print(f"gds-xor: metal and via layers: {' '.join(args.metal_layers)}", flush=True)

    # Read both layouts
    base, base_top = read_layout(args.base, args.top)
    print(f"gds-xor: base {args.base}: top {base_top.name}, {base.cells()} cells, {base.layers()} layers", flush=True)
    eco, eco_top = read_layout(args.eco, args.top)
    print(f"gds-xor: eco {args.eco}: top {eco_top.name}, {eco.cells()} cells, {eco.layers()} layers", flush=True)

    # Check the top cells and outlines
    if base_top.name != eco_top.name:
        raise Failure(f"top cells differ: {base_top.name} in base, {eco_top.name} in eco")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.dbu:g} um in base, {eco.dbu:g} um in eco")
    if base_top.bbox() != eco_top.bbox():
        raise Failure(f"die boxes differ: {base_top.dbbox()} um in base, {eco_top.dbbox()} um in eco")
    print(f"gds-xor: die box {base_top.dbbox()} um in both", flush=True)

    # Flatten the instances that only one side places, so that each cell that both name is placed alike on both
    # sides. The ECO's shapes then go into the base's cells of the same name on layers of their own, and the XOR
    # compares each of those cells once in its own frame.
    flattened = flatten_unmatched(base, base_top, eco, eco_top)
    print(f"gds-xor: flattened {flattened[0]} instances placed only in base, {flattened[1]} only in eco "
          f"({time.time() - start:.0f} s)", flush=True)
    layer_pairs = sorted({(info.layer, info.datatype) for layout in (base, eco)
                          for info in (layout.get_info(index) for index in layout.layer_indexes())})
    mapping = kdb.CellMapping()
    mapping.from_names(base, base_top.cell_index(), eco, eco_top.cell_index())
    layer_map = kdb.LayerMapping()
    base_layers = {}
    eco_layers = {}
    for pair in layer_pairs:
        found = base.find_layer(*pair)
        base_layers[pair] = found if found is not None else base.insert_layer(kdb.LayerInfo(*pair))
        eco_layers[pair] = base.insert_layer(kdb.LayerInfo(f"eco {pair[0]}/{pair[1]}"))
        source = eco.find_layer(*pair)
        if source is not None:
            layer_map.map(source, eco_layers[pair])
    base.copy_tree_shapes(eco, mapping, layer_map)
    del eco, eco_top
    print(f"gds-xor: ECO shapes copied into the base hierarchy ({time.time() - start:.0f} s)", flush=True)

    # Compare each layer, in full only where some cell's own shapes differ
    cells = reachable_cells(base, base_top).values()
    counts = placements(base, base_top)
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    rows = []
    print(f"gds-xor: {'layer':<20} {'gds':>7} {'base':>10} {'eco':>10} {'xor um2':>14} {'labels':>7}  verdict",
          flush=True)
    for pair in layer_pairs:
        layer_start = time.time()
        changed = changed_cells(cells, base_layers[pair], eco_layers[pair])
        area, label_changes = 0.0, 0
        if changed:
            area, label_changes = compare_layer(base_top, base_layers[pair], eco_layers[pair], store)
            area *= base.dbu ** 2

        name = layer_name(pair, names, numbers)
        if pair[0] in whole_layers or pair in pairs:
            kind = "metal"
        elif pair[0] in front_end:
            kind = "below Metal1"
        else:
            kind = "not a metal layer"
        row = {
            "name": name,
            "gds": f"{pair[0]}/{pair[1]}",
            "base_shapes": sum(counts[cell.cell_index()] * cell.shapes(base_layers[pair]).size() for cell in cells),
            "eco_shapes": sum(counts[cell.cell_index()] * cell.shapes(eco_layers[pair]).size() for cell in cells),
            "xor_area_um2": format_area(area),
            "label_changes": label_changes,
            "class": kind,
            "verdict": "differs" if area > 0 or label_changes else "same",
        }
        rows.append(row)
        where = f"{len(changed)} cells changed, " if changed else ""
        print(f"gds-xor: {name:<20} {row['gds']:>7} {row['base_shapes']:>10} {row['eco_shapes']:>10} "
              f"{row['xor_area_um2']:>14} {label_changes:>7}  {row['verdict']} "
              f"({where}{time.time() - layer_start:.1f} s)", flush=True)

    if not any(row["base_shapes"] or row["eco_shapes"] for row in rows):
        raise Failure(f"no shapes under {base_top.name} in either layout")
    with open(args.out_csv, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2
    print(f"gds-xor: wrote {args.out_csv}, {len(rows)} layers in {time.time() - start:.0f} s, "
          f"peak memory {usage:.2f} GB", flush=True)

    # Judge the differences
    differing = [row for row in rows if row["verdict"] == "differs"]
    wrong = [row for row in differing if row["class"] != "metal"]
    for row in wrong:
        labels = f", {row['label_changes']} labels" if row["label_changes"] else ""
        print(f"gds-xor: FAIL layer {row['name']} {row['gds']} ({row['class']}) differs by "
              f"{row['xor_area_um2']} um2{labels}")
    if wrong:
        return 1
    listed = ", ".join(row["name"] for row in differing) or "none"
    print(f"gds-xor: PASS {len(differing)} layers differ, all metal or via: {listed}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"gds-xor: FAIL {failure}", flush=True)
        sys.exit(1)
