#!/usr/bin/env python3
"""Metal2 wires along the SRAM pin edges of a routed DEF, and same-net notches under the spacing rule"""

import argparse
import sys
from collections import defaultdict


class QueryError(Exception):
    pass


def tokens_of(path):
    with open(path) as handle:
        for line in handle:
            hash_at = line.find("#")
            if hash_at >= 0:
                line = line[:hash_at]
            yield from line.split()


# read block outlines and Metal2 ports from the LEFs
def read_lefs(paths, layer):
    macros = {}
    for path in paths:
        lines = open(path).read().splitlines()
        name = None
        section = None
        current_layer = None
        for number, raw in enumerate(lines, 1):
            words = raw.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None, "ports": [], "lef": path}
                section = None
            elif name is None:
                continue
            elif key == "CLASS" and section is None:
                macros[name]["class"] = words[1]
            elif key == "SIZE" and section is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section = ("PIN", words[1])
            elif key == "OBS":
                section = ("OBS", None)
            elif key == "LAYER":
                current_layer = words[1]
            elif key == "RECT" and section and section[0] == "PIN" and current_layer == layer:
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise QueryError(f"{path}:{number}: unparsed RECT: {raw.strip()}")
                macros[name]["ports"].append((section[1], box))
            elif key == "END" and len(words) > 1 and words[1] == name:
                name = None
                section = None
    return macros


# lower and upper ends of the outline edges that carry ports
def pin_edges(macro):
    width, height = macro["size"]
    depth = {}
    ends = {"bottom": ((0.0, 0.0), (width, 0.0)), "top": ((0.0, height), (width, height)),
            "left": ((0.0, 0.0), (0.0, height)), "right": ((width, 0.0), (width, height))}
    for _, (x1, y1, x2, y2) in macro["ports"]:
        for side, touches, reach in (("bottom", abs(y1) < 1e-6, y2 - y1),
                                     ("top", abs(y2 - height) < 1e-6, y2 - y1),
                                     ("left", abs(x1) < 1e-6, x2 - x1),
                                     ("right", abs(x2 - width) < 1e-6, x2 - x1)):
            if touches:
                depth[side] = max(depth.get(side, 0.0), reach)
    return [(side, ends[side][0], ends[side][1], depth[side]) for side in sorted(depth)]


ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


# place a LEF point by DEF orientation and origin
def placer(size, orient, origin):
    rotate = ORIENT[orient]
    corners = [rotate(x, y) for x in (0.0, size[0]) for y in (0.0, size[1])]
    shift_x = origin[0] - min(c[0] for c in corners)
    shift_y = origin[1] - min(c[1] for c in corners)

    def place(x, y):
        px, py = rotate(x, y)
        return (px + shift_x, py + shift_y)

    return place


def expect(stream, word):
    token = next(stream)
    if token != word:
        raise QueryError(f"expected '{word}', got '{token}'")


# read units, components and regular Metal2 wires from the DEF
def read_def(path, layer):
    units = None
    components = {}
    segments = []
    connections = defaultdict(list)
    stream = tokens_of(path)
    for token in stream:
        if token == "UNITS":
            expect(stream, "DISTANCE")
            expect(stream, "MICRONS")
            units = float(next(stream))
        elif token == "COMPONENTS":
            read_components(stream, components)
        elif token == "NETS":
            read_nets(stream, layer, segments, connections)
    if units is None:
        raise QueryError("no UNITS DISTANCE MICRONS line")
    if not components:
        raise QueryError("no COMPONENTS section")
    return units, components, segments, connections


def read_components(stream, components):
    next(stream)
    expect(stream, ";")
    for token in stream:
        if token == "END":
            expect(stream, "COMPONENTS")
            return
        if token != "-":
            raise QueryError(f"COMPONENTS: unexpected '{token}'")
        name = next(stream).replace("\\", "")
        master = next(stream)
        placement = None
        for word in stream:
            if word == ";":
                break
            if word in ("PLACED", "FIXED", "COVER"):
                expect(stream, "(")
                x = float(next(stream))
                y = float(next(stream))
                expect(stream, ")")
                placement = (x, y, next(stream))
        components[name] = (master, placement)
    raise QueryError("COMPONENTS section not closed")


def read_nets(stream, layer, segments, connections):
    next(stream)
    expect(stream, ";")
    net = None
    wire_layer = None
    last = None
    for token in stream:
        if token == "END" and net is None:
            expect(stream, "NETS")
            return
        if token == "-" and net is None:
            net = next(stream).replace("\\", "")
            wire_layer = None
            last = None
        elif token == ";":
            net = None
        elif token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            wire_layer = next(stream)
            last = None
        elif token == "(" and wire_layer is None and net is not None:
            words = []
            for word in stream:
                if word == ")":
                    break
                words.append(word)
            if len(words) != 2:
                raise QueryError(f"net {net}: unparsed connection ( {' '.join(words)} )")
            connections[net].append((words[0].replace("\\", ""), words[1]))
        elif token == "(" and wire_layer is not None:
            words = []
            for word in stream:
                if word == ")":
                    break
                words.append(word)
            if len(words) < 2:
                raise QueryError(f"net {net}: unparsed point ( {' '.join(words)} )")
            x = last[0] if words[0] == "*" else float(words[0])
            y = last[1] if words[1] == "*" else float(words[1])
            if last is not None and wire_layer == layer and (x, y) != last:
                segments.append((net, last, (x, y)))
            last = (x, y)
        elif token == "RECT" and wire_layer is not None:
            for _ in range(6):
                next(stream)
            last = None
        elif token == "VIRTUAL":
            last = None
        elif token == "+" and net is not None:
            if wire_layer is not None:
                wire_layer = None
                last = None
    raise QueryError("NETS section not closed")


# join collinear segments of one net that touch or overlap
def join_runs(segments, units):
    lines = defaultdict(list)
    for net, (x1, y1), (x2, y2) in segments:
        if x1 == x2:
            lines[(net, "x", x1)].append(sorted((y1, y2)))
        elif y1 == y2:
            lines[(net, "y", y1)].append(sorted((x1, x2)))
    runs = []
    for (net, axis, fixed), spans in lines.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            if axis == "x":
                runs.append((net, (fixed / units, low / units), (fixed / units, high / units)))
            else:
                runs.append((net, (low / units, fixed / units), (high / units, fixed / units)))
    return runs


def main():
    parser = argparse.ArgumentParser(description="Count regular Metal2 wires running along macro pin edges.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--band", type=float, required=True, help="reach outside the pin edge, um")
    parser.add_argument("--inside", type=float, default=0.52, help="reach inside the pin edge, um")
    parser.add_argument("--layer", default="Metal2")
    parser.add_argument("--width", type=float, default=0.20, help="drawn wire width, um")
    parser.add_argument("--space", type=float, default=0.21, help="minimum space or notch, um")
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef, arguments.layer)
        blocks = {name: macro for name, macro in macros.items() if macro["class"] == "BLOCK"}
        if not blocks:
            raise QueryError("no CLASS BLOCK macro in the given LEFs")
        print(f"lef: {len(blocks)} block macros", flush=True)

        units, components, segments, connections = read_def(arguments.def_path, arguments.layer)
        print(f"def: {units:g} units/um, {len(components)} components, "
              f"{len(segments)} regular {arguments.layer} segments", flush=True)
    except (OSError, QueryError, StopIteration, ValueError) as error:
        print(f"ERROR: {error or 'unexpected end of file'}", file=sys.stderr)
        return 2

    # band per pin edge of every placed block
    bands = []
    for name, (master, placement) in sorted(components.items()):
        if master not in blocks:
            continue
        macro = blocks[master]
        if placement is None:
            print(f"ERROR: {name} is not placed", file=sys.stderr)
            return 2
        place = placer(macro["size"], placement[2], (placement[0] / units, placement[1] / units))
        edges = pin_edges(macro)
        if not edges:
            print(f"{name} {master}: no {arguments.layer} ports on the outline, not checked")
        centre = place(macro["size"][0] / 2, macro["size"][1] / 2)
        for side, start, end, port_depth in edges:
            a = place(*start)
            b = place(*end)
            vertical = abs(a[0] - b[0]) < 1e-6
            across = a[0] if vertical else a[1]
            outward = 1.0 if across > (centre[0] if vertical else centre[1]) else -1.0
            low, high = sorted((a[1], b[1]) if vertical else (a[0], b[0]))
            ports = defaultdict(list)
            for pin, (x1, y1, x2, y2) in macro["ports"]:
                corners = [place(x1, y1), place(x2, y2)]
                along = sorted(corner[1] if vertical else corner[0] for corner in corners)
                ports[pin].append(along)
            bands.append((name, master, side, vertical, across, outward, low, high, port_depth, ports))

    found = defaultdict(list)
    for net, (x1, y1), (x2, y2) in join_runs(segments, units):
        for name, master, side, vertical, across, outward, low, high, port_depth, ports in bands:
            if vertical and x1 == x2:
                offset = (x1 - across) * outward
                span = sorted((y1, y2))
            elif not vertical and y1 == y2:
                offset = (y1 - across) * outward
                span = sorted((x1, x2))
            else:
                continue
            if -arguments.inside <= offset <= arguments.band and span[1] > low and span[0] < high:
                reach = arguments.width / 2 - offset
                tied = sum(1 for component, _ in connections[net] if component == name)
                if reach <= port_depth + 1e-6:
                    kind = "within port"
                elif tied >= 2:
                    kind = f"PAST PORT, net on {tied} pins"
                    first = span[0] - arguments.width / 2
                    last = span[1] + arguments.width / 2
                    for component, pin in connections[net]:
                        for port_low, port_high in ports.get(pin, []) if component == name else []:
                            gap = max(port_low - last, first - port_high)
                            if 1e-6 < gap < arguments.space - 1e-6:
                                kind += f", NOTCH {gap:.3f} um to {pin}"
                else:
                    kind = "past port"
                found[name].append((net, (x1, y1), (x2, y2), offset, reach, kind))

    # report per block
    totals = [0, 0, 0, 0]
    for name in sorted({band[0] for band in bands}):
        master, placement = components[name]
        hits = found.get(name, [])
        past = [hit for hit in hits if hit[5] != "within port"]
        shared = [hit for hit in past if hit[5].startswith("PAST")]
        notches = [hit for hit in shared if "NOTCH" in hit[5]]
        for index, count in enumerate((len(hits), len(past), len(shared), len(notches))):
            totals[index] += count
        print(f"{name} {master} ({placement[0]:.0f} {placement[1]:.0f}) {placement[2]}: "
              f"{len(hits)} runs in band, {len(past)} past port, {len(shared)} past port on shared nets, "
              f"{len(notches)} notch")
        for net, start, end, offset, reach, kind in sorted(hits, key=lambda hit: (hit[3], hit[1])):
            print(f"    {net} ({start[0]:.3f}, {start[1]:.3f}) - ({end[0]:.3f}, {end[1]:.3f}) "
                  f"offset {offset:+.3f} um, reaches {reach:.3f} um in, {kind}")
    print(f"total: {totals[0]} runs in band, {totals[1]} past port, {totals[2]} past port on shared nets, "
          f"{totals[3]} notch (band -{arguments.inside:g}..+{arguments.band:g} um, {len(bands)} pin edges)")
    return 1 if totals[3] else 0


if __name__ == "__main__":
    sys.exit(main())
