#!/usr/bin/env python3
# ==============================================================================
# derive.py - bad eight-macro layout made from a built one
# ==============================================================================

import argparse
import re
import sys

# A sequencer pin of the west edge, moved into the die
OFF_EDGE_PIN = "seq_done"
OFF_EDGE_UM = 5.0

# The east end of the test pins, so that no other pin changes order with it
OVER_PIN = "scan_in[7]"
OVER_MACRO = "g_bank[2].u_bank_port.u_ram.u_macro"

# The east weight macro, raised within the north strip clear of every macro
ROW_MACRO = "u_wt_intake.u_wt_ram1.u_macro"
ROW_SHIFT = 3

MACRO_MASTERS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
                 "RM_IHPSG13_1P_512x16_c2_bm_bist")
FAULTS = ("edge", "over", "row")


def name_pattern(name):
    """DEF escapes the brackets of instance names but not of port names."""
    return "".join("\\\\?" + re.escape(char) if char in "[]" else re.escape(char) for char in name)


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def die_area(text):
    return [int(value) for value in
            re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]


def row_grid(text):
    """Lowest row, row height and top of the core, from the ROW lines"""
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if len(rows) < 2:
        sys.exit("derive: the DEF has fewer than two rows")
    height = min(upper - lower for lower, upper in zip(rows, rows[1:]))
    return rows[0], height, rows[-1] + height


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for master in MACRO_MASTERS:
            found = re.search(rf"^MACRO {re.escape(master)}\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                              re.M | re.S)
            if found:
                sizes[master] = float(found.group(1)), float(found.group(2))
    missing = [master for master in MACRO_MASTERS if master not in sizes]
    if missing:
        sys.exit(f"derive: no LEF gives the size of {', '.join(missing)}")
    return sizes


# ------------------------------------------------------------------------------
# DEF entries
# ------------------------------------------------------------------------------
def pin_place(text, name):
    """Span of the placement of one pin, and its x, y and orientation"""
    found = re.search(rf"^\s*- {name_pattern(name)} \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                      text, re.M)
    if not found:
        sys.exit(f"derive: the DEF has no placed pin {name}")
    return found.start(1), found.end(3), int(found.group(1)), int(found.group(2)), found.group(3)


def macro_places(text, sizes):
    """Box of every macro of the derivative, in DEF units"""
    boxes = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            continue
        width, height = (round(value * units(text)) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name.replace("\\", "")] = (int(x), int(y), int(x) + width, int(y) + height,
                                         found.start(3), found.end(5), orient)
    return boxes


def replace_spans(text, edits):
    """Replace (start, end, new text) spans, which must not overlap."""
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
def move_pin_off_edge(text, name, distance):
    start, end, x, y, orient = pin_place(text, name)
    die = die_area(text)
    step = round(distance * units(text))
    gaps = {"left": (x - die[0], step, 0), "right": (die[2] - x, -step, 0),
            "bottom": (y - die[1], 0, step), "top": (die[3] - y, 0, -step)}
    _, move_x, move_y = min(gaps.values())
    return [(start, end, f"{x + move_x} {y + move_y} ) {orient}")]


def move_pin_over(text, name, macro, boxes):
    start, end, _, y, orient = pin_place(text, name)
    die = die_area(text)
    if y - die[1] > die[3] - y:
        sys.exit(f"derive: {name} is not on the south edge")
    x0, _, x1, _, _, _, _ = boxes[macro]
    return [(start, end, f"{(x0 + x1) // 2} {y} ) {orient}")]


def move_macro_rows(text, name, rows, boxes):
    core_y0, row_height, core_y1 = row_grid(text)
    x0, y0, x1, y1, start, end, orient = boxes[name]
    shift = rows * row_height
    if y0 + shift < core_y0 or y1 + shift > core_y1:
        sys.exit(f"derive: {name} leaves the core {rows} rows from its place")
    for other, box in boxes.items():
        if other != name and box[0] < x1 and x0 < box[2] and box[1] < y1 + shift and y0 + shift < box[3]:
            sys.exit(f"derive: {name} meets {other} {rows} rows from its place")
    return [(start, end, f"{x0} {y0 + shift} ) {orient}")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="placed or final DEF of the eight-macro derivative")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the SRAM macros")
    parser.add_argument("--output", required=True)
    parser.add_argument("--faults", nargs="+", choices=FAULTS, default=list(FAULTS),
                        help="pin off its edge, pin over a macro, macro out of its row")
    args = parser.parse_args()

    text = open(args.source).read()
    boxes = macro_places(text, lef_sizes(args.lef))
    for name in (OVER_MACRO, ROW_MACRO):
        if name not in boxes:
            sys.exit(f"derive: the DEF has no placed macro {name}")

    edits, done = [], []
    if "edge" in args.faults:
        edits += move_pin_off_edge(text, OFF_EDGE_PIN, OFF_EDGE_UM)
        done.append(f"{OFF_EDGE_PIN} {OFF_EDGE_UM:.0f} um inside the die")
    if "over" in args.faults:
        edits += move_pin_over(text, OVER_PIN, OVER_MACRO, boxes)
        done.append(f"{OVER_PIN} over {OVER_MACRO}")
    if "row" in args.faults:
        edits += move_macro_rows(text, ROW_MACRO, ROW_SHIFT, boxes)
        done.append(f"{ROW_MACRO} {ROW_SHIFT} rows up")
    with open(args.output, "w") as handle:
        handle.write(replace_spans(text, edits))
    print(f"derive: {args.output}: {', '.join(done)}")


if __name__ == "__main__":
    main()
