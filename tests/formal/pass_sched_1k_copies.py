#!/usr/bin/env python3
# ============================================================================
# pass_sched_1k_copies.py - bad copy of the eight-macro scheduler
# ============================================================================

import argparse
import pathlib
import sys

# The issue no longer waits out the cycle after an issue, so groups issue in
# consecutive cycles as in the base.
OLD_ISSUE = "assign issue      = active & ~stage_valid[0] & ~raw_hold & ~store_hold & ~grant_hold;"
NEW_ISSUE = "assign issue      = active & ~raw_hold & ~store_hold & ~grant_hold;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    source = arguments.rtl / "pass_sched.sv"
    target = arguments.output / "back_to_back" / "pass_sched.sv"
    try:
        text = source.read_text()
    except OSError as error:
        print("pass_sched_1k_copies: %s" % error, file=sys.stderr)
        return 1
    if text.count(OLD_ISSUE) != 1:
        print("pass_sched_1k_copies: %s: %r is missing or not unique" % (source, OLD_ISSUE), file=sys.stderr)
        return 1
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(OLD_ISSUE, NEW_ISSUE))
    return 0


sys.exit(main())
