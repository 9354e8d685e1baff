# ============================================================================
# pipeline.py - pass boundaries, tail and cycles per ciphertext
# ============================================================================

from .schedule import GROUPS, address_of

LAST_GROUPS  = 8
OUTPUT_BEATS = 64
CEILING      = {1: 7400, 2: 4200, 3: 3300}
TAIL_LIMIT   = 1000
STALL_LIMIT  = 8


def boundaries(design, layers_per_pass):
    """Read-after-write figures at every boundary between two bank passes.

    A group issued in cycle c is written back in cycle c + write_depth, and a
    read of the same word may issue from that cycle on. The interlock holds
    reads in order, so the stall of a boundary is the largest shortfall.
    """
    schedule = design.schedule(layers_per_pass)
    bank_map = design.bank_map
    figures = []
    for before, after in zip(schedule.passes, schedule.passes[1:]):
        written = {}
        for slot, g in enumerate(design.group_order(before.number)):
            for i in before.elements[g]:
                written[(bank_map(i), address_of(i))] = slot

        first_read = None
        slack = None
        stall = 0
        for slot, g in enumerate(design.group_order(after.number)):
            for i in after.elements[g]:
                writer = written[(bank_map(i), address_of(i))]
                if first_read is None and writer >= GROUPS - LAST_GROUPS:
                    first_read = slot
                distance = GROUPS + slot - writer
                slack = distance if slack is None else min(slack, distance)
                stall = max(stall, design.write_depth - distance)
        figures.append({
            "boundary":   "%d-%d" % (before.number, after.number),
            "first_read": first_read,
            "slack":      slack,
            "stall":      stall,
        })
    return figures


def tail_cycles(design, counts):
    # One XOR step (64 additions on one store row) per cycle, and one twist
    # multiplication per fold multiplier per cycle. A depth's twist must end
    # before the next depth's XOR steps read the store.
    cycles = 0
    for d in sorted(counts.radix_steps, reverse=True):
        twist = counts.twist_by_depth[d]
        cycles += counts.radix_steps[d]
        cycles += -(-twist // design.fold_multipliers)
    return cycles + OUTPUT_BEATS


def cycle_table(design, counts):
    rows = []
    tail = tail_cycles(design, counts)
    for layers_per_pass in (1, 2, 3):
        passes = len(design.schedule(layers_per_pass).passes)
        stalls = [f["stall"] for f in boundaries(design, layers_per_pass)]

        # The first pass reads the loader, so the boundary between
        # ciphertexts adds no stall.
        interval = passes * GROUPS + sum(stalls)
        rows.append({
            "layers_per_pass": layers_per_pass,
            "passes":          passes,
            "stalls":          sum(stalls),
            "max_stall":       max(stalls) if stalls else 0,
            "interval":        interval,
            "bound":           passes * (GROUPS + STALL_LIMIT),
            "gap":             interval - GROUPS,
            "tail":            tail,
            "latency":         interval + tail,
            "ceiling":         CEILING[layers_per_pass],
        })
    return rows
