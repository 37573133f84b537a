#!/usr/bin/env python3
# Reference model self-check

import argparse
import itertools
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hawfinch_model as model
from hawfinch_model import gf_mul, gf_div, gf_alpha


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def equal(self, name, actual, expected):
        self.checks += 1
        if actual != expected:
            self.failures += 1
            print(f"  FAIL {name}: got {actual!r}, expected {expected!r}", flush=True)
            return False
        return True

    def true(self, name, condition):
        return self.equal(name, bool(condition), True)


def section(title):
    print(f"checking {title}", flush=True)


def carryless_mul(a, b):
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if product >> bit & 1:
            product ^= model.FIELD_POLYNOMIAL << (bit - 8)
    return product


def direct_syndromes(code, word):
    result = []
    for j in range(code.parity_length):
        total = 0
        for index, symbol in enumerate(word):
            total ^= gf_mul(symbol, gf_alpha(j * (code.length - 1 - index)))
        result.append(total)
    return result


def solve_linear(matrix, vector):
    # Solve by Gauss-Jordan elimination, None when singular
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next((i for i in range(column, size) if rows[i][column]), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        inverse = gf_div(1, rows[column][column])
        rows[column] = [gf_mul(inverse, value) for value in rows[column]]
        for i in range(size):
            if i != column and rows[i][column]:
                factor = rows[i][column]
                rows[i] = [value ^ gf_mul(factor, pivot_value) for value, pivot_value in zip(rows[i], rows[column])]
    return [rows[i][size] for i in range(size)]


def brute_force_decode(code, word, flagged, max_errors):
    # Search error position sets beside the flags, smallest first
    syndromes = direct_syndromes(code, word)
    if not any(syndromes):
        return {}
    others = [i for i in range(code.length) if i not in flagged]
    for errors in range(max_errors + 1):
        if 2 * errors + len(flagged) > code.parity_length:
            break
        for chosen in itertools.combinations(others, errors):
            positions = list(flagged) + list(chosen)
            locators = [gf_alpha(code.length - 1 - i) for i in positions]
            size = len(positions)
            if size == 0:
                continue
            matrix = [[model.gf_pow(x, j) for x in locators] for j in range(size)]
            values = solve_linear(matrix, syndromes[:size])
            if values is None:
                continue
            if any(values[k] == 0 for k in range(len(flagged), size)):
                continue
            predicted = [0] * code.parity_length
            for x, value in zip(locators, values):
                for j in range(code.parity_length):
                    predicted[j] ^= gf_mul(value, model.gf_pow(x, j))
            if predicted == syndromes:
                return {i: v for i, v in zip(positions, values) if v}
    return None


def random_codeword(code, rng):
    return code.encode(list(rng.randbytes(code.data_length)))


def check_field(checker):
    section("field GF(2^8), polynomial 0x11D")
    checker.equal("alpha^255", gf_alpha(255), 1)
    checker.equal("distinct powers", len(set(model.EXP[:255])), 255)
    mismatches = sum(1 for a in range(256) for b in range(256) if gf_mul(a, b) != carryless_mul(a, b))
    checker.equal("gf_mul against carry-less multiply", mismatches, 0)
    checker.true("inverses", all(gf_mul(a, gf_div(1, a)) == 1 for a in range(1, 256)))


def check_codes(checker, rng):
    section("encoders and syndromes")
    for code in (model.ROW_CODE, model.COLUMN_CODE, model.BIS_CODE):
        high_first = code.generator
        for j in range(code.parity_length):
            value = 0
            for coefficient in high_first:
                value = gf_mul(value, gf_alpha(j)) ^ coefficient
            checker.equal(f"{code.name} generator root alpha^{j}", value, 0)
        checker.equal(f"{code.name} generator degree", len(high_first) - 1, code.parity_length)
        for _ in range(20):
            word = random_codeword(code, rng)
            checker.equal(f"{code.name} codeword syndromes", code.syndromes(word), [0] * code.parity_length)
            word[rng.randrange(code.length)] ^= rng.randrange(1, 256)
            checker.equal(f"{code.name} Horner against direct syndromes", code.syndromes(word),
                          direct_syndromes(code, word))

    block = model.RecordedBlock(rng)
    rows_ok = all(not any(model.ROW_CODE.syndromes(row)) for row in block.sent)
    columns_ok = all(not any(model.COLUMN_CODE.syndromes([block.sent[r][c] for r in range(model.ROWS)]))
                     for c in range(model.COLUMNS))
    checker.true("product code rows 0..135 are row codewords", rows_ok)
    checker.true("product code columns are column codewords", columns_ok)
    checker.true("user data kept in rows 0..119, columns 0..109",
                 all(block.sent[r][:110] == block.user_data[r] for r in range(120)))


def check_recording(checker):
    section("recording order")
    main_seen = set()
    bis_seen = set()
    for k, entry in enumerate(model.RECORDING):
        if entry[0] == "main":
            main_seen.add((entry[1], entry[2]))
            if model.recorded_index_of_main(entry[1], entry[2]) != k:
                checker.equal(f"main index of symbol {k}", model.recorded_index_of_main(entry[1], entry[2]), k)
        else:
            bis_seen.add(entry[1])
            if model.recorded_index_of_bis(entry[1]) != k:
                checker.equal(f"bis index of symbol {k}", model.recorded_index_of_bis(entry[1]), k)
    checker.equal("block length", len(model.RECORDING), 16560)
    checker.equal("main symbols recorded once", len(main_seen), 136 * 120)
    checker.equal("burst-indicator symbols recorded once", len(bis_seen), 240)
    checker.equal("column 1 starts at symbol 138", model.RECORDING[138], ("main", 0, 1))
    checker.equal("symbol 68", model.RECORDING[68], ("bis", 0))
    checker.equal("symbol 69", model.RECORDING[69], ("main", 68, 0))
    checker.equal("symbol 137", model.RECORDING[137], ("bis", 1))
    checker.equal("burst-indicator 13 position", model.bis_position(13), (1, 2))

    # Check each burst indicator lies between its groups
    ordered = True
    for p in range(239):
        column, half = divmod(p, 2)
        last_of_group = model.recorded_index_of_main(67 if half == 0 else 135, column)
        next_column, next_half = divmod(p + 1, 2)
        first_of_next = model.recorded_index_of_main(0 if next_half == 0 else 68, next_column)
        ordered &= last_of_group + 1 == model.recorded_index_of_bis(p) == first_of_next - 1
    checker.true("burst-indicator symbol p lies between groups p and p+1", ordered)


def check_key_equation(checker, rng):
    section("key equation, Chien search and Forney values within capability")
    for code, trials in ((model.ROW_CODE, 300), (model.COLUMN_CODE, 300), (model.BIS_CODE, 300)):
        two_t = code.parity_length
        mismatches = 0
        forney_mismatches = 0
        for _ in range(trials):
            sent = random_codeword(code, rng)
            erasures = rng.randrange(0, two_t + 1)
            errors = rng.randrange(0, (two_t - erasures) // 2 + 1)
            positions = rng.sample(range(code.length), erasures + errors)
            received = list(sent)
            for index in positions:
                if index in positions[:erasures] and rng.random() < 0.3:
                    continue
                received[index] ^= rng.randrange(1, 256)
            outcome = code.decode(received, sorted(positions[:erasures]))
            corrected = list(received)
            for index, value in outcome.corrections:
                corrected[index] ^= value
            if corrected != sent or not outcome.success:
                mismatches += 1

            # Compare with X Omega(X^-1) / Lambda'(X^-1)
            syndromes = code.syndromes(received)
            if any(syndromes) and len(positions[:erasures]) <= two_t:
                locators = [gf_alpha(code.length - 1 - i) for i in sorted(positions[:erasures])]
                locator, evaluator, _ = model.solve_key_equation(syndromes, locators)
                derivative = [locator[j + 1] if j % 2 == 0 else 0 for j in range(len(locator) - 1)]
                for index, value in model.chien_forney(locator, evaluator, code.length):
                    x = gf_alpha(code.length - 1 - index)
                    x_inverse = gf_div(1, x)
                    other = gf_div(gf_mul(x, model.poly_eval(evaluator, x_inverse)),
                                   model.poly_eval(derivative, x_inverse))
                    if other != value:
                        forney_mismatches += 1
        checker.equal(f"{code.name}: {trials} words with 2e+f <= 2t decoded to the sent codeword", mismatches, 0)
        checker.equal(f"{code.name}: Forney value against X*Omega/Lambda'", forney_mismatches, 0)


def check_brute_force(checker, rng):
    section("decoder against brute-force search")
    cases = ((model.BIS_CODE, 2, 150), (model.ROW_CODE, 1, 150))
    for code, max_errors, trials in cases:
        mismatches = 0
        for _ in range(trials):
            sent = random_codeword(code, rng)
            erasures = rng.randrange(0, code.parity_length - 2 * max_errors + 1)
            errors = rng.randrange(0, max_errors + 1)
            positions = rng.sample(range(code.length), erasures + errors)
            received = list(sent)
            for index in positions:
                received[index] ^= rng.randrange(1, 256)
            flagged = sorted(positions[:erasures])
            expected = brute_force_decode(code, received, flagged, max_errors)
            outcome = code.decode(received, flagged)
            if expected is None or dict(outcome.corrections) != expected:
                mismatches += 1
        checker.equal(f"{code.name}: {trials} words, up to {max_errors} errors plus erasures", mismatches, 0)

    section("decoder beyond 2e+f <= 2t")
    for code in (model.ROW_CODE, model.COLUMN_CODE, model.BIS_CODE):
        two_t = code.parity_length
        wrong = 0
        accepted = 0
        miscorrected = 0
        for _ in range(400):
            sent = random_codeword(code, rng)
            erasures = rng.randrange(0, two_t + 4)
            errors = rng.randrange((two_t - min(erasures, two_t)) // 2 + 1, two_t + 2)
            positions = rng.sample(range(code.length), erasures + errors)
            received = list(sent)
            for index in positions:
                received[index] ^= rng.randrange(1, 256)
            flagged = sorted(positions[:erasures])
            outcome = code.decode(received, flagged)
            if not outcome.success:
                continue
            accepted += 1
            corrected = list(received)
            for index, value in outcome.corrections:
                corrected[index] ^= value
            if corrected != sent:
                miscorrected += 1
            used = flagged if len(flagged) <= two_t else []
            outside = sum(1 for index, _ in outcome.corrections if index not in used)
            if any(code.syndromes(corrected)) or 2 * outside + len(used) > two_t:
                wrong += 1
        print(f"  {code.name}: {accepted} of 400 damaged words accepted, {miscorrected} of them "
              f"to another codeword", flush=True)
        checker.equal(f"{code.name}: every accepted word is a codeword within 2e+f <= 2t", wrong, 0)

    section("more than 2t flags")
    code = model.ROW_CODE
    sent = random_codeword(code, rng)
    received = list(sent)
    flagged = sorted(rng.sample(range(code.length), 11))
    for index in flagged[:3]:
        received[index] ^= 0x5A
    outcome = code.decode(received, flagged)
    checker.equal("11 flags, 3 errors: errors alone", (outcome.success, outcome.erasures_used, len(outcome.corrections)),
                  (True, 0, 3))
    received[flagged[3]] ^= 0x11
    received[flagged[4]] ^= 0x22
    received[flagged[5]] ^= 0x33
    outcome = code.decode(received, flagged)
    checker.equal("11 flags, 6 errors: fails", outcome.success, False)
    outcome = code.decode(received, flagged[:10])
    checker.equal("10 flags holding 6 errors: erasures", (outcome.success, outcome.erasures_used), (True, 10))


def check_stop_rule(checker):
    section("stop rule and block result")

    def passes(outline):
        reports = []
        for number, (clean, failures) in enumerate(outline):
            report = model.PassReport(number)
            report.results = [(model.CW_FAILED, 0)] * failures
            report.results += [(model.CW_CLEAN, 0) if clean else (model.CW_CORRECTED, 1)]
            reports.append(report)
        return reports

    checker.equal("clean pass 1 after good pass 0 does not stop", model.stop_rule_met(passes([(True, 0), (True, 0)])),
                  False)
    checker.equal("clean pass 2 after good pass 1", model.block_result(passes([(True, 0), (True, 0), (True, 0)])),
                  model.RESULT_VERIFIED)
    checker.equal("clean pass 2 after failed pass 0", model.block_result(passes([(True, 1), (True, 0), (True, 0)])),
                  model.RESULT_VERIFIED)
    checker.equal("clean pass 2 after failed pass 1 does not stop",
                  model.stop_rule_met(passes([(True, 0), (False, 2), (True, 0)])), False)
    checker.equal("six passes, last corrects", model.block_result(passes([(True, 0)] + [(False, 1)] * 5 + [(False, 0)])),
                  model.RESULT_UNVERIFIED)
    checker.equal("six passes, last clean after failure",
                  model.block_result(passes([(True, 0)] + [(False, 1)] * 5 + [(True, 0)])), model.RESULT_UNVERIFIED)
    checker.equal("six passes, last fails", model.block_result(passes([(True, 0)] + [(False, 1)] * 6)),
                  model.RESULT_FAILED)


def check_blocks(checker, rng, bad):
    section("block: clean")
    block = model.RecordedBlock(rng)
    report = model.decode_block(block.symbols())
    expected_corrected = 1 if bad else 0
    checker.equal("clean block", (report.result, report.passes_run, report.corrected, report.failed),
                  (model.RESULT_VERIFIED, 2, expected_corrected, 0))
    checker.true("clean block data", report.words == block.user_words())
    checker.equal("clean block drain words", len(report.words), 6600)

    # Add a weight-11 row codeword to row 5, so that pass 1 sees every row clean
    section("block: row error that is itself a row codeword")
    block = model.RecordedBlock(random.Random(11))
    data = [0] * model.USER_COLUMNS
    data[37] = 0xC3
    pattern = model.ROW_CODE.encode(data)
    for column, value in enumerate(pattern):
        if value:
            block.inject_error(5, column, value)
    checker.equal("error pattern weight", sum(1 for value in pattern if value), 11)
    checker.equal("row 5 still a row codeword", any(model.ROW_CODE.syndromes(block.main[5])), False)
    report = model.decode_block(block.symbols())
    checker.equal("result", (report.result, report.passes_run, report.corrected), (model.RESULT_VERIFIED, 3, 11))
    checker.true("good block drained", report.words == block.user_words())
    checker.equal("not clean, failed and corrected per pass",
                  [(current.not_clean, current.failed, current.corrections) for current in report.passes],
                  [(0, 0, 0), (0, 0, 0), (11, 0, 11), (0, 0, 0)])

    section("block: t errors in every row")
    block = model.RecordedBlock(rng)
    for row in range(model.ROWS):
        for column in rng.sample(range(model.COLUMNS), 5):
            block.inject_error(row, column)
    report = model.decode_block(block.symbols())
    checker.equal("pass 1 rows", (report.passes[1].not_clean, report.passes[1].failed, report.passes[1].corrections),
                  (136, 0, 680))
    checker.equal("result", (report.result, report.passes_run, report.corrected), (model.RESULT_VERIFIED, 2, 680))
    checker.true("data", report.words == block.user_words())

    section("block: 2t erasures in every row")
    block = model.RecordedBlock(rng)
    for row in range(model.ROWS):
        for column in rng.sample(range(model.COLUMNS), 10):
            block.inject_erasure(row, column)
    report = model.decode_block(block.symbols())
    checker.equal("pass 1 rows", (report.passes[1].not_clean, report.passes[1].failed, report.passes[1].corrections),
                  (136, 0, 1360))
    checker.equal("result", (report.result, report.passes_run), (model.RESULT_VERIFIED, 2))
    checker.true("data", report.words == block.user_words())

    section("block: 8 bursts, with and without burst-indicator marks")
    columns = [2, 14, 29, 41, 58, 70, 88, 111]
    user_data = model.RecordedBlock(rng).user_data
    outcomes = []
    for with_marks in (True, False):
        block = model.RecordedBlock(random.Random(7), user_data)
        for column in columns:
            block.inject_group(2 * column + 1)
            if with_marks:
                block.inject_bis_error(2 * column + 1)
        report = model.decode_block(block.symbols())
        outcomes.append(report)
        print(f"  marks {'on ' if with_marks else 'off'}: {report.summary()}", flush=True)
    marked, unmarked = outcomes
    expected_groups = sorted({2 * c + 1 for c in columns} | {2 * c + 2 for c in columns})
    checker.equal("marked groups", marked.marked_groups, expected_groups)
    checker.equal("with marks, pass 1", (marked.passes[1].not_clean, marked.passes[1].failed), (68, 0))
    checker.equal("with marks, result", (marked.result, marked.passes_run), (model.RESULT_VERIFIED, 2))
    checker.true("with marks, data", marked.words == block.user_words())
    checker.equal("without marks, pass 1 failures", unmarked.passes[1].failed, 68)

    section("block: uncorrectable")
    block = model.RecordedBlock(rng)
    for row in range(17):
        for column in range(model.COLUMNS):
            block.inject_error(row, column)
    report = model.decode_block(block.symbols())
    checker.equal("rows 0..16 destroyed", (report.result, report.passes_run, report.failed),
                  (model.RESULT_FAILED, 6, 120))
    checker.true("failed block drains the uncorrected data", report.words == model.drain_words(block.main))

    section("block: uncorrectable burst-indicator codeword")
    block = model.RecordedBlock(rng)
    for index in range(10):
        block.inject_bis_error(6 * index + 4)
    report = model.decode_block(block.symbols())
    checker.equal("pass 0 failure, then clean passes 1 and 2",
                  (report.passes[0].failed, report.result, report.passes_run), (1, model.RESULT_VERIFIED, 2))
    checker.equal("marked groups", len(report.marked_groups), 80)


def check_stream(checker, rng):
    section("stream: cut blocks, stray symbols, status word")
    first = model.RecordedBlock(rng)
    first.inject_random_errors(10)
    second = model.RecordedBlock(rng)
    stream = [0x055, 0x1AA]
    stream += first.symbols()[:5000]
    stream += first.symbols()
    stream += [0x033] * 20
    stream += second.symbols()
    stream += second.symbols()[:100]
    reports, stray = model.decode_stream(stream)
    checker.equal("blocks", [report.cut_short for report in reports], [True, False, False, True])
    checker.equal("stray symbols", stray, 22)
    checker.equal("cut length", (reports[0].symbols_received, reports[3].symbols_received), (5000, 100))
    words = model.output_words(reports)
    checker.true("drained data", words == first.user_words() + second.user_words())
    checker.equal("cut status word", reports[0].status_word(), 0x20)
    report = reports[1]
    expected = (model.RESULT_VERIFIED | 2 << 2 | report.corrected << 16 | report.passes[1].not_clean << 48)
    checker.equal("status word fields", report.status_word(), expected)
    checker.equal("status word of a clean block", reports[2].status_word(), 0x9)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model")
    parser.add_argument("--bad", action="store_true",
                        help="expect one wrong value (CORRECTED of the clean block) to show that the check fails")
    arguments = parser.parse_args()
    rng = random.Random(2024)
    checker = Checker()

    check_field(checker)
    check_codes(checker, rng)
    check_recording(checker)
    check_key_equation(checker, rng)
    check_brute_force(checker, rng)
    check_stop_rule(checker)
    check_blocks(checker, rng, arguments.bad)
    check_stream(checker, rng)

    print(f"{checker.checks} checks, {checker.failures} failed", flush=True)
    print("FAIL" if checker.failures else "PASS", flush=True)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
