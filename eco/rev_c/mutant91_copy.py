#!/usr/bin/env python3
# ============================================================================
# mutant91_copy.py - reset synchronizer copy with one stage stuck
# ============================================================================

import argparse
import pathlib
import re
import sys

STAGES = ("sync_q1", "sync_q2")
HEADER = r"^module reset_sync\b"


def replace(source, pattern, replacement, count, what):
    text, found = re.subn(pattern, replacement, source, flags=re.MULTILINE)
    if found != count:
        raise ValueError("%s found %d times, expected %d" % (what, found, count))
    return text


def stick(source, stage, value):
    """Keep the stage's register, and give every reader the constant."""
    state = "%s_state" % stage
    source = replace(source, r"\b%s(\s*<=)" % stage, r"%s\g<1>" % state, 2,
                     "the assignments of %s" % stage)
    return replace(source, r"^([ \t]*)logic %s;" % stage,
                   r"\g<1>logic %s;\n\g<1>logic %s;\n\g<1>assign %s = 1'b%d;"
                   % (state, stage, stage, value),
                   1, "the declaration of %s" % stage)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path, help="reset_sync.sv to read")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--module", default="reset_sync_mutant91")
    parser.add_argument("--stage", choices=STAGES, default="sync_q1")
    parser.add_argument("--value", type=int, choices=(0, 1), default=1)
    arguments = parser.parse_args()

    try:
        text = stick(arguments.source.read_text(), arguments.stage, arguments.value)
        text = replace(text, HEADER, "module %s" % arguments.module, 1, "module reset_sync")
    except (OSError, ValueError) as error:
        print("mutant91_copy: %s: %s" % (arguments.source, error), file=sys.stderr)
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    return 0


sys.exit(main())
