# ============================================================================
# transform.py - pass-structured transform and direct power sums
# ============================================================================

from functools import reduce
from operator import xor

from .basis import ARRAY_LAYERS
from .gf import ANTILOG, FIELD_SIZE, LOG, ORDER, mul, power
from .schedule import BANKS, GROUPS, address_of, lane_of

SYNDROMES   = 256
KEY_BEATS   = 2048
CT_BEATS    = 512
WEIGHT_MASK = 0x1FFF


class Counts:
    """Field operations done by one run of the transform."""

    FIELDS = ("array_mul", "array_add", "twiddle_add", "coset_add", "radix_add", "twist_mul")

    def __init__(self):
        for name in self.FIELDS:
            setattr(self, name, 0)
        self.radix_steps = {}
        self.twist_by_depth = {}

    def as_dict(self):
        return {name: getattr(self, name) for name in self.FIELDS}


# ----------------------------------------------------------------------------
# Port images
# ----------------------------------------------------------------------------
def key_beats(weights):
    beats = []
    for n in range(KEY_BEATS):
        beat = 0
        for q in range(4):
            beat |= (weights[4 * n + q] & WEIGHT_MASK) << (16 * q)
        beats.append(beat)
    return beats


def ct_beats(bits):
    beats = []
    for n in range(CT_BEATS):
        beat = 0
        for k in range(16):
            beat |= (bits[16 * n + k] & 1) << k
        beats.append(beat)
    return beats


def gated_values(key, ciphertext):
    values = []
    for i in range(FIELD_SIZE):
        weight = (key[i >> 2] >> (16 * (i & 3))) & WEIGHT_MASK
        bit = (ciphertext[i >> 4] >> (i & 15)) & 1
        values.append(weight if bit else 0)
    return values


# ----------------------------------------------------------------------------
# Direct power sums
# ----------------------------------------------------------------------------
def direct_syndromes(values):
    syndromes = [0] * SYNDROMES
    value_logs = []
    point_logs = []
    for i, v in enumerate(values):
        if v == 0:
            continue
        if i == 0:
            syndromes[0] ^= v
            continue
        value_logs.append(LOG[v])
        point_logs.append(LOG[i])

    # Exponent of v_i * a(i)^j, advanced by log a(i) for each j
    exponents = value_logs
    for j in range(SYNDROMES):
        if exponents:
            syndromes[j] ^= reduce(xor, map(ANTILOG.__getitem__, exponents))
        exponents = [e + p - ORDER if e + p >= ORDER else e + p
                     for e, p in zip(exponents, point_logs)]
    return syndromes


# ----------------------------------------------------------------------------
# Transposed additive FFT by passes
# ----------------------------------------------------------------------------
def loader_read(key, ciphertext, group):
    # Loader group g is indices 16g .. 16g+15 at weight and ciphertext address g
    words = [key[4 * group + k] for k in range(4)]
    bits = ciphertext[group]
    lanes = []
    for offset in range(16):
        weight = (words[offset >> 2] >> (16 * (offset & 3))) & WEIGHT_MASK
        lanes.append(weight if (bits >> offset) & 1 else 0)
    return lanes


def run_array(design, layers_per_pass, key, ciphertext, counts, after_layer=None):
    schedule = design.schedule(layers_per_pass)
    twiddles = design.twiddles(layers_per_pass)
    bank_map = design.bank_map
    banks = [[0] * GROUPS for _ in range(BANKS)]
    cosets = [0] * SYNDROMES
    last = len(schedule.passes) - 1

    for plan, generator in zip(schedule.passes, twiddles):
        for g in design.group_order(plan.number):
            elements = plan.elements[g]

            # Read
            if plan.number == 0:
                if any(i >> 4 != g for i in elements):
                    raise ValueError("group %d of the first pass is not loader group %d" % (g, g))
                loaded = loader_read(key, ciphertext, g)
                lanes = [loaded[i & 15] for i in elements]
            else:
                lanes = []
                for i in elements:
                    word = banks[bank_map(i)][address_of(i)]
                    lanes.append((word >> (16 * lane_of(i))) & WEIGHT_MASK)

            # Layers
            for d in plan.layers:
                terms = generator.group_term[d][g]
                constants = generator.lane_constant[d]
                for low, high in plan.butterflies(d):
                    twiddle = terms ^ constants[low]
                    total = lanes[low] ^ lanes[high]
                    lanes[low] = total
                    lanes[high] ^= mul(twiddle, total)
                    counts.twiddle_add += 1
                    counts.array_mul += 1
                    counts.array_add += 2
                if after_layer is not None:
                    after_layer(plan, d, g, lanes)

            # Write back, or accumulate the coset sums in the last pass
            if plan.number == last:
                for i, v in zip(elements, lanes):
                    cosets[i & 0xFF] ^= v
                    counts.coset_add += 1
            else:
                for i, v in zip(elements, lanes):
                    bank = banks[bank_map(i)]
                    shift = 16 * lane_of(i)
                    word = bank[address_of(i)]
                    bank[address_of(i)] = (word & ~(0xFFFF << shift)) | (v << shift)

    # Every coset starts from its first element, which is a move
    counts.coset_add -= SYNDROMES
    return cosets


def radix_conversion(recursion, cosets, counts):
    values = list(cosets)
    for d in range(ARRAY_LAYERS - 1, -1, -1):
        n = ARRAY_LAYERS - d
        m = 1
        counts.radix_steps[d] = 0
        while n >= 2 and m <= 1 << (n - 2):
            for low, high in ((m, 2 * m), (2 * m, 3 * m)):
                for p in range(SYNDROMES):
                    if low <= (p >> d) % (4 * m) < high:
                        values[p + (m << d)] ^= values[p]
                        counts.radix_add += 1
                counts.radix_steps[d] += 1
            m *= 2

        # Twist by sigma_d^j
        sigma = recursion.sigma[d]
        counts.twist_by_depth[d] = 0
        if sigma != 1:
            for p in range(SYNDROMES):
                j = p >> d
                if j:
                    values[p] = mul(values[p], power(sigma, j))
                    counts.twist_mul += 1
                    counts.twist_by_depth[d] += 1
    return values


def fft_syndromes(design, layers_per_pass, key, ciphertext, counts=None, after_layer=None):
    if counts is None:
        counts = Counts()
    cosets = run_array(design, layers_per_pass, key, ciphertext, counts, after_layer)
    return radix_conversion(design.recursion, cosets, counts)
