"""GF(2^8) arithmetic on x^8 + x^4 + x^3 + x^2 + 1 with alpha = 0x02."""

PRIMITIVE = 0x11D
ORDER = 255


def build_tables(primitive=PRIMITIVE):
    exp = [0] * (2 * ORDER)
    log = [0] * 256
    value = 1
    for power in range(ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= primitive
    for power in range(ORDER, 2 * ORDER):
        exp[power] = exp[power - ORDER]
    return exp, log


EXP, LOG = build_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inverse(b))


def alpha_power(exponent):
    return EXP[exponent % ORDER]


# Polynomials are lists of coefficients, index i holding the coefficient of x^i

def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(left, right):
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        if a == 0:
            continue
        for j, b in enumerate(right):
            product[i + j] ^= mul(a, b)
    return product


def poly_degree(coefficients):
    for i in range(len(coefficients) - 1, -1, -1):
        if coefficients[i]:
            return i
    return -1


def poly_derivative(coefficients):
    # Characteristic 2, so only odd powers survive
    return [coefficients[i] if i % 2 else 0 for i in range(1, len(coefficients))]
