#!/usr/bin/env python3
"""Simulation copy of a netlist, with instances renamed where a net of the module has the same name."""

import re
import sys

DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()", re.M)
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rename_clashes.py NETLIST COPY")
    source, copy = sys.argv[1:]
    text = open(source).read()

    # Rename module by module, since names are local to a module
    modules = re.split(r"(?m)^(?=module\s)", text)
    renamed = []
    for index, module in enumerate(modules):
        nets = set(DECLARATION.findall(module))

        def rename(match):
            cell, name = match.group(2), match.group(4)
            if cell in KEYWORDS or name not in nets:
                return match.group(0)
            new = name + "_cell"
            while new in nets:
                new += "_"
            renamed.append(name)
            return f"{match.group(1)}{cell}{match.group(3)}{new}{match.group(5)}"

        modules[index] = INSTANCE.sub(rename, module)

    with open(copy, "w") as out:
        out.write("".join(modules))
    listed = " ".join(renamed[:8]) + (" ..." if len(renamed) > 8 else "")
    print(f"scan: {len(renamed)} instances share a net's name and were renamed in the copy"
          + (f" ({listed})" if renamed else ""))


if __name__ == "__main__":
    main()
