#!/usr/bin/env python3
"""Scan chains traced through the chip and partition netlists, against the chain report."""

import argparse
import re
import sys

import netlist

# Spare cells of both levels carry this prefix and are never stitched
SPARE_PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--report", required=True, help="the chip's chain report")
    parser.add_argument("--orders", required=True, help="folder for the chains' flip-flop orders")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Read the report
    chains = []
    for line in open(options.report):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) length (\d+) lockups (\d+) source (\S+) sink (\S+)", line.strip())
        if not match or int(match.group(1)) != len(chains):
            sys.exit(f"FAIL: unreadable line in {options.report}: {line.strip()}")
        chains.append((int(match.group(2)), int(match.group(3)), match.group(4), match.group(5)))
    if not chains:
        sys.exit(f"FAIL: no chain in {options.report}")

    # Read the netlists
    modules = {}
    for path in options.netlists:
        modules.update(netlist.read(path))
    for name in (options.top, options.partition):
        if name not in modules:
            sys.exit(f"FAIL: no module {name} in {' '.join(options.netlists)}")
    top = modules[options.top]
    partition_paths = tuple(f"{name}/" for name, (cell, _) in top.instances.items() if cell == options.partition)

    # Trace each chain and compare it with the report
    failures = 0
    traced = set()
    for index, (length, lockups, source, sink) in enumerate(chains):
        instance, _, pin = source.rpartition("/")
        try:
            elements = netlist.trace(modules, options.top, netlist.pin_net(top, instance, pin), sink,
                                     [options.partition])
        except (netlist.ChainError, KeyError, ValueError) as error:
            print(f"FAIL: chain {index} from {source}: {error}")
            failures += 1
            continue
        flops = [name for kind, name in elements if kind == "flop"]
        inside = sum(name.startswith(partition_paths) for name in flops)
        counts = {kind: sum(1 for element in elements if element[0] == kind)
                  for kind in ("lockup", "buffer", "inverter")}
        traced.update(flops)
        with open(f"{options.orders}/chain{index}.txt", "w") as order:
            order.write("\n".join(flops) + "\n")
        summary = (f"chain {index}: {len(flops)} flip-flops ({inside} in the partition), {counts['lockup']} lockup latches, "
                   f"{counts['buffer']} buffers, {counts['inverter']} inverters from {source} to {sink}")
        if len(flops) != length or counts["lockup"] != lockups or counts["inverter"] % 2:
            print(f"FAIL: {summary}; the report gives {length} flip-flops and {lockups} lockup latches")
            failures += 1
        else:
            print(f"scan: {summary}, as reported")

    # Count scan flip-flops left off every chain
    everywhere = []
    for name, (cell, _) in top.instances.items():
        if netlist.SCAN_FLOP.match(cell):
            everywhere.append(name)
        elif cell == options.partition:
            everywhere += [f"{name}/{inner}" for inner, (kind, _) in modules[cell].instances.items()
                           if netlist.SCAN_FLOP.match(kind)]
    # Spare flip-flops stay off every chain, and the rest must be on one
    spares = sorted(name for name in everywhere if name.split("/")[-1].startswith(SPARE_PREFIX))
    chained_spares = sorted(set(spares) & traced)
    missing = sorted(set(everywhere) - traced - set(spares))
    if chained_spares:
        print(f"FAIL: {len(chained_spares)} spare flip-flops are on a chain, such as {' '.join(chained_spares[:5])}")
        failures += 1
    if missing and not failures:
        print(f"FAIL: {len(missing)} scan flip-flops are on no chain, such as {' '.join(missing[:5])}")
        failures += 1
    elif not failures:
        print(f"scan: all {len(everywhere) - len(spares)} scan flip-flops are on a chain, and the {len(spares)} "
              f"spare flip-flops on none")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
