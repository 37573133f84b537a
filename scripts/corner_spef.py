#!/usr/bin/env python3
"""Corner SPEF from the nominal extraction"""

import argparse
import sys

# The kit ships one nominal set of extraction rules. As the sign-off timing does, the slow corner takes 12% more
# capacitance and the fast corner 12% less, with the nominal resistance.
CAPACITANCE_FACTORS = {"slow": 1.12, "typ": 1.00, "fast": 0.88}


def scale(value, factor):
    return "%.6g" % (float(value) * factor)


def main():
    parser = argparse.ArgumentParser(description="Write a level's SPEF at one corner")
    parser.add_argument("--corner", required=True, choices=sorted(CAPACITANCE_FACTORS))
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    factor = CAPACITANCE_FACTORS[args.corner]

    nets = 0
    caps = 0
    unit_seen = False
    section = None
    with open(args.input) as source, open(args.output, "w") as target:
        for number, line in enumerate(source, 1):
            fields = line.split()

            # Keep the header, whose unit the factors assume
            if fields[:1] == ["*C_UNIT"]:
                if fields[1:] != ["1", "PF"]:
                    sys.exit("corner spef: FAIL %s:%d: capacitance unit %s, expected 1 PF"
                             % (args.input, number, " ".join(fields[1:])))
                unit_seen = True

            # Scale each net's total and every ground and coupling capacitance
            if fields[:1] == ["*D_NET"]:
                if len(fields) != 3:
                    sys.exit("corner spef: FAIL %s:%d: unparsed net line" % (args.input, number))
                nets += 1
                section = None
                line = "*D_NET %s %s\n" % (fields[1], scale(fields[2], factor))
            elif fields[:1] in (["*CONN"], ["*RES"], ["*END"]):
                section = None
            elif fields[:1] == ["*CAP"]:
                section = "cap"
            elif section == "cap" and fields:
                if len(fields) not in (3, 4):
                    sys.exit("corner spef: FAIL %s:%d: unparsed capacitance line" % (args.input, number))
                caps += 1
                line = " ".join(fields[:-1] + [scale(fields[-1], factor)]) + "\n"
            target.write(line)

    if not unit_seen or nets == 0:
        sys.exit("corner spef: FAIL %s: no capacitance unit or no nets" % args.input)
    print("corner spef: %s at %s, capacitance x%.2f, %d nets, %d capacitances"
          % (args.output, args.corner, factor, nets, caps))


if __name__ == "__main__":
    main()
