# ============================================================================
# checks.py - checks of the arithmetic, schedule and cycle budget
# ============================================================================

import random

from . import cases, gf, pipeline
from .design import DEFAULT, LAYERS_PER_PASS
from .gf import FIELD_SIZE
from .schedule import BANKS, GROUPS, address_of, lane_of
from .transform import (Counts, ct_beats, direct_syndromes, fft_syndromes, gated_values,
                        key_beats)

SETTINGS = (1, 2, 3)


class CheckError(Exception):
    pass


def require(condition, message, *args):
    if not condition:
        raise CheckError(message % args)


# ----------------------------------------------------------------------------
# Field and basis
# ----------------------------------------------------------------------------
def check_field(design=DEFAULT, poly=gf.POLY):
    try:
        antilog, log = gf.build_tables(poly)
    except ValueError as error:
        raise CheckError(str(error))
    rng = random.Random(13)
    for _ in range(20000):
        a = rng.randrange(1, FIELD_SIZE)
        b = rng.randrange(1, FIELD_SIZE)
        require(antilog[log[a] + log[b]] == gf.mul_shift(a, b, poly),
                "log tables give a wrong product for %d * %d", a, b)
    return ["x has order 8191, 20,000 products match shift-and-add"]


def check_point_map(design=DEFAULT):
    try:
        recursion = design.recursion
    except ValueError as error:
        raise CheckError(str(error))
    for i in range(FIELD_SIZE):
        require(recursion.point(i) == i,
                "index %d evaluates at point %d, not a(i) = i", i, recursion.point(i))
    sigma = ", ".join(str(s) for s in recursion.sigma[:8])
    return ["a(i) = i for all 8,192 indices", "sigma_0..7 = %s" % sigma]


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
def check_bank_map(design=DEFAULT):
    bank_map = design.bank_map
    for layers_per_pass in SETTINGS:
        for plan in design.schedule(layers_per_pass).passes:
            seen = set()
            for g in range(GROUPS):
                words = {}
                for i in plan.elements[g]:
                    words.setdefault((bank_map(i), address_of(i)), set()).add(lane_of(i))
                banks = {bank for bank, _ in words}
                require(len(banks) == BANKS and all(len(l) == 2 for l in words.values()),
                        "L=%d pass %d group %d puts its words in banks %s", layers_per_pass,
                        plan.number, g, sorted(bank for bank, _ in words))
                seen.update(words)
            require(len(seen) == BANKS * GROUPS,
                    "L=%d pass %d covers %d of %d words", layers_per_pass,
                    plan.number, len(seen), BANKS * GROUPS)
    return ["8 banks per group, every word once per pass, all passes at L = 1, 2, 3"]


def check_loader_groups(design=DEFAULT):
    for layers_per_pass in SETTINGS:
        schedule = design.schedule(layers_per_pass)
        for plan in schedule.passes:
            for d in plan.layers:
                require(plan.lane_bit[d] is not None,
                        "L=%d: layer %d does not vary inside the groups of pass %d",
                        layers_per_pass, d, plan.number)

        first = schedule.passes[0]
        for g in range(GROUPS):
            for d in first.layers:
                for low, high in first.butterflies(d):
                    i = first.elements[g][low]
                    j = first.elements[g][high]
                    require(j == i | (1 << d), "L=%d group %d pairs %d with %d in layer %d",
                            layers_per_pass, g, i, j, d)
                    require(i >> 4 == g and j >> 4 == g,
                            "L=%d: layer %d butterfly (%d, %d) is outside loader group %d",
                            layers_per_pass, d, i, j, g)
    return ["every first-pass butterfly inside indices 16g .. 16g+15"]


def check_twiddles(design=DEFAULT):
    recursion = design.recursion
    checked = 0
    for layers_per_pass in SETTINGS:
        schedule = design.schedule(layers_per_pass)
        for plan, generator in zip(schedule.passes, design.twiddles(layers_per_pass)):
            for d in plan.layers:
                for g in range(GROUPS):
                    for low, _ in plan.butterflies(d):
                        i = plan.elements[g][low]
                        want = recursion.twiddle(d, i)
                        have = generator.twiddle(d, g, low)
                        require(have == want,
                                "L=%d pass %d layer %d group %d lane %d: twiddle %d, "
                                "direct definition %d", layers_per_pass, plan.number,
                                d, g, low, have, want)
                        checked += 1
    return ["%d butterflies, group term plus lane constant" % checked]


# ----------------------------------------------------------------------------
# Transform against direct sums
# ----------------------------------------------------------------------------
def random_inputs(seed):
    rng = random.Random(seed)
    density = (1.0, 0.5, 0.05, 0.002)[seed % 4]
    weights = [rng.randrange(FIELD_SIZE) for _ in range(FIELD_SIZE)]
    bits = [1 if rng.random() < density else 0 for _ in range(FIELD_SIZE)]
    return key_beats(weights), ct_beats(bits)


def check_transform(design=DEFAULT, seeds=range(100, 108)):
    for seed in seeds:
        key, ciphertext = random_inputs(seed)
        direct = direct_syndromes(gated_values(key, ciphertext))
        for layers_per_pass in SETTINGS:
            try:
                fft = fft_syndromes(design, layers_per_pass, key, ciphertext)
            except ValueError as error:
                raise CheckError("L=%d seed %d: %s" % (layers_per_pass, seed, error))
            wrong = [j for j in range(len(direct)) if fft[j] != direct[j]]
            require(not wrong, "L=%d seed %d: %d of 256 syndromes differ, first s_%d",
                    layers_per_pass, seed, len(wrong), wrong[0] if wrong else 0)
    return ["%d random cases at L = 1, 2, 3 equal the direct sums" % len(seeds)]


def check_cases(design=DEFAULT, root=cases.CASES_DIR):
    try:
        names = cases.verify(root)
    except ValueError as error:
        raise CheckError(str(error))
    return ["%d cases in tests/cases match the model" % len(names)]


# ----------------------------------------------------------------------------
# Counts and cycles
# ----------------------------------------------------------------------------
def expected_counts():
    butterflies = 8 * FIELD_SIZE // 2
    xor_steps = sum(2 * (7 - d) for d in range(8))
    return {
        "array_mul":   butterflies,
        "array_add":   2 * butterflies,
        "twiddle_add": butterflies,
        "coset_add":   FIELD_SIZE - 256,
        "radix_add":   64 * xor_steps,
        "twist_mul":   sum(256 - (1 << d) for d in range(1, 8)),
    }


def measured_counts(design):
    key, ciphertext = random_inputs(101)
    counts = Counts()
    fft_syndromes(design, LAYERS_PER_PASS, key, ciphertext, counts)
    return counts


def check_counts(design=DEFAULT):
    counts = measured_counts(design)
    have = counts.as_dict()
    want = expected_counts()
    for name in Counts.FIELDS:
        require(have[name] == want[name], "%s is %d, the structure gives %d",
                name, have[name], want[name])
    return ["%-12s %6d" % (name, have[name]) for name in Counts.FIELDS] + [
        "radix steps  %6d" % sum(counts.radix_steps.values())]


def check_boundaries(design=DEFAULT):
    lines = []
    for layers_per_pass in SETTINGS:
        for figure in pipeline.boundaries(design, layers_per_pass):
            lines.append("L=%d pass %-4s first read of the last 8 groups' words at group %3d, "
                         "slack %3d cycles, stall %d" % (layers_per_pass, figure["boundary"],
                                                         figure["first_read"], figure["slack"],
                                                         figure["stall"]))
            require(figure["stall"] <= pipeline.STALL_LIMIT,
                    "L=%d boundary %s stalls %d cycles, limit %d", layers_per_pass,
                    figure["boundary"], figure["stall"], pipeline.STALL_LIMIT)
    return lines


def check_cycles(design=DEFAULT):
    counts = measured_counts(design)
    rows = pipeline.cycle_table(design, counts)
    lines = ["L passes interval bound  gap  tail latency ceiling"]
    for row in rows:
        lines.append("%d %6d %8d %5d %4d %5d %7d %7d" % (
            row["layers_per_pass"], row["passes"], row["interval"], row["bound"],
            row["gap"], row["tail"], row["latency"], row["ceiling"]))
    for row in rows:
        require(row["interval"] <= row["bound"] <= row["ceiling"],
                "L=%d interval %d, bound %d, ceiling %d", row["layers_per_pass"],
                row["interval"], row["bound"], row["ceiling"])
        require(row["tail"] <= pipeline.TAIL_LIMIT,
                "tail %d cycles with %d fold multipliers, limit %d", row["tail"],
                design.fold_multipliers, pipeline.TAIL_LIMIT)
        require(row["tail"] <= row["gap"],
                "L=%d tail %d cycles exceeds the %d cycles between last passes",
                row["layers_per_pass"], row["tail"], row["gap"])
    return lines


CHECKS = [
    ("field",         check_field),
    ("point_map",     check_point_map),
    ("bank_map",      check_bank_map),
    ("loader_groups", check_loader_groups),
    ("twiddles",      check_twiddles),
    ("transform",     check_transform),
    ("boundaries",    check_boundaries),
    ("counts",        check_counts),
    ("cycles",        check_cycles),
    ("cases",         check_cases),
]
