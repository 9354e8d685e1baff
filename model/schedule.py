# ============================================================================
# schedule.py - passes, groups, bank map and twiddle generation
# ============================================================================

from .basis import ARRAY_LAYERS
from .gf import FIELD_BITS

GROUPS      = 512
LANES       = 16
BANKS       = 8
GROUP_BITS  = 9


# ----------------------------------------------------------------------------
# Bank map
# ----------------------------------------------------------------------------
def bank_of(index):
    return ((index >> 1) ^ (index >> 4) ^ (index >> 7) ^ (index >> 10)) & 7


def address_of(index):
    return index >> 4


def lane_of(index):
    return index & 1


# ----------------------------------------------------------------------------
# Pass structure
# ----------------------------------------------------------------------------
def group_low_bit(first_layer):
    return max(1, first_layer)


class PassPlan:
    """Layers, group bits and lane order of one pass."""

    def __init__(self, number, layers, low_bit):
        self.number  = number
        self.layers  = layers
        self.low_bit = low_bit

        self.varying    = [0, low_bit, low_bit + 1, low_bit + 2]
        self.group_bits = [b for b in range(1, FIELD_BITS) if b not in self.varying]

        self.lane_bit = {}
        for d in layers:
            if d not in self.varying:
                self.lane_bit[d] = None
            else:
                self.lane_bit[d] = self.varying.index(d)

        self.elements = [[self.element(g, l) for l in range(LANES)] for g in range(GROUPS)]

    def element(self, group, lane):
        index = 0
        for k, b in enumerate(self.varying):
            index |= ((lane >> k) & 1) << b
        for k, b in enumerate(self.group_bits):
            index |= ((group >> k) & 1) << b
        return index

    def butterflies(self, layer):
        bit = self.lane_bit[layer]
        if bit is None:
            raise ValueError("layer %d does not vary inside the groups of pass %d" % (layer, self.number))
        return [(l, l | (1 << bit)) for l in range(LANES) if not (l >> bit) & 1]


class Schedule:
    """Passes of the transform at one setting of LAYERS_PER_PASS."""

    def __init__(self, layers_per_pass, low_bit=group_low_bit):
        if layers_per_pass not in (1, 2, 3):
            raise ValueError("LAYERS_PER_PASS must be 1, 2 or 3")
        self.layers_per_pass = layers_per_pass
        self.passes = []
        first = 0
        while first < ARRAY_LAYERS:
            layers = list(range(first, min(first + layers_per_pass, ARRAY_LAYERS)))
            self.passes.append(PassPlan(len(self.passes), layers, low_bit(first)))
            first += layers_per_pass


# ----------------------------------------------------------------------------
# Twiddle generation
# ----------------------------------------------------------------------------
class Twiddles:
    """Group term stepped with the group counter, plus a lane constant."""

    def __init__(self, plan, recursion, lane_constants=True):
        self.plan = plan
        self.group_term = {}
        self.lane_constant = {}

        for d in plan.layers:
            step = [recursion.K[d][b] if b > d else 0 for b in plan.group_bits]

            # Group term, one step per increment of g
            terms = [0] * GROUPS
            for g in range(1, GROUPS):
                term = terms[g - 1]
                flipped = g ^ (g - 1)
                for k in range(GROUP_BITS):
                    if (flipped >> k) & 1:
                        term ^= step[k]
                terms[g] = term
            self.group_term[d] = terms

            # Lane constant from the varying bits above the layer
            constants = [0] * LANES
            if lane_constants:
                for lane in range(LANES):
                    for k, b in enumerate(plan.varying):
                        if b > d and (lane >> k) & 1:
                            constants[lane] ^= recursion.K[d][b]
            self.lane_constant[d] = constants

    def twiddle(self, layer, group, lane):
        return self.group_term[layer][group] ^ self.lane_constant[layer][lane]
