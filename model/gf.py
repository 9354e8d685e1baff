# ============================================================================
# gf.py - GF(2^13) arithmetic on log and antilog tables
# ============================================================================

FIELD_BITS = 13
FIELD_SIZE = 1 << FIELD_BITS
ORDER      = FIELD_SIZE - 1
POLY       = 0x201B                    # x^13 + x^4 + x^3 + x + 1


def mul_shift(a, b, poly=POLY):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & FIELD_SIZE:
            a ^= poly
    return product


def build_tables(poly=POLY):
    # The multiplicative group has prime order 8191, so x generates it
    # whenever the polynomial is irreducible. A reducible polynomial shows
    # up as a repeated power of x.
    antilog = [0] * (2 * ORDER)
    log     = [-1] * FIELD_SIZE
    a = 1
    for e in range(ORDER):
        if log[a] >= 0:
            raise ValueError("x has order %d under polynomial 0x%X, not %d" % (e, poly, ORDER))
        antilog[e]         = a
        antilog[e + ORDER] = a
        log[a]             = e
        a = mul_shift(a, 2, poly)
    return antilog, log


ANTILOG, LOG = build_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return ANTILOG[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^13)")
    return ANTILOG[(ORDER - LOG[a]) % ORDER]


def power(a, e):
    if e == 0:
        return 1
    if a == 0:
        return 0
    return ANTILOG[(LOG[a] * e) % ORDER]
