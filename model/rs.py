"""Reed-Solomon codes of the chip: RS(240,230) along a row (C1), RS(64,54) down a column (C2)."""

from dataclasses import dataclass, field

from gf256 import mul, inverse, alpha_power, poly_eval, poly_mul, poly_degree, poly_derivative

PARITY = 10
T = 5


def generator_polynomial(parity=PARITY):
    generator = [1]
    for i in range(parity):
        generator = poly_mul(generator, [alpha_power(i), 1])
    return generator


GENERATOR = generator_polynomial()


@dataclass
class Decode:
    status: str
    count: int
    word: list
    positions: list = field(default_factory=list)
    length: int = 0
    degree: int = 0
    roots: int = 0
    locator: list = field(default_factory=list)
    syndromes: list = field(default_factory=list)

    @property
    def correctable(self):
        return self.status != "uncorrectable"

    @property
    def robust(self):
        """True when every usual way of reading the locator gives the same verdict and count.

        The Berlekamp-Massey length and the degree of the locator agree and are at most T, and
        the inversionless solver, which keeps only T + 1 locator coefficients, finds the same
        degree.
        """
        if self.status == "clean":
            return True
        if self.length != self.degree or self.length > T:
            return False
        return poly_degree(ribm_locator(self.syndromes)) == self.degree


class Code:
    def __init__(self, n, k=None):
        self.n = n
        self.k = n - PARITY if k is None else k
        assert self.n - self.k == PARITY

    # Byte j of a word is the coefficient of x^(n-1-j)

    def locator_of(self, position):
        return alpha_power(self.n - 1 - position)

    def encode(self, message):
        assert len(message) == self.k
        remainder = [0] * PARITY
        for byte in message:
            feedback = byte ^ remainder[PARITY - 1]
            for i in range(PARITY - 1, 0, -1):
                remainder[i] = remainder[i - 1] ^ mul(feedback, GENERATOR[i])
            remainder[0] = mul(feedback, GENERATOR[0])
        return list(message) + remainder[::-1]

    def syndromes(self, word):
        assert len(word) == self.n
        result = []
        for i in range(PARITY):
            x = alpha_power(i)
            value = 0
            for byte in word:
                value = mul(value, x) ^ byte
            result.append(value)
        return result

    def is_codeword(self, word):
        return not any(self.syndromes(word))

    def decode(self, word):
        syndromes = self.syndromes(word)
        if not any(syndromes):
            return Decode("clean", 0, list(word), locator=[1], syndromes=syndromes)

        locator, length = berlekamp_massey(syndromes)
        degree = poly_degree(locator)
        positions = [j for j in range(self.n)
                     if poly_eval(locator, inverse(self.locator_of(j))) == 0]
        result = Decode("uncorrectable", degree, list(word), positions,
                        length, degree, len(positions), locator, syndromes)
        if degree < 1 or degree > T or len(positions) != degree:
            return result

        # Forney with the first root at alpha^0
        evaluator = poly_mul(syndromes, locator)[:PARITY]
        derivative = poly_derivative(locator)
        corrected = list(word)
        for j in positions:
            x = self.locator_of(j)
            x_inverse = inverse(x)
            value = mul(x, mul(poly_eval(evaluator, x_inverse),
                               inverse(poly_eval(derivative, x_inverse))))
            corrected[j] ^= value
        result.status = "corrected"
        result.word = corrected
        return result


def berlekamp_massey(syndromes):
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    last = 1
    for r, syndrome in enumerate(syndromes):
        discrepancy = syndrome
        for i in range(1, length + 1):
            discrepancy ^= mul(locator[i], syndromes[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        saved = list(locator)
        scale = mul(discrepancy, inverse(last))
        for i in range(PARITY + 1 - shift):
            locator[i + shift] ^= mul(scale, previous[i])
        if 2 * length <= r:
            length = r + 1 - length
            previous = saved
            last = discrepancy
            shift = 1
        else:
            shift += 1
    return locator, length


def ribm_locator(syndromes, t=T):
    """Locator as the reformulated inversionless solver leaves it, coefficients 0 to t only.

    The result is the Berlekamp-Massey locator times a nonzero constant whenever the errors
    are correctable, and is used to check that a test pattern is read the same way by both.
    """
    size = 3 * t + 1
    delta = list(syndromes) + [0] * (size - 2 * t)
    delta[3 * t] = 1
    theta = list(delta)
    k = 0
    gamma = 1
    for _ in range(2 * t):
        head = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [mul(gamma, shifted[i]) ^ mul(head, theta[i]) for i in range(size)]
        if head != 0 and k >= 0:
            theta = shifted
            gamma = head
            k = -k - 1
        else:
            k += 1
        delta = new_delta
    return delta[t:2 * t + 1]


C1 = Code(240)
C2 = Code(64)
