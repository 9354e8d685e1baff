#!/usr/bin/env python3
# ============================================================================
# make_mutant.py - GF(2^13) multiplier copy with one reduction tap set
# ============================================================================

import argparse
import pathlib
import re
import sys

LOW_TAP = "assign taps[m] = (m == j) ? wide[m] : 1'b0;"


def mutate(source, product_bit, tap, module):
    if source.count(LOW_TAP) != 1:
        raise ValueError("the low-tap assignment is missing or not unique")
    mutated_tap = ("assign taps[m] = (m == j) ? wide[m] : "
                   "((j == %d && m == %d) ? 1'b1 : 1'b0);" % (product_bit, tap))
    source = source.replace(LOW_TAP, mutated_tap)

    header = re.compile(r"^module gf_mul13\b", re.MULTILINE)
    if len(header.findall(source)) != 1:
        raise ValueError("module gf_mul13 is missing or not unique")
    return header.sub("module %s" % module, source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--product-bit", type=int, default=0)
    parser.add_argument("--tap", type=int, default=11)
    parser.add_argument("--module", default="gf_mul13_mutant")
    arguments = parser.parse_args()

    # Only a low tap other than j is a constant 0 in the original
    if not 0 <= arguments.tap < 13 or arguments.tap == arguments.product_bit:
        parser.error("the tap must be a low tap (0 to 12) other than the product bit")
    if not 0 <= arguments.product_bit < 13:
        parser.error("the product bit must be 0 to 12")

    try:
        text = mutate(arguments.source.read_text(), arguments.product_bit, arguments.tap,
                      arguments.module)
    except (OSError, ValueError) as error:
        print("make_mutant: %s: %s" % (arguments.source, error), file=sys.stderr)
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    return 0


sys.exit(main())
