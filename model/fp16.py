"""Bit-exact binary16 arithmetic of the tile: the FMA and the compare and select unit.

Values are 16-bit patterns held in Python ints. The FMA forms the exact sum as an integer
times a power of two and rounds it once. The same rounding on Fractions is kept beside it,
and the self-check holds the two paths to each other.
"""

from fractions import Fraction

CANONICAL_NAN = 0x7E00
POSITIVE_ZERO = 0x0000
NEGATIVE_ZERO = 0x8000
ONE = 0x3C00

CMP_PASS = 0
CMP_ABS = 1
CMP_MIN = 2
CMP_THRESHOLD = 3
CMP_SELECT = 4


def is_nan(bits):
    return (bits & 0x7C00) == 0x7C00 and (bits & 0x03FF) != 0


def is_infinite(bits):
    return (bits & 0x7FFF) == 0x7C00


def sign(bits):
    return (bits >> 15) & 1


def to_fraction(bits):
    """Value of a finite pattern, subnormals included."""
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0:
        value = Fraction(fraction, 1 << 24)
    else:
        significand = 1024 + fraction
        shift = exponent - 25
        if shift >= 0:
            value = Fraction(significand << shift)
        else:
            value = Fraction(significand, 1 << -shift)
    return -value if sign(bits) else value


def to_float(bits):
    if is_nan(bits):
        return float("nan")
    if is_infinite(bits):
        return float("-inf") if sign(bits) else float("inf")
    return float(to_fraction(bits))


def flush(bits):
    """Replace a subnormal pattern by a zero of the same sign."""
    if (bits & 0x7C00) == 0 and (bits & 0x03FF) != 0:
        return bits & 0x8000
    return bits


def round_fraction(value):
    """Round a non-zero rational once to 11 significant bits, then apply the range rules."""
    negative = value < 0
    magnitude = -value if negative else value
    numerator = magnitude.numerator
    denominator = magnitude.denominator

    # floor(log2(magnitude)) from the bit lengths, corrected by one compare
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < (denominator << exponent):
            exponent -= 1
    else:
        if (numerator << -exponent) < denominator:
            exponent -= 1

    # significand in [1024, 2048) before rounding
    shift = exponent - 10
    if shift >= 0:
        scaled_numerator = numerator
        scaled_denominator = denominator << shift
    else:
        scaled_numerator = numerator << -shift
        scaled_denominator = denominator
    quotient, remainder = divmod(scaled_numerator, scaled_denominator)
    twice = 2 * remainder
    if twice > scaled_denominator or (twice == scaled_denominator and quotient & 1):
        quotient += 1
    if quotient == 2048:
        quotient = 1024
        exponent += 1

    sign_bit = 0x8000 if negative else 0
    if exponent >= 16:
        return sign_bit | 0x7C00
    if exponent < -14:
        return sign_bit
    return sign_bit | ((exponent + 15) << 10) | (quotient - 1024)


def fma(a, b, c, negate_product=False, negate_addend=False, b_one=False, c_zero=False):
    """One lane of the FMA: (-1)^negate_product * a * b + (-1)^negate_addend * c."""
    if b_one:
        b = ONE
    if c_zero:
        c = NEGATIVE_ZERO
    a = flush(a)
    b = flush(b)
    c = flush(c)

    product_sign = sign(a) ^ sign(b) ^ int(bool(negate_product))
    addend_sign = sign(c) ^ int(bool(negate_addend))

    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    a_zero = (a & 0x7FFF) == 0
    b_zero = (b & 0x7FFF) == 0
    product_infinite = is_infinite(a) or is_infinite(b)
    if product_infinite and (a_zero or b_zero):
        return CANONICAL_NAN
    addend_infinite = is_infinite(c)
    if product_infinite and addend_infinite and product_sign != addend_sign:
        return CANONICAL_NAN
    if product_infinite:
        return (product_sign << 15) | 0x7C00
    if addend_infinite:
        return (addend_sign << 15) | 0x7C00

    addend_zero = (c & 0x7FFF) == 0
    if a_zero or b_zero:
        if not addend_zero:
            return (addend_sign << 15) | (c & 0x7FFF)
        return NEGATIVE_ZERO if (product_sign and addend_sign) else POSITIVE_ZERO

    # Exact sum as an integer times a power of two
    a_significand, a_exponent = _unpack(a)
    b_significand, b_exponent = _unpack(b)
    c_significand, c_exponent = _unpack(c)
    if addend_zero:
        c_significand = 0
    product = a_significand * b_significand
    product_exponent = a_exponent + b_exponent
    if product_sign:
        product = -product
    if addend_sign:
        c_significand = -c_significand
    if product_exponent >= c_exponent:
        total = (product << (product_exponent - c_exponent)) + c_significand
        total_exponent = c_exponent
    else:
        total = product + (c_significand << (c_exponent - product_exponent))
        total_exponent = product_exponent
    if total == 0:
        return POSITIVE_ZERO
    return round_dyadic(total, total_exponent)


def _unpack(bits):
    """Significand and exponent of a normal pattern, value = significand * 2^exponent."""
    return 1024 + (bits & 0x3FF), ((bits >> 10) & 0x1F) - 25


def round_dyadic(integer, exponent):
    """Round integer * 2^exponent once to 11 significant bits, then apply the range rules."""
    negative = integer < 0
    magnitude = -integer if negative else integer
    extra = magnitude.bit_length() - 11
    if extra > 0:
        quotient = magnitude >> extra
        remainder = magnitude - (quotient << extra)
        half = 1 << (extra - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 2048:
            quotient = 1024
            extra += 1
        magnitude = quotient
        exponent += extra
    else:
        magnitude <<= -extra
        exponent += extra
    # value = magnitude * 2^exponent with magnitude in [1024, 2048)
    binary_exponent = exponent + 10
    sign_bit = 0x8000 if negative else 0
    if binary_exponent >= 16:
        return sign_bit | 0x7C00
    if binary_exponent < -14:
        return sign_bit
    return sign_bit | ((binary_exponent + 15) << 10) | (magnitude - 1024)


def fma_rational(a, b, c, negate_product=False, negate_addend=False):
    """The FMA's rounding path on Fractions, for cross-checking finite non-zero cases."""
    a = flush(a)
    b = flush(b)
    c = flush(c)
    product = to_fraction(a) * to_fraction(b)
    if negate_product:
        product = -product
    addend = to_fraction(c)
    if negate_addend:
        addend = -addend
    total = product + addend
    if total == 0:
        return None
    return round_fraction(total)


def order_key(bits):
    """Key that orders non-NaN patterns by value, with -0 just below +0."""
    if sign(bits):
        return -(bits & 0x7FFF) - 1
    return bits


def compare(operation, a, b, select_b=False):
    """One lane of the compare unit. select_b is this lane's lane_mask bit."""
    if operation == CMP_PASS:
        return a
    if operation == CMP_ABS:
        return a & 0x7FFF
    if operation == CMP_MIN:
        if is_nan(a) or is_nan(b):
            return CANONICAL_NAN
        return a if order_key(a) <= order_key(b) else b
    if operation == CMP_THRESHOLD:
        if is_nan(a) or is_nan(b):
            return CANONICAL_NAN
        return a if (a & 0x7FFF) >= (b & 0x7FFF) else POSITIVE_ZERO
    if operation == CMP_SELECT:
        return b if select_b else a
    return a


def fma_row(a, b, c, **flags):
    return tuple(fma(a[i], b[i], c[i], **flags) for i in range(len(a)))


def compare_row(operation, a, b, lane_mask=0):
    return tuple(compare(operation, a[i], b[i], (lane_mask >> i) & 1) for i in range(len(a)))


def from_float(value):
    """Nearest pattern to a Python float, ties to even, with the FMA's range rules."""
    if value != value:
        return CANONICAL_NAN
    if value in (float("inf"), float("-inf")):
        return 0xFC00 if value < 0 else 0x7C00
    if value == 0:
        return NEGATIVE_ZERO if str(value).startswith("-") else POSITIVE_ZERO
    return round_fraction(Fraction(value))


def _find_near_minimum(round_up):
    """FMA whose exact result lies just below 2^-14, rounding to 2^-14 or staying below it."""
    limit = Fraction(1, 1 << 14)
    for a in range(0x2801, 0x2840):
        for b in range(0x27C0, 0x27FF):
            product = to_fraction(a) * to_fraction(b)
            c = round_fraction(product - limit)
            total = product - to_fraction(c)
            if not 0 < total < limit:
                continue
            rounds_up = limit - total <= limit / 4096
            if rounds_up == round_up:
                return fma(a, b, c, negate_addend=True)
    raise AssertionError("no case found")


def _self_check():
    def check(name, got, expected):
        if got != expected:
            raise AssertionError(f"{name}: got {got:#06x}, expected {expected:#06x}")

    h = from_float

    # Round trip of every finite normal pattern through the rational value
    for bits in range(0x10000):
        if is_nan(bits) or is_infinite(bits) or flush(bits) != bits:
            continue
        if (bits & 0x7FFF) == 0:
            continue
        check("round trip", round_fraction(to_fraction(bits)), bits)

    # Exact ties round to even at several exponents
    for exponent in (-14, -3, 0, 5, 14):
        base = Fraction(2) ** exponent
        ulp = base / 1024
        even = round_fraction(base)
        odd = round_fraction(base + ulp)
        check("tie down to even", round_fraction(base + ulp / 2), even)
        check("tie up to even", round_fraction(base + ulp + ulp / 2), odd + 1)
    check("fma tie", fma(h(1.0), h(1.0), h(2.0 ** -11)), h(1.0))
    check("fma tie odd", fma(h(1.0 + 2.0 ** -10), h(1.0), h(2.0 ** -11)), h(1.0 + 2.0 ** -9))

    # Overflow to infinity, largest finite value kept
    check("largest", fma(h(65504.0), h(1.0), h(0.0)), 0x7BFF)
    check("overflow", fma(h(65504.0), h(1.0), h(16.0)), 0x7C00)
    check("no overflow", fma(h(65504.0), h(1.0), h(15.0)), 0x7BFF)
    check("overflow negative", fma(h(256.0), h(-256.0), h(0.0)), 0xFC00)

    # Results at and below 2^-14
    tiny = 2.0 ** -14
    check("at minimum", fma(h(tiny), h(1.0), h(0.0)), 0x0400)
    check("product below minimum", fma(h(tiny), h(0.5), h(0.0)), 0x0000)
    check("negative below minimum", fma(h(-tiny), h(0.5), h(0.0)), 0x8000)
    check("just under minimum", fma(0x3BFF, h(tiny), h(0.0)), 0x0000)
    check("rounds up to minimum", _find_near_minimum(True), 0x0400)
    check("rounds below minimum", _find_near_minimum(False), 0x0000)
    check("difference below minimum", fma(h(tiny * 1.5), h(1.0), h(-tiny), ), 0x0000)

    # Subnormal operands are flushed
    check("subnormal a", fma(0x0001, h(1.0), h(0.0)), 0x0000)
    check("subnormal c", fma(h(0.0), h(1.0), 0x83FF), 0x0000)
    check("negative subnormal c", fma(h(-0.0), h(1.0), 0x83FF), 0x8000)

    # Cancellation and the signs of exact zeros
    check("cancel", fma(h(3.0), h(2.0), h(-6.0)), 0x0000)
    check("cancel negative", fma(h(-3.0), h(2.0), h(6.0)), 0x0000)
    check("zeros positive", fma(h(0.0), h(1.0), h(-0.0)), 0x0000)
    check("zeros negative", fma(h(-0.0), h(1.0), h(-0.0)), 0x8000)
    check("zeros negated", fma(h(0.0), h(1.0), h(0.0), negate_product=True, negate_addend=True), 0x8000)
    check("zero product addend", fma(h(0.0), h(5.0), h(-2.5)), h(-2.5))
    check("c_zero sign", fma(h(0.0), h(1.0), h(7.0), c_zero=True), 0x0000)
    check("b_one", fma(h(3.0), h(100.0), h(1.0), b_one=True), h(4.0))
    check("partial cancel", fma(h(1.0 + 2.0 ** -10), h(1.0 - 2.0 ** -11), h(-1.0)), h(2.0 ** -11 - 2.0 ** -21))

    # NaN and infinity
    inf = 0x7C00
    check("nan a", fma(0x7C01, h(1.0), h(1.0)), CANONICAL_NAN)
    check("nan c", fma(h(1.0), h(1.0), 0xFE00), CANONICAL_NAN)
    check("inf times zero", fma(inf, h(0.0), h(1.0)), CANONICAL_NAN)
    check("inf times subnormal", fma(inf, 0x0001, h(1.0)), CANONICAL_NAN)
    check("inf minus inf", fma(inf, h(1.0), inf, negate_addend=True), CANONICAL_NAN)
    check("inf plus inf", fma(inf, h(1.0), inf), inf)
    check("inf product sign", fma(inf, h(-2.0), h(5.0)), 0xFC00)
    check("inf addend", fma(h(65504.0), h(65504.0), 0xFC00), 0xFC00)
    check("inf addend negated", fma(h(1.0), h(1.0), inf, negate_addend=True), 0xFC00)

    # Integer path against the rational path on random finite operands
    import random
    generator = random.Random(7)
    for _ in range(20000):
        a = generator.randrange(0x0000, 0x7C00) | (generator.randrange(2) << 15)
        b = generator.randrange(0x0000, 0x7C00) | (generator.randrange(2) << 15)
        c = generator.randrange(0x0000, 0x7C00) | (generator.randrange(2) << 15)
        if generator.randrange(4) == 0:
            b = generator.randrange(0x3800, 0x4400)
        negate_product = bool(generator.randrange(2))
        negate_addend = bool(generator.randrange(2))
        if (flush(a) & 0x7FFF) == 0 or (flush(b) & 0x7FFF) == 0:
            continue
        expected = fma_rational(a, b, c, negate_product, negate_addend)
        if expected is None:
            expected = POSITIVE_ZERO
        check("random", fma(a, b, c, negate_product, negate_addend), expected)

    # Compare and select
    check("min", compare(CMP_MIN, h(1.0), h(-2.0)), h(-2.0))
    check("min zeros", compare(CMP_MIN, 0x0000, 0x8000), 0x8000)
    check("min equal keeps a", compare(CMP_MIN, h(2.0), h(2.0)), h(2.0))
    check("min nan", compare(CMP_MIN, h(1.0), 0x7D00), CANONICAL_NAN)
    check("min infinity", compare(CMP_MIN, 0xFC00, h(-65504.0)), 0xFC00)
    check("threshold keep", compare(CMP_THRESHOLD, h(-0.5), h(0.5)), h(-0.5))
    check("threshold kill", compare(CMP_THRESHOLD, h(-0.25), h(0.5)), 0x0000)
    check("threshold subnormal", compare(CMP_THRESHOLD, 0x0003, 0x8002), 0x0003)
    check("abs", compare(CMP_ABS, 0xFE00, 0), 0x7E00)
    check("select", compare(CMP_SELECT, 1, 2, True), 2)
    check("reserved", compare(6, 1, 2, True), 1)


if __name__ == "__main__":
    _self_check()
    print("fp16 self-check passed")
