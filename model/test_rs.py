import random
import unittest

import numpy as np

import gf
import rs

EXP_TABLE = np.array(gf.EXP, dtype=np.int64)
LOG_TABLE = np.array(gf.LOG, dtype=np.int64)


def np_mul(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    product = EXP_TABLE[(LOG_TABLE[a] + LOG_TABLE[b]) % gf.ORDER]
    return np.where((a != 0) & (b != 0), product, 0)


def random_codeword(generator):
    return rs.encode([generator.randrange(gf.FIELD_SIZE) for _ in range(rs.K)])


def add_errors(codeword, pattern):
    word = list(codeword)
    for position, value in pattern.items():
        word[position] ^= value
    return word


def random_pattern(generator, weight):
    positions = generator.sample(range(rs.N), weight)
    return {p: generator.randrange(1, gf.FIELD_SIZE) for p in positions}


# INDEPENDENT SEARCHES
def search_single_errors(syndrome_list):
    """Every (position, value) whose single-error syndromes match."""
    positions = np.arange(rs.N, dtype=np.int64)[:, None]
    values = np.arange(1, gf.FIELD_SIZE, dtype=np.int64)[None, :]
    match = np.ones((rs.N, gf.ORDER), dtype=bool)
    for j, target in enumerate(syndrome_list):
        root_power = EXP_TABLE[(positions * j) % gf.ORDER]
        match &= np_mul(values, root_power) == target
    found = np.argwhere(match)
    return {(int(p), int(v) + 1) for p, v in found}


def search_double_errors(syndrome_list):
    """Every pair of positions with non-zero values that gives the syndromes.

    The values of a pair follow from S_0 and S_1 alone, and S_2 to S_29 then
    accept or reject the pair.
    """
    first, second = np.triu_indices(rs.N, k=1)
    x1 = EXP_TABLE[first % gf.ORDER]
    x2 = EXP_TABLE[second % gf.ORDER]
    s0, s1 = syndrome_list[0], syndrome_list[1]
    numerator = s1 ^ np_mul(s0, x2)
    denominator = x1 ^ x2
    inverse = EXP_TABLE[(gf.ORDER - LOG_TABLE[denominator]) % gf.ORDER]
    v1 = np_mul(numerator, inverse)
    v2 = v1 ^ s0
    keep = (v1 != 0) & (v2 != 0)
    for j in range(2, rs.PARITY):
        term1 = np_mul(v1, EXP_TABLE[(first * j) % gf.ORDER])
        term2 = np_mul(v2, EXP_TABLE[(second * j) % gf.ORDER])
        keep &= (term1 ^ term2) == syndrome_list[j]
    return {((int(a), int(va)), (int(b), int(vb)))
            for a, b, va, vb in zip(first[keep], second[keep], v1[keep], v2[keep])}


def decode_with_bm(received):
    """Reference decoder: plain BM, exhaustive root test, Omega mod x^30."""
    syndrome_list = rs.syndromes(received)
    locator, length = rs.berlekamp_massey(syndrome_list)
    corrected = list(received)
    if not any(syndrome_list):
        return locator, length, corrected, False
    if length > rs.T:
        return locator, length, corrected, True
    roots = [position for position in range(rs.N)
             if gf.poly_eval(locator, gf.alpha_power(-position)) == 0]
    evaluator = rs.low_evaluator(syndrome_list, locator)
    for position in roots:
        corrected[position] ^= rs.forney(position, locator, evaluator,
                                         rs.EVALUATOR_LOW)
    return locator, length, corrected, len(roots) != length


class FieldAndCode(unittest.TestCase):

    def test_field(self):
        self.assertEqual(gf.alpha_power(10), 0x009)
        self.assertEqual(gf.alpha_power(gf.ORDER), 1)
        generator = random.Random(11)
        for _ in range(200):
            a = generator.randrange(1, gf.FIELD_SIZE)
            self.assertEqual(gf.mul(a, gf.inv(a)), 1)

    def test_generator_roots(self):
        self.assertEqual(len(rs.GENERATOR), rs.PARITY + 1)
        for j in range(rs.PARITY):
            self.assertEqual(gf.poly_eval(rs.GENERATOR, gf.alpha_power(j)), 0)
        self.assertNotEqual(gf.poly_eval(rs.GENERATOR, gf.alpha_power(30)), 0)

    def test_encoder_is_systematic(self):
        generator = random.Random(12)
        message = [generator.randrange(gf.FIELD_SIZE) for _ in range(rs.K)]
        codeword = rs.encode(message)
        self.assertEqual(rs.sent_order(codeword)[:rs.K], message)
        self.assertTrue(rs.is_codeword(codeword))


class Decoder(unittest.TestCase):

    def check_against_bm(self, received, result):
        locator, length, corrected, uncorrectable = decode_with_bm(received)
        self.assertEqual(result.key.length, length)
        self.assertEqual(result.uncorrectable, uncorrectable)
        self.assertEqual(result.corrected, corrected)
        if length <= rs.T:
            ribm_locator = result.key.locator
            scale = ribm_locator[0]
            self.assertNotEqual(scale, 0)
            padded = locator + [0] * (len(ribm_locator) - len(locator))
            self.assertEqual(ribm_locator, gf.poly_scale(padded, scale))

    def test_clean(self):
        codeword = random_codeword(random.Random(20))
        result = rs.decode(codeword)
        self.assertTrue(result.clean)
        self.assertFalse(result.uncorrectable)
        self.assertEqual(result.key.length, 0)
        self.assertEqual(result.corrected, codeword)
        self.check_against_bm(codeword, result)

    def test_single_errors_by_search(self):
        generator = random.Random(21)
        for _ in range(6):
            codeword = random_codeword(generator)
            pattern = random_pattern(generator, 1)
            received = add_errors(codeword, pattern)
            found = search_single_errors(rs.syndromes(received))
            self.assertEqual(found, set(pattern.items()))
            result = rs.decode(received)
            self.assertEqual(result.errors, pattern)
            self.assertFalse(result.uncorrectable)
            self.check_against_bm(received, result)

    def test_double_errors_by_search(self):
        generator = random.Random(22)
        for _ in range(6):
            codeword = random_codeword(generator)
            pattern = random_pattern(generator, 2)
            received = add_errors(codeword, pattern)
            found = search_double_errors(rs.syndromes(received))
            self.assertEqual(found, {tuple(sorted(pattern.items()))})
            self.assertEqual(search_single_errors(rs.syndromes(received)), set())
            result = rs.decode(received)
            self.assertEqual(result.errors, pattern)
            self.assertEqual(result.roots, sorted(pattern, reverse=True))
            self.assertFalse(result.uncorrectable)
            self.check_against_bm(received, result)

    def test_edge_positions(self):
        generator = random.Random(29)
        for positions in ([0], [543], [0, 543], [0, 1, 542, 543]):
            codeword = random_codeword(generator)
            pattern = {p: generator.randrange(1, gf.FIELD_SIZE) for p in positions}
            received = add_errors(codeword, pattern)
            if len(positions) == 1:
                found = search_single_errors(rs.syndromes(received))
                self.assertEqual(found, set(pattern.items()))
            result = rs.decode(received)
            self.assertEqual(result.errors, pattern)
            self.assertEqual(result.corrected, codeword)
            self.assertFalse(result.uncorrectable)
            self.check_against_bm(received, result)

    def test_correctable_up_to_fifteen(self):
        generator = random.Random(23)
        for weight in range(1, rs.T + 1):
            for _ in range(3):
                codeword = random_codeword(generator)
                pattern = random_pattern(generator, weight)
                received = add_errors(codeword, pattern)
                result = rs.decode(received)
                self.assertFalse(result.uncorrectable, weight)
                self.assertFalse(result.early)
                self.assertEqual(result.key.length, weight)
                self.assertEqual(result.errors, pattern)
                self.assertEqual(result.corrected, codeword)
                self.check_against_bm(received, result)

    def test_sixteen_and_more(self):
        generator = random.Random(24)
        for weight in list(range(16, 31)) + [40, 80, 200]:
            codeword = random_codeword(generator)
            received = add_errors(codeword, random_pattern(generator, weight))
            result = rs.decode(received)
            self.check_against_bm(received, result)
            if result.early:
                self.assertEqual(result.corrected, received)
            elif result.uncorrectable:
                changed = {p for p in range(rs.N)
                           if result.corrected[p] != received[p]}
                self.assertEqual(changed, set(result.errors))
                self.assertTrue(set(result.errors) <= set(result.roots))
            else:
                self.assertTrue(rs.is_codeword(result.corrected))
                self.assertNotEqual(result.corrected, codeword)
                self.assertLessEqual(len(result.errors), rs.T)

    def test_miscorrection_to_neighbour(self):
        """Sixteen errors that sit fifteen symbols from another codeword."""
        generator = random.Random(25)
        codeword = random_codeword(generator)
        offset = 100
        neighbour_difference = [0] * rs.N
        for j, coefficient in enumerate(rs.GENERATOR):
            neighbour_difference[offset + j] = gf.mul(coefficient, 0x155)
        neighbour = [a ^ b for a, b in zip(codeword, neighbour_difference)]
        self.assertTrue(rs.is_codeword(neighbour))
        support = [p for p in range(rs.N) if neighbour_difference[p]]
        self.assertEqual(len(support), rs.PARITY + 1)

        received = list(codeword)
        for position in support[:16]:
            received[position] = neighbour[position]
        result = rs.decode(received)
        self.assertFalse(result.uncorrectable)
        self.assertEqual(result.key.length, 15)
        self.assertEqual(result.corrected, neighbour)
        self.check_against_bm(received, result)

    def test_early_uncorrectable(self):
        target = [0] * (rs.PARITY - 1) + [1]
        received = rs.error_for_syndromes(target, list(range(200, 230)))
        result = rs.decode(received)
        self.assertEqual(rs.syndromes(received), target)
        self.assertTrue(result.early)
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.key.length, 30)
        self.assertEqual(result.corrected, received)
        self.check_against_bm(received, result)

    def test_length_sixteen_is_early(self):
        generator = random.Random(30)
        target = [0] * rs.T + [generator.randrange(1, gf.FIELD_SIZE) for _ in range(rs.T)]
        sent = random_codeword(generator)
        error = rs.error_for_syndromes(target, generator.sample(range(rs.N), rs.PARITY))
        received = [a ^ b for a, b in zip(sent, error)]
        result = rs.decode(received)
        self.assertEqual(result.key.length, rs.T + 1)
        self.assertTrue(result.early)
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.corrected, received)
        self.check_against_bm(received, result)

    def test_first_syndrome_only(self):
        target = [1] + [0] * (rs.PARITY - 1)
        generator = random.Random(26)
        positions = generator.sample(range(rs.N), rs.PARITY)
        received = rs.error_for_syndromes(target, positions)
        result = rs.decode(received)
        self.assertEqual(rs.syndromes(received), target)
        self.assertEqual(result.key.length, 1)
        self.assertEqual(gf.poly_degree(result.key.locator), 0)
        self.assertEqual(result.roots, [])
        self.assertFalse(result.early)
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.corrected, received)
        self.check_against_bm(received, result)

    def test_random_words(self):
        generator = random.Random(27)
        lengths = set()
        for _ in range(20):
            received = [generator.randrange(gf.FIELD_SIZE) for _ in range(rs.N)]
            result = rs.decode(received)
            lengths.add(result.key.length)
            self.check_against_bm(received, result)
        self.assertIn(15, lengths)

    def test_ribm_evaluator_scaling(self):
        """The RiBM evaluator is the x^30 to x^44 part of S Lambda."""
        generator = random.Random(28)
        for weight in (1, 7, 15, 17):
            codeword = random_codeword(generator)
            received = add_errors(codeword, random_pattern(generator, weight))
            syndrome_list = rs.syndromes(received)
            key = rs.ribm(syndrome_list)
            product = gf.poly_mul(syndrome_list, key.locator)
            self.assertEqual(key.evaluator, product[rs.PARITY:rs.PARITY + rs.T])
            low = rs.decode(received, rs.EVALUATOR_LOW)
            modified = rs.decode(received, rs.EVALUATOR_MODIFIED)
            self.assertEqual(low.errors, modified.errors)
            self.assertEqual(low.uncorrectable, modified.uncorrectable)


    def test_short_array(self):
        """The 2t+1 form against the 3t+1 form and Forney, correctable or not."""
        generator = random.Random(29)
        for weight in (1, 2, 8, 15, 16, 17, 20):
            codeword = random_codeword(generator)
            received = add_errors(codeword, random_pattern(generator, weight))
            syndrome_list = rs.syndromes(received)
            full = rs.ribm(syndrome_list)
            short = rs.ribm_short(syndrome_list)
            self.assertEqual(short["length"], full.length)
            if full.length > rs.T:
                continue
            self.assertEqual(short["lambda"], full.locator)
            for position in rs.chien(full.locator):
                self.assertEqual(
                    rs.horiguchi_koetter(position, short["lambda"], short["auxiliary"], short["gamma"]),
                    rs.forney(position, full.locator, full.evaluator, rs.EVALUATOR_MODIFIED))

if __name__ == "__main__":
    unittest.main()
