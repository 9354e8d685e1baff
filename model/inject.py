# ============================================================================
# inject.py - syndrome change of a constant added after a butterfly
# ============================================================================

import dataclasses
import multiprocessing
import random

from .basis import ARRAY_LAYERS
from .checks import CheckError, require
from .gf import FIELD_BITS
from .schedule import GROUPS
from .transform import CT_BEATS, KEY_BEATS, SYNDROMES, fft_syndromes

# Mutant 14, product bit 0 of the multiplier of slot 1, unit 0
MUTANT_SLOT  = 1
MUTANT_UNIT  = 0
MUTANT_VALUE = 1
MUTANT_SEED  = 14

ZERO_KEY        = (0,) * KEY_BEATS
ZERO_CIPHERTEXT = (0,) * CT_BEATS
KEY_MASK        = sum(0x1FFF << (16 * q) for q in range(4))


@dataclasses.dataclass(frozen=True)
class Injection:
    """Constant added to the upper lane of unit k after the slot's layer.

    The unit's multiplier feeds the upper lane only, so a product bit that is
    inverted for every operand pair is exactly such a constant. Passes or
    groups of None mean all of them.
    """

    slot:   int
    unit:   int
    value:  int
    passes: frozenset = None
    groups: frozenset = None

    def applies(self, plan, layer, group):
        if self.slot >= len(plan.layers) or plan.layers[self.slot] != layer:
            return False
        if self.passes is not None and plan.number not in self.passes:
            return False
        return self.groups is None or group in self.groups


def sites(design, layers_per_pass, slot, unit):
    """Layer, lanes and twiddles of one unit in every pass."""
    found = []
    for plan, generator in zip(design.schedule(layers_per_pass).passes,
                               design.twiddles(layers_per_pass)):
        if slot >= len(plan.layers):
            continue
        layer = plan.layers[slot]
        low, high = plan.butterflies(layer)[unit]
        twiddles = {generator.twiddle(layer, g, low) for g in range(GROUPS)}
        found.append((plan.number, layer, low, high, len(twiddles)))
    return found


def injected_syndromes(design, layers_per_pass, injection, key=ZERO_KEY, ciphertext=ZERO_CIPHERTEXT):
    def add_constant(plan, layer, group, lanes):
        if injection.applies(plan, layer, group):
            _, high = plan.butterflies(layer)[injection.unit]
            lanes[high] ^= injection.value

    return fft_syndromes(design, layers_per_pass, list(key), list(ciphertext), after_layer=add_constant)


def syndrome_change(design, layers_per_pass, injection, key=ZERO_KEY, ciphertext=ZERO_CIPHERTEXT):
    """Syndromes with the injection XOR the syndromes without it."""
    clean = fft_syndromes(design, layers_per_pass, list(key), list(ciphertext))
    mutated = injected_syndromes(design, layers_per_pass, injection, key, ciphertext)
    return [x ^ y for x, y in zip(clean, mutated)]


def random_half():
    rng = random.Random(MUTANT_SEED)
    return frozenset(rng.sample(range(GROUPS), GROUPS // 2))


def nonzero(change):
    return sum(1 for s in change if s)


def random_case(seed):
    rng = random.Random(seed)
    key = [rng.getrandbits(64) & KEY_MASK for _ in range(KEY_BEATS)]
    ciphertext = [rng.getrandbits(16) for _ in range(CT_BEATS)]
    return key, ciphertext


# ----------------------------------------------------------------------------
# Sweep of every unit, bit and pass
# ----------------------------------------------------------------------------
def pass_sets(design, layers_per_pass):
    numbers = [plan.number for plan in design.schedule(layers_per_pass).passes]
    return [None] + [frozenset([n]) for n in numbers]


def sweep_one(arguments):
    design, layers_per_pass, slot, unit, bit, passes, groups = arguments
    injection = Injection(slot, unit, 1 << bit, passes, groups)
    return (slot, unit, bit, passes), nonzero(syndrome_change(design, layers_per_pass, injection))


def sweep(design, layers_per_pass, jobs, groups=None):
    work = []
    for slot in range(layers_per_pass):
        for unit in range(8):
            for bit in range(FIELD_BITS):
                for passes in pass_sets(design, layers_per_pass):
                    work.append((design, layers_per_pass, slot, unit, bit, passes, groups))
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            return dict(pool.map(sweep_one, work))
    return dict(map(sweep_one, work))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def describe_passes(passes):
    return "every pass" if passes is None else "pass %d" % min(passes)


def check_mutant_unit(design, layers_per_pass, results):
    lines = []
    for passes in pass_sets(design, layers_per_pass):
        counts = [results[(MUTANT_SLOT, MUTANT_UNIT, bit, passes)] for bit in range(FIELD_BITS)]
        lines.append("%-11s bits 0-12: %s non-zero syndromes" % (describe_passes(passes),
                                                                  " ".join(str(c) for c in counts)))
        bad = [bit for bit, count in enumerate(counts) if count]
        require(not bad, "slot %d unit %d, %s: bits %s change %s syndromes", MUTANT_SLOT, MUTANT_UNIT,
                describe_passes(passes), bad, [counts[b] for b in bad])
    return lines


def check_every_unit(design, layers_per_pass, results):
    lines = []
    for slot in range(layers_per_pass):
        for unit in range(8):
            runs = [key for key in results if key[:2] == (slot, unit)]
            changed = [key for key in runs if results[key]]
            require(not changed, "slot %d unit %d: %d of its injections change the syndromes",
                    slot, unit, len(changed))
        lines.append("slot %d units 0-7: %d injections each, all with no change" % (slot, len(runs)))
    return lines


def check_partial_groups(design, layers_per_pass):
    """Injections into part of the groups must change the syndromes."""
    lines = []
    partial = [
        ("group 0 only", frozenset([0])),
        ("random half of the groups", random_half()),
    ]
    for name, groups in partial:
        injection = Injection(MUTANT_SLOT, MUTANT_UNIT, MUTANT_VALUE, None, groups)
        count = nonzero(syndrome_change(design, layers_per_pass, injection))
        require(count > 0, "%s, every pass: no syndrome changes", name)
        lines.append("%-26s every pass: %3d of %d syndromes change" % (name, count, SYNDROMES))
    return lines


def check_subspaces(design, layers_per_pass):
    """Groups with only their top n group bits free.

    The change must vanish from n = 8 - d on and not below it, so the degree
    bound of the Marcy-SYN reference model, section 7.3, is met exactly.
    """
    lines = []
    for plan in design.schedule(layers_per_pass).passes:
        if MUTANT_SLOT >= len(plan.layers):
            continue
        layer = plan.layers[MUTANT_SLOT]
        counts = []
        for free in range(len(plan.group_bits) + 1):
            groups = frozenset(g << (len(plan.group_bits) - free) for g in range(1 << free))
            injection = Injection(MUTANT_SLOT, MUTANT_UNIT, MUTANT_VALUE, frozenset([plan.number]), groups)
            counts.append(nonzero(syndrome_change(design, layers_per_pass, injection)))
        first_zero = next((n for n, c in enumerate(counts) if c == 0), None)
        bound = ARRAY_LAYERS - layer
        require(first_zero == bound and not any(counts[first_zero:]),
                "pass %d layer %d: non-zero syndromes by free group bits %s, expected zero from %d on",
                plan.number, layer, counts, bound)
        lines.append("pass %d layer %d, top n group bits free, n = 0..%d: %s" % (
            plan.number, layer, len(plan.group_bits), " ".join(str(c) for c in counts)))
    return lines


def check_input_independence(design, layers_per_pass):
    key, ciphertext = random_case(MUTANT_SEED)
    for groups in (None, frozenset([0])):
        injection = Injection(MUTANT_SLOT, MUTANT_UNIT, MUTANT_VALUE, None, groups)
        with_case = syndrome_change(design, layers_per_pass, injection, key, ciphertext)
        with_zero = syndrome_change(design, layers_per_pass, injection)
        require(with_case == with_zero, "%s: the change on a random case differs from the change on "
                "zero inputs", "every group" if groups is None else "group 0")
    return ["random case (seed %d): same change as on zero inputs, for every group and for group 0"
            % MUTANT_SEED]


def run(design, layers_per_pass, jobs, groups=None):
    """Run every check and print one line per result.

    Groups other than None restrict the sweep, which must then fail.
    """
    failed = 0
    passed = 0
    for plan_number, layer, low, high, twiddles in sites(design, layers_per_pass, MUTANT_SLOT, MUTANT_UNIT):
        print("site  pass %d layer %d lanes %2d and %2d, %3d twiddles over %d groups"
              % (plan_number, layer, low, high, twiddles, GROUPS))

    if groups is not None:
        print("sweep restricted to %d of %d groups" % (len(groups), GROUPS))
    results = sweep(design, layers_per_pass, jobs, groups)
    checks = [
        ("mutant_unit", lambda: check_mutant_unit(design, layers_per_pass, results)),
        ("every_unit",  lambda: check_every_unit(design, layers_per_pass, results)),
        ("partial",     lambda: check_partial_groups(design, layers_per_pass)),
        ("subspaces",   lambda: check_subspaces(design, layers_per_pass)),
        ("inputs",      lambda: check_input_independence(design, layers_per_pass)),
    ]
    for name, function in checks:
        try:
            lines = function()
        except CheckError as error:
            failed += 1
            print("FAIL %-12s %s" % (name, error))
            continue
        except Exception as error:
            failed += 1
            print("FAIL %-12s crashed: %s: %s" % (name, type(error).__name__, error))
            continue
        passed += 1
        print("PASS %s" % name)
        for line in lines:
            print("     %s" % line)
    print("model inject: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0
