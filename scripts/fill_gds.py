#!/usr/bin/env python3
"""Fill a layout's layers up to the kit's density rules."""

import argparse
import re
import sys
import time

import klayout.db as kdb

# Fill shapes of each layer: GDS layer, fill box (um), pitch (um), keep-outs as {layer: spacing um}, and whether
# the SRAMs keep it out. The sizes and spacings follow the kit's fill rules (AFil, GFil, MFil, TM1Fil, TM2Fil).
# Metal fill takes narrow boxes along each layer's routing direction, so that it reaches between the wires of the
# partition and the core, where the 800 um windows need it; the SRAMs draw nothing on Metal5 and above.
METAL_KEEPOUT = 0.45
FILLS = [
    ("Activ", 1, (3.4, 3.4), (5.0, 5.0), {(1, 0): 0.42, (5, 0): 1.1, (6, 0): 1.1, (26, 0): 1.0}, True),
    ("Metal1", 8, (3.0, 1.0), (3.6, 1.6), {(8, 0): METAL_KEEPOUT}, True),
    ("Metal2", 10, (1.0, 3.0), (1.6, 3.6), {(10, 0): METAL_KEEPOUT}, True),
    ("Metal3", 30, (3.0, 1.0), (3.6, 1.6), {(30, 0): METAL_KEEPOUT}, True),
    ("Metal4", 50, (1.0, 3.0), (1.6, 3.6), {(50, 0): METAL_KEEPOUT}, True),
    ("Metal5", 67, (3.0, 1.0), (3.6, 1.6), {(67, 0): METAL_KEEPOUT}, False),
    ("TopMetal1", 126, (5.0, 10.0), (8.0, 13.0), {(126, 0): 3.0}, False),
    ("TopMetal2", 134, (5.0, 10.0), (8.0, 13.0), {(134, 0): 3.0}, False),
]
# Well edges that device fill keeps clear of on both sides (AFil.d, AFil.i, GFil.e)
WELL_EDGES = {"Activ": {(31, 0): 1.0, (46, 21): 1.5}}
DEVICE_LAYERS = {"Activ"}
# Each Activ fill box carries a GatPoly fill box across its middle, 0.3 um past both of its edges (GFil.j), so
# that the two fills never meet at an angle; neighbouring GatPoly boxes stand 1.0 um apart (GFil.c)
GATE_FILL = (5, (-0.3, 1.0, 3.7, 2.4))
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_KEEPOUT = 2.0
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

# A hardened block is filled in its own flow, since the chip's decks take it as signed off alone. Its wires leave
# gaps of a few tracks, where one box size on a fixed grid left Metal2 at 17.9% over the partition, so each layer
# takes the largest box first and then smaller ones in what is left, at the least fill spacing (MFil.b). The
# layers missing here keep the chip's box and pitch, which their sparse wiring leaves room for.
FILL_SPACING = 0.42
BLOCK_FILLS = {
    "Metal1": [(5.0, 5.0), (5.0, 2.0), (5.0, 1.0), (3.0, 1.0), (2.0, 1.0), (1.0, 1.0)],
    "Metal2": [(5.0, 5.0), (2.0, 5.0), (1.0, 5.0), (1.0, 3.0), (1.0, 2.0), (1.0, 1.0)],
    "Metal3": [(5.0, 5.0), (5.0, 2.0), (5.0, 1.0), (3.0, 1.0), (2.0, 1.0), (1.0, 1.0)],
}
# Density windows of the kit's deck, and the layers that it counts in them (AFil.g2, MFil.h, MFil.k)
WINDOW = 800.0
WINDOW_STEP = 400.0
WINDOW_LAYERS = {"Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
WIRING_SECTIONS = re.compile(r"^(PINS|SPECIALNETS|NETS)\b.*?^END \1", re.M | re.S)
WIRING_LAYER = re.compile(r"\b(?:ROUTED|NEW|LAYER)\s+(\S+)")


def um(layout, value):
    return int(round(value / layout.dbu))


def read_def(path):
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content).group(1))
    corners = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA\s+(.*?);", content).group(1))]
    die = kdb.DBox(min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
    layers = set()
    for section in WIRING_SECTIONS.finditer(content):
        layers.update(WIRING_LAYER.findall(section.group(0)))
    return die, layers


def read_lef(path):
    with open(path) as text:
        content = text.read()
    names = re.findall(r"^\s*MACRO\s+(\S+)", content, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", content, re.M)
    offset = tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0)
    if len(names) != 1 or offset != (0.0, 0.0):
        sys.exit(f"fill: {path} must hold one macro with its origin at the lower left corner")
    width, height = (float(value) for value in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", content, re.M).groups())
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", content, re.M))
    return names[0], kdb.DBox(0, 0, width, height), layers


def windows(die, size, step):
    def starts(low, length):
        count = max(1 + (length - size) // step, 1)
        values = [low + index * step for index in range(count)]
        if length > size + (count - 1) * step:
            values.append(low + length - size)
        return values

    return [kdb.Box(x, y, x + size, y + size) & die for y in starts(die.bottom, die.height())
            for x in starts(die.left, die.width())]


def coverage(layout, top, layer, boxes):
    # Count the area once in each tile between the windows' edges, then add the tiles of each window up
    xs = sorted({edge for box in boxes for edge in (box.left, box.right)})
    ys = sorted({edge for box in boxes for edge in (box.bottom, box.top)})
    tiles = {}
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            tile = kdb.Box(x0, y0, x1, y1)
            if not any(tile.inside(box) for box in boxes):
                continue
            shapes = kdb.Region()
            for datatype in (0, FILL_DATATYPE):
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    shapes += kdb.Region(top.begin_shapes_rec_touching(index, tile))
            tiles[tile] = (shapes & kdb.Region(tile)).area()
    return [sum(area for tile, area in tiles.items() if tile.inside(box)) / box.area() for box in boxes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, required=True, help="fill-free band inside the die edge, um")
    parser.add_argument("--def", dest="def_file", help="a hardened block's DEF: fill its die on the layers it wires")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="LEF files of hardened blocks that fill their own layers")
    parser.add_argument("--device-fill-from",
                        help="a filled GDS of the same cells and places whose device layer fill is taken as it is, "
                             "for a change of metal and via layers alone")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    margin = um(layout, args.margin)
    die = top.bbox()
    fills = FILLS
    if args.def_file:
        # Take a block's die from its DEF, and fill only the layers that its wiring and pins use
        die_um, wired = read_def(args.def_file)
        die = die_um.to_itype(layout.dbu)
        fills = [fill for fill in FILLS if fill[0] in wired]
    area = kdb.Region(die.enlarged(-margin, -margin))
    print(f"fill: {top.name}, die {die.width() * layout.dbu:.0f} x {die.height() * layout.dbu:.0f} um, "
          f"layers {' '.join(fill[0] for fill in fills)}")

    # Leave each hardened block's outline to its own fill on every layer that its LEF draws
    block_outlines = []
    kept_out = {}
    for path in args.blocks:
        name, outline_um, layers = read_lef(path)
        cell = layout.cell(name)
        placed = [instance for instance in top.each_inst() if cell and instance.cell_index == cell.cell_index()]
        if not placed:
            sys.exit(f"fill: {name} from {path} is not placed in {top.name}")
        outline = kdb.Region()
        for instance in placed:
            outline.insert(outline_um.to_itype(layout.dbu).transformed(instance.cplx_trans))
        block_outlines.append((name, outline))
        for layer in layers:
            kept_out[layer] = kept_out.get(layer, kdb.Region()) + outline
        print(f"fill: {name} keeps its own fill on {' '.join(sorted(layers))}, {len(placed)} placed")

    # Every instance of the top cell keeps device fill away, since no device layer may lie over a cell.
    # The macros are left whole: no fill lies over them, and their shapes are never flattened.
    outlines = kdb.Region()
    macros = kdb.Region()
    macro_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(MACRO_PREFIX)]
    for instance in top.each_inst():
        outlines.insert(instance.bbox())
        if instance.cell_index in macro_cells:
            macros.insert(instance.bbox().enlarged(um(layout, MACRO_KEEPOUT), um(layout, MACRO_KEEPOUT)))
    outlines.merge()
    macros.merge()
    print(f"fill: {macros.count()} macros left without fill")

    def drawn(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return kdb.Region()
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(macro_cells)
        return kdb.Region(shapes)

    for name, layer, size, pitch, keepouts, macro_free in fills:
        start = time.time()
        if name in DEVICE_LAYERS and args.device_fill_from:
            # Place the base layout's device fill arrays as they are. New vias are instances of the top cell too,
            # and their outlines would otherwise keep device fill away although they carry no device layer.
            base = kdb.Layout()
            base.read(args.device_fill_from)
            base_cell = base.cell(f"fill_{name}")
            if base_cell is None or base.dbu != layout.dbu:
                sys.exit(f"fill: {args.device_fill_from} has no fill_{name} cell at this grid")
            fill_cell = layout.create_cell(f"fill_{name}")
            for shape_layer in base.layer_indexes():
                info = base.get_info(shape_layer)
                for shape in base_cell.shapes(shape_layer).each():
                    fill_cell.shapes(layout.layer(info.layer, info.datatype)).insert(shape)
            placed = 0
            for instance in base.top_cell().each_inst():
                if instance.cell_index == base_cell.cell_index():
                    array = instance.cell_inst.dup()
                    array.cell_index = fill_cell.cell_index()
                    top.insert(array)
                    placed += instance.size()
            print(f"fill: {name}: {placed} boxes taken from {args.device_fill_from}, in {time.time() - start:.0f} s",
                  flush=True)
            continue
        blocked = drawn(layer, NOFILL_DATATYPE)
        if macro_free:
            blocked += macros
        if name in DEVICE_LAYERS:
            # Device layers lie only inside cells, so the cells' outlines, widened by the largest keep-out, stand for them
            widest = max(list(keepouts.values()) + list(WELL_EDGES[name].values()))
            blocked += outlines.sized(um(layout, widest))
        else:
            for (keep_layer, keep_datatype), spacing in keepouts.items():
                blocked += drawn(keep_layer, keep_datatype).sized(um(layout, spacing))
            if name in kept_out:
                blocked += kept_out[name].sized(um(layout, max(keepouts.values())))
        free = area - blocked

        # Fill a block's layer box size by box size, each into what the larger ones left, with the grid's origin
        # free. The cells take the block's name, so that they stay apart from the chip's own once both are merged.
        if args.def_file:
            if name in BLOCK_FILLS:
                steps = [(shape, (shape[0] + FILL_SPACING, shape[1] + FILL_SPACING)) for shape in BLOCK_FILLS[name]]
            else:
                steps = [(size, pitch)]
            total = 0.0
            fill_cells = set()
            for number, (shape, step) in enumerate(steps):
                fill_cell = layout.create_cell(f"{top.name}_fill_{name}_{number}")
                box = kdb.Box(0, 0, um(layout, shape[0]), um(layout, shape[1]))
                fill_cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(box)
                gap = (um(layout, step[0] - shape[0]), um(layout, step[1] - shape[1]))
                top.fill_region_multi(free, fill_cell.cell_index(), box, kdb.Vector(um(layout, step[0]), 0),
                                      kdb.Vector(0, um(layout, step[1])), kdb.Vector(*gap), None, kdb.Box())
                arrays = [instance for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index()]
                placed = sum(instance.size() for instance in arrays)
                print(f"fill: {name}: {placed} boxes of {shape[0]:g} x {shape[1]:g} um", flush=True)
                if not arrays:
                    # Drop a fill cell that found no room, or it would stand as a second top cell
                    layout.delete_cell(fill_cell.cell_index())
                    continue
                free -= kdb.Region([instance.bbox() for instance in arrays]).sized(*gap)
                fill_cells.add(fill_cell.cell_index())
                total += placed * shape[0] * shape[1]

            # Remove the boxes that stand too close to another. The grids of the passes are aligned apart, and
            # boxes of two grids that meet across a corner of the space between them came out as close as 0.005 um
            # (MFil.b) in the partition's first run.
            spacing = min(min(step[0] - shape[0], step[1] - shape[1]) for shape, step in steps)
            fill_layer = layout.layer(layer, FILL_DATATYPE)
            crowded = kdb.Region(top.begin_shapes_rec(fill_layer)).space_check(um(layout, spacing)).polygons(1)
            doomed = kdb.Region(top.begin_shapes_rec(fill_layer)).interacting(crowded)
            for box in [polygon.bbox() for polygon in doomed.each()]:
                for instance in list(top.each_overlapping_inst(box)):
                    if instance.cell_index in fill_cells and instance.size() > 1:
                        instance.explode()
                for instance in list(top.each_overlapping_inst(box)):
                    if instance.cell_index in fill_cells and instance.bbox() == box:
                        total -= box.area() * layout.dbu ** 2
                        instance.delete()
            for index in fill_cells:
                if not layout.cell(index).parent_cells():
                    layout.delete_cell(index)
            left = kdb.Region(top.begin_shapes_rec(fill_layer)).space_check(um(layout, spacing)).count()
            print(f"fill: {name}: {doomed.count()} boxes closer than {spacing:g} um removed, {left} pairs left",
                  flush=True)
            if left:
                sys.exit(f"fill: {name}: {left} pairs of fill boxes stay closer than {spacing:g} um")
            print(f"fill: {name}: {total / 1e6:.3f} mm2, in {time.time() - start:.0f} s", flush=True)
            continue

        # Lay the fill boxes on a grid, as a cell of its own placed in the top cell
        fill_cell = layout.create_cell(f"fill_{name}")
        box = kdb.Box(0, 0, um(layout, size[0]), um(layout, size[1]))
        fill_cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(box)
        if name == "Activ":
            gate_layer, (x0, y0, x1, y1) = GATE_FILL
            gate = kdb.Box(um(layout, x0), um(layout, y0), um(layout, x1), um(layout, y1))
            fill_cell.shapes(layout.layer(gate_layer, FILL_DATATYPE)).insert(gate)
        step_x = kdb.Vector(um(layout, pitch[0]), 0)
        step_y = kdb.Vector(0, um(layout, pitch[1]))
        top.fill_region(free, fill_cell.cell_index(), box, step_x, step_y, die.p1, None, kdb.Vector(), None, box)
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
        print(f"fill: {name}: {placed} boxes, {placed * size[0] * size[1] / 1e6:.3f} mm2, in {time.time() - start:.0f} s",
              flush=True)

    # Count the coverage of the deck's windows over a block's whole die, or at the chip over each block
    every_window = windows(die, um(layout, WINDOW), um(layout, WINDOW_STEP))
    counted = [(top.name, kdb.Region(die))] if args.def_file else block_outlines
    for place, outline in counted:
        over = [box for box in every_window if not (outline & kdb.Region(box)).is_empty()]
        for name, layer, *_ in fills:
            if name not in WINDOW_LAYERS or not (args.def_file or name in kept_out):
                continue
            shares = coverage(layout, top, layer, over)
            lowest = over[shares.index(min(shares))]
            print(f"fill: {name} over {place}: {len(over)} windows of {WINDOW:g} um, {100 * min(shares):.1f}% to "
                  f"{100 * max(shares):.1f}%, lowest in the window from ({lowest.left * layout.dbu:.0f}, "
                  f"{lowest.bottom * layout.dbu:.0f})", flush=True)

    layout.write(args.output)
    print(f"fill: wrote {args.output}")


if __name__ == "__main__":
    main()
