#!/usr/bin/env python3
"""Scan ports' arcs of a partition's shift view against its func view."""

import argparse
import re
import sys

CLOCK = "core_clk"
INPUT_CHECKS = ("setup_rising", "hold_rising")


def read_view(path):
    """Return the library name, the cell names and {pin: {(related pin, timing type)}}."""
    library = None
    cells = []
    arcs = {}
    pin = None
    related = None
    kind = None
    with open(path) as view:
        for line in view:
            text = line.strip()
            match = re.match(r'library\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match and library is None:
                library = match.group(1)
                continue
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                cells.append(match.group(1))
                continue
            match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                arcs.setdefault(pin, set())
                continue
            if text.startswith("timing()") or text.startswith("timing ()"):
                related = kind = None
                continue
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
            if pin and related and kind:
                arcs[pin].add((related, kind))
                related = kind = None
    return library, cells, arcs


def describe(pin_arcs):
    return ", ".join(sorted(kind for _, kind in pin_arcs)) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True, help="func view of the partition at a corner")
    parser.add_argument("--shift", required=True, help="shift view of the partition at the same corner")
    args = parser.parse_args()

    # Read both views
    failures = []
    views = {}
    for mode, path in (("func", args.func), ("shift", args.shift)):
        try:
            views[mode] = read_view(path)
        except OSError as error:
            print(f"views: FAIL cannot read {path}: {error}")
            return 1
        library, cells, arcs = views[mode]
        if library is None or not cells or not arcs:
            print(f"views: FAIL {path}: no library, cell or pin found")
            return 1
    func_library, func_cells, func_arcs = views["func"]
    shift_library, shift_cells, shift_arcs = views["shift"]
    print(f"views: func {func_library} ({args.func}), shift {shift_library} ({args.shift})")

    # Name and cell
    if "shift" not in shift_library:
        failures.append(f"library {shift_library} does not say shift")
    if shift_cells != func_cells:
        failures.append(f"cells {shift_cells} differ from the func view's {func_cells}")

    # Arcs of every scan port
    scan_inputs = sorted(pin for pin in shift_arcs if re.fullmatch(r"scan_in\[\d+\]", pin))
    scan_outputs = sorted(pin for pin in shift_arcs if re.fullmatch(r"scan_out\[\d+\]", pin))
    if not scan_inputs or len(scan_inputs) != len(scan_outputs):
        failures.append(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs")
    for pin in ["scan_en"] + scan_inputs + scan_outputs:
        arcs = shift_arcs.get(pin, set())
        print(f"views: {pin}: func {describe(func_arcs.get(pin, set()))}; shift {describe(arcs)}")
        wanted = INPUT_CHECKS if not pin.startswith("scan_out") else ("rising_edge",)
        for kind in wanted:
            if (CLOCK, kind) not in arcs:
                failures.append(f"{pin} has no {kind} arc to {CLOCK}")

    # Every port whose arcs differ between the modes
    changed = sorted(pin for pin in set(func_arcs) | set(shift_arcs)
                     if func_arcs.get(pin, set()) != shift_arcs.get(pin, set()))
    print(f"views: {len(changed)} ports with other arcs in shift than in func: {' '.join(changed) or 'none'}")

    for failure in failures:
        print(f"views: FAIL {args.shift}: {failure}")
    if failures:
        return 1
    print(f"views: PASS {shift_library}: scan_en, {len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs "
          f"have their arcs to {CLOCK}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
