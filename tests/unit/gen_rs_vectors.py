#!/usr/bin/env python3
"""Reed-Solomon reference vectors for the key-equation and Chien-Forney unit tests."""

import argparse
import random
import sys

FIELD_POLY = 0x11D
RECORD_BYTES = 256

# Byte offsets within one record
# The file holds one byte per line in hex. Record 0 is a header with the record count in
# its first two bytes, and every record is RECORD_BYTES long.
LAYOUT = {
    "t_is_8": 0,
    "length": 1,
    "erasures_used": 2,
    "complexity": 3,
    "success": 4,
    "count": 5,
    "scale": 6,
    "case_class": 7,
    "syndrome": 8,        # 16 bytes
    "erasure_locator": 24,  # 16 bytes
    "lambda": 40,         # 17 bytes, lambda_0 = 1
    "omega": 57,          # 16 bytes
    "fix": 73,            # 16 pairs of (index, value)
    "received": 105,      # 136 bytes
}

CASE_CLASSES = {
    "errors": 1,
    "erasures": 2,
    "mixed": 3,
    "beyond": 4,
    "too_many_flags": 5,
    "zero_erasures": 6,
    "clean": 7,
}

EXP = [0] * 512
LOG = [0] * 256


def build_tables():
    value = 1
    for power in range(255):
        EXP[power] = value
        LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLY
    for power in range(255, 512):
        EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero")
    return EXP[255 - LOG[a]]


def alpha_pow(e):
    return EXP[e % 255]


def poly_eval(coefficients, x):
    """Evaluate sum coefficients[j] x^j."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def generator_poly(two_t):
    """Generator with roots alpha^0 .. alpha^(2t-1), lowest power first."""
    g = [1]
    for j in range(two_t):
        g = poly_mul(g, [alpha_pow(j), 1])
    return g


def encode(message, n, two_t):
    """Systematic encoding; symbol i is the coefficient of x^(n-1-i)."""
    k = n - two_t
    g = generator_poly(two_t)
    # Remainder of m(x) x^2t divided by g(x), high powers first
    remainder = list(message) + [0] * two_t
    g_high = list(reversed(g))
    for i in range(k):
        coefficient = remainder[i]
        if coefficient:
            for j in range(1, two_t + 1):
                remainder[i + j] ^= mul(coefficient, g_high[j])
    return list(message) + remainder[k:]


def syndromes(word, two_t):
    result = []
    for j in range(two_t):
        root = alpha_pow(j)
        s = 0
        for symbol in word:
            s = mul(s, root) ^ symbol
        result.append(s)
    return result


def locator(index, n):
    return alpha_pow(n - 1 - index)


def solve_key_equation(s, erasure_locators, two_t):
    """Errors-and-erasures Berlekamp-Massey with inverses, lambda_0 = 1."""
    f = len(erasure_locators)
    lam = [1] + [0] * two_t
    for x in erasure_locators:
        lam = [lam[j] ^ (mul(x, lam[j - 1]) if j else 0) for j in range(two_t + 1)]
    b = list(lam)
    complexity = f
    for r in range(f, two_t):
        delta = 0
        for j in range(r + 1):
            if j <= two_t:
                delta ^= mul(lam[j], s[r - j])
        shifted_b = [0] + b[:two_t]
        if delta == 0:
            b = shifted_b
            continue
        update = [lam[j] ^ mul(delta, shifted_b[j]) for j in range(two_t + 1)]
        if 2 * complexity <= r + f:
            inverse_delta = inv(delta)
            b = [mul(inverse_delta, c) for c in lam]
            complexity = r + 1 - complexity + f
        else:
            b = shifted_b
        lam = update
    omega = [0] * two_t
    for m in range(two_t):
        for j in range(m + 1):
            omega[m] ^= mul(lam[j], s[m - j])
    return lam, omega, complexity


def chien_forney(lam, omega, complexity, f, n, two_t):
    """Search positions 0..n-1 and apply the b = 0 Forney formula."""
    odd = [c if j % 2 else 0 for j, c in enumerate(lam)]
    derivative = [lam[j] if j % 2 else 0 for j in range(1, len(lam))]
    roots = []
    for i in range(n):
        x = locator(i, n)
        x_inverse = inv(x)
        if poly_eval(lam, x_inverse) == 0:
            denominator = poly_eval(odd, x_inverse)
            value = mul(poly_eval(omega, x_inverse), inv(denominator)) if denominator else None
            # Same value from X * Omega(X^-1) / Lambda'(X^-1)
            derivative_value = poly_eval(derivative, x_inverse)
            if denominator and derivative_value:
                check = mul(mul(x, poly_eval(omega, x_inverse)), inv(derivative_value))
                assert check == value, "Forney forms disagree"
            roots.append((i, value))
    success = len(roots) == complexity and 2 * (complexity - f) + f <= two_t
    if success and any(value is None for _, value in roots):
        raise AssertionError("repeated root passed the success test")
    fixes = [(i, value) for i, value in roots if success and value]
    return success, fixes


def make_case(rng, n, two_t, case_class):
    k = n - two_t
    t = two_t // 2
    codeword = encode([rng.randrange(256) for _ in range(k)], n, two_t)
    assert not any(syndromes(codeword, two_t)), "encoder produced a non-codeword"
    positions = list(range(n))
    rng.shuffle(positions)

    # Choose errors and flags per class
    if case_class == "errors":
        errors = rng.randint(1, t)
        flags_on_errors, zero_flags = 0, 0
    elif case_class == "erasures":
        errors = rng.randint(1, two_t)
        flags_on_errors, zero_flags = errors, 0
    elif case_class == "mixed":
        flagged = rng.randint(1, two_t - 2)
        errors_unflagged = rng.randint(1, (two_t - flagged) // 2)
        zero_flags = rng.randint(0, flagged // 2)
        flags_on_errors = flagged - zero_flags
        errors = flags_on_errors + errors_unflagged
    elif case_class == "zero_erasures":
        zero_flags = rng.randint(1, two_t)
        errors_unflagged = rng.randint(0, (two_t - zero_flags) // 2)
        flags_on_errors = 0
        errors = errors_unflagged
    elif case_class == "beyond":
        flagged = rng.randint(0, two_t)
        zero_flags = rng.randint(0, flagged // 2) if flagged else 0
        flags_on_errors = flagged - zero_flags
        needed = (two_t - flagged) // 2 + 1
        errors_unflagged = rng.randint(needed, needed + 4)
        errors = flags_on_errors + errors_unflagged
    elif case_class == "too_many_flags":
        flagged = rng.randint(two_t + 1, two_t + 6)
        zero_flags = rng.randint(0, flagged)
        flags_on_errors = flagged - zero_flags
        errors = flags_on_errors + rng.randint(0, 2)
    elif case_class == "clean":
        errors, flags_on_errors, zero_flags = 0, 0, rng.randint(0, 3)
    else:
        raise ValueError(case_class)

    error_positions = positions[:errors]
    flagged_positions = positions[:flags_on_errors] + positions[errors:errors + zero_flags]
    received = list(codeword)
    for i in error_positions:
        received[i] ^= rng.randrange(1, 256)

    s = syndromes(received, two_t)
    if len(flagged_positions) > two_t:
        flagged_positions = []
    rng.shuffle(flagged_positions)
    erasure_locators = [locator(i, n) for i in flagged_positions]
    f = len(erasure_locators)
    lam, omega, complexity = solve_key_equation(s, erasure_locators, two_t)
    success, fixes = chien_forney(lam, omega, complexity, f, n, two_t)

    # Check against the bounded-distance decoder
    unflagged_errors = [i for i in error_positions if i not in flagged_positions]
    within = 2 * len(unflagged_errors) + f <= two_t
    if within:
        assert success, "decoder failed inside its capability"
    if success:
        corrected = list(received)
        for i, value in fixes:
            corrected[i] ^= value
        assert not any(syndromes(corrected, two_t)), "corrected word is not a codeword"
        changed = [i for i in range(n) if corrected[i] != received[i]]
        changed_unflagged = [i for i in changed if i not in flagged_positions]
        assert 2 * len(changed_unflagged) + f <= two_t, "result outside the decoding radius"
        if within:
            assert corrected == codeword, "decoder chose another codeword"
    assert lam[0] == 1
    assert len(fixes) <= 16
    return {
        "t_is_8": 1 if two_t == 16 else 0,
        "length": n,
        "erasures_used": f,
        "complexity": complexity,
        "success": 1 if success else 0,
        "count": len(fixes) if success else 0,
        "scale": rng.randrange(1, 256),
        "case_class": CASE_CLASSES[case_class],
        "syndrome": s + [0] * (16 - two_t),
        "erasure_locator": erasure_locators + [0] * (16 - f),
        "lambda": lam + [0] * (17 - len(lam)),
        "omega": omega + [0] * (16 - two_t),
        "fix": fixes,
        "received": received + [0] * (136 - n),
    }


def pack(case):
    record = [0] * RECORD_BYTES
    for name in ("t_is_8", "length", "erasures_used", "complexity", "success", "count", "scale", "case_class"):
        record[LAYOUT[name]] = case[name]
    for name in ("syndrome", "erasure_locator", "lambda", "omega", "received"):
        for offset, value in enumerate(case[name]):
            record[LAYOUT[name] + offset] = value
    for slot, (index, value) in enumerate(case["fix"]):
        record[LAYOUT["fix"] + 2 * slot] = index
        record[LAYOUT["fix"] + 2 * slot + 1] = value
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=60, help="cases per code and class")
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected value on purpose")
    parser.add_argument("output")
    arguments = parser.parse_args()

    build_tables()
    rng = random.Random(arguments.seed)
    codes = [(120, 10), (136, 16), (40, 16)]
    cases = []
    for n, two_t in codes:
        for case_class in CASE_CLASSES:
            count = arguments.cases if case_class != "clean" else 2
            for _ in range(count):
                cases.append(make_case(rng, n, two_t, case_class))
    rng.shuffle(cases)

    if arguments.corrupt:
        victim = next(case for case in cases if case["success"] and case["fix"])
        index, value = victim["fix"][0]
        victim["fix"][0] = (index, value ^ 0x01)
        victim["lambda"][1] ^= 0x01

    header = [0] * RECORD_BYTES
    header[0] = len(cases) >> 8
    header[1] = len(cases) & 0xFF
    lines = [f"{byte:02x}" for byte in header]
    for case in cases:
        lines.extend(f"{byte:02x}" for byte in pack(case))
    with open(arguments.output, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")

    succeeded = sum(case["success"] for case in cases)
    print(f"gen_rs_vectors: {len(cases)} cases, {succeeded} decodable, {len(cases) - succeeded} failing, "
          f"seed {arguments.seed}{', corrupted' if arguments.corrupt else ''} -> {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
