#!/usr/bin/env python3
# ============================================================================
# hs_sync_mutants.py - edited copies of the handshake for its proofs
# ============================================================================

import argparse
import pathlib
import re
import sys

SETTLED          = "assign settled  = (settle_q == SETTLE_BITS'(SETTLE_CYCLES));"
SOURCE_LOAD      = "assign src_load = settled & ~req_q & ~ack_sync;"
CAPTURE          = "assign capture = req_sync & ~ack_q;"
SETTLE_PARAMETER = re.compile(r"(parameter int SETTLE_CYCLES = )2\b")
ACK_RESET        = re.compile(r"(\.RESET_VALUE \()1'b1(\)\s*\)\s*u_ack_sync\b)")
HEADER           = re.compile(r"^module hs_sync\b", re.MULTILINE)


def replace_once(source, pattern, replacement, what):
    if isinstance(pattern, str):
        if source.count(pattern) != 1:
            raise ValueError("%s is missing or not unique" % what)
        return source.replace(pattern, replacement)
    text, count = pattern.subn(replacement, source)
    if count != 1:
        raise ValueError("%s is missing or not unique" % what)
    return text


def edit(source, arguments):
    if arguments.settled_high:
        source = replace_once(source, SETTLED, "assign settled  = 1'b1;",
                              "the settled assignment")
    if arguments.ignore_ack:
        source = replace_once(source, SOURCE_LOAD, "assign src_load = settled & ~req_q;",
                              "the src_load assignment")
    if arguments.ignore_request:
        source = replace_once(source, SOURCE_LOAD, "assign src_load = settled & ~ack_sync;",
                              "the src_load assignment")
    if arguments.capture_level:
        source = replace_once(source, CAPTURE, "assign capture = req_sync;",
                              "the capture assignment")
    if arguments.settle_cycles is not None:
        source = replace_once(source, SETTLE_PARAMETER, r"\g<1>%d" % arguments.settle_cycles,
                              "the SETTLE_CYCLES default of 2")
    if arguments.ack_reset_low:
        source = replace_once(source, ACK_RESET, r"\g<1>1'b0\g<2>",
                              "the reset value of u_ack_sync")
    return replace_once(source, HEADER, "module %s" % arguments.module, "module hs_sync")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--module", default="hs_sync")
    parser.add_argument("--settled-high", action="store_true",
                        help="mutant 0: settled stuck at 1")
    parser.add_argument("--ignore-ack", action="store_true",
                        help="src_load without ack_sync")
    parser.add_argument("--ignore-request", action="store_true",
                        help="src_load without req_q")
    parser.add_argument("--capture-level", action="store_true",
                        help="capture on req_sync without ack_q")
    parser.add_argument("--settle-cycles", type=int)
    parser.add_argument("--ack-reset-low", action="store_true",
                        help="acknowledge synchronizer reset to 0")
    arguments = parser.parse_args()

    if arguments.ignore_ack and arguments.ignore_request:
        parser.error("--ignore-ack and --ignore-request edit the same line")

    # A count of 0 gives the counter no bits
    if arguments.settle_cycles is not None and arguments.settle_cycles < 1:
        parser.error("the settle count must be 1 or more")

    try:
        text = edit(arguments.source.read_text(), arguments)
    except (OSError, ValueError) as error:
        print("hs_sync_mutants: %s: %s" % (arguments.source, error), file=sys.stderr)
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    return 0


sys.exit(main())
