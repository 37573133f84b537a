#!/usr/bin/env python3
"""Cell outlines drawn on a layout picture of a part of the die"""

import argparse
import fnmatch
import re
import subprocess


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x0 y0 x1 y1 of the picture in microns")
    parser.add_argument("--patterns", nargs="+", required=True, help="instance name patterns, escapes removed")
    parser.add_argument("--image", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        for match in re.finditer(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            sizes.setdefault(match.group(1), (float(match.group(2)), float(match.group(3))))
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    width, height = map(int, subprocess.run(["identify", "-format", "%w %h", arguments.image], check=True,
                                            capture_output=True, text=True).stdout.split())
    x0, y0, x1, y1 = arguments.area
    scale = width / (x1 - x0)

    # Outline each matching cell, with its orientation's size
    draws = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name = match.group(1).replace("\\", "")
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.patterns):
            continue
        cell_width, cell_height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = (int(match.group(3)) / units - x0) * scale
        top = (y1 - int(match.group(4)) / units - cell_height) * scale
        draws += ["-draw", "rectangle %d,%d %d,%d" % (left - 3, top - 3, left + cell_width * scale + 3,
                                                       top + cell_height * scale + 3)]
    if not draws:
        raise SystemExit("mark: no cell matches %s" % " ".join(arguments.patterns))
    subprocess.run(["convert", arguments.image, "-fill", "none", "-stroke", "yellow", "-strokewidth", "3", *draws,
                    arguments.output], check=True)
    print("mark: %d cells outlined in %s" % (len(draws) // 2, arguments.output))


if __name__ == "__main__":
    main()
