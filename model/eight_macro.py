# ============================================================================
# eight_macro.py - bank map, schedule and checks of the eight-macro derivative
# ============================================================================

import collections
import dataclasses
import functools
import heapq
import itertools

from . import cases, pipeline
from .checks import CheckError, random_inputs, require
from .design import DEFAULT, Design
from .gf import mul
from .schedule import GROUPS, LANES, lane_of
from .transform import KEY_BEATS, SYNDROMES, WEIGHT_MASK, Counts, radix_conversion

LAST_GROUPS = 8


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------
def bank_of(index):
    bank = 0
    for low in range(1, 13, 2):
        bank ^= index >> low
    return bank & 3


def address_of(index):
    return index >> 3


# The other two word bits then share one two-bit field of the bank map
def split_bit(low_bit):
    return low_bit + 2 if low_bit % 2 else low_bit


def key_address(beat):
    return beat & 1, (beat >> 1) & 0x3FF


def loader_address(group, cycle):
    return 2 * group + cycle


@dataclasses.dataclass(frozen=True)
class EightMacro:
    core:             Design = DEFAULT
    layers_per_pass:  int = 2
    bank_map:         object = bank_of
    address_map:      object = address_of
    split_bit:        object = split_bit
    key_address:      object = key_address
    loader_address:   object = loader_address
    banks:            int = 4
    bank_words:       int = 1024
    weight_rams:      int = 2
    weight_words:     int = 1024
    read_cycles:      int = 2                      # cycles per group, one half each
    write_offsets:    tuple = (7, 8)               # write of each half, from the group's first read
    fold_multipliers: int = 2
    ceiling:          int = 4200

    @property
    def pass_cycles(self):
        return self.read_cycles * GROUPS

    def passes(self):
        return self.core.schedule(self.layers_per_pass).passes

    def twiddles(self):
        return self.core.twiddles(self.layers_per_pass)

    def group_order(self, pass_number):
        return self.core.group_order(pass_number)

    @functools.lru_cache(maxsize=None)
    def halves(self, pass_number, group):
        """Lower elements of the group's words, split by the pass's split bit."""
        plan = self.passes()[pass_number]
        bit = self.split_bit(plan.low_bit)
        halves = ([], [])
        for i in plan.elements[group]:
            if not i & 1:
                halves[(i >> bit) & 1].append(i)
        return halves

    def word_of(self, index):
        return self.bank_map(index), self.address_map(index)


EIGHT_MACRO = EightMacro()


# ----------------------------------------------------------------------------
# Bank traffic
# ----------------------------------------------------------------------------
Access = collections.namedtuple("Access", "cycle ciphertext pass_number slot half words")


def traffic(derivative, ciphertexts=1):
    """Bank reads and writes of back-to-back ciphertexts with no stall."""
    reads = []
    writes = []
    passes = derivative.passes()
    last = len(passes) - 1
    for c in range(ciphertexts):
        for plan in passes:
            start = (c * len(passes) + plan.number) * derivative.pass_cycles
            for slot, g in enumerate(derivative.group_order(plan.number)):
                first = start + derivative.read_cycles * slot
                for half, elements in enumerate(derivative.halves(plan.number, g)):
                    words = [derivative.word_of(i) for i in elements]
                    if plan.number > 0:
                        reads.append(Access(first + half, c, plan.number, slot, half, words))
                    if plan.number < last:
                        writes.append(Access(first + derivative.write_offsets[half], c, plan.number,
                                             slot, half, words))
    return reads, writes


def check_bank_map(derivative=EIGHT_MACRO):
    passes = derivative.passes()
    last = len(passes) - 1
    words = derivative.bank_words * derivative.banks
    lines = []

    # Words
    slots = {}
    for i in range(0, 1 << 13, 2):
        bank, address = derivative.word_of(i)
        require(derivative.word_of(i + 1) == (bank, address),
                "elements %d and %d of one word lie in bank %d address %d and bank %d address %d",
                i, i + 1, bank, address, *derivative.word_of(i + 1))
        require(0 <= bank < derivative.banks and 0 <= address < derivative.bank_words,
                "element %d lies in bank %d address %d, outside %d banks of %d words",
                i, bank, address, derivative.banks, derivative.bank_words)
        require((bank, address) not in slots, "elements %d and %d share bank %d address %d",
                slots.get((bank, address)), i, bank, address)
        slots[(bank, address)] = i
    lines.append("%d words in %d banks of %d, both elements of a word in one"
                 % (len(slots), derivative.banks, derivative.bank_words))

    # Halves
    for plan in passes:
        for g in range(GROUPS):
            halves = derivative.halves(plan.number, g)
            require(all(len(h) == LANES // 4 for h in halves),
                    "pass %d group %d splits its words %d and %d by bit %d", plan.number, g,
                    len(halves[0]), len(halves[1]), derivative.split_bit(plan.low_bit))

    # Bank ports in every cycle
    reads, writes = traffic(derivative)
    for kind, accesses in (("reads", reads), ("writes", writes)):
        by_cycle = collections.defaultdict(list)
        for access in accesses:
            by_cycle[access.cycle].append(access)
        for cycle in sorted(by_cycle):
            banks = [bank for access in by_cycle[cycle] for bank, _ in access.words]
            if len(set(banks)) < len(banks):
                access = by_cycle[cycle][0]
                raise CheckError("cycle %d %s banks %s (pass %d group slot %d half %d)"
                                 % (cycle, kind, sorted(banks), access.pass_number, access.slot,
                                    access.half))

    # Every word once per pass
    for kind, accesses in (("read", reads), ("written", writes)):
        counts = collections.defaultdict(collections.Counter)
        for access in accesses:
            counts[access.pass_number].update(access.words)
        for number, counter in sorted(counts.items()):
            require(len(counter) == words and set(counter.values()) == {1},
                    "pass %d: %d of %d words %s, %d more than once", number, len(counter), words,
                    kind, sum(1 for n in counter.values() if n > 1))

    cycles = derivative.pass_cycles
    for plan in passes:
        source = "loader" if plan.number == 0 else "%d cycles of 4 reads" % cycles
        sink = "no write" if plan.number == last else "%d cycles of 4 writes" % cycles
        lines.append("pass %d t=%d split bit %d: %s, %s, 4 banks in every cycle"
                     % (plan.number, plan.low_bit, derivative.split_bit(plan.low_bit), source, sink))
    lines.append("passes 1-3 read and passes 0-2 write every word once")
    return lines


# ----------------------------------------------------------------------------
# Pass boundaries
# ----------------------------------------------------------------------------
def boundaries(derivative):
    """Read-after-write figures of two ciphertexts back to back.

    A read issued in cycle r sees a write of its word in cycle w when
    w <= r. A read must see the write of the pass before it and nothing
    later, so a write of the next pass or ciphertext must also land after
    the read.
    """
    passes = len(derivative.passes())
    reads, writes = traffic(derivative, ciphertexts=2)

    # Writes of each word, in cycle order
    history = collections.defaultdict(list)
    for access in writes:
        for word in access.words:
            history[word].append((access.cycle, access.ciphertext, access.pass_number, access.slot))
    for entries in history.values():
        entries.sort()

    figures = {}
    hazards = []
    for access in reads:
        if access.ciphertext:
            continue
        producer = (access.ciphertext, access.pass_number - 1)
        figure = figures.setdefault(access.pass_number - 1, {"distance": None, "first_read": None,
                                                             "stall": 0})
        for word in access.words:
            entries = history[word]
            written = [e for e in entries if e[1:3] == producer]
            if len(written) != 1:
                raise CheckError("pass %d writes bank %d address %d %d times" % (producer[1], word[0],
                                                                               word[1], len(written)))
            cycle, _, _, slot = written[0]
            distance = access.cycle - cycle
            if figure["distance"] is None or distance < figure["distance"]:
                figure["distance"] = distance
            figure["stall"] = max(figure["stall"], -distance)
            if figure["first_read"] is None and slot >= GROUPS - LAST_GROUPS:
                figure["first_read"] = access.slot
            seen = [e for e in entries if e[0] <= access.cycle]
            if not seen or seen[-1][1:3] != producer:
                hazards.append((access, word, cycle))

    # Writes of the next ciphertext after the last pass's reads
    last_reads = {}
    for access in reads:
        if access.ciphertext == 0 and access.pass_number == passes - 1:
            for word in access.words:
                last_reads[word] = access.cycle
    margin = min(cycle - last_reads.get(word, cycle) for word, entries in history.items()
                 for cycle, c, number, _ in entries if c == 1 and number == 0)
    return figures, hazards, margin


def check_boundaries(derivative=EIGHT_MACRO):
    passes = len(derivative.passes())
    figures, hazards, margin = boundaries(derivative)
    lines = []
    for number in sorted(figures):
        figure = figures[number]
        lines.append("pass %d-%d first read of the last 8 groups' words at group %3d, smallest "
                     "read after write %4d cycles, stall %d" % (number, number + 1,
                                                               figure["first_read"],
                                                               figure["distance"], figure["stall"]))
    lines.append("next ciphertext: pass 0 writes a word at least %d cycles after pass %d reads it"
                 % (margin, passes - 1))

    for number in sorted(figures):
        require(figures[number]["stall"] == 0, "boundary %d-%d stalls %d cycles, %d reads meet a "
                "pending write", number, number + 1, figures[number]["stall"], len(hazards))
    if hazards:
        access, word, wanted = hazards[0]
        raise CheckError("%d reads meet a pending or later write, first pass %d group slot %d cycle %d "
                         "bank %d address %d, written in cycle %d" % (len(hazards), access.pass_number,
                                                                      access.slot, access.cycle,
                                                                      word[0], word[1], wanted))
    require(margin > 0, "the next ciphertext writes a word %d cycles before the last pass reads it",
            -margin)

    stalls = sum(figure["stall"] for figure in figures.values())
    interval = passes * derivative.pass_cycles + stalls
    lines.append("no read meets a pending write or a later pass's write")
    lines.append("interval %d x %d + %d = %d cycles, ceiling %d, margin %d"
                 % (passes, derivative.pass_cycles, stalls, interval, derivative.ceiling,
                    derivative.ceiling - interval))
    require(interval <= derivative.ceiling, "interval %d cycles, ceiling %d", interval,
            derivative.ceiling)
    return lines


# ----------------------------------------------------------------------------
# Loader
# ----------------------------------------------------------------------------
def write_key(derivative, key):
    rams = [[None] * derivative.weight_words for _ in range(derivative.weight_rams)]
    for n, beat in enumerate(key):
        ram, address = derivative.key_address(n)
        if not (0 <= ram < derivative.weight_rams and 0 <= address < derivative.weight_words):
            raise ValueError("key beat %d goes to RAM %d address %d, outside %d RAMs of %d words"
                             % (n, ram, address, derivative.weight_rams, derivative.weight_words))
        rams[ram][address] = (n, beat)
    return rams


def loader_cycle(derivative, rams, group, cycle):
    """Index, weight and key beat of each weight that one loader cycle reads."""
    address = derivative.loader_address(group, cycle)
    found = []
    for ram in range(derivative.weight_rams):
        if not 0 <= address < derivative.weight_words:
            raise ValueError("group %d reads address %d of a %d-word RAM"
                             % (group, address, derivative.weight_words))
        entry = rams[ram][address]
        if entry is None:
            raise ValueError("group %d reads RAM %d address %d, which no key beat wrote"
                             % (group, ram, address))
        beat, word = entry
        for q in range(4):
            index = (address << 3) | (ram << 2) | q
            found.append((index, (word >> (16 * q)) & WEIGHT_MASK, beat))
    return found


def check_loader(derivative=EIGHT_MACRO):
    # Key writes
    targets = collections.Counter()
    for n in range(KEY_BEATS):
        ram, address = derivative.key_address(n)
        require(0 <= ram < derivative.weight_rams and 0 <= address < derivative.weight_words,
                "key beat %d goes to RAM %d address %d, outside %d RAMs of %d words", n, ram, address,
                derivative.weight_rams, derivative.weight_words)
        targets[(ram, address)] += 1
    twice = [target for target, count in targets.items() if count > 1]
    require(not twice, "%d RAM words are written by more than one key beat, first RAM %d address %d",
            len(twice), *(min(twice) if twice else (0, 0)))
    last_ram, last_address = derivative.key_address(KEY_BEATS - 1)

    # Reads of pass 0
    plan = derivative.passes()[0]
    bit = derivative.split_bit(plan.low_bit)
    rams = write_key(derivative, list(range(KEY_BEATS)))
    addresses = collections.Counter()
    for g in range(GROUPS):
        delivered = []
        for cycle in range(derivative.read_cycles):
            addresses[derivative.loader_address(g, cycle)] += 1
            found = loader_cycle(derivative, rams, g, cycle)
            for index, _, beat in found:
                require(beat == index >> 2, "group %d takes the weight of index %d from key beat %d, "
                        "which carries indices %d to %d", g, index, beat, 4 * beat, 4 * beat + 3)
            wanted = [i | lane for i in derivative.halves(0, g)[cycle] for lane in (0, 1)]
            require(sorted(index for index, _, _ in found) == sorted(wanted),
                    "group %d reads indices %d to %d in its %s cycle, not the words with bit %d = %d",
                    g, min(i for i, _, _ in found), max(i for i, _, _ in found),
                    ("first", "second")[cycle], bit, cycle)
            delivered += [index for index, _, _ in found]
        require(all(i >> 4 == g for i in delivered), "group %d reads outside ciphertext word %d", g, g)
    require(len(addresses) == derivative.weight_words and set(addresses.values()) == {1},
            "pass 0 reads %d of the %d addresses, %d more than once", len(addresses),
            derivative.weight_words, sum(1 for n in addresses.values() if n > 1))

    first = [derivative.loader_address(0, c) for c in range(derivative.read_cycles)]
    final = [derivative.loader_address(GROUPS - 1, c) for c in range(derivative.read_cycles)]
    return ["key beat n to RAM n[0] address n[10:1]: every word of both RAMs written once, "
            "beat %d at RAM %d address %d" % (KEY_BEATS - 1, last_ram, last_address),
            "group g reads both RAMs at 2g, then 2g+1 (group 0: %s, group 511: %s), and "
            "ciphertext word g once" % (", ".join(map(str, first)), ", ".join(map(str, final))),
            "each cycle delivers the 4 words with bit %d equal to the cycle, every address once "
            "in pass 0" % bit]


# ----------------------------------------------------------------------------
# Transform through the derivative's banks
# ----------------------------------------------------------------------------
def run_array(derivative, key, ciphertext, counts):
    """Pass-structured transform with the banks and loader as the derivative has them.

    A bank port takes one address a cycle, so with two words in one bank
    the later word's address wins. Writes land in their own cycle and reads
    see only writes that have landed.
    """
    passes = derivative.passes()
    last = len(passes) - 1
    rams = write_key(derivative, key)
    banks = [[0] * derivative.bank_words for _ in range(derivative.banks)]
    pending = []
    order = itertools.count()
    cosets = [0] * SYNDROMES

    def land(cycle):
        while pending and pending[0][0] <= cycle:
            _, _, port = heapq.heappop(pending)
            for bank, (address, word) in port.items():
                if not 0 <= address < derivative.bank_words:
                    raise ValueError("write to bank %d address %d" % (bank, address))
                banks[bank][address] = word

    for plan, generator in zip(passes, derivative.twiddles()):
        start = plan.number * derivative.pass_cycles
        for slot, g in enumerate(derivative.group_order(plan.number)):
            elements = plan.elements[g]
            position = {i: lane for lane, i in enumerate(elements)}
            halves = derivative.halves(plan.number, g)
            first = start + derivative.read_cycles * slot
            lanes = [None] * LANES

            # Read
            for half, lower in enumerate(halves):
                if plan.number == 0:
                    bits = ciphertext[g]
                    for index, weight, _ in loader_cycle(derivative, rams, g, half):
                        if index not in position:
                            raise ValueError("group %d of pass 0 is given index %d" % (g, index))
                        lanes[position[index]] = weight if (bits >> (index & 15)) & 1 else 0
                    continue
                land(first + half)
                port = {}
                for i in lower:
                    bank, address = derivative.word_of(i)
                    port[bank] = address
                for i in lower:
                    bank, _ = derivative.word_of(i)
                    word = banks[bank][port[bank]]
                    for element in (i, i | 1):
                        lanes[position[element]] = (word >> (16 * lane_of(element))) & WEIGHT_MASK
            if None in lanes:
                raise ValueError("pass %d group %d is short of %d lanes" % (plan.number, g,
                                                                            lanes.count(None)))

            # Layers
            for d in plan.layers:
                terms = generator.group_term[d][g]
                constants = generator.lane_constant[d]
                for low, high in plan.butterflies(d):
                    total = lanes[low] ^ lanes[high]
                    lanes[low] = total
                    lanes[high] ^= mul(terms ^ constants[low], total)
                    counts.twiddle_add += 1
                    counts.array_mul += 1
                    counts.array_add += 2

            # Write back, or the coset sums
            if plan.number == last:
                for i, v in zip(elements, lanes):
                    cosets[i & 0xFF] ^= v
                    counts.coset_add += 1
                continue
            for half, lower in enumerate(halves):
                port = {}
                for i in lower:
                    bank, address = derivative.word_of(i)
                    port[bank] = (address, lanes[position[i]] | lanes[position[i | 1]] << 16)
                cycle = first + derivative.write_offsets[half]
                heapq.heappush(pending, (cycle, next(order), port))

    counts.coset_add -= SYNDROMES
    return cosets


def derivative_syndromes(derivative, key, ciphertext, counts=None):
    if counts is None:
        counts = Counts()
    cosets = run_array(derivative, key, ciphertext, counts)
    return radix_conversion(derivative.core.recursion, cosets, counts)


def check_cases(derivative=EIGHT_MACRO, root=cases.CASES_DIR):
    names = [name for name, _, _, _ in cases.CASES]
    for name in names:
        try:
            key, ciphertext, expected = cases.read_case(root / name)
            got = cases.syndrome_beats(derivative_syndromes(derivative, key, ciphertext))
        except ValueError as error:
            raise CheckError("%s: %s" % (name, error))
        for k, (want, have) in enumerate(zip(expected, got)):
            require(want == have, "%s: syndrome beat %d is %013x, the derivative gives %013x",
                    name, k, want, have)
    return ["%d cases in tests/cases match at L = %d through 4 banks of %d words"
            % (len(names), derivative.layers_per_pass, derivative.bank_words)]


# ----------------------------------------------------------------------------
# Cycles
# ----------------------------------------------------------------------------
def check_cycles(derivative=EIGHT_MACRO):
    key, ciphertext = random_inputs(101)
    counts = Counts()
    derivative_syndromes(derivative, key, ciphertext, counts)
    tail = pipeline.tail_cycles(derivative, counts)
    passes = len(derivative.passes())
    interval = passes * derivative.pass_cycles
    gap = interval - derivative.pass_cycles
    require(tail <= pipeline.TAIL_LIMIT, "tail %d cycles with %d fold multipliers, limit %d", tail,
            derivative.fold_multipliers, pipeline.TAIL_LIMIT)
    require(tail <= gap, "tail %d cycles exceeds the %d cycles between last passes", tail, gap)
    return ["interval %d, gap %d, tail %d (estimate), limit %d" % (interval, gap, tail,
                                                                  pipeline.TAIL_LIMIT)]


CHECKS = [
    ("bank_map",   check_bank_map),
    ("boundaries", check_boundaries),
    ("loader",     check_loader),
    ("cases",      check_cases),
    ("cycles",     check_cycles),
]


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
def two_field_bank(index):
    return ((index >> 1) ^ (index >> 3)) & 3


def middle_split_bit(low_bit):
    return low_bit + 1 if low_bit % 2 else low_bit


def key_address_from_one(beat):
    number = beat + 1
    return number & 1, (number >> 1) & 0x7FF


def loader_address_swapped(group, cycle):
    return 2 * group + 1 - cycle


def reversed_pass_one(pass_number):
    return reversed(range(GROUPS)) if pass_number == 1 else range(GROUPS)


def faults():
    replace = dataclasses.replace
    return [
        ("bank i[2:1] ^ i[4:3]", replace(EIGHT_MACRO, bank_map=two_field_bank),
         [("bank_map", {}), ("cases", {})]),
        ("split bit t + 1 for odd t", replace(EIGHT_MACRO, split_bit=middle_split_bit),
         [("bank_map", {}), ("loader", {}), ("cases", {})]),
        ("key beat b numbered from 1, RAM b[0] at address b[11:1]",
         replace(EIGHT_MACRO, key_address=key_address_from_one),
         [("loader", {}), ("cases", {})]),
        ("loader reads 2g + 1 before 2g", replace(EIGHT_MACRO, loader_address=loader_address_swapped),
         [("loader", {})]),
        ("pass 1 in decreasing g", replace(EIGHT_MACRO, core=replace(DEFAULT, group_order=reversed_pass_one)),
         [("boundaries", {}), ("cases", {})]),
        ("one fold multiplier", replace(EIGHT_MACRO, fold_multipliers=1),
         [("cycles", {})]),
    ]
