#!/usr/bin/env python3
"""Fill the chip's layers up to the kit's density rules."""

import argparse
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


def um(layout, value):
    return int(round(value / layout.dbu))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, required=True, help="fill-free band inside the die edge, um")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    margin = um(layout, args.margin)
    die = top.bbox()
    area = kdb.Region(die.enlarged(-margin, -margin))
    print(f"fill: {top.name}, die {die.width() * layout.dbu:.0f} x {die.height() * layout.dbu:.0f} um")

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

    for name, layer, size, pitch, keepouts, macro_free in FILLS:
        start = time.time()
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
        free = area - blocked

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

    layout.write(args.output)
    print(f"fill: wrote {args.output}")


if __name__ == "__main__":
    main()
