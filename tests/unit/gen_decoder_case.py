#!/usr/bin/env python3
# Decoder partition cases

import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
import hawfinch_model as model

FLAG_WORDS = 510


def light(block):
    block.inject_random_errors(30)
    block.inject_random_erasures(10)
    block.inject_bis_error(block.rng.randrange(model.BIS_SYMBOLS))


def half_rows(block):
    # Give 68 rows, two of every four-row group, one to five errors each
    for row in range(model.ROWS):
        if row % 4 in (0, 3):
            for column in block.rng.sample(range(model.COLUMNS), block.rng.randrange(1, 6)):
                block.inject_error(row, column)


def half_columns(block):
    # Fail ten rows with six errors each on distinct columns, so 60 columns need correction in pass 2
    columns = list(range(0, model.COLUMNS, 2))
    block.rng.shuffle(columns)
    for number, row in enumerate(range(3, 136, 13)):
        for column in columns[6 * number:6 * number + 6]:
            block.inject_error(row, column)


def bunched_bursts(block):
    # Fill both row groups of three neighbouring columns and corrupt their indicators
    for column in (30, 31, 32):
        block.inject_group(2 * column)
        block.inject_group(2 * column + 1)
        block.inject_bis_error(2 * column)


def group_burst(block):
    # Fill rows 68..135 of column 40, so every other pair of the scan order needs correction
    block.inject_group(81)


def runs(block):
    # Corrupt rows 0..33 of column 10 and rows 68..101 of column 70, two quarters of the scan order
    block.inject_run(model.recorded_index_of_main(0, 10), 34)
    block.inject_run(model.recorded_index_of_main(68, 70), 34)


def heavy(block):
    block.inject_random_errors(700)
    block.inject_random_erasures(300)
    for p in block.rng.sample(range(model.BIS_SYMBOLS), 6):
        block.inject_bis_error(p)


def bis_failure(block):
    for index in block.rng.sample(range(model.BIS_LENGTH), 12):
        block.inject_bis_error(6 * index + 4)
    block.inject_random_errors(40)


def flag_limits(block):
    for row, flags, wrong in ((21, 12, 3), (58, 11, 6), (101, 10, 10)):
        columns = block.rng.sample(range(model.COLUMNS), flags)
        for number, column in enumerate(columns):
            block.inject_erasure(row, column, number < wrong)
    block.inject_random_errors(60)


def destroyed(block):
    for row in range(17):
        for column in range(model.COLUMNS):
            block.inject_error(row, column)


SCENARIOS = {
    "clean": lambda block: None,
    "light": light,
    "half_rows": half_rows,
    "half_columns": half_columns,
    "bursts": bunched_bursts,
    "group_burst": group_burst,
    "runs": runs,
    "heavy": heavy,
    "bis_failure": bis_failure,
    "flag_limits": flag_limits,
    "destroyed": destroyed,
}


def flag_words(flags):
    words = [0] * FLAG_WORDS
    for row in range(model.ROWS):
        for column in range(model.COLUMNS):
            if flags[row][column]:
                words[15 * (row // 4) + column // 8] |= 1 << (8 * (row % 4) + column % 8)
    return words


def write(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def generate(name, seed, directory):
    rng = random.Random(seed)
    block = model.RecordedBlock(rng)
    SCENARIOS[name](block)
    symbols = block.symbols()
    main, flags, bis = model.split_block(symbols)
    report = model.decode_block(symbols)
    os.makedirs(directory, exist_ok=True)

    # Inputs
    write(os.path.join(directory, "block.hex"), [s for row in main for s in row], 2)
    write(os.path.join(directory, "flags.hex"), flag_words(flags), 8)
    write(os.path.join(directory, "bis.hex"), [bis[p % 6][p // 6] for p in range(model.BIS_SYMBOLS)], 2)

    # Expected state after every pass
    write(os.path.join(directory, "status.hex"), report.bis_status, 1)
    for current in report.passes:
        number = current.number
        for row, column, value in current.fixes:
            main[row][column] ^= value
        if number > 0:
            flags = [[0] * model.COLUMNS for _ in range(model.ROWS)]
            for index, (result, _) in enumerate(current.results):
                if result == model.CW_FAILED:
                    for position in range(model.COLUMNS if current.kind == "row" else model.ROWS):
                        if current.kind == "row":
                            flags[index][position] = 1
                        else:
                            flags[position][index] = 1
        write(os.path.join(directory, f"block_{number}.hex"), [s for row in main for s in row], 2)
        write(os.path.join(directory, f"flags_{number}.hex"), flag_words(flags), 8)
        write(os.path.join(directory, f"cw_{number}.hex"),
              [(result << 5) | count for result, count in current.results], 2)
    write(os.path.join(directory, "summary.hex"), [report.passes_run, report.result], 2)

    not_clean = " ".join(str(current.not_clean) for current in report.passes)
    failed = " ".join(str(current.failed) for current in report.passes)
    print(f"case {name} seed {seed}: {model.RESULT_NAMES[report.result]} after pass {report.passes_run}, "
          f"not clean per pass {not_clean}, failed per pass {failed}")


def main():
    parser = argparse.ArgumentParser(description="Write a decoder partition case and its expected results")
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generate(arguments.scenario, arguments.seed, arguments.directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
