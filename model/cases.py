# ============================================================================
# cases.py - test cases for the testbench, with expected syndromes
# ============================================================================

import pathlib
import random

from .design import DEFAULT, LAYERS_PER_PASS
from .gf import FIELD_SIZE, inv, mul
from .transform import (CT_BEATS, KEY_BEATS, SYNDROMES, ct_beats, direct_syndromes,
                        fft_syndromes, gated_values, key_beats)

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SYN_BEATS = SYNDROMES // 4
SUPPORT   = 6688
GOPPA_T   = 128
COMMAND   = "python3 -m model cases"


# ----------------------------------------------------------------------------
# Case contents
# ----------------------------------------------------------------------------
def nonzero_weights(rng):
    return [rng.randrange(1, FIELD_SIZE) for _ in range(FIELD_SIZE)]


def realistic(rng):
    # Random monic g of degree 128, weights 1/g(a)^2 on a support that
    # avoids its roots, and a weight-128 error on the support.
    g = [rng.randrange(FIELD_SIZE) for _ in range(GOPPA_T)] + [1]
    values = []
    for a in range(FIELD_SIZE):
        y = 0
        for c in reversed(g):
            y = mul(y, a) ^ c
        values.append(y)
    candidates = [a for a in range(FIELD_SIZE) if values[a] != 0]
    support = sorted(rng.sample(candidates, SUPPORT))
    weights = [0] * FIELD_SIZE
    for a in support:
        r = inv(values[a])
        weights[a] = mul(r, r)
    bits = [0] * FIELD_SIZE
    for a in rng.sample(support, GOPPA_T):
        bits[a] = 1
    return weights, bits


def all_bits_set(rng):
    return nonzero_weights(rng), [1] * FIELD_SIZE


def single_bit(index):
    def make(rng):
        bits = [0] * FIELD_SIZE
        bits[index] = 1
        return nonzero_weights(rng), bits
    return make


def random_dense(rng):
    weights = [rng.randrange(FIELD_SIZE) for _ in range(FIELD_SIZE)]
    bits = [rng.getrandbits(1) for _ in range(FIELD_SIZE)]
    return weights, bits


def unit_weights(rng):
    bits = [1 if rng.random() < 0.25 else 0 for _ in range(FIELD_SIZE)]
    return [1] * FIELD_SIZE, bits


CASES = [
    ("realistic",       6688, realistic,
     "6,688 support elements with weights 1/g(a)^2 for a random monic g of "
     "degree 128 (not tested for irreducibility), and 128 ciphertext bits "
     "set on the support"),
    ("all_bits_set",    2,    all_bits_set,
     "random nonzero weights and every ciphertext bit set"),
    ("single_bit_0",    3,    single_bit(0),
     "random nonzero weights and only bit 0 set, so s_0 = w_0 and the rest are 0"),
    ("single_bit_8191", 4,    single_bit(FIELD_SIZE - 1),
     "random nonzero weights and only bit 8191 set"),
    ("random_dense",    5,    random_dense,
     "uniform random weights, zero included, and each bit set with probability 1/2"),
    ("unit_weights",    6,    unit_weights,
     "every weight 1 and each bit set with probability 1/4, so s_j is the "
     "plain power sum of the set points"),
]


# ----------------------------------------------------------------------------
# File formats
# ----------------------------------------------------------------------------
def syndrome_beats(syndromes):
    beats = []
    for k in range(SYN_BEATS):
        beat = 0
        for q in range(4):
            beat |= syndromes[4 * k + q] << (13 * q)
        beats.append(beat)
    return beats


def write_hex(path, words, digits):
    path.write_text("".join("%0*x\n" % (digits, w) for w in words))


def read_hex(path, lines, digits, mask):
    if not path.is_file():
        raise ValueError("%s is missing" % path)
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if len(line) != digits:
            raise ValueError("%s:%d is not %d hex digits" % (path, number, digits))
        word = int(line, 16)
        if word & ~mask:
            raise ValueError("%s:%d sets bits outside the format" % (path, number))
        words.append(word)
    if len(words) != lines:
        raise ValueError("%s has %d lines, not %d" % (path, len(words), lines))
    return words


KEY_MASK = sum(0x1FFF << (16 * q) for q in range(4))


def read_case(folder):
    key = read_hex(folder / "weights.hex", KEY_BEATS, 16, KEY_MASK)
    ciphertext = read_hex(folder / "ct.hex", CT_BEATS, 4, 0xFFFF)
    expected = read_hex(folder / "syndromes.hex", SYN_BEATS, 13, (1 << 52) - 1)
    return key, ciphertext, expected


# ----------------------------------------------------------------------------
# Generation and verification
# ----------------------------------------------------------------------------
def expected_syndromes(key, ciphertext, design=DEFAULT, layers_per_pass=LAYERS_PER_PASS):
    direct = direct_syndromes(gated_values(key, ciphertext))
    fft = fft_syndromes(design, layers_per_pass, key, ciphertext)
    if fft != direct:
        raise ValueError("transform and direct sums disagree")
    return direct


BAD_INPUTS = [
    ("clock_bad", "clock check", "clock_check_bad",
     "insertion and skew bounds of 1.0 and 0.05 ns, and a clock slew limit of 50 ps"),
    ("exceptions_bad", "exceptions count and table", "exceptions_bad",
     "a hold cut that names no -from, -through or -to, and a crossing cut with no comment"),
    ("drc_bad", "judgement of the kit's DRC markers", "drc_extra_bad",
     "a small layout and report with one marker outside its macro, made at test time"),
    ("floorplan_bad", "floorplan check", "test_check_floorplan",
     "the weight channel narrowed to 90 um"),
    ("floorplan_bad_compact", "floorplan check of the compact derivative",
     "test_check_floorplan_compact, compact_floorplan_bad",
     "an outline of 4,678,403 um2 at an aspect of 1.582, and a layout made at test time from the "
     "derivative's placed DEF with two ring pins swapped, a weight pin over a ciphertext macro "
     "and a bank channel of 70 um"),
    ("power_bad", "power breakdown", "power_breakdown_bad",
     "instance tables with a short line, a cell of no unit or layout name, a row whose parts do "
     "not add up, a folder without a table, and a sign-off folder whose report.json gives another total"),
    ("paths_bad", "path summary", "paths_bad",
     "a path report with a line that cannot be read, and a corner without its path report"),
    ("scan_bad", "scan shift", "scan_shift_bad",
     "eight chains of three flip-flops, with the clock gate of chain 2 closed in shift"),
    ("views_bad", "views check", "check_views_bad",
     "a small block whose timing model has an output pin as an input"),
    ("views_bad_handoff", "views check of the hand-off sets", "check_handoff_bad",
     "hand-off sets with one fault each, made at test time"),
    ("bench_patch_bad", "bench patch scope check of the eight-macro derivative",
     "check_bench_patch_bad",
     "the derivative's patched bench with a cycle check's > made >=, GOAL_CYCLES left at 3,300, "
     "the exact first-beat check left at layers == 3, and a line added, made at test time"),
    ("clock_bad_1k", "clock check of the eight-macro derivative", "clock_check_bad_1k",
     "a macro clock slew bound of 10 ps, and a read-port window of -0.2 to -0.1 ns that ends "
     "before the macro's clock edge"),
    ("floorplan_bad_1k", "floorplan check of the eight-macro derivative",
     "test_check_floorplan_1k, eight_floorplan_bad",
     "an outline of 4,389,886 um2 at an aspect of 1.624, and a layout made at test time from the "
     "derivative's placed DEF with a sequencer pin 5 um inside the die, a test pin over a bank "
     "macro and a weight macro three rows above its row"),
]


def readme(rows):
    rule = ".. " + "=" * 75
    lines = [
        rule,
        ".. README.rst - test cases, generated by %s" % COMMAND,
        rule,
        "",
        "==========",
        "Test cases",
        "==========",
        "",
        "1. Syndrome cases",
        "=================",
        "",
        "The syndrome cases of this folder are generated by ``%s``" % COMMAND,
        "from fixed seeds and are not edited by hand. The testbench reads their",
        "files with ``$readmemh``, so they carry no header lines.",
        "",
        "Each case folder holds ``weights.hex`` (2,048 key beats of 16 hex digits,",
        "beat n carrying weights 4n to 4n+3 in 16-bit lanes), ``ct.hex`` (512",
        "ciphertext beats of 4 hex digits, bit k of beat n is ciphertext bit 16n+k)",
        "and ``syndromes.hex`` (64 beats of 13 hex digits, s_4k in bits 12:0 up to",
        "s_4k+3 in bits 51:39). The expected syndromes are the direct power sums.",
        "Before a case is written, the transform at three layers per pass, the",
        "design's setting, must give the same syndromes.",
        "",
        "The cases are listed below.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Seed",
        "     - Bits set",
        "     - Nonzero weights",
        "     - Contents",
    ]
    for name, seed, bits, weights, text in rows:
        lines += [
            "   * - ``%s``" % name,
            "     - %d" % seed,
            "     - %d" % bits,
            "     - %d" % weights,
            "     - %s" % text,
        ]
    lines += [
        "",
        "2. Bad inputs",
        "=============",
        "",
        "The other folders hold bad inputs, on which one of the project's own",
        "checks must fail, and for the stated reason. They are written by hand,",
        "except ``views_bad_handoff`` and ``drc_bad``. The faulty hand-off sets",
        "are made at test time by ``derive.py`` from a built hand-off set, and",
        "the folder keeps only that script and the expected failure lines of each",
        "set. ``drc_bad`` keeps only ``make_case.py``, which writes its layout",
        "and report at test time. ``floorplan_bad_compact`` and",
        "``floorplan_bad_1k`` each hold a settings file and ``derive.py``, which",
        "writes the folder's bad layout at test time.",
        "``bench_patch_bad`` holds a sed script per case, which makes the bad",
        "bench from the derivative's patched bench at test time, and the",
        "case's expected failure lines.",
        "",
        "The bad inputs are listed below with the make target that runs each.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Folder",
        "     - Check",
        "     - Target",
        "     - Bad input",
    ]
    for name, check, target, text in BAD_INPUTS:
        lines += [
            "   * - ``%s``" % name,
            "     - %s" % check,
            "     - ``%s``" % target,
            "     - %s" % text,
        ]
    return "\n".join(lines) + "\n"


def generate(out=CASES_DIR):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for name, seed, make, text in CASES:
        weights, bits = make(random.Random(seed))
        key = key_beats(weights)
        ciphertext = ct_beats(bits)
        syndromes = expected_syndromes(key, ciphertext)

        folder = out / name
        folder.mkdir(exist_ok=True)
        write_hex(folder / "weights.hex", key, 16)
        write_hex(folder / "ct.hex", ciphertext, 4)
        write_hex(folder / "syndromes.hex", syndrome_beats(syndromes), 13)
        rows.append((name, seed, sum(bits), sum(1 for w in weights if w), text))
        print("wrote %-16s bits %5d  nonzero weights %5d" % (name, rows[-1][2], rows[-1][3]))
    (out / "README.rst").write_text(readme(rows))
    return rows


def verify(folder_root=CASES_DIR, names=None):
    root = pathlib.Path(folder_root)
    names = names or [name for name, _, _, _ in CASES]
    for name in names:
        key, ciphertext, expected = read_case(root / name)
        got = syndrome_beats(expected_syndromes(key, ciphertext))
        for k, (want, have) in enumerate(zip(expected, got)):
            if want != have:
                raise ValueError("%s: syndrome beat %d is %013x, the model gives %013x"
                                 % (name, k, want, have))
    return names
