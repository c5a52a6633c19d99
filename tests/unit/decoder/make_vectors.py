import argparse
import os
import random
import sys

import reference as rs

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


# CODEWORDS
def random_word(generator):
    return rs.encode([generator.randrange(1024) for _ in range(rs.N - rs.PARITY)])


def add_errors(word, generator, count, forced=()):
    positions = list(forced)
    while len(positions) < count:
        position = generator.randrange(rs.N)
        if position not in positions:
            positions.append(position)
    received = list(word)
    for position in positions:
        received[position] ^= generator.randrange(1, 1024)
    return received


def with_syndromes(word, generator, target):
    positions = generator.sample(range(rs.N), rs.PARITY)
    error = rs.error_for_syndromes(target, positions)
    return [a ^ b for a, b in zip(word, error)]


def codewords(generator):
    """Received words with a label, every outcome of the decoder covered."""
    cases = []
    for _ in range(12):
        cases.append(("clean", random_word(generator)))
    for count in range(1, rs.T + 1):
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
                                 generator.randrange(rs.T + 1, 64))))
    # S_0 = 1 alone: L = 1 and Lambda = 1, so no root
    for _ in range(3):
        target = [1] + [0] * (rs.PARITY - 1)
        cases.append(("s0_only", with_syndromes(random_word(generator), generator, target)))
    # a first non-zero syndrome at j >= 15 forces L > 15
    for first in range(rs.T, rs.PARITY):
        target = [0] * first + [generator.randrange(1, 1024) for _ in range(rs.PARITY - first)]
        cases.append(("early", with_syndromes(random_word(generator), generator, target)))
    generator.shuffle(cases)
    return cases


def build_stream(generator, cases):
    """Beats with idle gaps and interrupted codewords between the cases."""
    stream = []
    expected = []
    handed = []

    def idle(count):
        for _ in range(count):
            flags = generator.randrange(16) & ~FRAMED
            stream.append((flags, generator.randrange(1024), generator.randrange(1024)))
            expected.append((0, 0, 0, 0))

    def interrupted(length):
        word = random_word(generator)
        for k, (symbol0, symbol1) in enumerate(rs.beats(word)[:length]):
            flags = FRAMED
            if k == 0:
                flags |= START
            if k == length - 1:
                flags |= END | FRAME_ERROR
            stream.append((flags, symbol0, symbol1))
            expected.append((0, 0, 0, 0))

    idle(3)
    for label, word in cases:
        gap = generator.random()
        if gap < 0.15:
            idle(generator.randrange(1, 6))
        elif gap < 0.22:
            interrupted(generator.choice([1, 1, 2, generator.randrange(3, rs.BEATS)]))
        result = rs.decode(word)
        handed.append(result["syndromes"])
        for k, (symbol0, symbol1) in enumerate(rs.beats(word)):
            flags = FRAMED
            if k == 0:
                flags |= START
            if k == rs.BEATS - 1:
                flags |= END
            stream.append((flags, symbol0, symbol1))
            value = pack([result["errors"][rs.N - 1 - 2 * k],
                          result["errors"][rs.N - 2 - 2 * k]], 10)
            last = int(k == rs.BEATS - 1)
            expected.append((1, last, last & int(result["uncorrectable"]), value))
    idle(2)
    interrupted(40)
    idle(330)
    return stream, expected, handed


# SOLVER AND SEARCH CASES
def check_solver(syndrome_list):
    """Both solver models against textbook Berlekamp-Massey."""
    full = rs.ribm(syndrome_list)
    short = rs.short_array(syndrome_list)
    if not any(syndrome_list):
        assert full["length"] == 0 and short["length"] == 0
        return full, short
    connection, length = rs.berlekamp_massey(syndrome_list)
    for name, solved in (("RiBM", full), ("2t+1 array", short)):
        assert solved["length"] == length, name + " length differs from BM"
        if length <= rs.T:
            scale = solved["lambda"][0]
            assert scale != 0
            assert [rs.mul(scale, c) for c in connection[:rs.T + 1]] == solved["lambda"], \
                name + " locator is not a multiple of the BM locator"
    if length <= rs.T:
        assert not any(connection[rs.T + 1:])
        # the 2t+1 array's outputs leave out what every correctable result has zero
        assert not any(short["delta"][rs.T + 1:]), "2t+1 array Lambda above degree t"
        assert short["theta"][0] == 0 and short["theta"][rs.PARITY] == 0, \
            "2t+1 array B_0 or B_2t non-zero"
    return full, short


def random_polynomials(generator):
    """Solver outputs that no codeword gives, for the search alone.

    Lambda_0 is never zero, as in every output of the solver.
    """
    cases = []
    for _ in range(25):
        roots = generator.sample(range(1023), generator.randrange(0, 16))
        locator = [generator.randrange(1, 1024)]
        for position in roots:
            locator = rs.poly_mul(locator, [1, rs.alpha(position)])
        locator += [0] * (rs.T + 1 - len(locator))
        omega = [generator.randrange(1024) for _ in range(rs.T)]
        length = generator.choice([len(roots), len(roots), generator.randrange(31)])
        cases.append((locator, omega, length))
    # repeated root, so the odd part is zero there
    double = rs.poly_mul([1, rs.alpha(100)], [1, rs.alpha(100)])
    cases.append((double + [0] * (rs.T + 1 - len(double)),
                  [generator.randrange(1024) for _ in range(rs.T)], 2))
    return cases


def random_auxiliary(generator):
    """The same kind of search-only cases for the 2t+1 array's outputs."""
    cases = []
    for locator, _, length in random_polynomials(generator):
        auxiliary = [generator.randrange(1024) for _ in range(rs.PARITY - 1)]
        cases.append((locator, auxiliary, generator.randrange(1, 1024), length))
    # B^ zero at a root, so that root gets no value
    roots = generator.sample(range(rs.N), 3)
    locator = [1]
    for position in roots:
        locator = rs.poly_mul(locator, [1, rs.alpha(position)])
    locator += [0] * (rs.T + 1 - len(locator))
    auxiliary = [generator.randrange(1024) for _ in range(rs.PARITY - 1)]
    auxiliary[-1] = 0
    for i, coefficient in enumerate(auxiliary[:-1], start=1):
        auxiliary[-1] ^= rs.mul(coefficient, rs.alpha(roots[0] * (rs.PARITY - 1 - i)))
    cases.append((locator, auxiliary, generator.randrange(1, 1024), 3))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", help="project reference model folder to compare with")
    args = parser.parse_args()
    generator = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    cases = codewords(generator)
    stream, expected, handed = build_stream(generator, cases)

    # solver and search cases, each checked against the textbook path
    solver_inputs = list(handed)
    for _ in range(40):
        solver_inputs.append([generator.randrange(1024) for _ in range(rs.PARITY)])
    solver_outputs = [check_solver(s) for s in solver_inputs]

    # Each form's search cases carry its second result packed as the solver
    # drives it: Omega_0 to Omega_14, or B_1 to B_29 with gamma above them.
    search_cases = {46: [], 31: []}
    for syndrome_list, (label, word), (full, short) in zip(handed, cases, solver_outputs):
        decoded = rs.decode(word)
        errors, uncorrectable = rs.search(full["lambda"], full["omega"], full["length"])
        assert uncorrectable == decoded["uncorrectable"], label
        assert errors == decoded["errors"], "RiBM Forney scaling differs, " + label
        search_cases[46].append((full["lambda"], pack(full["omega"], 10), full["length"],
                                 errors, uncorrectable))
        errors, uncorrectable = rs.search_auxiliary(short["lambda"], short["auxiliary"],
                                                    short["gamma"], short["length"])
        assert uncorrectable == decoded["uncorrectable"], label
        assert errors == decoded["errors"], "Horiguchi-Koetter value differs from Forney, " + label
        search_cases[31].append((short["lambda"], pack(short["auxiliary"] + [short["gamma"]], 10),
                                 short["length"], errors, uncorrectable))
    for locator, omega, length in random_polynomials(generator):
        errors, uncorrectable = rs.search(locator, omega, length)
        search_cases[46].append((locator, pack(omega, 10), length, errors, uncorrectable))
    for locator, auxiliary, gamma, length in random_auxiliary(generator):
        errors, uncorrectable = rs.search_auxiliary(locator, auxiliary, gamma, length)
        search_cases[31].append((locator, pack(auxiliary + [gamma], 10), length,
                                 errors, uncorrectable))

    # correctable words must be decoded back to the sent codeword
    outcomes = {}
    for label, word in cases:
        decoded = rs.decode(word)
        corrected = [a ^ b for a, b in zip(word, decoded["errors"])]
        if label == "clean" or label.startswith("errors_") or label == "edges":
            assert not decoded["uncorrectable"] and not any(rs.syndromes(corrected)), label
        if label in ("s0_only", "early"):
            assert decoded["uncorrectable"], label
        if label == "early":
            assert decoded["early"], label
        kind = "clean" if not any(decoded["syndromes"]) else (
            "early" if decoded["early"] else (
                "late" if decoded["uncorrectable"] else "corrected"))
        outcomes[kind] = outcomes.get(kind, 0) + 1

    if args.model:
        sys.path.insert(0, args.model)
        import rs as project_model
        for label, word in cases:
            mine = rs.decode(word)
            theirs = project_model.decode(word)
            assert theirs.uncorrectable == mine["uncorrectable"], "model flag differs, " + label
            assert theirs.early == mine["early"], "model early flag differs, " + label
            for position in range(rs.N):
                assert theirs.errors.get(position, 0) == mine["errors"][position], \
                    "model error value differs, " + label
        print("project model agrees on {} codewords".format(len(cases)))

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
    evaluator_bits = {46: 10 * rs.T, 31: 10 * rs.PARITY}
    results = {46: [(full["lambda"], pack(full["omega"], 10), full["length"])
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
                for k in range(rs.BEATS):
                    last = int(k == rs.BEATS - 1)
                    value = pack([errors[rs.N - 1 - 2 * k], errors[rs.N - 2 - 2 * k]], 10)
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
