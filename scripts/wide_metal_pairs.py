#!/usr/bin/env python3
"""Wide lines side by side on the routing layers of a GDS

The kit's KLayout deck checks its wide-line spacing rules (M1.e and M1.f on Metal1, Mn.e and Mn.f on Metal2 to
Metal5, TM2.bR on TopMetal2) by separating each layer from its own wide parts, which leaves out a pair of wide
lines side by side. This script measures exactly those pairs: it takes each layer's wide parts (what survives
shrinking by half the rule's width and growing back) and checks the space between them over the rule's
parallel run, with the rule values of the kit's design rules:

  rule    layer      wider than  space  parallel run over
  M1.e    Metal1     0.30 um     0.22   1.0 um
  M1.f    Metal1     10.0 um     0.60   10.0 um
  Mn.e    Metal2-5   0.39 um     0.24   1.0 um
  Mn.f    Metal2-5   10.0 um     0.60   10.0 um
  TM2.bR  TopMetal2  5.0 um      5.00   50.0 um

Pairs of a wide line and a narrower one are the kit deck's part and are not counted here. The whole layout is
read flat, macros and partitions included. Exit 0 with no pair, 1 with any, 2 when the GDS, its top cell or a
layer cannot be read. Run with a Python that has the klayout module:
$PYTHON_EXE scripts/wide_metal_pairs.py --gds FILE [--top CELL]
"""

import argparse
import sys
import time

import klayout.db as db

# rule, layer name, GDS layer and datatype (the kit's layer map, drawing), width, space, run, all um
RULES = [
    ("M1.e", "Metal1", 8, 0, 0.30, 0.22, 1.0),
    ("M1.f", "Metal1", 8, 0, 10.0, 0.60, 10.0),
    ("M2.e", "Metal2", 10, 0, 0.39, 0.24, 1.0),
    ("M2.f", "Metal2", 10, 0, 10.0, 0.60, 10.0),
    ("M3.e", "Metal3", 30, 0, 0.39, 0.24, 1.0),
    ("M3.f", "Metal3", 30, 0, 10.0, 0.60, 10.0),
    ("M4.e", "Metal4", 50, 0, 0.39, 0.24, 1.0),
    ("M4.f", "Metal4", 50, 0, 10.0, 0.60, 10.0),
    ("M5.e", "Metal5", 67, 0, 0.39, 0.24, 1.0),
    ("M5.f", "Metal5", 67, 0, 10.0, 0.60, 10.0),
    ("TM2.bR", "TopMetal2", 134, 0, 5.0, 5.0, 50.0),
]
SHOWN = 10


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, the GDS's only top cell by default")
    args = parser.parse_args()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"wide-pairs: ERROR cannot read {args.gds}: {error}")
        return 2
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"wide-pairs: ERROR no cell {args.top} in {args.gds}")
            return 2
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            print(f"wide-pairs: ERROR {len(tops)} top cells in {args.gds}; name one with --top")
            return 2
        top = layout.cell(tops[0])
    dbu = layout.dbu
    merged = {}
    total = 0
    for rule, name, layer, datatype, width, space, run in RULES:
        start = time.time()
        index = layout.find_layer(layer, datatype)
        if index is None:
            print(f"wide-pairs: ERROR no {name} ({layer}/{datatype}) in {args.gds}")
            return 2
        if name not in merged:
            region = db.Region(top.begin_shapes_rec(index))
            region.merge()
            merged[name] = region
        region = merged[name]
        half = int(round(width / 2 / dbu))
        wide = region.sized(-half).sized(half)
        pairs = wide.space_check(int(round(space / dbu)), False, db.Metrics.Projection, None,
                                 int(round(run / dbu)) + 1, None)
        total += pairs.count()
        verdict = "pass" if pairs.count() == 0 else "FAIL"
        print(f"wide-pairs: {verdict} {rule}: {name}, {wide.count()} wide parts (over {width} um), "
              f"{pairs.count()} pairs under {space} um over more than {run} um ({time.time() - start:.0f} s)",
              flush=True)
        for number, pair in enumerate(pairs.each()):
            if number == SHOWN:
                print(f"wide-pairs:   and {pairs.count() - SHOWN} more")
                break
            box = pair.bbox().to_dtype(dbu)
            print(f"wide-pairs:   {pair.distance() * dbu:.3f} um apart, centre ({box.center().x:.2f}, "
                  f"{box.center().y:.2f}), box {box}")
    if total:
        print(f"wide-pairs: FAIL {total} pairs of wide lines side by side in {top.name}")
        return 1
    print(f"wide-pairs: PASS no pair of wide lines side by side in {top.name}, {len(RULES)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
