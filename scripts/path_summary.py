#!/usr/bin/env python3
# ==============================================================================
# path_summary.py - worst timing paths of a sign-off run
# ==============================================================================

import argparse
import csv
import glob
import os
import re
import sys

CASES = [
    ("func", "slow", "setup"),
    ("shift", "slow", "setup"),
    ("func", "fast", "hold"),
    ("shift", "fast", "hold"),
]

CHECKS = {
    "setup": ("max", {"setup", "recovery", "latch setup", "output setup"}),
    "hold": ("min", {"hold", "removal", "output hold"}),
}

TIMER_WARNING = re.compile(r"^\[WARNING STA-\d+\] ")
WARNINGS = []

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*|dlyb?\w*)_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Report parsing
# ------------------------------------------------------------------------------
# The timer's full path report, with the fanout, capacitance and slew columns,
# is fixed-width: five right-aligned fields of 6, 10, 10, 10 and 10 characters.
COLUMNS = [(0, 6), (6, 16), (16, 26), (26, 36), (36, 46)]
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_ROW = re.compile(r"^ ([\^v]) (\S+) \((\S+)\)$")
EDGE_ROW = re.compile(r"^ ([\^v]) (input external delay|output external delay)$")
CLOCK_ROW = re.compile(r"^   clock (\S+) \((rise|fall) edge\)$")
TEXT_ROWS = {
    "clock source latency", "clock network delay (propagated)", "clock uncertainty",
    "clock reconvergence pessimism", "library setup time", "library hold time",
    "library recovery time", "library removal time", "data arrival time",
    "data required time", "max_delay", "min_delay", "time borrowed from endpoint",
    "output external delay", "slack (MET)", "slack (VIOLATED)",
}
BORROW_ROW = re.compile(r"^[A-Za-z][\w ]+?\s+-?\d+\.\d+$")


def parse_row(text, where):
    fields = []
    for start, end in COLUMNS:
        cell = text[start:end].strip()
        if cell and not NUMBER.match(cell):
            raise ReportError(f"{where}: column {start}-{end} is not a number: {text!r}")
        fields.append(float(cell) if cell else None)
    rest = text[46:]
    row = {"fanout": fields[0], "cap": fields[1], "slew": fields[2],
           "delay": fields[3], "time": fields[4], "pin": None, "cell": None, "text": None}
    match = PIN_ROW.match(rest)
    if match:
        row["pin"], row["cell"] = match.group(2), match.group(3)
        return row
    match = CLOCK_ROW.match(rest)
    if match:
        row["text"] = f"clock {match.group(1)} {match.group(2)}"
        row["clock"] = match.group(1)
        return row
    match = EDGE_ROW.match(rest)
    if match:
        row["text"] = match.group(2)
        return row
    if rest.strip() in TEXT_ROWS and rest.startswith("   "):
        row["text"] = rest.strip()
        return row
    raise ReportError(f"{where}: line not understood: {text!r}")


def parse_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: report missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    paths = []
    current = None
    state = "between"
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            current = {"start": line[12:].split(" (")[0], "start_port": "(input port" in line,
                       "rows": [], "file": path, "line": number}
            paths.append(current)
            state = "head"
            continue
        if state == "between":
            # The timer's warnings ahead of the paths, such as STA-1010 for two
            # clocks with no common period, are read and passed on.
            if TIMER_WARNING.match(line):
                WARNINGS.append(f"{where}: {line.strip()}")
                continue
            if line.strip() and not line.startswith("-") and not BORROW_ROW.match(line) \
                    and line != "Time Borrowing Information":
                raise ReportError(f"{where}: line not understood: {line!r}")
            continue
        if state == "head":
            if line.startswith("Endpoint: "):
                current["end"] = line[10:].split(" (")[0]
            elif line.startswith("Path Group: "):
                current["group"] = line[12:].strip()
            elif line.startswith("Path Type: "):
                current["type"] = line[11:].strip()
            elif line.startswith("Fanout "):
                state = "rows"
            elif line.strip().startswith("(") or not line.strip():
                if "(input port" in line and "end" not in current:
                    current["start_port"] = True
            else:
                raise ReportError(f"{where}: line not understood: {line!r}")
            continue
        if line.startswith("---") or not line.strip():
            continue
        row = parse_row(line, where)
        current["rows"].append(row)
        if row["text"] in ("slack (MET)", "slack (VIOLATED)"):
            current["slack"] = row["time"]
            state = "between"
    for found in paths:
        for key in ("end", "group", "type", "slack"):
            if key not in found:
                raise ReportError(f"{found['file']}:{found['line']}: path has no {key}")
        measure(found)
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


# ------------------------------------------------------------------------------
# Path anatomy
# ------------------------------------------------------------------------------
def instance_of(pin):
    return pin.rpartition("/")[0] or pin


def measure(path):
    rows = path["rows"]
    where = f"{path['file']}:{path['line']}"
    arrival_at = next((i for i, row in enumerate(rows) if row["text"] == "data arrival time"), None)
    if arrival_at is None:
        raise ReportError(f"{where}: no data arrival time")
    launch, capture = rows[:arrival_at], rows[arrival_at + 1:]

    # A register start is timed from its clock pin, the first row on the start
    # instance. An input is timed from its external delay, which counts from
    # the reference register's clock pin in the row above it.
    edge_time = next((row["time"] for row in launch if row["text"] and row["text"].startswith("clock ")), 0.0)
    if path["start_port"]:
        external = next((i for i, row in enumerate(launch) if row["text"] == "input external delay"), None)
        if external is None:
            raise ReportError(f"{where}: input start without an external delay")
        reference = launch[external - 1] if external else None
        path["launch_latency"] = reference["time"] - edge_time if reference and reference["pin"] else None
        data = launch[external + 1:]
        data_start = launch[external]["time"]
        path["input_budget"] = launch[external]["delay"]
        clock_pin = None
    else:
        clock_pin = next((i for i, row in enumerate(launch)
                          if row["pin"] and instance_of(row["pin"]) == path["start"] and i + 1 < len(launch)), None)
        if clock_pin is None:
            raise ReportError(f"{where}: no launch clock pin on {path['start']}")
        path["launch_latency"] = launch[clock_pin]["time"] - edge_time
        data = launch[clock_pin + 1:]
        data_start = launch[clock_pin]["time"]
    if not data or not data[-1]["pin"]:
        raise ReportError(f"{where}: no data path")

    path["end_pin"] = data[-1]["pin"]
    path["arrival"] = rows[arrival_at]["time"]
    path["data_delay"] = path["arrival"] - data_start
    stages = data[:-1]
    if clock_pin is not None:
        path["start_cell"] = stages[0]["cell"] if stages else None
        path["start_delay"] = stages[0]["delay"] if stages else 0.0
        gates = stages[1:]
    else:
        port = [row for row in stages if row["cell"] == "in"]
        path["start_cell"] = "port"
        path["start_delay"] = port[0]["delay"] if port else 0.0
        gates = [row for row in stages if row["cell"] != "in"]
    path["repeaters"] = sum(1 for row in gates if REPEATER.match(row["cell"]))
    path["repeater_delay"] = sum(row["delay"] for row in gates if REPEATER.match(row["cell"]))
    path["levels"] = len(gates) - path["repeaters"]
    path["end_wire"] = data[-1]["delay"]

    capture_edge = next((row["time"] for row in capture if row["text"] and row["text"].startswith("clock ")), None)
    capture_pins = [row for row in capture if row["pin"]]
    capture_pin = capture_pins[-1] if capture_pins else None
    path["capture_latency"] = None
    if capture_edge is not None and capture_pin is not None \
            and instance_of(capture_pin["pin"]) == instance_of(path["end_pin"]):
        path["capture_latency"] = capture_pin["time"] - capture_edge
    path["library"] = next((row["delay"] for row in capture
                            if row["text"] and row["text"].startswith("library ")), None)
    path["output_budget"] = next((abs(row["delay"]) for row in capture
                                  if row["text"] == "output external delay"), None)
    path["bound"] = next((row["time"] for row in capture if row["text"] in ("max_delay", "min_delay")), None)
    path["skew"] = None
    if path["launch_latency"] is not None and path["capture_latency"] is not None:
        path["skew"] = path["capture_latency"] - path["launch_latency"]
    path["dominant"] = dominant(path)


def dominant(path):
    delay = path["data_delay"]
    if path["type"] == "min":
        if path["library"] is not None and path["library"] > 0.5 * delay:
            return f"hold time of {path['end_pin'].rsplit('/', 1)[0].split('.')[-1]} ({path['library']:.3f} ns)"
        if path["skew"] is not None and path["skew"] > 0.5 * delay:
            return f"clock skew ({path['skew']:+.3f} ns)"
        return f"short data path ({delay:.3f} ns)"
    if path.get("input_budget") and path["input_budget"] >= delay:
        return f"input budget ({path['input_budget']:.2f} ns)"
    if path["output_budget"] and path["output_budget"] >= delay:
        return f"output budget ({path['output_budget']:.2f} ns)"
    if path["start_cell"] and MACRO.match(path["start_cell"]) and path["start_delay"] > 0.4 * delay:
        return f"macro clock-to-output ({path['start_delay']:.2f} ns)"
    if path["repeaters"] and path["repeater_delay"] > 0.5 * delay:
        return f"wire, {path['repeaters']} repeaters ({path['repeater_delay']:.2f} ns)"
    if path["skew"] is not None and path["skew"] < -0.3:
        return f"clock skew ({path['skew']:+.2f} ns)"
    return f"logic, {path['levels']} levels"


# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------
def read_slacks(path, side):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: endpoint slacks missing")
    delay, checks = CHECKS[side]
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min") or not NUMBER.match(fields[4]):
                raise ReportError(f"{path}:{number}: slack line not understood: {line.strip()!r}")
            if fields[1] == delay and fields[2] in checks:
                found.append({"check": fields[2], "slack": float(fields[4]),
                              "end": fields[5], "start": fields[6]})
    if not found:
        raise ReportError(f"{path}: no {side} slacks")
    return found


def family(pin):
    instance, _, port = pin.rpartition("/")
    instance = re.sub(r"\$_\w+$", "", instance or port)
    name = f"{instance}/{port}" if instance != port else port
    return re.sub(r"\[\d+\]", "[*]", name)


def worst_families(slacks, count):
    families = {}
    for entry in slacks:
        key = family(entry["end"])
        group = families.setdefault(key, {"family": key, "members": 0, "worst": entry})
        group["members"] += 1
        if entry["slack"] < group["worst"]["slack"]:
            group["worst"] = entry
    ranked = sorted(families.values(), key=lambda group: group["worst"]["slack"])
    return ranked[:count]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def corner_folder(reports, mode, corner):
    matches = sorted(glob.glob(os.path.join(reports, "timing", mode, f"{corner}_*")))
    if len(matches) != 1:
        raise ReportError(f"{reports}: expected one {mode} {corner} corner, found {len(matches)}")
    return matches[0]


def ns(value, signed=False):
    if value is None:
        return "--"
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def literal(text):
    return f"``{text}``"


def case_table(mode, corner_name, side, ranked, details, source):
    lines = [
        f".. list-table:: {mode}, {side} at {corner_name}",
        "   :header-rows: 1",
        "",
        "   * - Endpoint family (endpoints)",
        "     - Worst endpoint and start",
        "     - Check",
        "     - Slack (ns)",
        "     - Data path (ns)",
        "     - Start cell delay (ns)",
        "     - Levels and repeaters",
        "     - Skew (ns)",
        "     - Dominant",
        "     - Detail",
    ]
    for group in ranked:
        worst = group["worst"]
        path = details.get(worst["end"])
        lines += [
            f"   * - {literal(group['family'])} ({group['members']})",
            f"     - {literal(worst['end'])} from {literal(worst['start'])}",
            f"     - {worst['check']}",
            f"     - {ns(worst['slack'])}",
        ]
        if path is None:
            lines += ["     - --"] * 5 + ["     - not reported"]
            continue
        lines += [
            f"     - {ns(path['data_delay'])}",
            f"     - {ns(path['start_delay'])} ({path['start_cell']})",
            f"     - {path['levels']} and {path['repeaters']}",
            f"     - {ns(path['skew'], signed=True)}",
            f"     - {path['dominant']}",
            f"     - {source[worst['end']]}" + ("" if source[worst['end']] == "sign-off"
                                               else f", slack {ns(path['slack'])}"),
        ]
    return lines


def one_bus_notes(paths):
    notes = []
    groups = {}
    for path in paths:
        groups.setdefault(path["group"], []).append(path)
    for group, members in groups.items():
        names = {family(path["end_pin"]) for path in members}
        if len(members) > 1 and len(names) == 1:
            notes.append(f"The report's {len(members)} paths of group {group} all end on "
                         f"{literal(names.pop())}.")
    return notes


def main():
    parser = argparse.ArgumentParser(description="Worst timing paths of a sign-off run")
    parser.add_argument("reports", help="sign-off output folder of the block")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--extra", help="folder of path reports for endpoints that sign-off did not report")
    parser.add_argument("--missing", help="write the endpoints that have no path report to this file")
    parser.add_argument("--output", help="reStructuredText tables, else standard output")
    parser.add_argument("--all-corners", action="store_true",
                        help="setup and hold at every corner of both modes; the cases beyond the four "
                             "main ones take sign-off's reports alone")
    args = parser.parse_args()
    cases = list(CASES)
    if args.all_corners:
        cases += [(mode, corner, side) for mode in ("func", "shift") for side in ("setup", "hold")
                  for corner in ("slow", "typ", "fast") if (mode, corner, side) not in CASES]

    output = []
    missing = []
    unreported = []
    try:
        for mode, corner, side in cases:
            folder = corner_folder(args.reports, mode, corner)
            corner_name = os.path.basename(folder)
            slacks = read_slacks(os.path.join(folder, "sta.tsv"), side)
            paths = parse_report(os.path.join(folder, f"{side}.rpt"))
            delay = CHECKS[side][0]
            details, source = {}, {}
            for path in paths:
                if path["type"] == delay:
                    details.setdefault(path["end_pin"], path)
                    source.setdefault(path["end_pin"], "sign-off")
            main_case = (mode, corner, side) in CASES
            extra = os.path.join(args.extra, f"{mode}_{corner}_{side}.rpt") if args.extra and main_case else None
            if extra:
                for path in parse_report(extra):
                    if path["type"] == delay and path["end_pin"] not in details:
                        details[path["end_pin"]] = path
                        source[path["end_pin"]] = "rerun"
            ranked = worst_families(slacks, args.count)
            for group in ranked:
                if group["worst"]["end"] not in details:
                    (missing if main_case else unreported).append((mode, corner, side, group["worst"]["end"]))

            output.append(f"{mode}, {side} at {corner_name}")
            output.append("-" * len(output[-1]))
            output.append("")
            output += case_table(mode, corner_name, side, ranked, details, source)
            output.append("")
            worst_by_group = {}
            for path in paths:
                if path["type"] == delay:
                    worst_by_group.setdefault(path["group"], path)
            output.append(".. list-table:: worst path of each path group")
            output.append("   :header-rows: 1")
            output.append("")
            output += ["   * - Group", "     - Start", "     - End", "     - Slack (ns)"]
            for group, path in worst_by_group.items():
                output += [f"   * - {group}", f"     - {literal(path['start'])}",
                           f"     - {literal(path['end_pin'])}", f"     - {ns(path['slack'])}"]
            output.append("")
            output += one_bus_notes(paths)
            output.append("")
    except ReportError as error:
        print(f"path_summary: FAIL: {error}", file=sys.stderr)
        return 1

    if args.missing:
        with open(args.missing, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerows(missing)
    text = "\n".join(output)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        print(text)
    if missing and args.extra:
        print(f"path_summary: FAIL: {len(missing)} endpoints have no path report, "
              f"first {missing[0][3]}", file=sys.stderr)
        return 1
    if missing:
        print(f"path_summary: note: {len(missing)} endpoints have no path report", file=sys.stderr)
    for warning in sorted(set(WARNINGS)):
        print(f"path_summary: note: timer warning at {warning}", file=sys.stderr)
    if unreported:
        print(f"path_summary: note: {len(unreported)} families of the other corners have no path "
              f"report in sign-off's, first {unreported[0][3]}", file=sys.stderr)
    print(f"path_summary: {len(cases)} cases from {args.reports}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
