#!/usr/bin/env python3
# ============================================================================
# pass_sched_copies.py - bad copies of the weight intake and scheduler
# ============================================================================

import argparse
import pathlib
import sys


def replace_once(text, old, new, file_name):
    if text.count(old) != 1:
        raise ValueError("%s: %r is missing or not unique" % (file_name, old))
    return text.replace(old, new)


# ----------------------------------------------------------------------------
# Weight intake changes
# ----------------------------------------------------------------------------
# The intake copies take a key of four beats. A start can then be accepted
# within ten cycles of reset instead of 2,050, so that a bounded search from
# reset reaches a run.
def short_key(text):
    return replace_once(text, "LAST_BEAT = 11'd2047;", "LAST_BEAT = 11'd3;", "wt_intake.sv")


def grant_late(text):
    name = "wt_intake.sv"
    text = replace_once(short_key(text), "  logic        ready_next;\n",
                        "  logic        ready_next;\n  logic        rd_gnt_q;\n", name)
    text = replace_once(text, "      rd_gnt       <= rd_req & ~wt_ready;\n",
                        "      rd_gnt_q     <= rd_req & ~wt_ready;\n"
                        "      rd_gnt       <= rd_gnt_q;\n", name)
    return replace_once(text, "      rd_gnt       <= 1'b0;\n",
                        "      rd_gnt       <= 1'b0;\n      rd_gnt_q     <= 1'b0;\n", name)


# ----------------------------------------------------------------------------
# Scheduler changes
# ----------------------------------------------------------------------------
# The store hold stops any pass at any group
def pass0_hold(text):
    return replace_once(
        text,
        "assign store_hold = (run_pass == 3'(LAST_PASS)) & (run_group == '0) & ~store_free;",
        "assign store_hold = ~store_free;",
        "pass_sched.sv")


COPIES = [
    ("short_key", "wt_intake.sv", short_key),
    ("grant_late", "wt_intake.sv", grant_late),
    ("pass0_hold", "pass_sched.sv", pass0_hold),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    for copy_name, file_name, change in COPIES:
        source = arguments.rtl / file_name
        target = arguments.output / copy_name / file_name
        try:
            text = change(source.read_text())
        except (OSError, ValueError) as error:
            print("pass_sched_copies: %s" % error, file=sys.stderr)
            return 1
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    return 0


sys.exit(main())
