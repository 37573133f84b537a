#!/usr/bin/env python3
"""Cells by unit"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllrq|dlhq|dlhrq|dllr|slgcp|lgcp|sdfbbp|dfrbp)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def parse(path):
    text = open(path).read()
    if ";" not in text:
        return []
    body = text[text.index(";") + 1:]
    cells = []
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign", "endmodule", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            # Split a bus written as a concatenation into its bits
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",") if bit.strip()]
                for position, bit in enumerate(bits):
                    connections[f"{pin}[{position}]"] = bit
            else:
                connections[pin] = net
        cells.append((master, name.lstrip("\\").strip(), connections))
    return cells


def unit_of(name, depth_prefix):
    if depth_prefix and name.startswith(depth_prefix):
        name = name[len(depth_prefix):]
    head = name.split("/")[0]
    if "/" not in name:
        return "edge and glue registers"
    head = re.sub(r"\d+$", "", re.sub(r"\[\d+\]", "", head))
    return head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="", help="hierarchy prefix stripped from names, such as u_core/")
    arguments = parser.parse_args()

    print(f"unit sizes: reading {arguments.netlist}", file=sys.stderr)
    cells = parse(arguments.netlist)
    if not cells:
        print("unit sizes: FAIL no cell instances found", file=sys.stderr)
        return 1

    # Map nets to their loads, and find each cell's output nets
    loads = defaultdict(list)
    outputs = {}
    for index, (master, name, connections) in enumerate(cells):
        outputs[index] = [net for pin, net in connections.items() if pin in OUTPUT_PINS and net]
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append(index)

    # Name the unit of every register, gate, macro and pad
    kind = {}
    home = {}
    for index, (master, name, connections) in enumerate(cells):
        if master.startswith(("sg13g2_Filler", "sg13g2_Corner")):
            kind[index] = "ring"
            home[index] = "pad ring"
        elif not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
            kind[index] = "macro"
            local = name[len(arguments.prefix):] if name.startswith(arguments.prefix) else name
            home[index] = "pads" if master.startswith("sg13g2_IOPad") else unit_of(local.split("/")[0] + "/", "")
        elif SEQUENTIAL.match(master):
            kind[index] = "register"
            home[index] = unit_of(name, arguments.prefix)
        else:
            kind[index] = "logic"

    # Share each logic cell among the units whose registers or macros it feeds
    reach = {}

    def reached(index):
        if index in reach:
            return reach[index]
        reach[index] = frozenset()
        found = set()
        for net in outputs[index]:
            for load in loads[net]:
                if kind[load] == "logic":
                    found |= reached(load)
                else:
                    found.add(home[load])
        reach[index] = frozenset(found) if found else frozenset({"output ports"})
        return reach[index]

    sys.setrecursionlimit(1000000)
    counts = defaultdict(float)
    registers = defaultdict(int)
    for index in kind:
        if kind[index] == "logic":
            units = reached(index)
            for unit in units:
                counts[unit] += 1.0 / len(units)
        elif kind[index] == "register":
            counts[home[index]] += 1.0
            registers[home[index]] += 1

    total_logic = sum(1 for index in kind if kind[index] in ("logic", "register"))
    print(f"unit sizes: {len(cells)} instances, {total_logic} standard cells", file=sys.stderr)
    print("unit,cells,registers")
    for unit in sorted(counts, key=lambda unit: -counts[unit]):
        print(f"{unit},{round(counts[unit])},{registers[unit]}")
    print(f"total,{total_logic},{sum(registers.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
