#!/usr/bin/env python3
"""Write a copy of a placed DEF with the faults of an edits file."""

import fnmatch
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_bad_floorplan.py EDITS GOOD_DEF BAD_DEF")
    edits_path, good_path, bad_path = sys.argv[1:]
    edits = []
    with open(edits_path) as edits_file:
        for line in edits_file:
            words = line.split()
            if words and not words[0].startswith("#") and words[0] != "expect":
                edits.append(words)
    with open(good_path) as good_file:
        lines = good_file.readlines()

    placement = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
    where = {}
    units = None
    for index, line in enumerate(lines):
        match = placement.match(line)
        if match:
            where[match.group(2)] = index
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])

    for edit in edits:
        kind, names = edit[0], edit[1:]
        if kind == "move":
            found = sorted(name for name in where if fnmatch.fnmatchcase(name, names[0]))
            if not found:
                sys.exit(f"make_bad_floorplan: no component matches {names[0]} in {good_path}")
            if units is None:
                sys.exit(f"make_bad_floorplan: no UNITS line in {good_path}")
            names = [found[0]] + names[1:]
        for name in names[:2] if kind == "swap" else names[:1]:
            if name not in where:
                sys.exit(f"make_bad_floorplan: no component {name} in {good_path}")
        if kind == "move":
            index = where[names[0]]
            match = placement.match(lines[index])
            x = int(match.group(3)) + round(float(names[1]) * units)
            y = int(match.group(4)) + round(float(names[2]) * units)
            lines[index] = match.expand(rf"\g<1>{x} {y}\g<5>\g<6>\g<7>") + "\n"
            print(f"make_bad_floorplan: {names[0]} moved by {names[1]}, {names[2]} um")
        elif kind == "orient":
            index = where[names[0]]
            match = placement.match(lines[index])
            lines[index] = match.expand(rf"\g<1>\g<3> \g<4>\g<5>{names[1]}\g<7>") + "\n"
            print(f"make_bad_floorplan: {names[0]} turned to {names[1]}")
        elif kind == "swap":
            first, second = where[names[0]], where[names[1]]
            a = placement.match(lines[first])
            b = placement.match(lines[second])
            lines[first] = a.expand(rf"\g<1>{b.group(3)} {b.group(4)}\g<5>{b.group(6)}\g<7>") + "\n"
            lines[second] = b.expand(rf"\g<1>{a.group(3)} {a.group(4)}\g<5>{a.group(6)}\g<7>") + "\n"
            print(f"make_bad_floorplan: {names[0]} and {names[1]} swapped")
        else:
            sys.exit(f"make_bad_floorplan: unknown edit {kind}")

    with open(bad_path, "w") as bad_file:
        bad_file.writelines(lines)
    print(f"make_bad_floorplan: wrote {bad_path}")


if __name__ == "__main__":
    main()
