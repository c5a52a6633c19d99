import argparse
import os
import random
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model")
sys.path.insert(0, MODEL)

import rs
from gf import alpha_power, mul, poly_mul

N = rs.N
T = rs.T
PARITY = rs.PARITY
BEATS = N // 2

# STREAM FLAGS, {frame_error, cw_end, cw_start, framed}
FRAMED = 1
START = 2
END = 4
FRAME_ERROR = 8


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


def hex_line(word, bits):
    return format(word, "0{}x".format((bits + 3) // 4))


def beats(word):
    """(symbol 0, symbol 1) of each beat, positions 543-2k and 542-2k."""
    return [(word[N - 1 - 2 * k], word[N - 2 - 2 * k]) for k in range(BEATS)]


def error_list(result):
    return [result.errors.get(position, 0) for position in range(N)]


# CODEWORDS
def random_word(generator):
    return rs.encode([generator.randrange(1024) for _ in range(rs.K)])


def add_errors(word, generator, count, forced=()):
    positions = list(forced)
    while len(positions) < count:
        position = generator.randrange(N)
        if position not in positions:
            positions.append(position)
    received = list(word)
    for position in positions:
        received[position] ^= generator.randrange(1, 1024)
    return received


def with_syndromes(word, generator, target):
    positions = generator.sample(range(N), PARITY)
    error = rs.error_for_syndromes(target, positions)
    return [a ^ b for a, b in zip(word, error)]


def codewords(generator):
    """Received words with a label, every outcome of the decoder covered."""
    cases = []
    for _ in range(12):
        cases.append(("clean", random_word(generator)))
    for count in range(1, T + 1):
        for _ in range(11):
            cases.append(("errors_{}".format(count),
                          add_errors(random_word(generator), generator, count)))

    # first and last positions of the codeword
    for forced in ([543], [542], [0], [1], [543, 0], [543, 542, 1, 0]):
        cases.append(("edges", add_errors(random_word(generator), generator,
                                          len(forced) + generator.randrange(0, 10), forced)))
    cases.append(("edges", add_errors(random_word(generator), generator, 15,
                                      [543, 542, 541, 540, 3, 2, 1, 0])))
    for _ in range(40):
        cases.append(("many_errors",
                      add_errors(random_word(generator), generator,
                                 generator.randrange(T + 1, 64))))

    # S_0 = 1 alone: L = 1 and Lambda = 1, so no root
    for _ in range(3):
        target = [1] + [0] * (PARITY - 1)
        cases.append(("s0_only", with_syndromes(random_word(generator), generator, target)))

    # a first non-zero syndrome at j >= 15 forces L > 15
    for first in range(T, PARITY):
        target = [0] * first + [generator.randrange(1, 1024) for _ in range(PARITY - first)]
        cases.append(("early", with_syndromes(random_word(generator), generator, target)))
    generator.shuffle(cases)
    return cases


def build_stream(generator, cases, decoded):
    """Beats with idle gaps and interrupted codewords between the cases."""
    stream = []
    expected = []

    def idle(count):
        for _ in range(count):
            flags = generator.randrange(16) & ~FRAMED
            stream.append((flags, generator.randrange(1024), generator.randrange(1024)))
            expected.append((0, 0, 0, 0))

    def interrupted(length):
        word = random_word(generator)
        for k, (symbol0, symbol1) in enumerate(beats(word)[:length]):
            flags = FRAMED
            if k == 0:
                flags |= START
            if k == length - 1:
                flags |= END | FRAME_ERROR
            stream.append((flags, symbol0, symbol1))
            expected.append((0, 0, 0, 0))

    idle(3)
    for (_, word), result in zip(cases, decoded):
        gap = generator.random()
        if gap < 0.15:
            idle(generator.randrange(1, 6))
        elif gap < 0.22:
            interrupted(generator.choice([1, 1, 2, generator.randrange(3, BEATS)]))
        errors = error_list(result)
        for k, (symbol0, symbol1) in enumerate(beats(word)):
            flags = FRAMED
            if k == 0:
                flags |= START
            if k == BEATS - 1:
                flags |= END
            stream.append((flags, symbol0, symbol1))
            value = pack([errors[N - 1 - 2 * k], errors[N - 2 - 2 * k]], 10)
            last = int(k == BEATS - 1)
            expected.append((1, last, last & int(result.uncorrectable), value))
    idle(2)
    interrupted(40)
    idle(330)
    return stream, expected


# SOLVER AND SEARCH CASES
def solve(syndrome_list):
    """Both solver forms, the 2t+1 array held to the model's RiBM and plain BM."""
    full = rs.ribm(syndrome_list)
    short = rs.ribm_short(syndrome_list)
    assert short["length"] == full.length, "2t+1 array length differs from the RiBM"
    if not any(syndrome_list):
        assert full.length == 0
        return full, short

    connection, length = rs.berlekamp_massey(syndrome_list)
    connection = connection + [0] * (PARITY + 1 - len(connection))
    assert short["length"] == length, "2t+1 array length differs from BM"
    if length <= T:
        assert short["lambda"] == full.locator, "2t+1 array Lambda differs from the RiBM"
        scale = short["lambda"][0]
        assert scale != 0
        assert [mul(scale, c) for c in connection[:T + 1]] == short["lambda"], \
            "2t+1 array locator is not a multiple of the BM locator"
        # the 2t+1 array's outputs leave out what every correctable result has zero
        assert not any(short["delta"][T + 1:]), "2t+1 array Lambda above degree t"
        assert short["theta"][0] == 0 and short["theta"][PARITY] == 0, \
            "2t+1 array B_0 or B_2t non-zero"
    return full, short


def search(locator, length, value):
    """Error values by position and the flag, from the model's Chien search."""
    errors = [0] * N
    if length > T:
        return errors, True
    roots = rs.chien(locator)
    for position in roots:
        errors[position] = value(position)
    return errors, len(roots) != length


def search_evaluator(locator, evaluator, length):
    return search(locator, length,
                  lambda position: rs.forney(position, locator, evaluator, rs.EVALUATOR_MODIFIED))


def search_auxiliary(locator, auxiliary, gamma, length):
    return search(locator, length,
                  lambda position: rs.horiguchi_koetter(position, locator, auxiliary, gamma))


def random_polynomials(generator):
    """Solver outputs that no codeword gives, for the search alone.

    Lambda_0 is never zero, as in every output of the solver.
    """
    cases = []
    for _ in range(25):
        roots = generator.sample(range(1023), generator.randrange(0, 16))
        locator = [generator.randrange(1, 1024)]
        for position in roots:
            locator = poly_mul(locator, [1, alpha_power(position)])
        locator += [0] * (T + 1 - len(locator))
        omega = [generator.randrange(1024) for _ in range(T)]
        length = generator.choice([len(roots), len(roots), generator.randrange(31)])
        cases.append((locator, omega, length))

    # repeated root, so the odd part is zero there
    double = poly_mul([1, alpha_power(100)], [1, alpha_power(100)])
    cases.append((double + [0] * (T + 1 - len(double)),
                  [generator.randrange(1024) for _ in range(T)], 2))
    return cases


def random_auxiliary(generator):
    """The same kind of search-only cases for the 2t+1 array's outputs."""
    cases = []
    for locator, _, length in random_polynomials(generator):
        auxiliary = [generator.randrange(1024) for _ in range(PARITY - 1)]
        cases.append((locator, auxiliary, generator.randrange(1, 1024), length))

    # B^ zero at a root, so that root gets no value
    roots = generator.sample(range(N), 3)
    locator = [1]
    for position in roots:
        locator = poly_mul(locator, [1, alpha_power(position)])
    locator += [0] * (T + 1 - len(locator))
    auxiliary = [generator.randrange(1024) for _ in range(PARITY - 1)]
    auxiliary[-1] = 0
    for i, coefficient in enumerate(auxiliary[:-1], start=1):
        auxiliary[-1] ^= mul(coefficient, alpha_power(roots[0] * (PARITY - 1 - i)))
    cases.append((locator, auxiliary, generator.randrange(1, 1024), 3))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    generator = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    cases = codewords(generator)
    decoded = [rs.decode(word) for _, word in cases]
    stream, expected = build_stream(generator, cases, decoded)
    handed = [result.syndromes for result in decoded]

    # solver cases, the handed syndromes and random ones
    solver_inputs = list(handed)
    for _ in range(40):
        solver_inputs.append([generator.randrange(1024) for _ in range(PARITY)])
    solver_outputs = [solve(s) for s in solver_inputs]

    # Each form's search cases carry its second result packed as the solver
    # drives it: Omega_0 to Omega_14, or B_1 to B_29 with gamma above them.
    # Codeword cases expect the model's decoded values, and the 2t+1 array's
    # values must equal them.
    search_cases = {46: [], 31: []}
    for (label, _), result, (full, short) in zip(cases, decoded, solver_outputs):
        errors = error_list(result)
        search_cases[46].append((full.locator, pack(full.evaluator, 10), full.length,
                                 errors, result.uncorrectable))
        values, uncorrectable = search_auxiliary(short["lambda"], short["auxiliary"],
                                                 short["gamma"], short["length"])
        assert uncorrectable == result.uncorrectable, "2t+1 array flag differs, " + label
        assert values == errors, "Horiguchi-Koetter value differs from Forney, " + label
        search_cases[31].append((short["lambda"], pack(short["auxiliary"] + [short["gamma"]], 10),
                                 short["length"], errors, result.uncorrectable))
    for locator, omega, length in random_polynomials(generator):
        errors, uncorrectable = search_evaluator(locator, omega, length)
        search_cases[46].append((locator, pack(omega, 10), length, errors, uncorrectable))
    for locator, auxiliary, gamma, length in random_auxiliary(generator):
        errors, uncorrectable = search_auxiliary(locator, auxiliary, gamma, length)
        search_cases[31].append((locator, pack(auxiliary + [gamma], 10), length,
                                 errors, uncorrectable))

    # every case must show the outcome it is labelled with
    outcomes = {}
    for (label, _), result in zip(cases, decoded):
        if label == "clean" or label.startswith("errors_") or label == "edges":
            assert not result.uncorrectable and rs.is_codeword(result.corrected), label
        if label in ("s0_only", "early"):
            assert result.uncorrectable, label
        if label == "early":
            assert result.early, label
        kind = "clean" if result.clean else (
            "early" if result.early else (
                "late" if result.uncorrectable else "corrected"))
        outcomes[kind] = outcomes.get(kind, 0) + 1

    # FILES
    with open(os.path.join(args.out, "stream.hex"), "w") as out:
        for flags, symbol0, symbol1 in stream:
            out.write(hex_line((flags << 20) | (symbol1 << 10) | symbol0, 24) + "\n")
    with open(os.path.join(args.out, "stream_expected.hex"), "w") as out:
        for valid, last, uncorrectable, value in expected:
            word = (valid << 22) | (last << 21) | (uncorrectable << 20) | value
            out.write(hex_line(word, 23) + "\n")
    with open(os.path.join(args.out, "stream_syndromes.hex"), "w") as out:
        for syndrome_list in handed:
            out.write(hex_line(pack(syndrome_list, 10), 300) + "\n")
    with open(os.path.join(args.out, "kes_syndromes.hex"), "w") as out:
        for syndrome_list in solver_inputs:
            out.write(hex_line(pack(syndrome_list, 10), 300) + "\n")

    # {L, second result, Lambda}, 315 bits for KES_PE 46 and 465 for 31
    evaluator_bits = {46: 10 * T, 31: 10 * PARITY}
    results = {46: [(full.locator, pack(full.evaluator, 10), full.length)
                    for full, _ in solver_outputs],
               31: [(short["lambda"], pack(short["auxiliary"] + [short["gamma"]], 10),
                     short["length"]) for _, short in solver_outputs]}
    for form, bits in evaluator_bits.items():
        width = 165 + bits
        with open(os.path.join(args.out, "kes_expected_{}.hex".format(form)), "w") as out:
            for locator, second, length in results[form]:
                word = (length << (160 + bits)) | (second << 160) | pack(locator, 10)
                out.write(hex_line(word, width) + "\n")
        with open(os.path.join(args.out, "chien_inputs_{}.hex".format(form)), "w") as out:
            for locator, second, length, _, _ in search_cases[form]:
                word = (length << (160 + bits)) | (second << 160) | pack(locator, 10)
                out.write(hex_line(word, width) + "\n")
        with open(os.path.join(args.out, "chien_expected_{}.hex".format(form)), "w") as out:
            for _, _, _, errors, uncorrectable in search_cases[form]:
                for k in range(BEATS):
                    last = int(k == BEATS - 1)
                    value = pack([errors[N - 1 - 2 * k], errors[N - 2 - 2 * k]], 10)
                    out.write(hex_line((last << 21) | ((last & int(uncorrectable)) << 20) | value,
                                       22) + "\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as out:
        for count in (len(stream), len(handed), len(solver_inputs), len(search_cases[46]),
                      len(search_cases[31])):
            out.write(hex_line(count, 32) + "\n")

    complete = sum(1 for e in expected if e[0] and e[1])
    print("{} beats, {} complete codewords, {} solver cases, {} and {} search cases".format(
        len(stream), complete, len(solver_inputs), len(search_cases[46]), len(search_cases[31])))
    print("outcomes: " + ", ".join("{} {}".format(k, v) for k, v in sorted(outcomes.items())))


if __name__ == "__main__":
    main()
