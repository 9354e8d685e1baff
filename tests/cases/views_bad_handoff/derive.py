#!/usr/bin/env python3
# ==============================================================================
# derive.py - bad hand-off sets made from a built one
# ==============================================================================

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

# Offsets that put each fault well past the check's tolerance
SETUP_OFFSET_NS = 4.0
INSERTION_OFFSET_NS = 0.2

# scan_out is given 16 ns of the 40 ns shift period and keeps about 22 ns of
# slack at the slow corner
OUTPUT_OFFSET_NS = 30.0

# A quarter of the stream pin pitch, so the moved pin keeps its edge and order
PIN_OFFSET_UM = 2.0

# Into the die, far past the check's edge tolerance of 0.001 um
EDGE_OFFSET_UM = 2.0

# About the floorplan's core margin on each side
CORE_MARGIN_UM = 10.0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shift_values(text, offset):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number[0]) + offset:.5f}", text)


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
def swap_pins(folder, design, first, second):
    """Give two pins of the abstract each other's shapes."""
    path = folder / f"{design}.lef"
    text = path.read_text()
    ports = {}
    for name in (first, second):
        found = re.search(rf"^  PIN {re.escape(name)}\n.*?^(    PORT\n.*?^    END\n)", text, re.M | re.S)
        if not found:
            sys.exit(f"derive: {path} has no PORT of {name}")
        ports[name] = found
    (low, high) = sorted(ports.values(), key=lambda found: found.start(1))
    text = (text[:low.start(1)] + high[1] + text[low.end(1):high.start(1)] + low[1] + text[high.end(1):])
    replace(path, text)


def move_shapes(folder, design, pin_name, offset, count=None):
    """Move the first rectangles of one pin of the abstract along x, all of them
    when no count is given."""
    path = folder / f"{design}.lef"
    text = path.read_text()
    pin = re.search(rf"^  PIN {re.escape(pin_name)}\n.*?^  END {re.escape(pin_name)}\n", text, re.M | re.S)
    if not pin:
        sys.exit(f"derive: {path} has no pin {pin_name}")
    moved = 0

    def move(rect):
        nonlocal moved
        if count is not None and moved >= count:
            return rect[0]
        moved += 1
        left, right = (f"{float(value) + offset:.4f}".rstrip("0").rstrip(".") for value in (rect[2], rect[4]))
        return f"{rect[1]}{left} {rect[3]} {right} {rect[5]} ;"

    body = re.sub(r"(RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", move, pin[0])
    if moved == 0:
        sys.exit(f"derive: pin {pin_name} of {path} has no rectangle")
    replace(path, text[:pin.start()] + body + text[pin.end():])


def shrink_outline(folder, design, margin):
    """Take a margin off every side of the abstract's SIZE, as an abstract cut
    to the core area would have it. The pins keep their shapes."""
    path = folder / f"{design}.lef"
    text = path.read_text()

    def shrink(size):
        width, height = (f"{float(value) - 2 * margin:.4f}".rstrip("0").rstrip(".") for value in (size[2], size[4]))
        return f"{size[1]}{width}{size[3]}{height}"

    text, count = re.subn(r"^(\s*SIZE\s+)([\d.]+)(\s+BY\s+)([\d.]+)", shrink, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"derive: {path} has no SIZE")
    replace(path, text)


def add_topmetal2(folder, design, cell_name, layer):
    """One TopMetal2 strap over the whole height of a macro cell."""
    import klayout.db as db
    path = folder / f"{design}.gds"
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"derive: {path} has no cell {cell_name}")
    box = cell.bbox()
    width = int(round(2.0 / layout.dbu))
    strap = db.Box(box.center().x - width // 2, box.bottom, box.center().x + width // 2, box.top)
    cell.shapes(layout.layer(layer, 0)).insert(strap)
    path.unlink()
    layout.write(str(path))


def raise_setup(folder, design, corner, pin_name):
    """Add to every setup constraint of one input pin."""
    path = folder / f"{design}_{corner}.lib"
    text = path.read_text()
    pin = re.search(rf'^    pin\("{re.escape(pin_name)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not pin:
        sys.exit(f"derive: {path} has no pin {pin_name}")
    body = re.sub(r"(timing_type : setup_rising;.*?)(?=^      timing\(\)|\Z)",
                  lambda found: re.sub(r'values\((.*?)\);',
                                       lambda table: f"values({shift_values(table[1], SETUP_OFFSET_NS)});",
                                       found[1], flags=re.S),
                  pin[0], flags=re.M | re.S)
    if body == pin[0]:
        sys.exit(f"derive: pin {pin_name} of {path} has no setup arc")
    replace(path, text[:pin.start()] + body + text[pin.end():])


def raise_output(folder, model, pin_name):
    """Add to the late clock-to-output of one output pin."""
    path = folder / f"{model}.lib"
    text = path.read_text()
    pin = re.search(rf'^    pin\("{re.escape(pin_name)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not pin:
        sys.exit(f"derive: {path} has no pin {pin_name}")

    def late(timing):
        if "sdf_cond" in timing[0] or "timing_type : rising_edge;" not in timing[0]:
            return timing[0]
        return re.sub(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                      lambda table: table[1] + shift_values(table[2], OUTPUT_OFFSET_NS) + table[3],
                      timing[0], flags=re.S)

    body = re.sub(r"^      timing\(\) \{\n.*?^      \}\n", late, pin[0], flags=re.M | re.S)
    if body == pin[0]:
        sys.exit(f"derive: pin {pin_name} of {path} has no late clock-to-output arc")
    replace(path, text[:pin.start()] + body + text[pin.end():])


def spread_tree(folder, model, pin_name):
    """Add to the late clock tree delay of one clock pin and take as much from
    the early one. The budgets count from the mean of the two, which stays."""
    path = folder / f"{model}.lib"
    text = path.read_text()
    pin = re.search(rf'^    pin\("{re.escape(pin_name)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not pin:
        sys.exit(f"derive: {path} has no pin {pin_name}")

    offsets = {"max_clock_tree_path": INSERTION_OFFSET_NS, "min_clock_tree_path": -INSERTION_OFFSET_NS}
    found = set()

    def spread(timing):
        kind = re.search(r"timing_type : (\w+);", timing[0])
        if not kind or kind[1] not in offsets:
            return timing[0]
        found.add(kind[1])
        return re.sub(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                      lambda table: table[1] + shift_values(table[2], offsets[kind[1]]) + table[3],
                      timing[0], flags=re.S)

    body = re.sub(r"^      timing\(\) \{\n.*?^      \}\n", spread, pin[0], flags=re.M | re.S)
    if found != set(offsets):
        sys.exit(f"derive: pin {pin_name} of {path} has no min and max clock tree path")
    replace(path, text[:pin.start()] + body + text[pin.end():])


def raise_insertion(report, output):
    text = Path(report).read_text()
    text, count = re.subn(r"(^\s*insertion\s+)([\d.]+)",
                          lambda found: f"{found[1]}{float(found[2]) + INSERTION_OFFSET_NS:.3f}", text, count=1,
                          flags=re.M)
    if count != 1:
        sys.exit(f"derive: {report} has no insertion line")
    Path(output).write_text(text)


def slow_as_fast(folder, model):
    """The slow model under the fast model's name, voltage and temperature,
    as a session with both corners loaded would write the fast view."""
    fast = folder / f"{model}_fast.lib"
    fast_text = fast.read_text()
    text = (folder / f"{model}_slow.lib").read_text()
    text, count = re.subn(rf"^library \({re.escape(model)}_slow\)", f"library ({model}_fast)", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"derive: the slow model of {model} has no library line")
    for pattern in (r"^  nom_temperature : [^;]*;", r"^  nom_voltage : [^;]*;", r'^  voltage_map\("VDD", [^)]*\);'):
        ours = re.search(pattern, fast_text, re.M)
        if not ours:
            sys.exit(f"derive: {fast} has no line matching {pattern}")
        text, count = re.subn(pattern, lambda found: ours[0], text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"derive: the slow model has no line matching {pattern}")
    replace(fast, text)


def func_as_shift(folder, design, corner):
    """The functional model under the shift model's name, as a session given
    the functional mode file would write it."""
    text = (folder / f"{design}_{corner}.lib").read_text()
    text, count = re.subn(rf"^library \({re.escape(design)}_{corner}\)", f"library ({design}_shift_{corner})",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"derive: the {corner} model of {design} has no library line")
    replace(folder / f"{design}_shift_{corner}.lib", text)


def edit_constraints(folder, name):
    path = folder / name
    replace(path, path.read_text() + "# Edited after the hand-off\n")


def replace(path, text):
    """Write over a linked file without touching its target."""
    path.unlink()
    path.write_text(text)


# ------------------------------------------------------------------------------
# Case folder
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["edges", "order", "topmetal2", "budget", "insertion", "corners",
                                           "manifest", "shift_budget", "shift_corners", "shift_missing",
                                           "shift_func", "reference_pin", "reference_supply",
                                           "reference_insertion", "outline", "off_edge"])
    parser.add_argument("--source", required=True, help="built hand-off folder")
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--output", required=True, help="case folder, emptied first")
    parser.add_argument("--design", default="marcy_syn")
    parser.add_argument("--layer", type=int, default=134, help="GDS layer of TopMetal2")
    args = parser.parse_args()

    source = Path(args.source).resolve()
    output = Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    views = output / "views"
    views.mkdir(parents=True)
    for path in sorted(source.iterdir()):
        if path.is_file():
            (views / path.name).symlink_to(path)
    report = output / "12_clock_check.rpt"
    shutil.copyfile(args.clock_report, report)

    if args.case == "order":
        swap_pins(views, args.design, "syn_data[0]", "syn_data[1]")
    elif args.case == "topmetal2":
        add_topmetal2(views, args.design, "RM_IHPSG13_1P_512x64_c2_bm_bist", args.layer)
    elif args.case == "budget":
        raise_setup(views, args.design, "slow", "ct_valid")
    elif args.case == "insertion":
        raise_insertion(args.clock_report, report)
    elif args.case == "corners":
        slow_as_fast(views, args.design)
    elif args.case == "manifest":
        edit_constraints(views, f"{args.design}_common.sdc")
    elif args.case == "shift_budget":
        raise_output(views, f"{args.design}_shift_slow", "scan_out[0]")
    elif args.case == "shift_corners":
        slow_as_fast(views, f"{args.design}_shift")
    elif args.case == "shift_missing":
        (views / f"{args.design}_shift_typ.lib").unlink()
    elif args.case == "shift_func":
        func_as_shift(views, args.design, "slow")
    elif args.case == "reference_pin":
        move_shapes(views, args.design, "syn_data[10]", PIN_OFFSET_UM)
    elif args.case == "reference_supply":
        move_shapes(views, args.design, "VDD", PIN_OFFSET_UM, count=1)
    elif args.case == "reference_insertion":
        # The clock check moves with the model, so that only the comparison
        # with the reference revision sees the later tree.
        spread_tree(views, f"{args.design}_slow", "core_clk")
        raise_insertion(args.clock_report, report)
    elif args.case == "outline":
        shrink_outline(views, args.design, CORE_MARGIN_UM)
    elif args.case == "off_edge":
        move_shapes(views, args.design, "ct_valid", EDGE_OFFSET_UM)

    # Every case but the manifest's gets sums of its own files.
    if args.case != "manifest":
        manifest = views / "MANIFEST.txt"
        lines = [line for line in manifest.read_text().splitlines() if line.startswith("#")]
        lines += [f"{sha256(path)}  {path.name}" for path in sorted(views.iterdir()) if path.name != manifest.name]
        manifest.unlink()
        manifest.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
