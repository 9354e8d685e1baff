# ============================================================================
# __main__.py - command line of the reference model
# ============================================================================

import argparse
import dataclasses
import pathlib
import shutil
import sys
import time

from . import cases, checks, eight_macro, inject
from .design import DEFAULT, LAYERS_PER_PASS
from .gf import FIELD_BITS

BUILD_DIR = pathlib.Path(__file__).resolve().parent.parent / "build" / "model"


def run_check(name, function, design=DEFAULT, **arguments):
    start = time.time()
    try:
        lines = function(design, **arguments)
    except checks.CheckError as error:
        return False, str(error), time.time() - start
    except Exception as error:
        return False, "crashed: %s: %s" % (type(error).__name__, error), time.time() - start
    return True, lines, time.time() - start


# ----------------------------------------------------------------------------
# check
# ----------------------------------------------------------------------------
def command_check(arguments):
    design, check_list, _ = designs()[arguments.design]
    if arguments.only:
        unknown = sorted(arguments.only - {name for name, _ in check_list})
        if unknown:
            print("model check: design %s has no check %s" % (arguments.design, ", ".join(unknown)))
            return 2
        check_list = [(name, function) for name, function in check_list if name in arguments.only]
    failed = 0
    for name, function in check_list:
        passed, result, seconds = run_check(name, function, design)
        print("%-4s %-14s %5.1f s" % ("PASS" if passed else "FAIL", name, seconds))
        if passed:
            for line in result:
                print("     %s" % line)
        else:
            failed += 1
            print("     %s" % result)
    print("%s: %d passed, %d failed" % (title("model check", arguments.design),
                                        len(check_list) - failed, failed))
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# selftest
# ----------------------------------------------------------------------------
def reversed_odd_passes(pass_number):
    groups = range(512)
    return reversed(groups) if pass_number % 2 else groups


def low_bit_four(first_layer):
    return 4 if first_layer == 0 else max(1, first_layer)


def two_field_bank(index):
    return ((index >> 1) ^ (index >> 4)) & 7


def corrupt_case(root):
    if root.exists():
        shutil.rmtree(root)
    shutil.copytree(cases.CASES_DIR, root)
    target = root / "single_bit_8191"
    lines = (target / "syndromes.hex").read_text().splitlines()
    lines[17] = "%013x" % (int(lines[17], 16) ^ (1 << 20))
    (target / "syndromes.hex").write_text("\n".join(lines) + "\n")
    return root


def faults():
    # The last two basis elements swapped, so sigma_0 = x instead of 1
    swapped = tuple(1 << (FIELD_BITS - 1 - k) for k in range(FIELD_BITS - 2)) + (1, 2)
    root = BUILD_DIR / "selftest_cases"
    return [
        ("polynomial x^13 + x^4 + x^3 + 1", DEFAULT,
         [("field", {"poly": 0x2019})]),
        ("basis with x and 1 swapped", dataclasses.replace(DEFAULT, basis=swapped),
         [("point_map", {}), ("transform", {"seeds": [100]}), ("counts", {})]),
        ("twiddles from the group term alone", dataclasses.replace(DEFAULT, lane_constants=False),
         [("twiddles", {}), ("transform", {"seeds": [100]})]),
        ("bank i[3:1] ^ i[6:4]", dataclasses.replace(DEFAULT, bank_map=two_field_bank),
         [("bank_map", {})]),
        ("first-pass groups on bits 0, 4, 5, 6", dataclasses.replace(DEFAULT, low_bit=low_bit_four),
         [("loader_groups", {})]),
        ("odd passes in decreasing g, write-back after 12 cycles",
         dataclasses.replace(DEFAULT, group_order=reversed_odd_passes, write_depth=12),
         [("boundaries", {})]),
        ("one fold multiplier", dataclasses.replace(DEFAULT, fold_multipliers=1),
         [("cycles", {})]),
        ("one syndrome bit flipped in single_bit_8191", DEFAULT,
         [("cases", {"root": corrupt_case(root)})]),
    ]


def command_selftest(arguments):
    _, check_list, planted_faults = designs()[arguments.design]
    functions = dict(check_list)
    missed = 0
    caught = set()
    for fault, design, planted in planted_faults():
        print("fault: %s" % fault)
        for name, extra in planted:
            passed, result, _ = run_check(name, functions[name], design, **extra)
            if passed:
                missed += 1
                print("  MISSED %-14s passed on a bad input" % name)
            else:
                caught.add(name)
                print("  caught %-14s %s" % (name, result))
    untested = [name for name, _ in check_list if name not in caught]
    for name in untested:
        print("  MISSED %-14s no planted fault makes it fail" % name)
    missed += len(untested)
    print("%s: %d checks failed on a planted fault, %d missed" % (title("model selftest", arguments.design),
                                                                 len(caught), missed))
    return 1 if missed else 0


# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------
def designs():
    return {
        "base":        (DEFAULT, checks.CHECKS, faults),
        "eight_macro": (eight_macro.EIGHT_MACRO, eight_macro.CHECKS, eight_macro.faults),
    }


def title(command, design):
    return command if design == "base" else "%s %s" % (command, design)


def check_names(text):
    return set(name for name in text.split(",") if name)


# ----------------------------------------------------------------------------
# cases and constants
# ----------------------------------------------------------------------------
def command_cases(arguments):
    if arguments.verify:
        names = cases.verify(arguments.out)
        print("verified %d cases in %s" % (len(names), arguments.out))
    else:
        cases.generate(arguments.out)
    return 0


def command_constants(arguments):
    recursion = DEFAULT.recursion
    print("sigma_d  " + " ".join("%4d" % s for s in recursion.sigma[:8]))
    for d in range(8):
        print("K[%d]     " % d + " ".join("%4d" % recursion.K[d][b] for b in range(d + 1, FIELD_BITS)))
    return 0


# ----------------------------------------------------------------------------
# inject
# ----------------------------------------------------------------------------
def group_list(text):
    if text == "half":
        return inject.random_half()
    try:
        groups = frozenset(int(g) for g in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError("expected 'half' or a comma-separated list of groups")
    if not groups or min(groups) < 0 or max(groups) > 511:
        raise argparse.ArgumentTypeError("groups are 0 to 511")
    return groups


def command_inject(arguments):
    return inject.run(DEFAULT, arguments.layers_per_pass, arguments.jobs, arguments.groups)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="run every check of the model")
    check_parser.add_argument("--design", choices=("base", "eight_macro"), default="base",
                              help="design whose checks run (%(default)s)")
    check_parser.add_argument("--only", type=check_names, default=None, metavar="NAMES",
                              help="comma-separated names of the checks to run")
    selftest_parser = commands.add_parser("selftest", help="plant faults and show that the checks catch them")
    selftest_parser.add_argument("--design", choices=("base", "eight_macro"), default="base",
                                 help="design whose checks are tested (%(default)s)")
    case_parser = commands.add_parser("cases", help="write or verify tests/cases")
    case_parser.add_argument("--out", type=pathlib.Path, default=cases.CASES_DIR)
    case_parser.add_argument("--verify", action="store_true")
    commands.add_parser("constants", help="print sigma_d and K[d][b]")
    inject_parser = commands.add_parser("inject", help="syndrome change of a constant added after a butterfly")
    inject_parser.add_argument("--layers-per-pass", type=int, choices=(2, 3), default=LAYERS_PER_PASS,
                               help="layers per pass of the run (%(default)s, the design's setting)")
    inject_parser.add_argument("--jobs", type=int, default=4)
    inject_parser.add_argument("--groups", type=group_list, default=None,
                               help="inject into a random half ('half') or a list of groups only, which must fail")
    arguments = parser.parse_args()
    handler = {
        "check":     command_check,
        "selftest":  command_selftest,
        "cases":     command_cases,
        "constants": command_constants,
        "inject":    command_inject,
    }[arguments.command]
    return handler(arguments)


sys.exit(main())
