FIELD_POLY = 0x409
ORDER = 1023
N = 544
T = 15
PARITY = 2 * T
BEATS = N // 2

# FIELD
EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x400:
        _value ^= FIELD_POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]
assert _value == 1 and len(set(EXP[:ORDER])) == ORDER


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero")
    return EXP[(ORDER - LOG[a]) % ORDER]


def alpha(exponent):
    return EXP[exponent % ORDER]


def evaluate(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai:
            for j, bj in enumerate(b):
                product[i + j] ^= mul(ai, bj)
    return product


# CODE
GENERATOR = [1]
for _j in range(PARITY):
    GENERATOR = poly_mul(GENERATOR, [alpha(_j), 1])


def encode(message):
    """Systematic codeword by position, message[0] at position 543."""
    assert len(message) == N - PARITY
    word = [0] * N
    for index, symbol in enumerate(message):
        word[N - 1 - index] = symbol
    remainder = list(word)
    for position in range(N - 1, PARITY - 1, -1):
        factor = remainder[position]
        if factor:
            for j in range(PARITY + 1):
                remainder[position - PARITY + j] ^= mul(factor, GENERATOR[j])
    for position in range(PARITY):
        word[position] = remainder[position]
    return word


def syndromes(word):
    return [evaluate(word, alpha(j)) for j in range(PARITY)]


def beats(word):
    """(symbol 0, symbol 1) of each beat, positions 543-2k and 542-2k."""
    return [(word[N - 1 - 2 * k], word[N - 2 - 2 * k]) for k in range(BEATS)]


# TEXTBOOK DECODER
# Berlekamp-Massey, a search over every position and Forney with
# Omega = S Lambda mod x^30 share no step with either solver array in the RTL.
def berlekamp_massey(syndrome_list):
    """Connection polynomial C(x) with C(0) = 1, and the register length L."""
    connection = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    gap = 1
    last_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome_list[n]
        for i in range(1, length + 1):
            discrepancy ^= mul(connection[i], syndrome_list[n - i])
        if discrepancy == 0:
            gap += 1
            continue
        scale = mul(discrepancy, inv(last_discrepancy))
        saved = list(connection)
        for i in range(PARITY + 1 - gap):
            connection[i + gap] ^= mul(scale, previous[i])
        if 2 * length <= n:
            length = n + 1 - length
            previous = saved
            last_discrepancy = discrepancy
            gap = 1
        else:
            gap += 1
    return connection, length


def decode(word):
    """Outcome and error values by position, by the specification's rules."""
    syndrome_list = syndromes(word)
    result = {"syndromes": syndrome_list, "errors": [0] * N, "roots": [],
              "early": False, "uncorrectable": False}
    if not any(syndrome_list):
        result["length"] = 0
        return result
    locator, length = berlekamp_massey(syndrome_list)
    result["length"] = length
    if length > T:
        result["early"] = True
        result["uncorrectable"] = True
        return result
    evaluator = poly_mul(syndrome_list, locator)[:PARITY]
    derivative = [locator[i] if i % 2 else 0 for i in range(1, len(locator))]
    for position in range(N):
        x_inverse = alpha(-position)
        if evaluate(locator, x_inverse) != 0:
            continue
        result["roots"].append(position)
        denominator = evaluate(derivative, x_inverse)
        if denominator:
            numerator = mul(alpha(position), evaluate(evaluator, x_inverse))
            result["errors"][position] = mul(numerator, inv(denominator))
    result["uncorrectable"] = len(result["roots"]) != length
    return result


# RiBM, AS BUILT
# Bit-accurate model for the solver's own test, checked against the textbook path.
def ribm(syndrome_list):
    elements = 3 * T + 1
    delta = list(syndrome_list) + [0] * (elements - PARITY)
    delta[elements - 1] = 1
    theta = list(delta)
    gamma = 1
    k = 0
    for _ in range(PARITY):
        above = delta[1:] + [0]
        following = [mul(gamma, above[i]) ^ mul(delta[0], theta[i])
                     for i in range(elements)]
        if delta[0] != 0 and k >= 0:
            theta = above
            gamma = delta[0]
            k = -k - 1
        else:
            k += 1
        delta = following
    return {"lambda": delta[T:2 * T + 1], "omega": delta[:T],
            "length": (PARITY - k) // 2}


def search(locator, omega, length):
    """The search and Forney step as specified for the solver's outputs.

    e = X^-2t Omega(X^-1) / odd part of Lambda at X^-1, zero where that is zero.
    """
    errors = [0] * N
    roots = 0
    if length > T:
        return errors, True
    odd = [c if i % 2 else 0 for i, c in enumerate(locator)]
    for position in range(N):
        x_inverse = alpha(-position)
        if evaluate(locator, x_inverse) != 0:
            continue
        roots += 1
        denominator = evaluate(odd, x_inverse)
        if denominator:
            numerator = mul(alpha(-PARITY * position), evaluate(omega, x_inverse))
            errors[position] = mul(numerator, inv(denominator))
    return errors, roots != length


# 2t+1 ARRAY, AS BUILT
# The same recursion in 2t+1 elements. theta is cleared as it reaches
# coefficient 2t-1, at the element that the token marks.
def short_array(syndrome_list):
    elements = 2 * T + 1
    delta = list(syndrome_list) + [1]
    theta = list(delta)
    theta[PARITY - 1] = 0
    token = [int(i == PARITY - 2) for i in range(elements)]
    gamma = 1
    k = 0
    for _ in range(PARITY):
        above = delta[1:] + [0]
        following = [mul(gamma, above[i]) ^ mul(delta[0], theta[i])
                     for i in range(elements)]
        if delta[0] != 0 and k >= 0:
            theta = above
            gamma = delta[0]
            k = -k - 1
        else:
            k += 1
        theta = [0 if token[i] else theta[i] for i in range(elements)]
        token = token[1:] + [0]
        delta = following
    return {"lambda": delta[:T + 1], "auxiliary": theta[1:PARITY], "gamma": gamma,
            "length": (PARITY - k) // 2, "delta": delta, "theta": theta}


def search_auxiliary(locator, auxiliary, gamma, length):
    """The search and the Horiguchi-Koetter value for the 2t+1 array's outputs.

    e = gamma Lambda_0 / (B^(X) Lambda_odd(X^-1)) with B^(X) the sum of
    B_i X^(2t-1-i), zero where that denominator is zero.
    """
    errors = [0] * N
    roots = 0
    if length > T:
        return errors, True
    scale = mul(gamma, locator[0])
    odd = [c if i % 2 else 0 for i, c in enumerate(locator)]
    for position in range(N):
        x_inverse = alpha(-position)
        if evaluate(locator, x_inverse) != 0:
            continue
        roots += 1
        folded = 0
        for i, coefficient in enumerate(auxiliary, start=1):
            folded ^= mul(coefficient, alpha(position * (PARITY - 1 - i)))
        denominator = mul(evaluate(odd, x_inverse), folded)
        if denominator:
            errors[position] = mul(scale, inv(denominator))
    return errors, roots != length


# PATTERNS
def error_for_syndromes(target, positions):
    """Error values at 30 positions whose syndromes equal target."""
    rows = [[alpha(p * j) for p in positions] + [target[j]] for j in range(PARITY)]
    for column in range(PARITY):
        pivot = next(r for r in range(column, PARITY) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inv(rows[column][column])
        rows[column] = [mul(scale, v) for v in rows[column]]
        for r in range(PARITY):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [v ^ mul(factor, w) for v, w in zip(rows[r], rows[column])]
    error = [0] * N
    for index, position in enumerate(positions):
        error[position] = rows[index][PARITY]
    return error
