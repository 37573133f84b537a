#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two flip-flops swapped, a bad input for the scan checks."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap_links.py NETLIST COPY FIRST SECOND (flip-flop instance names)")
    source, copy, *names = sys.argv[1:]
    text = open(source).read()

    # Find the scan data connection of each flip-flop
    links = []
    for name in names:
        escaped = re.escape("\\" + name + " " if re.search(r"[^\w]", name) else name)
        statement = re.search(rf"^\s*sg13g2_sdf\w+\s+{escaped}\s*\(.*?\);", text, re.M | re.S)
        if not statement:
            sys.exit(f"swap_links: no scan flip-flop {name} in {source}")
        pin = re.search(r"\.SCD\((\\\S+ |[^)]*)\)", statement.group(0))
        if not pin:
            sys.exit(f"swap_links: {name} has no scan data connection")
        links.append((statement, pin))

    # Rewrite the later statement first, so that the earlier offsets still hold
    first, second = links
    replacements = [(first, second[1].group(1)), (second, first[1].group(1))]
    for (statement, pin), net in sorted(replacements, key=lambda item: -item[0][0].start()):
        start = statement.start() + pin.start(1)
        end = statement.start() + pin.end(1)
        text = text[:start] + net + text[end:]

    with open(copy, "w") as out:
        out.write(text)
    print(f"swap_links: {names[0]} now takes {second[1].group(1).strip()} "
          f"and {names[1]} takes {first[1].group(1).strip()}")


if __name__ == "__main__":
    main()
