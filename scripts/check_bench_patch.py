#!/usr/bin/env python3
# ==============================================================================
# check_bench_patch.py - patched bench against its original, literals only
# ==============================================================================

import argparse
import difflib
import re
import sys

# ------------------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------------------
# Based literals before decimals, and reals before both, so that 8'h5C, 1.0e15
# and IDLE_LATENCY_L3 each stay one token.
CODE_TOKEN = re.compile(r"""
    (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<open_string>")
  | (?P<line_comment>//)
  | (?P<block_comment>/\*)
  | (?P<real>\d[\d_]*\.\d[\d_]*(?:[eE][+-]?\d[\d_]*)?|\d[\d_]*[eE][+-]?\d[\d_]*)
  | (?P<integer>(?:\d[\d_]*)?'[sS]?(?:[bB][01xXzZ?_]+|[oO][0-7xXzZ?_]+|[dD]\d[\d_]*|[hH][\da-fA-FxXzZ?_]+)
                |'[01xXzZ](?![\w$])
                |\d[\d_]*)
  | (?P<word>[A-Za-z_$][\w$]*|\\\S+)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)

# Inside comments every run of digits counts as a number
COMMENT_TOKEN = re.compile(r"(?P<integer>\d[\d_]*)|(?P<word>[A-Za-z_$][\w$]*)|(?P<space>\s+)|(?P<other>.)")


class TokenError(Exception):
    pass


def comment_tokens(text):
    return [(match.lastgroup, match.group(), True) for match in COMMENT_TOKEN.finditer(text)]


def tokenize(line, in_block):
    """Kind, text and comment flag of each token of one line, and whether a
    block comment is still open at its end."""
    tokens = []
    position = 0
    while position < len(line):
        if in_block:
            end = line.find("*/", position)
            if end < 0:
                tokens += comment_tokens(line[position:])
                break
            tokens += comment_tokens(line[position:end]) + [("other", "*/", True)]
            position = end + 2
            in_block = False
            continue
        match = CODE_TOKEN.match(line, position)
        kind = match.lastgroup
        if kind == "open_string":
            raise TokenError("string not closed on its line")
        if kind == "line_comment":
            tokens += [("other", "//", True)] + comment_tokens(line[match.end():])
            break
        if kind == "block_comment":
            tokens.append(("other", "/*", True))
            in_block = True
        else:
            tokens.append((kind, match.group(), False))
        position = match.end()
    return tokens, in_block


class Line:
    def __init__(self, number, text, tokens):
        self.number = number
        self.text = text
        self.skeleton = tuple(("integer", None) if kind == "integer" else (kind, value)
                              for kind, value, _ in tokens)
        self.literals = [value for kind, value, _ in tokens if kind == "integer"]
        self.code = "".join(" " if comment else value for _, value, comment in tokens)


def read_bench(path, faults):
    try:
        with open(path, encoding="utf-8", newline="") as handle:
            text = handle.read()
    except OSError as error:
        faults.append(f"cannot read {path}: {error.strerror}")
        return None
    except UnicodeDecodeError as error:
        faults.append(f"cannot read {path}: {error.reason} at byte {error.start}")
        return None
    lines = []
    in_block = False
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        try:
            tokens, in_block = tokenize(line, in_block)
        except TokenError as error:
            faults.append(f"{path}:{number}: {error}")
            return None
        lines.append(Line(number, line, tokens))
    return lines


def shown(line):
    return '"' + line.text.strip() + '"'


# ------------------------------------------------------------------------------
# Integer literal values
# ------------------------------------------------------------------------------
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def literal_value(text):
    text = text.strip()
    match = re.fullmatch(r"(?:\d[\d_]*)?'[sS]?([bBoOdDhH])([\da-fA-F_]+)|(\d[\d_]*)", text)
    if not match:
        return None
    if match[3]:
        return int(match[3].replace("_", ""))
    return int(match[2].replace("_", ""), BASES[match[1].lower()])


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def compare(original, patched, faults):
    """Changed lines as (line number, old literals, new literals)."""
    changed = []
    matcher = difflib.SequenceMatcher(None, [line.skeleton for line in original],
                                      [line.skeleton for line in patched], autojunk=False)
    for operation, old_first, old_last, new_first, new_last in matcher.get_opcodes():
        old_lines = original[old_first:old_last]
        new_lines = patched[new_first:new_last]
        if operation == "equal":
            for old, new in zip(old_lines, new_lines):
                pairs = [(a, b) for a, b in zip(old.literals, new.literals) if a != b]
                if pairs:
                    changed.append((new.number, pairs))
            continue
        for old, new in zip(old_lines, new_lines):
            what = "white space changed" if old.text.strip() == new.text.strip() and old.text != new.text \
                else "changed beyond integer literals"
            faults.append(f"line {new.number}: {what}: {shown(old)} -> {shown(new)}")
        for old in old_lines[len(new_lines):]:
            faults.append(f"original line {old.number} removed: {shown(old)}")
        for new in new_lines[len(old_lines):]:
            faults.append(f"patched line {new.number} added: {shown(new)}")
    return changed


def localparam(lines, name, faults):
    pattern = re.compile(rf"\blocalparam\b[^;=]*\b{name}\s*=\s*([^;]*);")
    found = [(line, match) for line in lines for match in pattern.finditer(line.code)]
    if not found:
        faults.append(f"no localparam {name} in the patched bench")
        return None
    if len(found) > 1:
        faults.append(f"localparam {name} is defined {len(found)} times, on lines "
                      + ", ".join(str(line.number) for line, _ in found))
        return None
    line, match = found[0]
    value = literal_value(match[1])
    if value is None:
        faults.append(f"line {line.number}: {name} is not an integer literal: {match[1].strip()}")
    return value


GUARD = re.compile(r"\bif\s*\(\s*layers\s*==\s*([^&()]*?)\s*&&\s*first_beat\s*!=\s*IDLE_LATENCY_L3\s*\)")


def first_beat_guard(lines, layers, faults):
    found = [(line, match) for line in lines for match in GUARD.finditer(line.code)]
    if not found:
        faults.append("no exact first-beat check \"if (layers == N && first_beat != IDLE_LATENCY_L3)\" "
                      "in the patched bench")
        return None
    for line, match in found:
        value = literal_value(match[1])
        if value != layers:
            faults.append(f"line {line.number}: the exact first-beat check is guarded by layers == "
                          f"{match[1]}, so it is off at L = {layers}")
    return [line.number for line, _ in found]


def main():
    parser = argparse.ArgumentParser(description="Check that a bench patch changes integer literals only.")
    parser.add_argument("--original", required=True, help="bench before the patch")
    parser.add_argument("--patched", required=True, help="bench after the patch")
    parser.add_argument("--goal", type=int, required=True, help="GOAL_CYCLES that the patch must set")
    parser.add_argument("--layers", type=int, required=True,
                        help="layers per pass at which the exact first-beat check must be active")
    args = parser.parse_args()

    faults = []
    original = read_bench(args.original, faults)
    patched = read_bench(args.patched, faults)
    changed = []
    if original is not None and patched is not None:
        print(f"original {args.original}: {len(original)} lines")
        print(f"patched  {args.patched}: {len(patched)} lines")
        changed = compare(original, patched, faults)

        goal = localparam(patched, "GOAL_CYCLES", faults)
        if goal is not None and goal != args.goal:
            faults.append(f"GOAL_CYCLES is {goal}, the goal is {args.goal}")
        latency = localparam(patched, "IDLE_LATENCY_L3", faults)
        guards = first_beat_guard(patched, args.layers, faults)

    for number, pairs in changed:
        print(f"line {number}: " + ", ".join(f"{old} -> {new}" for old, new in pairs))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"bench patch: {len(faults)} fault(s), {len(changed)} line(s) changed in literals only")
        return 1
    print(f"GOAL_CYCLES {goal}, exact first-beat check on line "
          + ", ".join(str(number) for number in guards)
          + f" active at L = {args.layers} with IDLE_LATENCY_L3 {latency}")
    print(f"bench patch: pass, {len(changed)} line(s) changed, integer literals only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
