#!/usr/bin/env python3
"""Write a copy of a placed DEF with the faults of an edits file."""

import fnmatch
import re
import sys


def remove_near(lines, where, words, units, good_path):
    """Take out the components matching a pattern whose origin lies within a distance of the anchors' origins,
    with their net connections and every net left without one"""
    pattern, anchor, distance = words[0], words[1], float(words[2])
    origin = re.compile(r"^\s*- \S+ \S+ .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")
    points = {}
    for name, index in where.items():
        match = origin.match(lines[index])
        points[name] = (int(match.group(1)), int(match.group(2)))
    anchors = [points[name] for name in points if fnmatch.fnmatchcase(name, anchor)]
    if not anchors:
        sys.exit(f"make_bad_floorplan: no component matches {anchor} in {good_path}")
    x0, x1 = min(x for x, y in anchors), max(x for x, y in anchors)
    y0, y1 = min(y for x, y in anchors), max(y for x, y in anchors)
    reach = distance * units
    removed = set()
    for name, (x, y) in points.items():
        if fnmatch.fnmatchcase(name, pattern) and max(0, x0 - x, x - x1) + max(0, y0 - y, y - y1) <= reach:
            removed.add(name)
    if not removed:
        sys.exit(f"make_bad_floorplan: no component matches {pattern} within {distance} um of {anchor}")
    for name in removed:
        lines[where[name]] = None

    # Drop their connections, and nets that keep none
    section = None
    net_start = None
    dropped_nets = 0
    for index, line in enumerate(lines):
        if line is None:
            continue
        if re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section in ("NETS", "SPECIALNETS"):
            if line.lstrip().startswith("- "):
                net_start = index
            connections = re.findall(r"\( (\S+) (\S+) \)", line)
            kept = line
            for component, pin in connections:
                if component in removed:
                    kept = kept.replace(f"( {component} {pin} ) ", "").replace(f" ( {component} {pin} )", "")
            lines[index] = kept
            if line.rstrip().endswith(";") and section == "NETS":
                statement = "".join(lines[row] for row in range(net_start, index + 1) if lines[row] is not None)
                if not re.search(r"\( \S+ \S+ \)", statement):
                    for row in range(net_start, index + 1):
                        lines[row] = None
                    dropped_nets += 1
    for index, line in enumerate(lines):
        if line is None:
            continue
        if line.startswith("COMPONENTS "):
            lines[index] = f"COMPONENTS {int(line.split()[1]) - len(removed)} ;\n"
        elif line.startswith("NETS "):
            lines[index] = f"NETS {int(line.split()[1]) - dropped_nets} ;\n"
    lines[:] = [line for line in lines if line is not None]
    print(f"make_bad_floorplan: {len(removed)} components matching {pattern} within {distance} um of {anchor} "
          f"removed, with {dropped_nets} nets")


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
        if kind == "remove_near":
            if units is None:
                sys.exit(f"make_bad_floorplan: no UNITS line in {good_path}")
            remove_near(lines, where, names, units, good_path)
            where = {}
            for index, line in enumerate(lines):
                match = placement.match(line)
                if match:
                    where[match.group(2)] = index
            continue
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
        elif kind == "status":
            index = where[names[0]]
            lines[index] = re.sub(r"\+ (?:FIXED|PLACED|FIRM) \(", f"+ {names[1]} (", lines[index], count=1)
            print(f"make_bad_floorplan: {names[0]} set {names[1]}")
        else:
            sys.exit(f"make_bad_floorplan: unknown edit {kind}")

    with open(bad_path, "w") as bad_file:
        bad_file.writelines(lines)
    print(f"make_bad_floorplan: wrote {bad_path}")


if __name__ == "__main__":
    main()
