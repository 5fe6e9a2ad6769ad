"""GF(2^8) and Reed-Solomon reference model for the C1 and C2 codes."""

import random

PRIMITIVE = 0x11D
PARITY = 10
T = 5

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("GF inverse of zero")
    return EXP[255 - LOG[a]]


def power(a, exponent):
    if a == 0:
        return 0
    return EXP[(LOG[a] * exponent) % 255]


def poly_eval(coefficients, x):
    """Evaluate sum coefficients[k] x^k."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result


def generator():
    """Generator polynomial with roots alpha^0..alpha^9, lowest power first."""
    g = [1]
    for i in range(PARITY):
        g = poly_mul(g, [EXP[i], 1])
    return g


GENERATOR = generator()


def encode(message):
    """Systematic encoder. Byte 0 is the highest power, parity is last."""
    # Message polynomial times x^10, highest power first
    remainder = list(message) + [0] * PARITY
    g_high = list(reversed(GENERATOR))
    for i in range(len(message)):
        factor = remainder[i]
        if factor:
            for j in range(1, PARITY + 1):
                remainder[i + j] ^= mul(g_high[j], factor)
    return list(message) + remainder[len(message):]


def syndromes(word):
    """S_i = r(alpha^i) by Horner in arrival order."""
    result = [0] * PARITY
    for byte in word:
        for i in range(PARITY):
            result[i] = mul(result[i], EXP[i]) ^ byte
    return result


def berlekamp_massey(s):
    """Textbook Berlekamp-Massey with inverses. Returns (Lambda, L)."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    previous_discrepancy = 1
    for r in range(PARITY):
        discrepancy = s[r]
        for i in range(1, length + 1):
            discrepancy ^= mul(locator[i], s[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, inverse(previous_discrepancy))
        updated = list(locator)
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= mul(scale, previous[i])
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def ribm(s):
    """Bit-exact model of the hardware solver. Returns (lambda[6], omega[5], L)."""
    elements = 3 * T + 1
    delta = [0] * elements
    theta = [0] * elements
    for i in range(2 * T):
        delta[i] = s[i]
        theta[i] = s[i]
    delta[elements - 1] = 1
    theta[elements - 1] = 1
    gamma = 1
    k = 0
    for _ in range(2 * T):
        upper = delta[1:] + [0]
        new_delta = [mul(gamma, upper[i]) ^ mul(delta[0], theta[i]) for i in range(elements)]
        if delta[0] != 0 and k >= 0:
            theta = upper
            gamma = delta[0]
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta
    return delta[T:2 * T + 1], delta[0:T], (2 * T - k) // 2


def decode(word):
    """Classical decoder. Returns (corrected word, error count, correctable)."""
    n = len(word)
    s = syndromes(word)
    locator, length = berlekamp_massey(s)
    if length > T:
        return list(word), 0, False
    # Omega = Lambda * S mod x^10
    evaluator = poly_mul(locator[:length + 1], s)[:PARITY]
    derivative = [locator[k] if k % 2 else 0 for k in range(1, length + 1)]
    roots = [j for j in range(n)
             if poly_eval(locator[:length + 1], EXP[(j + 256 - n) % 255]) == 0]
    if len(roots) != length:
        return list(word), 0, False
    corrected = list(word)
    for j in roots:
        x_inverse = EXP[(j + 256 - n) % 255]
        # b = 0: e = X * Omega(X^-1) / Lambda'(X^-1)
        x = inverse(x_inverse)
        value = mul(mul(x, poly_eval(evaluator, x_inverse)),
                    inverse(poly_eval(derivative, x_inverse)))
        corrected[j] ^= value
    return corrected, length, True


def random_codeword(n, rng):
    return encode([rng.randrange(256) for _ in range(n - PARITY)])


def add_errors(word, count, rng):
    received = list(word)
    for j in rng.sample(range(len(word)), count):
        received[j] ^= rng.randrange(1, 256)
    return received


if __name__ == "__main__":
    rng = random.Random(1)
    for n in (240, 64):
        for trial in range(200):
            word = random_codeword(n, rng)
            assert syndromes(word) == [0] * PARITY
            errors = trial % 6
            received = add_errors(word, errors, rng)
            corrected, count, ok = decode(received)
            assert ok and count == errors and corrected == word
            lam, om, length = ribm(syndromes(received))
            assert length == errors
    print("model self-check passed")
