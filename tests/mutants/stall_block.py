#!/usr/bin/env python3
# Added errors that stall the correction output
"""Decode a clean case block with the testbench's stall pattern added, by the reference model.

Every row of STALL_ROWS takes errors in the columns of STALL_COLUMNS and must fail in pass 1, so
that each of those columns holds 16 wrong flagged symbols and makes 16 corrections in pass 2. The
script prints the figures that the testbench expects of the block (result, passes, CORRECTED) and
checks that the drained words are those of the clean block. The rows are the testbench's
STALL_ROWS and must be kept equal to them.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import hawfinch_model as model  # noqa: E402

STALL_ROWS = [135, 134, 115, 114, 111, 110, 81, 78, 64, 57, 45, 44, 25, 24, 21, 20]
STALL_COLUMNS = [0, 1, 2, 3, 4, 5, 6, 7]


def added_error(k):
    # Mirror the testbench: symbol k of the block, in recording order
    column, place = divmod(k, model.SYMBOLS_PER_COLUMN)
    if place in (model.GROUP_ROWS, model.SYMBOLS_PER_COLUMN - 1):
        return 0
    row = place if place < model.GROUP_ROWS else place - 1
    if row in STALL_ROWS and column in STALL_COLUMNS:
        return (row * 37 + column * 11) % 255 + 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", help="case name under tests/cases")
    parser.add_argument("block", type=int, help="clean block of the case")
    arguments = parser.parse_args()

    # Read the block
    path = os.path.join("tests", "cases", arguments.case + ".in.hex")
    stream = model.read_input_hex(path)
    starts = [k for k, symbol in enumerate(stream) if symbol & 0x200]
    first = starts[arguments.block]
    symbols = stream[first:first + model.BLOCK_SYMBOLS]
    print(f"stall: {path} block {arguments.block}, {len(symbols)} symbols")
    clean = model.decode_block(symbols)
    if clean.corrected != 0 or clean.passes_run != 2:
        print(f"stall: FAIL, block {arguments.block} is not clean: {clean.summary()}")
        return 1

    # Add the errors and decode
    changed = [symbol ^ added_error(k) for k, symbol in enumerate(symbols)]
    report = model.decode_block(changed)
    print(f"stall: model {report.summary()}")
    if report.words != clean.words:
        print("stall: FAIL, the drained words differ from the clean block's")
        return 1

    # Every stall row fails in pass 1, and every stall column makes 16 corrections in pass 2
    row_pass = report.passes[1]
    failed_rows = [row for row, (result, _) in enumerate(row_pass.results) if result == model.CW_FAILED]
    if sorted(failed_rows) != sorted(STALL_ROWS):
        print(f"stall: FAIL, pass 1 failed rows {failed_rows}")
        return 1
    column_fixes = [column for _, column, _ in report.passes[2].fixes]
    for column in STALL_COLUMNS:
        if column_fixes.count(column) != len(STALL_ROWS):
            print(f"stall: FAIL, column {column} makes {column_fixes.count(column)} corrections in pass 2")
            return 1
    print(f"stall: PASS, result {model.RESULT_NAMES[report.result]}, passes {report.passes_run}, "
          f"CORRECTED {report.corrected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
