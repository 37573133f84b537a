#!/usr/bin/env python3
"""Bad input for the scan trace: one chained flip-flop of the chip netlist renamed as a spare.

The trace must fail on it with its spare-on-a-chain message. The netlists are copied, never changed.
"""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", required=True, help="the chip netlist")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--report", required=True, help="the chip's chain report")
    parser.add_argument("--work", required=True, help="work folder")
    options = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    trace = [sys.executable, os.path.join(here, "trace_chains.py"), "--top", "hawfinch_chip",
             "--partition", "hawfinch_decoder", "--report", options.report]

    # Trace the real netlists once, for the chains' orders
    good = os.path.join(options.work, "good")
    os.makedirs(good, exist_ok=True)
    result = subprocess.run(trace + ["--orders", good, options.chip, options.partition_netlist],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL: the trace fails on the real netlists, so the bad input proves nothing:\n{result.stdout}")

    # The first flip-flop of chain 0 that lies in the chip's own netlist, outside the partition
    with open(os.path.join(good, "chain0.txt")) as order:
        flops = [line.strip() for line in order if line.strip()]
    with open(options.chip) as netlist_file:
        text = netlist_file.read()
    victim = None
    for flop in flops:
        pattern = re.compile(r"(\n\s*sg13g2_sdf\w+\s+)(" + re.escape("\\" + flop) + r"|" + re.escape(flop) + r")(\s*\()")
        if len(pattern.findall(text)) == 1:
            victim = flop
            break
    if victim is None:
        sys.exit("FAIL: no flip-flop of chain 0 is declared once in the chip netlist")
    bad_text = pattern.sub(lambda match: match.group(1) + "spare_probe_chained" + match.group(3), text)
    bad = os.path.join(options.work, "bad")
    os.makedirs(bad, exist_ok=True)
    bad_chip = os.path.join(bad, "chip.v")
    with open(bad_chip, "w") as netlist_file:
        netlist_file.write(bad_text)

    result = subprocess.run(trace + ["--orders", bad, bad_chip, options.partition_netlist],
                            capture_output=True, text=True)
    message = [line for line in result.stdout.splitlines() if "spare flip-flops are on a chain" in line]
    if result.returncode == 0 or not message:
        sys.exit(f"FAIL: the trace did not fail on {victim} renamed as a spare on chain 0:\n{result.stdout}")
    print(f"test: the scan trace failed on {victim}, renamed as a spare on chain 0, as it must: {message[0]}")


if __name__ == "__main__":
    main()
