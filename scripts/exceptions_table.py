#!/usr/bin/env python3
# ==============================================================================
# exceptions_table.py - timing exceptions table of the design specification
# ==============================================================================

import argparse
import csv
import json
import os
import re
import sys

BEGIN = ".. exceptions table begin"
END = ".. exceptions table end"


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Constraint source
# ------------------------------------------------------------------------------
def read_source(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise TableError(f"{path}: constraint file missing")
    with open(path) as handle:
        return handle.read().splitlines()


# Numbers that a mode file sets, such as core_clk_period, by variable. A
# bound written as a variable is shown with its value in that mode.
def numbers(folder, mode):
    values = {}
    if not os.path.isfile(os.path.join(folder, f"marcy_syn_{mode}.sdc")):
        return values
    for line in read_source(folder, f"marcy_syn_{mode}.sdc"):
        match = re.match(r"^\s*set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$", line)
        if match:
            values.setdefault(match.group(1), match.group(2))
    return values


def is_comment(line):
    text = line.strip()
    return text.startswith("#") and not re.match(r"^#\s*-{10,}$", text)


# The reason is the comment block nearest above the exception, across the
# exceptions and variable settings of the same group but never across a
# blank line.
def reason(lines, number, where):
    index = number - 2
    while index >= 0 and lines[index].strip() and not is_comment(lines[index]):
        index -= 1
    if index < 0 or not is_comment(lines[index]):
        raise TableError(f"{where}: no comment above the exception")
    block = []
    while index >= 0 and is_comment(lines[index]):
        block.insert(0, lines[index].strip().lstrip("#").strip())
        index -= 1
    return " ".join(block)


def literal_patterns(text):
    return re.sub(r"([\w.\[\]/$]*\*[\w.\[\]/*$]*)", r"``\1``", text)


def definition(lines, number, variable, where):
    for index in range(number - 2, -1, -1):
        match = re.match(rf"^\s*set\s+{re.escape(variable)}\s+(\[.*\])\s*$", lines[index])
        if match:
            return match.group(1), index + 1
    raise TableError(f"{where}: ${variable} is not set above the exception")


def words(expression, lines, number, where):
    expression = expression.strip()
    if expression.startswith("$"):
        text, line = definition(lines, number, expression[1:], where)
        return words(text, lines, line, where)
    match = re.match(r"^\[get_clocks\s+(\w+)\]$", expression)
    if match:
        return f"clock {match.group(1)}"
    match = re.match(r"^\[get_ports\s+\{?([^}\]]+)\}?\]$", expression)
    if match:
        names = match.group(1).split()
        return ("port " if len(names) == 1 else "ports ") + " and ".join(names)
    match = re.match(r"^\[get_(pins|cells)\s+(?:-quiet\s+)?-hierarchical\s+(\S+)\]$", expression)
    if match:
        return f"{match.group(1)} ``{match.group(2)}``"
    match = re.match(r'^\[get_pins\s+-of_objects\s+(\$\w+)\s+-filter\s+"direction == output"\]$', expression)
    if match:
        return "outputs of " + words(match.group(1), lines, number, where)
    raise TableError(f"{where}: objects not understood: {expression}")


def tcl_words(text):
    found, depth, current = [], 0, ""
    for char in text:
        if char in "[{" :
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if current:
        found.append(current)
    return found


def describe(lines, number, where, values=None):
    statement = lines[number - 1].strip()
    tokens = tcl_words(statement)
    command, arguments = tokens[0], tokens[1:]
    effect, covers = [], []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word in ("-from", "-to", "-through"):
            covers.append(f"{word[1:]} {words(arguments[index + 1], lines, number, where)}")
            index += 2
            continue
        if word in ("-hold", "-setup", "-ignore_clock_latency"):
            effect.append(word)
        elif re.match(r"^-?\d+(\.\d+)?$", word):
            effect.append(word)
        elif re.match(r"^\$\w+$", word) and values and word[1:] in values:
            effect.append(values[word[1:]])
        elif command == "set_case_analysis":
            covers.append(words(word, lines, number, where))
        else:
            raise TableError(f"{where}: argument not understood: {word}")
        index += 1
    if command not in ("set_max_delay", "set_min_delay", "set_false_path",
                       "set_multicycle_path", "set_case_analysis"):
        raise TableError(f"{where}: command not understood: {command}")
    return f"{command} {' '.join(effect)}".strip(), ", ".join(covers)


# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------
def read_tsv(path):
    if not os.path.isfile(path):
        raise TableError(f"{path}: counts missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise TableError(f"{path}: no exceptions")
    return rows


def clock_words(pairs, unclocked):
    if pairs == "-":
        return "--"
    parts = []
    for entry in pairs.split(","):
        match = re.match(r"^(\w+)>(\w+):(\d+)$", entry)
        if not match:
            raise TableError(f"clock pair not understood: {entry}")
        launch, capture, count = match.groups()
        if launch == "none" and capture == "none":
            parts.append(f"unclocked ({count}: {', '.join(f'``{pin}``' for pin in unclocked)})")
        elif launch == "none":
            parts.append(f"port to {capture} ({count})")
        else:
            parts.append(f"{launch} to {capture} ({count})")
    return ", ".join(parts)


def build(counts, sdc_folder, run, report):
    rows, lines_seen, totals, distinct = [], [], {}, {}
    for path in counts:
        endpoints = read_tsv(os.path.splitext(path)[0] + ".endpoints.tsv") \
            if os.path.isfile(os.path.splitext(path)[0] + ".endpoints.tsv") else None
        if endpoints is None:
            raise TableError(f"{path}: endpoint list missing")
        for entry in read_tsv(path):
            mode, line = entry["mode"], entry["line"]
            name, _, number = line.rpartition(":")
            source = read_source(sdc_folder, name)
            where = f"{name}:{number}"
            exception, covers = describe(source, int(number), where, numbers(sdc_folder, mode))
            count = entry["endpoints"]
            if count != "-":
                if not count.isdigit():
                    raise TableError(f"{path}: endpoint count not understood: {count}")
                totals[mode] = totals.get(mode, 0) + int(count)
            unclocked = [item["endpoint"] for item in endpoints
                         if item["mode"] == mode and item["line"] == line and item["clocks"] == "none>none"]
            for item in endpoints:
                if item["mode"] == mode:
                    distinct.setdefault(mode, set()).add(item["endpoint"])
            if line not in lines_seen:
                lines_seen.append(line)
            rows.append([mode, f"``{line}``", exception, covers,
                         count if count != "-" else "--",
                         clock_words(entry["clocks"], unclocked),
                         literal_patterns(reason(source, int(number), where))])

    modes = list(totals)
    total = sum(totals.values())
    text = [
        BEGIN,
        "",
        f"The timing exceptions of both modes are listed below, with the endpoints",
        f"that each covers on the routed database of {run}. An endpoint is counted",
        "where a path that the exception's -from, -through and -to select ends,",
        "early or late, with the held-back false paths not yet applied. The table",
        "is generated by ``make exceptions`` and is not edited by hand.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 6 14 12 20 7 16 25",
        "",
    ]
    header = ["Mode", "Line", "Exception", "Covers", "Endpoints", "Clocks", "Reason"]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    per_mode = " and ".join(f"{totals[mode]:,} in {mode}" for mode in modes)
    distinct_text = " and ".join(f"{len(distinct.get(mode, ())):,} in {mode}" for mode in modes)
    twice = all(totals[mode] == 2 * len(distinct.get(mode, ())) for mode in modes)
    text += [
        "",
        f"The sign-off counts {len(lines_seen)} exceptions, one for each constraint line, because",
        "both modes read the lines of the common file. Its excepted endpoints are",
        f"the sum of the endpoint column, {per_mode}, which makes {total:,}.",
    ]
    if twice:
        text += [
            "Every delay bound has a hold cut over the same paths, so each endpoint is",
            f"counted twice, and the distinct endpoints are {distinct_text}.",
        ]
    else:
        text.append(f"The distinct endpoints are {distinct_text}.")
    text += ["Case analysis adds no endpoints.", "", END]

    if report:
        if not os.path.isfile(report):
            raise TableError(f"{report}: sign-off report missing")
        with open(report) as handle:
            figures = json.load(handle).get("checks", {}).get("exceptions", {}).get("figures", {})
        for key, value in (("exceptions", len(lines_seen)), ("excepted_endpoints", total)):
            if key not in figures:
                raise TableError(f"{report}: no figure {key}")
            if figures[key]["value"] != value:
                raise TableError(f"{key}: sign-off has {figures[key]['value']}, the table {value}")
    return "\n".join(text)


# ------------------------------------------------------------------------------
# Specification
# ------------------------------------------------------------------------------
def splice(spec, table):
    with open(spec) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise TableError(f"{spec}: expected one pair of table markers")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    return text, head + table + tail


def main():
    parser = argparse.ArgumentParser(description="Timing exceptions table")
    parser.add_argument("counts", nargs="+", help="endpoint counts, one file per mode")
    parser.add_argument("--sdc", required=True, help="constraint folder")
    parser.add_argument("--run", required=True, help="run that made the database, as the text names it")
    parser.add_argument("--report", help="sign-off report.json to reconcile with")
    parser.add_argument("--spec", help="specification to update between its table markers")
    parser.add_argument("--check", action="store_true", help="fail if the specification is out of date")
    args = parser.parse_args()

    try:
        table = build(args.counts, args.sdc, args.run, args.report)
        if not args.spec:
            print(table)
            return 0
        old, new = splice(args.spec, table)
        if args.check:
            if old != new:
                raise TableError(f"{args.spec}: exceptions table is out of date")
            print(f"exceptions_table: {args.spec} is up to date")
        elif old != new:
            with open(args.spec, "w") as handle:
                handle.write(new)
            print(f"exceptions_table: {args.spec} updated")
        else:
            print(f"exceptions_table: {args.spec} unchanged")
    except TableError as error:
        print(f"exceptions_table: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
