#!/usr/bin/env python3
# Testbench case generator

import argparse
import filecmp
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hawfinch_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
CHECK_DIRECTORY = os.path.join(REPOSITORY, "build", "model", "cases")


class CaseFailure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CaseFailure(message)


class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.seed = seed
        self.title = title
        self.rng = random.Random(seed)
        self.stream = []
        self.entries = []

    def new_block(self):
        return model.RecordedBlock(self.rng)

    def add(self, block, label, check=None, length=None, stray=0):
        symbols = block.symbols()
        if length is not None:
            symbols = symbols[:length]
        self.stream.extend(symbols)
        for _ in range(stray):
            self.stream.append(self.rng.randrange(0, 0x200))
        self.entries.append((block, label, check, length, stray))


def not_clean(report):
    return [current.not_clean for current in report.passes]


def failed(report):
    return [current.failed for current in report.passes]


def failed_indices(report, number):
    return [index for index, (result, _) in enumerate(report.passes[number].results) if result == model.CW_FAILED]


def expect_result(report, result, passes):
    expect(report.result == result and report.passes_run == passes,
           f"expected {model.RESULT_NAMES[result]} in {passes} passes, got {report.summary()}")


# Light random damage
def light_damage(block, errors=30, erasures=10, bis_errors=1):
    block.inject_random_errors(errors)
    block.inject_random_erasures(erasures)
    for p in block.rng.sample(range(model.BIS_SYMBOLS), bis_errors):
        block.inject_bis_error(p)


def light_pair(case):
    case.add(case.new_block(), "clean block",
             lambda report: expect_result(report, model.RESULT_VERIFIED, 2))
    block = case.new_block()
    light_damage(block)
    case.add(block, "30 random errors, 10 random erasures (half of them wrong), 1 burst-indicator error",
             lambda report: expect_result(report, model.RESULT_VERIFIED, 2))
    return case


# Heavy block, second row group crossed with columns 0..59
def heavy_block(case):
    block = case.new_block()
    per_row = [0] * model.ROWS
    for column in range(60):
        for k in range(9):
            row = model.GROUP_ROWS + (9 * column + k) % model.GROUP_ROWS
            block.inject_error(row, column)
            per_row[row] += 1
    expect(min(per_row[model.GROUP_ROWS:]) >= 7, "heavy block has a row with fewer than 7 errors")

    def check(report):
        expect_result(report, model.RESULT_FAILED, 6)
        expect(not_clean(report)[1:] == [68, 60] * 3, f"not clean per pass {not_clean(report)}")
        expect(failed(report)[1:] == [68, 60] * 3, f"failed per pass {failed(report)}")

    label = (f"heavy block: 540 errors on rows 68..135 crossed with columns 0..59 "
             f"({min(per_row[68:])} to {max(per_row[68:])} per row, 9 per column)")
    case.add(block, label, check)


# Burst over one recorded row group
def group_burst(case, column, with_bis, label):
    block = case.new_block()
    q = 2 * column + 1
    block.inject_group(q)
    if with_bis:
        block.inject_bis_error(q)

    def check(report):
        expect_result(report, model.RESULT_VERIFIED, 2)
        rows = [index for index, (result, _) in enumerate(report.passes[1].results) if result != model.CW_CLEAN]
        expect(rows == list(range(68, 136)), f"pass 1 rows not clean {rows[:4]}..")
        if with_bis:
            expect(report.marked_groups == [q, q + 1], f"marked groups {report.marked_groups}")

    case.add(block, label, check)


def build_workload():
    case = Case("workload", 101, "Sustained workload, four blocks back to back")
    block = case.new_block()
    light_damage(block, errors=60, erasures=40, bis_errors=3)
    case.add(block, "light: 60 random errors, 40 random erasures (half of them wrong), 3 burst-indicator errors",
             lambda report: expect_result(report, model.RESULT_VERIFIED, 2))
    heavy_block(case)
    case.add(case.new_block(), "clean block",
             lambda report: expect_result(report, model.RESULT_VERIFIED, 2))
    group_burst(case, 40, True,
                "burst over rows 68..135 of column 40 (group 81) with burst-indicator symbol 81 corrupted, "
                "so groups 81 and 82 are marked and the burst is decoded as erasures")
    return case


def build_basic():
    case = Case("basic", 102, "Basic decoding: clean, errors, erasures, burst-indicator marks")
    case.add(case.new_block(), "clean block",
             lambda report: expect_result(report, model.RESULT_VERIFIED, 2))

    # Scatter errors, three rows beyond t
    block = case.new_block()
    block.inject_random_errors(150)
    heavy_rows = [10, 77, 130]
    for row in heavy_rows:
        for column in block.rng.sample(range(model.COLUMNS), 7):
            block.inject_error(row, column)

    def check_errors(report):
        expect_result(report, model.RESULT_VERIFIED, 3)
        expect(set(heavy_rows) <= set(failed_indices(report, 1)), "a 7-error row passed in pass 1")
        expect(report.passes[2].failed == 0, "a column failed in pass 2")

    case.add(block, "150 random errors and 7 errors in each of rows 10, 77 and 130 "
             "(those rows fail in pass 1 and the columns correct them)", check_errors)

    # Flag up to 2t erasures per row
    block = case.new_block()
    for row in range(model.ROWS):
        count = 10 if row % 5 == 0 else block.rng.randrange(0, 11)
        for column in block.rng.sample(range(model.COLUMNS), count):
            block.inject_erasure(row, column, block.rng.random() < 0.8)

    def check_erasures(report):
        expect_result(report, model.RESULT_VERIFIED, 2)
        expect(report.passes[1].failed == 0, "a row failed in pass 1")

    case.add(block, "erasures only: 0 to 10 flags per row (10 on every fifth row), 80% of flagged symbols wrong",
             check_erasures)

    # Hide bursts that only the marks recover
    block = case.new_block()
    columns = [5, 19, 33, 47, 61, 75, 89, 103]
    for column in columns:
        block.inject_group(2 * column + 1)
        block.inject_bis_error(2 * column + 1)

    def check_marks(report):
        expect_result(report, model.RESULT_VERIFIED, 2)
        expect(report.passes[1].failed == 0, "a row failed in pass 1")
        expect(report.passes[1].not_clean == 68, f"pass 1 not clean {report.passes[1].not_clean}")

    case.add(block, "bursts over rows 68..135 of columns 5, 19, 33, 47, 61, 75, 89 and 103, each with the "
             "burst-indicator symbol after it corrupted (8 errors per row, corrected as erasures in pass 1)",
             check_marks)

    # Fail 16 rows so that every column holds 16 flags
    # Row 88 is the eleventh flag of each column and its locator has bit 5 set. Row 132, the sixteenth, is the
    # first symbol of its beat. Each column skips up to two other rows, so that the last corrections of a column
    # fall on every Chien position.
    block = case.new_block()
    failing_rows = [3, 12, 22, 29, 37, 46, 55, 61, 70, 79, 88, 97, 105, 114, 122, 132]
    kept_rows = (88, 132)
    expect(model.gf_alpha(model.ROWS - 1 - failing_rows[10]) & 0x20, "eleventh flagged row has locator bit 5 at 0")
    per_column = []
    for column in range(60):
        skipped = block.rng.sample([row for row in failing_rows if row not in kept_rows], block.rng.randrange(0, 3))
        rows = [row for row in failing_rows if row not in skipped]
        for row in rows:
            block.inject_error(row, column)
        per_column.append(len(rows))

    def check_full_columns(report):
        expect_result(report, model.RESULT_VERIFIED, 3)
        expect(failed_indices(report, 1) == failing_rows, "pass 1 failures differ from the chosen rows")
        counts = [count for _, count in report.passes[2].results[:60]]
        expect(counts == per_column, "pass 2 corrections per column differ from the errors placed")
        expect(report.passes[2].failed == 0, "a column failed in pass 2")

    case.add(block, f"16 rows ({', '.join(str(row) for row in failing_rows)}) with 14 to 16 errors per column "
             f"in columns 0..59, always on rows 88 and 132 (the rows fail in pass 1, and each column is then decoded "
             f"with 16 erasures and {min(per_column)} to {max(per_column)} corrections)", check_full_columns)
    return case


def build_burst():
    case = Case("burst", 103, "Bursts bunched in the scan order")
    group_burst(case, 20, False, "burst over rows 68..135 of column 20 (group 41), burst indicators intact")

    block = case.new_block()
    block.inject_run(model.recorded_index_of_main(0, 10), 34)
    block.inject_run(model.recorded_index_of_main(68, 70), 34)

    def check(report):
        expect_result(report, model.RESULT_VERIFIED, 2)
        rows = [index for index, (result, _) in enumerate(report.passes[1].results) if result != model.CW_CLEAN]
        expect(rows == list(range(0, 34)) + list(range(68, 102)), "pass 1 rows not clean differ")

    case.add(block, "two bursts: rows 0..33 of column 10 and rows 68..101 of column 70", check)
    return case


def build_flags():
    case = Case("flags", 114, "Pass 1 fails one row in every four-row group")
    for _ in range(2):
        block = case.new_block()
        per_column = [0] * model.COLUMNS
        # Keep the errors in columns 0..59 so that pass 2 decodes half of the columns, as the search keeps pace with
        for row in range(0, model.ROWS, 4):
            usable = [c for c in range(model.COLUMNS // 2) if per_column[c] < 5]
            for column in block.rng.sample(usable, 7):
                block.inject_error(row, column)
                per_column[column] += 1

        def check(report):
            expect_result(report, model.RESULT_VERIFIED, 3)
            expect(failed_indices(report, 1) == list(range(0, 136, 4)), "pass 1 failures differ from rows 4k")
            expect(report.passes[2].failed == 0, "a column failed in pass 2")

        case.add(block, "7 errors on every row 4k within columns 0..59 (34 rows fail in pass 1, the columns "
                 "correct them for errors alone since each has 34 flags)", check)
    return case


def build_failure():
    case = Case("failure", 105, "Failure and flag limits")

    block = case.new_block()
    for row in range(17):
        for column in range(model.COLUMNS):
            block.inject_error(row, column)

    def check_destroyed(report):
        expect_result(report, model.RESULT_FAILED, 6)
        expect(report.failed == 120, f"failed {report.failed}")

    case.add(block, "rows 0..16 destroyed (every symbol wrong)", check_destroyed)

    block = case.new_block()
    for index in block.rng.sample(range(model.BIS_LENGTH), 12):
        block.inject_bis_error(6 * index + 2)
    block.inject_random_errors(20)

    def check_bis(report):
        expect_result(report, model.RESULT_VERIFIED, 2)
        expect(report.passes[0].failed == 1, "burst-indicator codeword 2 did not fail")
        expect(len(report.marked_groups) == 80, f"{len(report.marked_groups)} groups marked")

    case.add(block, "burst-indicator codeword 2 with 12 errors (uncorrectable, 80 groups marked, every row "
             "then has 40 flags and is decoded for errors alone), 20 random errors", check_bis)

    block = case.new_block()
    for row, flags, wrong in ((50, 12, 3), (90, 11, 6)):
        columns = block.rng.sample(range(model.COLUMNS), flags)
        for number, column in enumerate(columns):
            block.inject_erasure(row, column, number < wrong)

    def check_flags(report):
        expect_result(report, model.RESULT_VERIFIED, 3)
        expect(report.passes[1].results[50] == (model.CW_CORRECTED, 3), "row 50 not corrected for errors alone")
        expect(failed_indices(report, 1) == [90], "row 90 did not fail in pass 1")

    case.add(block, "row 50 with 12 flags and 3 errors (corrected for errors alone), row 90 with 11 flags and "
             "6 errors (fails in pass 1, corrected by the columns)", check_flags)
    return case


def build_blocks():
    case = Case("blocks", 106, "Block boundaries")
    light_pair(case)

    block = case.new_block()
    light_damage(block)
    case.add(block, "block cut short after 5000 symbols by the next block start (discarded)", length=5000)

    block = case.new_block()
    light_damage(block)
    case.add(block, "whole block after the cut, light errors",
             lambda report: expect_result(report, model.RESULT_VERIFIED, 2))

    block = case.new_block()
    light_damage(block)
    case.add(block, "light errors, followed by 20 stray symbols without a block start",
             lambda report: expect_result(report, model.RESULT_VERIFIED, 2), stray=20)
    return case


# Row codeword of minimum weight on the given columns
# With the 10 parity checks sum c_m X_m^j = 0 (j = 0..9) over 11 locators, the solution is
# unique up to a factor, c_m = 1 / prod(X_m + X_n) over n != m, and no symbol of it is 0.
def row_codeword(columns, scale):
    locators = [model.gf_alpha(model.COLUMNS - 1 - column) for column in columns]
    word = [0] * model.COLUMNS
    for m, column in enumerate(columns):
        product = 1
        for n, other in enumerate(locators):
            if n != m:
                product = model.gf_mul(product, locators[m] ^ other)
        word[column] = model.gf_div(scale, product)
    return word


def build_stop_rule():
    case = Case("stop_rule", 111, "Row error that is itself a row codeword")
    block = case.new_block()

    # Add a weight-11 row codeword to row 5
    row = 5
    columns = sorted(case.rng.sample(range(model.USER_COLUMNS), model.ROW_CODE.parity_length + 1))
    word = row_codeword(columns, case.rng.randrange(1, 256))
    weight = sum(1 for symbol in word if symbol)
    expect(weight == model.ROW_CODE.parity_length + 1, f"row codeword has weight {weight}")
    expect(not any(model.ROW_CODE.syndromes(word)), "row codeword has a nonzero syndrome")
    for column in columns:
        block.inject_error(row, column, word[column])
    expect(not any(model.ROW_CODE.syndromes(block.main[row])), f"row {row} is not a codeword after the error")

    def check(report):
        expect_result(report, model.RESULT_VERIFIED, 3)
        expect(not_clean(report)[:2] == [0, 0], f"passes 0 and 1 not clean {not_clean(report)[:2]}")
        fixed = [index for index, (result, count) in enumerate(report.passes[2].results)
                 if result == model.CW_CORRECTED and count == 1]
        expect(fixed == columns and report.passes[2].not_clean == len(columns),
               f"pass 2 corrected columns {fixed}, expected {columns}")
        expect(report.corrected == len(columns), f"corrected {report.corrected}")
        expect(report.words == block.user_words(), "drained data differ from the good block")

    label = (f"weight-11 row codeword on row {row}, columns {', '.join(str(column) for column in columns)} "
             f"(every row stays clean in pass 1, and pass 2 corrects one symbol in each of those columns)")
    case.add(block, label, check)
    return case


def build_light(name, seed, title):
    return light_pair(Case(name, seed, title))


BUILDERS = [
    build_workload,
    build_basic,
    build_burst,
    build_flags,
    build_failure,
    lambda: build_light("host", 107, "Host drain runs"),
    build_blocks,
    lambda: build_light("spi", 108, "SPI register runs"),
    lambda: build_light("soft_reset", 109, "Soft reset runs"),
    lambda: build_light("reset_length", 110, "Reset length runs"),
    build_stop_rule,
    lambda: build_light("reset_report", 111, "Reset report runs"),
]


def describe(case, reports, stray):
    lines = [f"{case.name}: {case.title}.",
             f"Generated by python3 model/gen_cases.py (seed {case.seed}), do not edit.",
             f"{len(case.stream)} read-channel symbols, {len(reports)} blocks, "
             f"{len(model.output_words(reports))} drained words.",
             ""]
    for number, (entry, report) in enumerate(zip(case.entries, reports)):
        lines.append(f"Block {number}: {entry[1]}.")
        if report.cut_short:
            lines.append(f"  Model: cut short after {report.symbols_received} symbols, not drained.")
            continue
        passes = f"{report.passes_run} pass" + ("" if report.passes_run == 1 else "es")
        lines.append(f"  Model: {model.RESULT_NAMES[report.result]}, {passes}, "
                     f"CORRECTED {report.corrected}, FAILED {report.failed}.")
        lines.append("  Not clean per pass 0..{}: {}".format(
            report.passes_run, " ".join(str(value) for value in not_clean(report))))
        lines.append("  Failed per pass 0..{}: {}".format(
            report.passes_run, " ".join(str(value) for value in failed(report))))
    if stray:
        lines.append(f"{stray} symbols after the last block are outside any block and ignored.")
    return lines


def generate(case, directory):
    base = os.path.join(directory, case.name)
    model.write_lines(base + ".in.hex", case.stream, 3)

    # Decode the written file as the command line does
    stream = model.read_input_hex(base + ".in.hex")
    reports, stray = model.decode_stream(stream)
    expect(len(reports) == len(case.entries), f"{len(reports)} blocks decoded, {len(case.entries)} generated")
    for number, (entry, report) in enumerate(zip(case.entries, reports)):
        block, label, check, length, _ = entry
        expect(report.cut_short == (length is not None), f"block {number}: cut flag wrong")
        if check:
            try:
                check(report)
            except CaseFailure as failure:
                raise CaseFailure(f"block {number} ({label}): {failure}") from None
        if report.result == model.RESULT_VERIFIED:
            expect(report.words == block.user_words(), f"block {number}: VERIFIED but data differ")
        print(f"  block {number}: {report.summary()}", flush=True)

    model.write_lines(base + ".out.hex", model.output_words(reports), 4)
    model.write_lines(base + ".status.hex", [report.status_word() for report in reports], 16)
    with open(base + ".txt", "w") as handle:
        handle.write("\n".join(describe(case, reports, stray)) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases")
    parser.add_argument("--out", default=None, help=f"output directory (default {CASE_DIRECTORY})")
    parser.add_argument("--check", action="store_true",
                        help=f"generate into {CHECK_DIRECTORY} and compare with the committed cases")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    arguments = parser.parse_args()

    directory = CHECK_DIRECTORY if arguments.check else (arguments.out or CASE_DIRECTORY)
    os.makedirs(directory, exist_ok=True)

    errors = 0
    names = []
    for builder in BUILDERS:
        case = builder()
        if arguments.only and case.name not in arguments.only:
            continue
        names.append(case.name)
        print(f"case {case.name}: {len(case.entries)} blocks, {len(case.stream)} symbols", flush=True)
        try:
            generate(case, directory)
        except CaseFailure as failure:
            print(f"FAIL case {case.name}: {failure}", flush=True)
            errors += 1
    if arguments.only and len(names) != len(arguments.only):
        print(f"FAIL unknown case names in {arguments.only}")
        errors += 1

    if arguments.check and not errors:
        for name in names:
            for suffix in (".in.hex", ".out.hex", ".status.hex", ".txt"):
                fresh = os.path.join(directory, name + suffix)
                committed = os.path.join(CASE_DIRECTORY, name + suffix)
                if not os.path.exists(committed):
                    print(f"FAIL {committed} is missing")
                    errors += 1
                elif not filecmp.cmp(fresh, committed, shallow=False):
                    print(f"FAIL {committed} differs from a fresh generation")
                    errors += 1
        if not errors:
            print(f"committed cases match a fresh generation ({len(names)} cases)")

    print("FAIL" if errors else "PASS", flush=True)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
