FIELD_BITS = 10
FIELD_SIZE = 1 << FIELD_BITS
FIELD_POLY = 0x409  # x^10 + x^3 + 1
ORDER = FIELD_SIZE - 1

# LOG AND ANTILOG TABLES
EXP = [0] * (2 * ORDER)
LOG = [0] * FIELD_SIZE

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= FIELD_POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]

if _value != 1 or len(set(EXP[:ORDER])) != ORDER:
    raise RuntimeError("field polynomial is not primitive")


# ARITHMETIC
def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    # The inverse of zero is taken as zero, as a table or power chain gives it.
    if a == 0:
        return 0
    return EXP[ORDER - LOG[a]]


def alpha_power(exponent):
    return EXP[exponent % ORDER]


# POLYNOMIALS, LOWEST COEFFICIENT FIRST
def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_scale(poly, factor):
    return [mul(c, factor) for c in poly]


def poly_derivative(poly):
    # Even powers vanish in characteristic 2.
    return [poly[i] if i % 2 == 1 else 0 for i in range(1, len(poly))]


def poly_degree(poly):
    for i in range(len(poly) - 1, -1, -1):
        if poly[i]:
            return i
    return -1
