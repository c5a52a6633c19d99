from dataclasses import dataclass, field

from gf import alpha_power, inv, mul, poly_derivative, poly_eval, poly_mul

N = 544
K = 514
T = 15
PARITY = 2 * T
PE_COUNT = 3 * T + 1

# Forney from the RiBM's modified evaluator (the x^30 to x^44 part of S Lambda)
# or from Omega = S Lambda mod x^30. At a root of Lambda the product S Lambda
# vanishes, so the two give the same value there, uncorrectable codewords too.
EVALUATOR_MODIFIED = "modified"
EVALUATOR_LOW = "low"


# GENERATOR
def _generator():
    poly = [1]
    for j in range(PARITY):
        poly = poly_mul(poly, [alpha_power(j), 1])
    return poly


GENERATOR = _generator()


# ENCODER
def encode(message):
    """Systematic codeword, indexed by position (entry i is c_i).

    message[0] is the first symbol sent and lands on position 543.
    """
    if len(message) != K:
        raise ValueError("message must have 514 symbols")
    codeword = [0] * N
    for index, symbol in enumerate(message):
        codeword[N - 1 - index] = symbol

    # remainder of m(x) x^30 by g(x), long division from the top
    remainder = list(codeword)
    for position in range(N - 1, PARITY - 1, -1):
        factor = remainder[position]
        if factor == 0:
            continue
        for j in range(PARITY + 1):
            remainder[position - PARITY + j] ^= mul(factor, GENERATOR[j])
    for position in range(PARITY):
        codeword[position] = remainder[position]
    return codeword


def sent_order(codeword):
    return [codeword[N - 1 - index] for index in range(N)]


# SYNDROMES
def syndromes(received):
    """S_j = r(alpha^j), in Horner form over the symbols as sent."""
    result = []
    for j in range(PARITY):
        root = alpha_power(j)
        value = 0
        for position in range(N - 1, -1, -1):
            value = mul(value, root) ^ received[position]
        result.append(value)
    return result


# KEY EQUATION, RiBM
@dataclass
class KeyEquation:
    locator: list          # Lambda, lowest coefficient first, 16 entries
    evaluator: list        # modified evaluator from the RiBM, 15 entries
    counter: int           # k after 30 iterations
    length: int            # L = (30 - k) / 2


def ribm(syndrome_list):
    """Reformulated inversionless Berlekamp-Massey with 3t+1 elements."""
    delta = list(syndrome_list) + [0] * T + [1]
    theta = list(delta)
    gamma = 1
    counter = 0

    for _ in range(PARITY):
        discrepancy = delta[0]
        shifted = delta[1:] + [0]
        next_delta = [mul(gamma, shifted[i]) ^ mul(discrepancy, theta[i])
                      for i in range(PE_COUNT)]
        if discrepancy != 0 and counter >= 0:
            theta = shifted
            gamma = discrepancy
            counter = -counter - 1
        else:
            counter = counter + 1
        delta = next_delta

    return KeyEquation(locator=delta[T:2 * T + 1],
                       evaluator=delta[0:T],
                       counter=counter,
                       length=(PARITY - counter) // 2)


# KEY EQUATION, 2t+1 ARRAY
# The RiBM recursion in 2t+1 elements, the form built at KES_PE = 31. theta is
# cleared as it reaches coefficient 2t-1, at the element that the token marks.
# Lambda equals the 3t+1 form's whenever L <= t.
def ribm_short(syndrome_list):
    elements = PARITY + 1
    delta = list(syndrome_list) + [1]
    theta = list(delta)
    theta[PARITY - 1] = 0
    token = [int(i == PARITY - 2) for i in range(elements)]
    gamma = 1
    counter = 0

    for _ in range(PARITY):
        discrepancy = delta[0]
        shifted = delta[1:] + [0]
        following = [mul(gamma, shifted[i]) ^ mul(discrepancy, theta[i])
                     for i in range(elements)]
        if discrepancy != 0 and counter >= 0:
            theta = shifted
            gamma = discrepancy
            counter = -counter - 1
        else:
            counter += 1
        theta = [0 if token[i] else theta[i] for i in range(elements)]
        token = token[1:] + [0]
        delta = following

    return {"lambda": delta[:T + 1], "auxiliary": theta[1:PARITY], "gamma": gamma,
            "length": (PARITY - counter) // 2, "delta": delta, "theta": theta}


def horiguchi_koetter(position, locator, auxiliary, gamma):
    """gamma Lambda_0 / (B^(X) Lambda_odd(X^-1)), zero where the denominator is zero."""
    odd = [c if i % 2 else 0 for i, c in enumerate(locator)]
    folded = 0
    for i, coefficient in enumerate(auxiliary, start=1):
        folded ^= mul(coefficient, alpha_power(position * (PARITY - 1 - i)))
    denominator = mul(poly_eval(odd, alpha_power(-position)), folded)
    return mul(mul(gamma, locator[0]), inv(denominator))


# KEY EQUATION, PLAIN BERLEKAMP-MASSEY
def berlekamp_massey(syndrome_list):
    """Returns the monic-at-zero connection polynomial and its length."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1

    for r in range(PARITY):
        discrepancy = syndrome_list[r]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= mul(locator[i], syndrome_list[r - i])
        if discrepancy == 0:
            shift += 1
            continue

        factor = mul(discrepancy, inv(previous_discrepancy))
        update = [0] * shift + [mul(factor, c) for c in previous]
        size = max(len(locator), len(update))
        candidate = [(locator[i] if i < len(locator) else 0)
                     ^ (update[i] if i < len(update) else 0)
                     for i in range(size)]
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate

    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


# CHIEN SEARCH
def chien(locator):
    """Positions 543 down to 0 at which Lambda(alpha^-i) is zero."""
    return [position for position in range(N - 1, -1, -1)
            if poly_eval(locator, alpha_power(-position)) == 0]


# FORNEY
def low_evaluator(syndrome_list, locator):
    return poly_mul(syndrome_list, locator)[:PARITY]


def forney(position, locator, evaluator, kind):
    """Error value at a root, first consecutive root 0."""
    x = alpha_power(position)
    x_inverse = alpha_power(-position)
    denominator = poly_eval(poly_derivative(locator), x_inverse)
    numerator = poly_eval(evaluator, x_inverse)
    if kind == EVALUATOR_LOW:
        scale = x
    else:
        # the modified evaluator carries x^30 more, so X^(1-30) replaces X
        scale = alpha_power(position * (1 - PARITY))
    return mul(mul(scale, numerator), inv(denominator))


# DECODER
@dataclass
class DecodeResult:
    syndromes: list
    key: KeyEquation
    roots: list = field(default_factory=list)
    errors: dict = field(default_factory=dict)   # position -> non-zero value
    corrected: list = field(default_factory=list)
    clean: bool = False
    early: bool = False
    uncorrectable: bool = False


def decode(received, evaluator_kind=EVALUATOR_MODIFIED):
    syndrome_list = syndromes(received)
    key = ribm(syndrome_list)
    result = DecodeResult(syndromes=syndrome_list, key=key,
                          corrected=list(received))

    if not any(syndrome_list):
        result.clean = True
        return result

    if key.length > T:
        result.early = True
        result.uncorrectable = True
        return result

    if evaluator_kind == EVALUATOR_LOW:
        evaluator = low_evaluator(syndrome_list, key.locator)
    else:
        evaluator = key.evaluator

    result.roots = chien(key.locator)
    for position in result.roots:
        value = forney(position, key.locator, evaluator, evaluator_kind)
        if value:
            result.errors[position] = value
            result.corrected[position] ^= value
    result.uncorrectable = len(result.roots) != key.length
    return result


def is_codeword(word):
    return not any(syndromes(word))


# ERROR PATTERN WITH GIVEN SYNDROMES
def error_for_syndromes(target, positions):
    """Solves for error values at 30 positions that give the target syndromes."""
    if len(positions) != PARITY:
        raise ValueError("need exactly 30 positions")
    rows = [[alpha_power(position * j) for position in positions] + [target[j]]
            for j in range(PARITY)]
    for column in range(PARITY):
        pivot = next(r for r in range(column, PARITY) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inv(rows[column][column])
        rows[column] = [mul(scale, value) for value in rows[column]]
        for r in range(PARITY):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [value ^ mul(factor, pivot_value)
                           for value, pivot_value in zip(rows[r], rows[column])]
    error = [0] * N
    for index, position in enumerate(positions):
        error[position] = rows[index][PARITY]
    return error
