#!/usr/bin/env python3
# Spare group reach of placed logic

import argparse
import csv
import fnmatch
import os
import re
import sys
from collections import defaultdict

LIMITS = {"chip": 350.0, "partition": 210.0}
RADII = (200.0, 350.0)

CHIP_INTERFACES = [
    "host_port=u_core/u_drain/u_host_port/*,through:u_pad_host_*",
    "read_channel=u_core/u_deinterleaver/u_rc_capture/*,u_core/u_deinterleaver/u_rc_fifo/*,"
    "u_core/u_deinterleaver/in_*,u_core/u_rc_clock_mux/*,u_core/u_reset_control/u_rc_reset_sync/*,through:u_pad_rc_*",
    "spi_irq=u_core/u_spi_bridge/*,u_core/u_spi_clock_mux/*,u_core/u_registers/irq$*,through:u_pad_spi_*,through:u_pad_irq",
    "registers=u_core/u_registers/*",
    "partition_edge=through:u_core/u_decoder",
]

SPARE = re.compile(r"^spare_g(\d+)_")
NOT_LOGIC_MASTER = re.compile(r"fill|decap|tap|tie|antenna", re.IGNORECASE)
NOT_LOGIC_SUBCLASS = {"SPACER", "ANTENNACELL", "WELLTAP", "TIEHIGH", "TIELOW", "BLACKBOX"}
SKIPPED_SECTIONS = {"PINS", "SPECIALNETS", "REGIONS", "GROUPS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                    "PINPROPERTIES", "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "BEGINEXT"}
SWAPPED = {"E", "W", "FE", "FW"}


class ReachError(Exception):
    pass


def fail(message, code=2):
    print(f"spare-reach: FAIL {message}", flush=True)
    sys.exit(code)


def tokens_of(path):
    with open(path) as handle:
        for line in handle:
            hash_at = line.find("#")
            if hash_at >= 0:
                line = line[:hash_at]
            yield from line.split()


def take(stream, what):
    try:
        return next(stream)
    except StopIteration:
        raise ReachError(f"file ends inside {what}")


def expect(stream, word, what):
    token = take(stream, what)
    if token != word:
        raise ReachError(f"{what}: expected '{word}', got '{token}'")


# read sizes, classes and pin directions of the cell views
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                words = raw.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "subclass": None, "size": None, "inputs": [], "outputs": []}
                    pin = None
                elif name is None:
                    continue
                elif key == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                    masters[name]["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else None
                elif key == "SIZE" and pin is None:
                    try:
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise ReachError(f"{path}:{number}: unparsed SIZE: {raw.strip()}")
                elif key == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        side = "outputs" if pin["direction"] == "OUTPUT" else "inputs"
                        masters[name][side].append(pin["name"])
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == name:
                    if masters[name]["size"] is None:
                        raise ReachError(f"{path}: MACRO {name} has no SIZE")
                    name = None
    return masters


def skip_statement(stream, what):
    while take(stream, what) != ";":
        pass


def skip_section(stream, section):
    while True:
        if take(stream, section) == "END" and take(stream, section) == section:
            return


def read_count(stream, section):
    word = take(stream, section)
    expect(stream, ";", section)
    try:
        return int(word)
    except ValueError:
        raise ReachError(f"{section}: count '{word}' is not a number")


def read_components(stream, components):
    declared = read_count(stream, "COMPONENTS")
    while True:
        token = take(stream, "COMPONENTS")
        if token == "END":
            expect(stream, "COMPONENTS", "COMPONENTS")
            break
        if token != "-":
            raise ReachError(f"COMPONENTS: unexpected '{token}'")
        name = take(stream, "COMPONENTS").replace("\\", "")
        master = take(stream, "COMPONENTS")
        placement = None
        while True:
            word = take(stream, f"component {name}")
            if word == ";":
                break
            if word in ("PLACED", "FIXED", "COVER"):
                expect(stream, "(", f"component {name}")
                try:
                    x = int(take(stream, f"component {name}"))
                    y = int(take(stream, f"component {name}"))
                except ValueError:
                    raise ReachError(f"component {name}: unparsed location")
                expect(stream, ")", f"component {name}")
                placement = (x, y, take(stream, f"component {name}"), word)
        if name in components:
            raise ReachError(f"component {name} appears twice")
        components[name] = (master, placement)
    if declared != len(components):
        raise ReachError(f"COMPONENTS declares {declared} and holds {len(components)}")


def read_blockages(stream, blockages):
    declared = read_count(stream, "BLOCKAGES")
    count = 0
    while True:
        token = take(stream, "BLOCKAGES")
        if token == "END":
            expect(stream, "BLOCKAGES", "BLOCKAGES")
            break
        if token != "-":
            raise ReachError(f"BLOCKAGES: unexpected '{token}'")
        count += 1
        kind = take(stream, "BLOCKAGES")
        while True:
            word = take(stream, "BLOCKAGES")
            if word == ";":
                break
            if word == "RECT" and kind == "PLACEMENT":
                numbers = [take(stream, "BLOCKAGES") for _ in range(8)]
                try:
                    if [numbers[index] for index in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                        raise ValueError
                    x1, y1, x2, y2 = (int(numbers[index]) for index in (1, 2, 5, 6))
                except ValueError:
                    raise ReachError(f"BLOCKAGES: unparsed RECT {' '.join(numbers)}")
                blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if declared != count:
        raise ReachError(f"BLOCKAGES declares {declared} and holds {count}")


def read_nets(stream, nets):
    declared = read_count(stream, "NETS")
    while True:
        token = take(stream, "NETS")
        if token == "END":
            expect(stream, "NETS", "NETS")
            break
        if token != "-":
            raise ReachError(f"NETS: unexpected '{token}'")
        name = take(stream, "NETS").replace("\\", "")
        connections = []
        in_connections = True
        while True:
            word = take(stream, f"net {name}")
            if word == ";":
                break
            if word == "+":
                in_connections = False
            elif word == "(" and in_connections:
                component = take(stream, f"net {name}").replace("\\", "")
                pin = take(stream, f"net {name}")
                expect(stream, ")", f"net {name}")
                if component != "PIN":
                    connections.append((component, pin.replace("\\", "")))
            elif in_connections and word != "MUSTJOIN":
                raise ReachError(f"net {name}: unexpected '{word}' among its connections")
        nets[name] = connections
    if declared != len(nets):
        raise ReachError(f"NETS declares {declared} and holds {len(nets)}")


# read units, components, placement blockages and net connections from the DEF
def read_def(path):
    design = None
    units = None
    components = {}
    blockages = []
    nets = {}
    seen = set()
    stream = tokens_of(path)
    for token in stream:
        if token == "END":
            word = take(stream, "END")
            if word == "DESIGN":
                break
            raise ReachError(f"END {word} outside its section")
        if token in seen and token in ("COMPONENTS", "NETS", "BLOCKAGES"):
            raise ReachError(f"second {token} section")
        seen.add(token)
        if token == "DESIGN":
            design = take(stream, "DESIGN")
            expect(stream, ";", "DESIGN")
        elif token == "UNITS":
            expect(stream, "DISTANCE", "UNITS")
            expect(stream, "MICRONS", "UNITS")
            try:
                units = float(take(stream, "UNITS"))
            except ValueError:
                raise ReachError("UNITS: the value is not a number")
            expect(stream, ";", "UNITS")
        elif token == "COMPONENTS":
            read_components(stream, components)
        elif token == "BLOCKAGES":
            read_blockages(stream, blockages)
        elif token == "NETS":
            read_nets(stream, nets)
        elif token in SKIPPED_SECTIONS:
            skip_section(stream, token)
        else:
            skip_statement(stream, token)
    else:
        raise ReachError("no END DESIGN")
    for needed, value in (("DESIGN", design), ("UNITS DISTANCE MICRONS", units)):
        if value is None:
            raise ReachError(f"no {needed} statement")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise ReachError(f"no {section} section")
    return design, units, components, blockages, nets


# box a placed cell in DEF units
def box_of(placement, size, units):
    x, y, orient, _ = placement
    width, height = (size[1], size[0]) if orient in SWAPPED else size
    return (x, y, x + round(width * units), y + round(height * units))


def parse_interface(text):
    if "=" not in text:
        raise ReachError(f"interface '{text}' is not NAME=SELECTOR[,SELECTOR]")
    name, selectors = text.split("=", 1)
    selectors = [selector.strip() for selector in selectors.split(",") if selector.strip()]
    if not name or not selectors:
        raise ReachError(f"interface '{text}' has no name or no selector")
    return name, selectors


# walk from a flat cell through flat cells to the nearest named cells, towards its loads or its drivers
def nearest_named(start, forward, cells, pins_of, nets, outputs_of):
    found = set()
    visited = {start}
    frontier = [start]
    while frontier and not found:
        following = []
        for cell in frontier:
            master = cells[cell]["master"]
            for pin, net in pins_of[cell].items():
                if (pin in outputs_of[master]) != forward:
                    continue
                for other, other_pin in nets[net]:
                    if other in visited or other not in cells:
                        continue
                    if (other_pin in outputs_of[cells[other]["master"]]) == forward:
                        continue
                    visited.add(other)
                    if cells[other]["named"]:
                        found.add(other)
                    else:
                        following.append(other)
        frontier = following
    return found


# follow the nets of an instance along chains of flat buffers and inverters to the first other cell
def through_buffers(instances, cells, pins_of, nets, masters):
    found = set()
    pending = []
    for net, connections in nets.items():
        if any(component in instances for component, _ in connections):
            pending.append((net, None))
    while pending:
        net, forward = pending.pop()
        for component, pin in nets[net]:
            if component not in cells or component in found:
                continue
            view = masters[cells[component]["master"]]
            driving = pin in view["outputs"]
            if forward is not None and driving == forward:
                continue
            found.add(component)
            if cells[component]["named"] or len(view["inputs"]) != 1 or len(view["outputs"]) != 1:
                continue
            onward = view["inputs"][0] if driving else view["outputs"][0]
            if onward not in pins_of[component]:
                continue
            # Stop where the chain forks, so that a pad on a clock or fanout tree does not take in the tree.
            following = pins_of[component][onward]
            if sum(1 for other, _ in nets[following] if other != component and other in cells) == 1:
                pending.append((following, not driving))
    return found


def main():
    parser = argparse.ArgumentParser(description="Distance from every placed logic cell to its nearest spare group.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEFs")
    parser.add_argument("--level", choices=sorted(LIMITS), required=True)
    parser.add_argument("--limit-um", type=float, help="farthest allowed distance (chip 350, partition 210)")
    parser.add_argument("--interface", action="append",
                        help="NAME=SELECTOR[,SELECTOR]: a glob of cell names, pins:INSTANCE_GLOB for the cells on "
                             "the instance's nets, or through:INSTANCE_GLOB for those and the buffer chains behind them; "
                             "replaces the chip's set")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--run", default="", help="run name written into the report")
    parser.add_argument("--list", type=int, default=40, help="cells over the limit listed by name")
    arguments = parser.parse_args()
    limit = arguments.limit_um if arguments.limit_um is not None else LIMITS[arguments.level]

    # read the views and the layout
    try:
        interfaces = [parse_interface(text) for text in
                      (arguments.interface or (CHIP_INTERFACES if arguments.level == "chip" else []))]
        masters = read_lefs(arguments.lef)
        print(f"spare-reach: {len(masters)} cell views from {len(arguments.lef)} LEFs", flush=True)
        print(f"spare-reach: reading {arguments.def_path}", flush=True)
        design, units, components, blockages, nets = read_def(arguments.def_path)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read input: {error}")
    except ReachError as error:
        fail(f"cannot parse: {error}")
    print(f"spare-reach: {design}, {units:g} units/um, {len(components)} components, {len(nets)} nets, "
          f"{len(blockages)} placement blockages", flush=True)

    # sort components into logic, spares and the rest
    cells = {}
    spares = defaultdict(list)
    excluded = defaultdict(int)
    other_masters = defaultdict(int)
    for name, (master, placement) in components.items():
        view = masters.get(master)
        standard = view is not None and view["class"] == "CORE"
        if not standard:
            other_masters[master] += 1
            continue
        if placement is None:
            fail(f"standard cell {name} ({master}) is not placed")
        box = box_of(placement, view["size"], units)
        if SPARE.match(name):
            spares[SPARE.match(name).group(1)].append(box)
        elif NOT_LOGIC_MASTER.search(master) or view["subclass"] in NOT_LOGIC_SUBCLASS:
            kind = NOT_LOGIC_MASTER.search(master)
            excluded[kind.group(0).lower() if kind else view["subclass"].lower()] += 1
        else:
            cells[name] = {"master": master, "named": "/" in name,
                           "x": (box[0] + box[2]) / 2 / units, "y": (box[1] + box[3]) / 2 / units}
    if not cells:
        fail(f"no placed logic cell in {arguments.def_path}")
    print(f"spare-reach: {len(cells)} logic cells, clock tree and repair buffers included "
          f"({sum(1 for cell in cells.values() if cell['named'])} with a hierarchical name), excluded {', '.join(f'{count} {kind}' for kind, count in sorted(excluded.items()))}, "
          f"{sum(len(boxes) for boxes in spares.values())} spares", flush=True)
    print("spare-reach: not standard cells: " +
          (", ".join(f"{count} {master}" for master, count in sorted(other_masters.items())) or "none"), flush=True)
    if not spares:
        fail(f"no spare groups (no instance named spare_g<group>_...) in {arguments.def_path}")

    # centre each group on the bounding box of its cells
    groups = {}
    for number, boxes in sorted(spares.items()):
        x1 = min(box[0] for box in boxes)
        y1 = min(box[1] for box in boxes)
        x2 = max(box[2] for box in boxes)
        y2 = max(box[3] for box in boxes)
        groups[f"spare_g{number}"] = ((x1 + x2) / 2 / units, (y1 + y2) / 2 / units, len(boxes),
                                      (x2 - x1) / units, (y2 - y1) / units)
    sizes = defaultdict(list)
    for group, (_, _, count, _, _) in groups.items():
        sizes[count].append(group)
    print(f"spare-reach: {len(groups)} groups, " +
          ", ".join(f"{len(names)} of {count} cells" for count, names in sorted(sizes.items())) +
          f", largest box {max(group[3] for group in groups.values()):.1f} x "
          f"{max(group[4] for group in groups.values()):.1f} um", flush=True)

    # find the nearest group and the groups within reach of every cell
    centres = list(groups.items())
    for cell in cells.values():
        distances = sorted((abs(cell["x"] - x) + abs(cell["y"] - y), group) for group, (x, y, *_) in centres)
        cell["distance"], cell["group"] = distances[0]
        cell["within"] = tuple(sum(1 for distance, _ in distances if distance <= radius) for radius in RADII)
        cell["blocked"] = any(x1 <= cell["x"] * units <= x2 and y1 <= cell["y"] * units <= y2
                              for x1, y1, x2, y2 in blockages)

    # map the pins of every logic cell
    outputs_of = {master: set(view["outputs"]) for master, view in masters.items()}
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for component, pin in connections:
            if component in cells:
                pins_of[component][pin] = net
            elif component not in components:
                fail(f"cannot parse: net {net} connects {component}, which is not a component")

    # attribute flat cells to the named cells they drive or are driven by
    if interfaces:
        print("spare-reach: tracing flat-named cells to their named neighbours", flush=True)
    unattributed = 0
    for name, cell in cells.items():
        if cell["named"]:
            cell["anchors"] = {name}
        elif interfaces:
            cell["anchors"] = (nearest_named(name, True, cells, pins_of, nets, outputs_of) |
                               nearest_named(name, False, cells, pins_of, nets, outputs_of))
            unattributed += not cell["anchors"]
        else:
            cell["anchors"] = set()
        cell["interfaces"] = []
    if interfaces:
        print(f"spare-reach: {unattributed} flat-named cells reach no named cell", flush=True)

    # select each interface's cells
    for interface, selectors in interfaces:
        for selector in selectors:
            matched = set()
            if selector.startswith(("pins:", "through:")):
                kind, pattern = selector.split(":", 1)
                instances = {name for name in components if fnmatch.fnmatchcase(name, pattern)}
                if not instances:
                    fail(f"interface {interface}: {selector} matches no instance")
                if kind == "through":
                    matched = through_buffers(instances, cells, pins_of, nets, masters) - instances
                else:
                    for connections in nets.values():
                        if any(component in instances for component, _ in connections):
                            matched.update(component for component, _ in connections
                                           if component in cells and component not in instances)
            else:
                named = {name for name, cell in cells.items() if cell["named"] and fnmatch.fnmatchcase(name, selector)}
                if not named:
                    fail(f"interface {interface}: {selector} matches no logic cell")
                matched = {name for name, cell in cells.items() if cell["anchors"] & named}
            if not matched:
                fail(f"interface {interface}: {selector} selects no logic cell")
            for name in matched:
                if interface not in cells[name]["interfaces"]:
                    cells[name]["interfaces"].append(interface)

    # write every cell
    os.makedirs(arguments.out_dir, exist_ok=True)
    csv_path = os.path.join(arguments.out_dir, f"{design}.spare_reach.csv")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "interface", "x_um", "y_um", "nearest_group", "distance_um", "groups_200um",
                         "groups_350um", "under_blockage", "master", "traced_to"])
        for name in sorted(cells):
            cell = cells[name]
            traced = "" if cell["named"] else ";".join(sorted(cell["anchors"])[:3]) + \
                (f";+{len(cell['anchors']) - 3}" if len(cell["anchors"]) > 3 else "")
            writer.writerow([name, ";".join(cell["interfaces"]) or "-", f"{cell['x']:.3f}", f"{cell['y']:.3f}",
                             cell["group"], f"{cell['distance']:.1f}", cell["within"][0], cell["within"][1],
                             "yes" if cell["blocked"] else "no", cell["master"], traced])

    # tabulate each interface and the whole level
    rows = []
    for interface, _ in interfaces + [("all logic", None)]:
        members = [name for name, cell in cells.items() if interface == "all logic" or interface in cell["interfaces"]]
        worst = max(members, key=lambda name: (cells[name]["distance"], name))
        cell = cells[worst]
        rows.append({"interface": interface, "cells": len(members), "worst": cell["distance"], "cell": worst,
                     "group": cell["group"], "blocked": cell["blocked"], "within": cell["within"],
                     "fewest": tuple(min(cells[name]["within"][index] for name in members) for index in (0, 1)),
                     "reached": tuple(sum(1 for x, y, *_ in groups.values()
                                          if any(abs(cells[name]["x"] - x) + abs(cells[name]["y"] - y) <= radius
                                                 for name in members)) for radius in RADII),
                     "over": sum(1 for name in members if cells[name]["distance"] > limit)})
    title = f"{design}{' run ' + arguments.run if arguments.run else ''}, {arguments.def_path}"
    header = ["Interface", "Cells", "Worst (um)", "Cell", "Nearest group", "Under blockage",
              "Groups 200/350 um of it", "Fewest 200/350 um", "Any 200/350 um", f"Over {limit:g} um"]
    table = [header] + [[row["interface"], str(row["cells"]), f"{row['worst']:.1f}", row["cell"], row["group"],
                         "yes" if row["blocked"] else "no", f"{row['within'][0]}/{row['within'][1]}",
                         f"{row['fewest'][0]}/{row['fewest'][1]}", f"{row['reached'][0]}/{row['reached'][1]}",
                         str(row["over"])] for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    print(f"\nSpare reach of {title}")
    for index, line in enumerate(table):
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print("Groups within 200/350 um: of the worst cell, the fewest of any cell, and of at least one cell")
    for interface, selectors in interfaces:
        print(f"  {interface}: {', '.join(selectors)}")
    print(f"spare-reach: wrote {csv_path}")

    # list the cells over the limit
    over = sorted((name for name, cell in cells.items() if cell["distance"] > limit),
                  key=lambda name: -cells[name]["distance"])
    if over:
        print(f"\nCells over {limit:g} um ({len(over)}, the first {min(len(over), arguments.list)} by distance)")
        for name in over[:arguments.list]:
            cell = cells[name]
            print(f"  {cell['distance']:7.1f} um  {name} ({cell['master']}, {cell['x']:.1f} {cell['y']:.1f}) "
                  f"to {cell['group']}, {';'.join(cell['interfaces']) or '-'}"
                  f"{', under a blockage' if cell['blocked'] else ''}")

    failed = [row for row in rows if row["worst"] > limit]
    for row in failed:
        print(f"spare-reach: FAIL {row['interface']}: {row['cell']} lies {row['worst']:.1f} um from "
              f"{row['group']}, over the limit of {limit:g} um ({row['over']} cells over)")
    if failed:
        return 1
    print(f"spare-reach: PASS every logic cell of {design} within {limit:g} um of a group "
          f"(worst {rows[-1]['worst']:.1f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
