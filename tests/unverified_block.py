#!/usr/bin/env python3
"""Model result of the testbench's UNVERIFIED error pattern

The testbench adds error pattern 4 to block 0 of the spi case: 186 errors in three layers of rows, so that
each pass clears one layer and pass 6 corrects the last 16 rows as erasures. This script adds the same errors to
the block and decodes it with the reference model, which must give UNVERIFIED after 6 passes with 186
corrections, the constants that the testbench expects. Run from the project root:
python3 tests/unverified_block.py [CASE.in.hex], the spi case by default.
"""

import pathlib
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import hawfinch_model as model  # noqa: E402

FIRST_COLUMNS = [3, 17, 31, 45]
MIDDLE_COLUMNS = [6, 20, 34, 48, 62, 76, 90, 104]
LAST_COLUMNS = [9, 19, 29, 39, 49, 59, 69, 79, 89, 99, 109]
EARLY_ROWS = [7 + 32 * index for index in range(4)]
MIDDLE_ROWS = [5 + 12 * index for index in range(11)]
LAST_ROWS = [2 + 8 * index for index in range(16)]


def positions():
    """Rows and columns of the errors, each layer dealt to its columns in turn"""
    result = set()
    for index, row in enumerate(MIDDLE_ROWS):
        result.add((row, LAST_COLUMNS[index]))
        for step in range(5):
            result.add((row, MIDDLE_COLUMNS[(5 * index + step) % 8]))
    for index, row in enumerate(EARLY_ROWS):
        result.add((row, FIRST_COLUMNS[index]))
        for step in range(5):
            result.add((row, MIDDLE_COLUMNS[(7 + 5 * index + step) % 8]))
    for index, row in enumerate(LAST_ROWS):
        for step in range(6):
            result.add((row, LAST_COLUMNS[(6 * index + step) % 11]))
    return result


# Decode block 0 of the spi case with and without the errors
stream = model.read_input_hex(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/spi.in.hex")
block = list(stream[:model.BLOCK_SYMBOLS])
clean = model.decode_block(block)
errors = positions()
print(f"unverified: {len(errors)} errors, at most {max(Counter(row for row, column in errors).values())} a row")
for row, column in errors:
    block[model.recorded_index_of_main(row, column)] ^= (row * 37 + column * 11) % 255 + 1
report = model.decode_block(block)
print(f"unverified: {report.summary()}")

# Hold the result to the testbench's constants
expected = (model.RESULT_NAMES[report.result] == "UNVERIFIED" and report.passes_run == 6 and report.corrected == 186
            and report.words == clean.words)
if not expected:
    print("unverified: FAIL the model does not give the testbench's UNVERIFIED block")
    sys.exit(1)
print("unverified: PASS the model gives UNVERIFIED with every error corrected")
