#!/usr/bin/env python3
# ==============================================================================
# derive.py - bad compact layout made from a built one
# ==============================================================================

import argparse
import re
import sys

# Two ring pins of the south edge, with seven pins between them
SWAPPED_PINS = ("ring_rst_n", "ring_clk")

# The east end of the key setup pins, so that only the pin sharing its place
# on the other layer changes order with it
MOVED_PIN = "wt_data[10]"
CIPHER_MACRO = "u_ct_intake.u_ct_ram1.u_macro"

# Upper macro of the east column's lower bank pair
LOWER_BANK = "g_bank[4].u_bank_port.u_ram.u_macro"
UPPER_BANK = "g_bank[5].u_bank_port.u_ram.u_macro"
BANK_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANK_CHANNEL_UM = 70.0


def name_pattern(name):
    """DEF escapes the brackets of instance names but not of port names."""
    return "".join("\\\\?" + re.escape(char) if char in "[]" else re.escape(char) for char in name)


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def lef_size(paths, master):
    for path in paths:
        text = open(path).read()
        found = re.search(rf"^MACRO {re.escape(master)}\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                          re.M | re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    sys.exit(f"derive: no LEF gives the size of {master}")


# ------------------------------------------------------------------------------
# DEF entries
# ------------------------------------------------------------------------------
def pin_place(text, name):
    """Span of the placement of one pin, and its x, y and orientation."""
    found = re.search(rf"^\s*- {name_pattern(name)} \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                      text, re.M)
    if not found:
        sys.exit(f"derive: the DEF has no placed pin {name}")
    return found.start(1), found.end(3), int(found.group(1)), int(found.group(2)), found.group(3)


def macro_place(text, name):
    found = re.search(rf"^\s*- {name_pattern(name)} \S+ [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                      text, re.M)
    if not found:
        sys.exit(f"derive: the DEF has no placed component {name}")
    return found.start(1), found.end(3), int(found.group(1)), int(found.group(2)), found.group(3)


def replace_spans(text, edits):
    """Replace (start, end, new text) spans, which must not overlap."""
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
def swap_pins(text, first, second):
    one, other = pin_place(text, first), pin_place(text, second)
    if one[3] != other[3] or one[2] == other[2]:
        sys.exit(f"derive: {first} and {second} are not at two places of the south or north edge")
    return [(one[0], one[1], f"{other[2]} {other[3]} ) {other[4]}"),
            (other[0], other[1], f"{one[2]} {one[3]} ) {one[4]}")]


def move_pin_over(text, name, macro, master_size):
    start, end, _, y, orient = pin_place(text, name)
    _, _, macro_x, _, _ = macro_place(text, macro)
    x = macro_x + round(master_size[0] * units(text) / 2)
    return [(start, end, f"{x} {y} ) {orient}")]


def narrow_channel(text, lower, upper, height, channel):
    _, _, _, lower_y, _ = macro_place(text, lower)
    start, end, x, y, orient = macro_place(text, upper)
    new_y = lower_y + round((height + channel) * units(text))
    if new_y >= y:
        sys.exit(f"derive: the channel under {upper} is already {channel} um or less")
    return [(start, end, f"{x} {new_y} ) {orient}")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="placed or final DEF of the compact derivative")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the SRAM macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    cipher_size = lef_size(args.lef, "RM_IHPSG13_1P_512x16_c2_bm_bist")
    bank_size = lef_size(args.lef, BANK_MASTER)

    edits = swap_pins(text, *SWAPPED_PINS)
    edits += move_pin_over(text, MOVED_PIN, CIPHER_MACRO, cipher_size)
    edits += narrow_channel(text, LOWER_BANK, UPPER_BANK, bank_size[1], BANK_CHANNEL_UM)
    with open(args.output, "w") as handle:
        handle.write(replace_spans(text, edits))
    print(f"derive: {args.output}: {SWAPPED_PINS[0]} and {SWAPPED_PINS[1]} swapped, {MOVED_PIN} over "
          f"{CIPHER_MACRO}, {UPPER_BANK} {BANK_CHANNEL_UM:.0f} um over {LOWER_BANK}")


if __name__ == "__main__":
    main()
