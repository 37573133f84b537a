#!/usr/bin/env python3
# Hawfinch-ECC reference model

import argparse
import sys

# Build the field tables, x^8+x^4+x^3+x^2+1
FIELD_POLYNOMIAL = 0x11D
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + 255]


def gf_pow(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % 255]


def gf_alpha(exponent):
    return EXP[exponent % 255]


def poly_eval(coefficients, x):
    # Coefficients are listed lowest order first, unlike codewords.
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


# Block geometry
ROWS = 136
COLUMNS = 120
USER_ROWS = 120
USER_COLUMNS = 110
GROUP_ROWS = 68
BIS_CODEWORDS = 6
BIS_LENGTH = 40
BIS_SYMBOLS = BIS_CODEWORDS * BIS_LENGTH
SYMBOLS_PER_COLUMN = 2 * GROUP_ROWS + 2
BLOCK_SYMBOLS = COLUMNS * SYMBOLS_PER_COLUMN
DRAIN_WORDS = USER_ROWS * USER_COLUMNS // 2
MAX_PASSES = 6

RESULT_NONE = 0
RESULT_VERIFIED = 1
RESULT_UNVERIFIED = 2
RESULT_FAILED = 3
RESULT_NAMES = {0: "none", 1: "VERIFIED", 2: "UNVERIFIED", 3: "FAILED"}

CW_CLEAN = 0
CW_CORRECTED = 1
CW_FAILED = 2
CW_ERASURES_RIGHT = 3


class CodewordOutcome:
    def __init__(self, clean, success, corrections, erasures_used, complexity, roots):
        self.clean = clean
        self.success = success
        self.corrections = corrections
        self.erasures_used = erasures_used
        self.complexity = complexity
        self.roots = roots

    @property
    def result_code(self):
        if self.clean:
            return CW_CLEAN
        if not self.success:
            return CW_FAILED
        return CW_CORRECTED if self.corrections else CW_ERASURES_RIGHT


def solve_key_equation(syndromes, erasure_locators):
    two_t = len(syndromes)
    size = two_t + 1

    # Run the erasure iterations
    locator = [1] + [0] * two_t
    for x in erasure_locators:
        for j in range(two_t, 0, -1):
            locator[j] ^= gf_mul(x, locator[j - 1])
    previous = list(locator)
    erasure_count = len(erasure_locators)
    complexity = erasure_count

    # Run the Berlekamp-Massey iterations
    for r in range(erasure_count + 1, two_t + 1):
        discrepancy = 0
        for j in range(min(r, size)):
            discrepancy ^= gf_mul(locator[j], syndromes[r - 1 - j])
        if previous[two_t] != 0:
            raise AssertionError("locator shift register overflow")
        shifted = [0] + previous[:two_t]
        if discrepancy == 0:
            previous = shifted
            continue
        updated = [locator[j] ^ gf_mul(discrepancy, shifted[j]) for j in range(size)]
        if 2 * complexity <= r - 1 + erasure_count:
            inverse = gf_div(1, discrepancy)
            previous = [gf_mul(inverse, coefficient) for coefficient in locator]
            complexity = r - complexity + erasure_count
        else:
            previous = shifted
        locator = updated

    # Form S(x) Lambda(x) mod x^2t
    evaluator = [0] * two_t
    for i in range(two_t):
        total = 0
        for j in range(i + 1):
            total ^= gf_mul(locator[j], syndromes[i - j])
        evaluator[i] = total
    return locator, evaluator, complexity


def chien_forney(locator, evaluator, length):
    odd_part = [coefficient if j % 2 else 0 for j, coefficient in enumerate(locator)]
    roots = []
    for index in range(length):
        x_inverse = gf_alpha(255 - (length - 1 - index))
        if poly_eval(locator, x_inverse) != 0:
            continue
        denominator = poly_eval(odd_part, x_inverse)
        if denominator == 0:
            roots.append((index, None))
        else:
            roots.append((index, gf_div(poly_eval(evaluator, x_inverse), denominator)))
    return roots


class ReedSolomonCode:
    def __init__(self, name, length, data_length):
        self.name = name
        self.length = length
        self.data_length = data_length
        self.parity_length = length - data_length
        self.t = self.parity_length // 2

        # Build the generator, highest order first
        generator = [1]
        for j in range(self.parity_length):
            root = gf_alpha(j)
            product = generator + [0]
            for position in range(1, len(product)):
                product[position] ^= gf_mul(root, generator[position - 1])
            generator = product
        self.generator = generator

        self.horner_tables = []
        for j in range(self.parity_length):
            factor = gf_alpha(j)
            self.horner_tables.append(bytes(gf_mul(value, factor) for value in range(256)))

    def encode(self, data):
        if len(data) != self.data_length:
            raise ValueError(f"{self.name}: {len(data)} data symbols, {self.data_length} expected")
        parity = [0] * self.parity_length
        for symbol in data:
            feedback = symbol ^ parity[0]
            parity = parity[1:] + [0]
            if feedback:
                for j in range(self.parity_length):
                    parity[j] ^= gf_mul(feedback, self.generator[j + 1])
        return list(data) + parity

    def syndromes(self, word):
        result = []
        for table in self.horner_tables:
            value = 0
            for symbol in word:
                value = table[value] ^ symbol
            result.append(value)
        return result

    def decode(self, word, flagged):
        syndromes = self.syndromes(word)
        if not any(syndromes):
            return CodewordOutcome(True, True, [], 0, 0, 0)

        # Apply the > 2t flags rule
        if len(flagged) > self.parity_length:
            flagged = []
        erasure_count = len(flagged)
        locators = [gf_alpha(self.length - 1 - index) for index in flagged]

        locator, evaluator, complexity = solve_key_equation(syndromes, locators)
        roots = chien_forney(locator, evaluator, self.length)

        success = len(roots) == complexity and 2 * (complexity - erasure_count) + erasure_count <= self.parity_length
        corrections = []
        if success:
            for index, value in roots:
                if value is None:
                    raise AssertionError(f"{self.name}: repeated root accepted at index {index}")
                if value:
                    corrections.append((index, value))
        return CodewordOutcome(False, success, corrections, erasure_count, complexity, len(roots))


ROW_CODE = ReedSolomonCode("row", COLUMNS, USER_COLUMNS)
COLUMN_CODE = ReedSolomonCode("column", ROWS, USER_ROWS)
BIS_CODE = ReedSolomonCode("burst indicator", BIS_LENGTH, 24)


# Recording order
def recorded_symbol(k):
    column, m = divmod(k, SYMBOLS_PER_COLUMN)
    if m < GROUP_ROWS:
        return ("main", m, column)
    if m == GROUP_ROWS:
        return ("bis", 2 * column)
    if m <= 2 * GROUP_ROWS:
        return ("main", m - 1, column)
    return ("bis", 2 * column + 1)


RECORDING = [recorded_symbol(k) for k in range(BLOCK_SYMBOLS)]


def recorded_index_of_main(row, column):
    return column * SYMBOLS_PER_COLUMN + (row if row < GROUP_ROWS else row + 1)


def recorded_index_of_bis(p):
    column, half = divmod(p, 2)
    return column * SYMBOLS_PER_COLUMN + (GROUP_ROWS if half == 0 else SYMBOLS_PER_COLUMN - 1)


def group_of(row, column):
    return 2 * column + (1 if row >= GROUP_ROWS else 0)


def bis_position(p):
    return p % BIS_CODEWORDS, p // BIS_CODEWORDS


class RecordedBlock:
    def __init__(self, rng, user_data=None):
        if user_data is None:
            user_data = [list(rng.randbytes(USER_COLUMNS)) for _ in range(USER_ROWS)]
        self.user_data = [list(row) for row in user_data]

        # Encode the rows, then every column
        main = [ROW_CODE.encode(row) for row in self.user_data]
        main += [[0] * COLUMNS for _ in range(ROWS - USER_ROWS)]
        for column in range(COLUMNS):
            word = COLUMN_CODE.encode([main[row][column] for row in range(USER_ROWS)])
            for row in range(USER_ROWS, ROWS):
                main[row][column] = word[row]
        self.sent = main

        self.bis_sent = [BIS_CODE.encode(list(rng.randbytes(BIS_CODE.data_length))) for _ in range(BIS_CODEWORDS)]
        self.main = [list(row) for row in main]
        self.erasure = [[0] * COLUMNS for _ in range(ROWS)]
        self.bis = [list(word) for word in self.bis_sent]
        self.rng = rng

    def _pattern(self):
        return self.rng.randrange(1, 256)

    def inject_error(self, row, column, pattern=None):
        self.main[row][column] ^= pattern if pattern else self._pattern()

    def inject_erasure(self, row, column, corrupt=True):
        self.erasure[row][column] = 1
        if corrupt:
            self.inject_error(row, column)

    def inject_bis_error(self, p, pattern=None):
        codeword, index = bis_position(p)
        self.bis[codeword][index] ^= pattern if pattern else self._pattern()

    def inject_run(self, first, count, erasure=False):
        for k in range(first, first + count):
            entry = RECORDING[k]
            if entry[0] == "main":
                self.inject_error(entry[1], entry[2])
                if erasure:
                    self.erasure[entry[1]][entry[2]] = 1
            else:
                self.inject_bis_error(entry[1])

    def inject_group(self, q, erasure=False):
        column, half = divmod(q, 2)
        for row in range(half * GROUP_ROWS, (half + 1) * GROUP_ROWS):
            self.inject_error(row, column)
            if erasure:
                self.erasure[row][column] = 1

    def inject_random_errors(self, count, rows=range(ROWS), columns=range(COLUMNS)):
        positions = self.rng.sample([(r, c) for r in rows for c in columns], count)
        for row, column in positions:
            self.inject_error(row, column)
        return positions

    def inject_random_erasures(self, count, corrupt_fraction=0.5):
        positions = self.rng.sample([(r, c) for r in range(ROWS) for c in range(COLUMNS)], count)
        for row, column in positions:
            self.inject_erasure(row, column, self.rng.random() < corrupt_fraction)
        return positions

    def symbols(self):
        stream = []
        for entry in RECORDING:
            if entry[0] == "main":
                row, column = entry[1], entry[2]
                stream.append((self.erasure[row][column] << 8) | self.main[row][column])
            else:
                codeword, index = bis_position(entry[1])
                stream.append(self.bis[codeword][index])
        stream[0] |= 0x200
        return stream

    def user_words(self):
        return drain_words(self.sent)


def drain_words(main):
    words = []
    for row in range(USER_ROWS):
        for column in range(0, USER_COLUMNS, 2):
            words.append((main[row][column] << 8) | main[row][column + 1])
    return words


# Decoder
class PassReport:
    def __init__(self, number):
        self.number = number
        self.kind = "bis" if number == 0 else ("row" if number % 2 else "column")
        self.results = []
        self.fixes = []

    @property
    def codewords(self):
        return len(self.results)

    @property
    def not_clean(self):
        return sum(1 for result, _ in self.results if result != CW_CLEAN)

    @property
    def failed(self):
        return sum(1 for result, _ in self.results if result == CW_FAILED)

    @property
    def corrections(self):
        return sum(count for _, count in self.results)

    @property
    def all_clean(self):
        return self.not_clean == 0


class BlockReport:
    def __init__(self):
        self.cut_short = False
        self.result = RESULT_NONE
        self.passes = []
        self.words = []
        self.symbols_received = 0

    @property
    def passes_run(self):
        return max(0, len(self.passes) - 1)

    @property
    def corrected(self):
        return min(0xFFFF, sum(report.corrections for report in self.passes[1:]))

    @property
    def failed(self):
        return self.passes[-1].failed if len(self.passes) > 1 else 0

    @property
    def worst_not_clean(self):
        return max((report.not_clean for report in self.passes[1:]), default=0)

    def status_word(self):
        word = self.result & 0x3
        word |= (self.passes_run & 0x7) << 2
        word |= (1 if self.cut_short else 0) << 5
        word |= (self.corrected & 0xFFFF) << 16
        word |= (self.failed & 0xFFFF) << 32
        word |= min(255, self.worst_not_clean) << 48
        return word

    def summary(self):
        if self.cut_short:
            return f"cut short after {self.symbols_received} symbols, discarded"
        per_pass = " ".join(f"{report.not_clean}/{report.failed}" for report in self.passes)
        passes = f"{self.passes_run} pass" + ("" if self.passes_run == 1 else "es")
        return (f"{RESULT_NAMES[self.result]}, {passes}, corrected {self.corrected}, "
                f"failed {self.failed}, not clean/failed per pass 0..{self.passes_run}: {per_pass}")


def stop_rule_met(passes):
    # Stop no earlier than pass 2, because a clean pass 1 has checked no column
    return len(passes) >= 3 and passes[-1].all_clean and passes[-2].failed == 0


def block_result(passes):
    if stop_rule_met(passes):
        return RESULT_VERIFIED
    if len(passes) - 1 < MAX_PASSES:
        raise AssertionError(f"decoding stopped after pass {len(passes) - 1} without meeting the stop rule")
    return RESULT_FAILED if passes[-1].failed else RESULT_UNVERIFIED


def split_block(symbols):
    main = [[0] * COLUMNS for _ in range(ROWS)]
    erasure = [[0] * COLUMNS for _ in range(ROWS)]
    bis = [[0] * BIS_LENGTH for _ in range(BIS_CODEWORDS)]
    for k, entry in enumerate(RECORDING):
        symbol = symbols[k]
        if entry[0] == "main":
            main[entry[1]][entry[2]] = symbol & 0xFF
            erasure[entry[1]][entry[2]] = (symbol >> 8) & 1
        else:
            codeword, index = bis_position(entry[1])
            bis[codeword][index] = symbol & 0xFF
    return main, erasure, bis


def decode_block(symbols):
    main, flags, bis = split_block(symbols)
    report = BlockReport()
    report.symbols_received = BLOCK_SYMBOLS

    # Decode the burst indicators for errors alone
    status = [0] * BIS_SYMBOLS
    bis_pass = PassReport(0)
    for codeword in range(BIS_CODEWORDS):
        outcome = BIS_CODE.decode(bis[codeword], [])
        bis_pass.results.append((outcome.result_code, len(outcome.corrections)))
        if outcome.success:
            for index, _ in outcome.corrections:
                status[BIS_CODEWORDS * index + codeword] = 1
        else:
            for index in range(BIS_LENGTH):
                status[BIS_CODEWORDS * index + codeword] = 1
    report.passes.append(bis_pass)
    report.bis_status = status
    marked = [status[q] or (q >= 1 and status[q - 1]) for q in range(BIS_SYMBOLS)]
    report.marked_groups = [q for q in range(BIS_SYMBOLS) if marked[q]]

    # Run passes 1 to 6
    for number in range(1, MAX_PASSES + 1):
        current = PassReport(number)
        new_flags = [[0] * COLUMNS for _ in range(ROWS)]
        if current.kind == "row":
            for row in range(ROWS):
                half = 1 if row >= GROUP_ROWS else 0
                flagged = [c for c in range(COLUMNS)
                           if flags[row][c] or (number == 1 and marked[2 * c + half])]
                outcome = ROW_CODE.decode(main[row], flagged)
                current.results.append((outcome.result_code, len(outcome.corrections)))
                for column, value in outcome.corrections:
                    main[row][column] ^= value
                    current.fixes.append((row, column, value))
                if not outcome.success:
                    new_flags[row] = [1] * COLUMNS
        else:
            for column in range(COLUMNS):
                word = [main[row][column] for row in range(ROWS)]
                flagged = [r for r in range(ROWS) if flags[r][column]]
                outcome = COLUMN_CODE.decode(word, flagged)
                current.results.append((outcome.result_code, len(outcome.corrections)))
                for row, value in outcome.corrections:
                    main[row][column] ^= value
                    current.fixes.append((row, column, value))
                if not outcome.success:
                    for row in range(ROWS):
                        new_flags[row][column] = 1
        flags = new_flags
        report.passes.append(current)
        if stop_rule_met(report.passes):
            break

    report.result = block_result(report.passes)
    report.final = main
    report.words = drain_words(main)
    return report


def decode_stream(stream, progress=None):
    reports = []
    current = None
    stray = 0
    for symbol in stream:
        if symbol & 0x200:
            if current is not None:
                cut = BlockReport()
                cut.cut_short = True
                cut.symbols_received = len(current)
                reports.append(cut)
                if progress:
                    progress(len(reports), cut)
            current = []
        if current is None:
            stray += 1
            continue
        current.append(symbol)
        if len(current) == BLOCK_SYMBOLS:
            block = decode_block(current)
            reports.append(block)
            if progress:
                progress(len(reports), block)
            current = None
    if current is not None:
        cut = BlockReport()
        cut.cut_short = True
        cut.symbols_received = len(current)
        reports.append(cut)
        if progress:
            progress(len(reports), cut)
    return reports, stray


# Case files
def read_input_hex(path):
    stream = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != 3:
                raise ValueError(f"{path}:{number}: expected 3 hex digits, got {text!r}")
            value = int(text, 16)
            if value > 0x3FF:
                raise ValueError(f"{path}:{number}: value {text} has bits above bit 9")
            stream.append(value)
    return stream


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def output_words(reports):
    words = []
    for report in reports:
        if not report.cut_short:
            words.extend(report.words)
    return words


def write_trace(path, reports):
    with open(path, "w") as handle:
        for block_number, report in enumerate(reports):
            handle.write(f"block {block_number} {report.summary()}\n")
            for current in report.passes:
                for index, (result, count) in enumerate(current.results):
                    handle.write(f"cw {block_number} {current.number} {current.kind} {index} {result} {count}\n")
                for row, column, value in current.fixes:
                    handle.write(f"fix {block_number} {current.number} {row} {column} {value:02x}\n")


def command_decode(arguments):
    print(f"reading {arguments.input}", flush=True)
    stream = read_input_hex(arguments.input)

    def progress(number, report):
        print(f"block {number - 1}: {report.summary()}", flush=True)

    reports, stray = decode_stream(stream, progress)
    if stray:
        print(f"{stray} symbols outside any block ignored")
    words = output_words(reports)
    write_lines(arguments.output, words, 4)
    write_lines(arguments.status, [report.status_word() for report in reports], 16)
    print(f"wrote {len(words)} words to {arguments.output} and {len(reports)} status words to {arguments.status}")
    if arguments.trace:
        write_trace(arguments.trace, reports)
        print(f"wrote trace to {arguments.trace}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hawfinch-ECC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    decode = commands.add_parser("decode", help="decode a read-channel stream file")
    decode.add_argument("input")
    decode.add_argument("output")
    decode.add_argument("status")
    decode.add_argument("--trace", help="also write codeword results and corrections per pass")
    arguments = parser.parse_args()
    return command_decode(arguments)


if __name__ == "__main__":
    sys.exit(main())
