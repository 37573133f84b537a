#!/usr/bin/env python3
"""Cases for the chip's TopMetal2 wide-line deck (rule TM2.bR)

Draws pairs of TopMetal2 lines, 200 um apart from each other pair, in one top cell, runs the deck that the chip's
sign-off reads (signoff/rules/topmetal2_wide.drc) on them, and compares the markers that fall on each pair with
the count that the rule gives: a line wider than 5.0 um keeps 5.0 um from any other TopMetal2 shape over a
parallel run of more than 50.0 um. The first two cases are a core ring's two lines along a side: 10 um wide and
3 um apart (a miss), and 9 um wide and 5 um apart (the chip's ring). Exit 0 when every case has its count, 1 when
one does not, and 2 when the deck cannot run or its report cannot be read. Run from the project root with a
Python that has the klayout module: $PYTHON_EXE tests/topmetal2_wide_deck.py [BUILD_DIR], build/topmetal2_wide
by default. The environment variable TOPMETAL2_DECK names another deck to try on the same cases.
"""

import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK = pathlib.Path(os.environ.get("TOPMETAL2_DECK", "signoff/rules/topmetal2_wide.drc"))
TOPMETAL2 = (134, 0)
PITCH_UM = 200.0

# name, first width, second width, space, run (all um), markers expected
CASES = [
    ("ring_10_apart_3", 10.0, 10.0, 3.0, 2600.0, 1),
    ("ring_9_apart_5", 9.0, 9.0, 5.0, 2600.0, 0),
    ("wide_beside_strap", 10.0, 4.0, 3.0, 100.0, 1),
    ("wide_just_short_of_space", 10.0, 10.0, 4.99, 60.0, 1),
    ("straps_apart_3", 4.0, 4.0, 3.0, 100.0, 0),
    ("wide_run_40", 10.0, 10.0, 3.0, 40.0, 0),
    ("width_5_apart_3", 5.0, 5.0, 3.0, 100.0, 0),
]


def draw(path):
    """Write the cases to a GDS file, each pair at its own height, and return each pair's box in um"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_cases")
    layer = layout.layer(*TOPMETAL2)
    boxes = {}
    for index, (name, first, second, space, run, _) in enumerate(CASES):
        y = index * PITCH_UM
        top.shapes(layer).insert(db.DBox(0.0, y, run, y + first))
        top.shapes(layer).insert(db.DBox(0.0, y + first + space, run, y + first + space + second))
        boxes[name] = db.DBox(-1.0, y - 1.0, run + 1.0, y + first + space + second + 1.0)
    layout.write(str(path))
    return boxes


def markers(report):
    """Centres of the deck's TM2.bR markers, in um"""
    tree = ElementTree.parse(report)
    centres = []
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        if category != "TM2.bR":
            raise ValueError(f"unknown category {category!r} in {report}")
        value = item.findtext("values/value", "")
        if not value.startswith("edge-pair: "):
            raise ValueError(f"unparsed marker {value!r} in {report}")
        pair = db.DEdgePair.from_s(value[len("edge-pair: "):])
        if pair.first.length() == 0 and pair.second.length() == 0:
            raise ValueError(f"unparsed marker {value!r} in {report}")
        centres.append(pair.bbox().center())
    return centres


def main():
    # Absolute paths, since the deck's engine takes a relative report path from the layout's folder
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/topmetal2_wide").resolve()
    build.mkdir(parents=True, exist_ok=True)
    gds = build / "cases.gds"
    report = build / "cases.lyrdb"
    report.unlink(missing_ok=True)
    boxes = draw(gds)
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", "top_cell=topmetal2_cases",
               "-rd", f"report={report}"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    if result.returncode != 0 or not report.exists():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"topmetal2-wide: ERROR, the deck exited {result.returncode} and wrote no report")
        return 2
    try:
        centres = markers(report)
    except (ValueError, ElementTree.ParseError) as error:
        print(f"topmetal2-wide: ERROR, {error}")
        return 2
    misses = 0
    placed = 0
    for name, first, second, space, run, expected in CASES:
        found = sum(1 for centre in centres if boxes[name].contains(centre))
        placed += found
        verdict = "ok" if found == expected else "MISS"
        misses += found != expected
        print(f"{verdict:4}  {name}: widths {first} and {second} um, {space} um apart over {run} um: "
              f"{found} markers, {expected} expected")
    if placed != len(centres):
        print(f"topmetal2-wide: ERROR, {len(centres) - placed} markers lie outside every case")
        return 2
    if misses:
        print(f"topmetal2-wide: FAIL, {misses} of {len(CASES)} cases")
        return 1
    print(f"topmetal2-wide: PASS, {len(CASES)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
