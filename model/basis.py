# ============================================================================
# basis.py - field basis and the transform's recursion constants
# ============================================================================

from .gf import FIELD_BITS, inv, mul

# beta_1 .. beta_13 = x^12, x^11, ..., x, 1
FIELD_BASIS = tuple(1 << (FIELD_BITS - 1 - k) for k in range(FIELD_BITS))

ARRAY_LAYERS = 8


class Recursion:
    """sigma_d, gamma_d and the twiddle constants K[d][b] of one basis."""

    def __init__(self, basis=FIELD_BASIS):
        if len(basis) != FIELD_BITS:
            raise ValueError("a basis of GF(2^13) has 13 elements, not %d" % len(basis))
        self.basis = tuple(basis)
        self.sigma = []
        self.gamma = []

        # Depth d+1 from depth d
        depth_basis = list(basis)
        for d in range(FIELD_BITS):
            scale = depth_basis[-1]
            if scale == 0:
                raise ValueError("sigma_%d is 0, so the basis is linearly dependent" % d)
            scale_inv = inv(scale)
            gamma = [mul(b, scale_inv) for b in depth_basis[:-1]]
            self.sigma.append(scale)
            self.gamma.append(gamma)
            depth_basis = [mul(g, g) ^ g for g in gamma]

        # Twiddle constants, K[d][b] for index bits b above layer d
        self.K = [[0] * FIELD_BITS for _ in range(ARRAY_LAYERS)]
        for d in range(ARRAY_LAYERS):
            for b in range(d + 1, FIELD_BITS):
                self.K[d][b] = self.gamma[d][FIELD_BITS - 1 - b]

    def twiddle(self, layer, index):
        twiddle = 0
        for b in range(layer + 1, FIELD_BITS):
            if (index >> b) & 1:
                twiddle ^= self.K[layer][b]
        return twiddle

    def point(self, index):
        # Index bit b selects beta_(13-b): evaluation order is the
        # transform's natural output index with its bits reversed.
        point = 0
        for b in range(FIELD_BITS):
            if (index >> b) & 1:
                point ^= self.basis[FIELD_BITS - 1 - b]
        return point
