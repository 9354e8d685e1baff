#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py - routed layout coloured by unit
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef  # noqa: E402

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------
# Legend label, colour, instance name patterns, in drawing order
UNITS = [
    ("butterfly array",      0x4e79a7, [r"u_bfly_array\."]),
    ("fold unit",            0xf28e2b, [r"u_fold_unit\."]),
    ("crossbars",            0x59a14f, [r"u_xbar_rd\.", r"u_xbar_wr\."]),
    ("bank ports",           0xb07aa1, [r"g_bank\[\d+\]\."]),
    ("weight intake",        0xe15759, [r"u_wt_intake\.", r"port_buffer_wt_"]),
    ("ciphertext intake",    0x76b7b2, [r"u_ct_intake\.", r"port_buffer_ct_"]),
    ("pass scheduler",       0xedc948, [r"u_pass_sched\."]),
    ("ring and control",     0x9c755f, [r"u_ring_node\.", r"u_cfg_regs\.", r"u_core_status\.",
                                        r"u_status_sync\.", r"u_ctrl_sync\.", r"u_\w+_reset\.",
                                        r"port_buffer_(ring|seq|test|scan)"]),
]
OTHER = ("other logic", 0xbab0ac)

MACRO_FILL = 0xe4e4e4
MACRO_FRAME = 0xa0a0a0
LABEL_COLOUR = 0x707070
STREAM_COLOUR = 0x000000
PIN_COLOUR = 0xd00000
OTHER_PIN_COLOUR = 0x808080
REGION_COLOUR = 0x303030

SKIPPED_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna)")
MACRO_MASTER = re.compile(r"^RM_IHPSG13_")

# Short macro labels from the instance path
MACRO_LABELS = [
    (re.compile(r"g_bank\[(\d+)\]"), "bank {}"),
    (re.compile(r"u_wt_ram(\d+)"), "weight {}"),
    (re.compile(r"u_ct_ram(\d+)"), "ct {}"),
]

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"die": None, "components": {}, "pins": {}, "nets": {}, "routing": {}, "supply_pins": 0}
    scale = 1000.0
    section = None
    entry = []

    def finish(entry_text):
        if section == "COMPONENTS":
            found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry_text, re.DOTALL)
            if found:
                name, master, x, y, orient = found.groups()
                design["components"][unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
        elif section == "PINS":
            found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry_text)
            layer = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              entry_text)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry_text)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry_text):
                design["supply_pins"] += 1
            elif found and layer and place:
                x0, y0, x1, y1 = (int(value) for value in layer.groups())
                px, py = (int(value) for value in place.groups())
                design["pins"][unescape(found.group(1))] = (
                    (px + (x0 + x1) / 2) / scale, (py + (y0 + y1) / 2) / scale)
        elif section == "NETS":
            found = re.match(r"-\s+(\S+)", entry_text)
            if not found:
                return
            name = unescape(found.group(1))
            head, _, routing = entry_text.partition("+ ROUTED")
            design["nets"][name] = [unescape(instance)
                                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                    if instance != "PIN"]
            if routing:
                design["routing"][name] = routing

    declared = {}
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) / scale for value in re.findall(r"-?\d+", text)]
                    design["die"] = (values[0], values[1], values[2], values[3])
                elif text.split(" ")[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = text.split(" ")[0]
                    declared[section] = int(text.split()[1])
                    entry = []
                continue
            if text == f"END {section}":
                section = None
                continue
            if text.startswith("- ") and entry:
                finish(" ".join(entry))
                entry = []
            entry.append(text)
            if text.endswith(";"):
                finish(" ".join(entry))
                entry = []

    for required in ("die", "components", "pins", "nets"):
        if not design[required]:
            sys.exit(f"unit_picture: no {required} read from {path}")

    # Every component must be placed and every signal pin placed on a layer.
    read = {"COMPONENTS": len(design["components"]), "NETS": len(design["nets"]),
            "PINS": len(design["pins"]) + design["supply_pins"]}
    for section, count in read.items():
        if count != declared[section]:
            sys.exit(f"unit_picture: {count} of {declared[section]} {section.lower()} read from {path}")
    design["scale"] = scale
    return design


def wires(design, net):
    scale = design["scale"]
    result = []
    for segment in re.split(r"\bNEW\b", design["routing"].get(net, "")):
        points = []
        for x, y in POINT.findall(segment):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / scale,
                           last[1] if y == "*" else int(y) / scale))
        if len(points) > 1:
            result.append(points)
    return result


# ------------------------------------------------------------------------------
# Unit of every cell
# ------------------------------------------------------------------------------
def assign_units(design):
    patterns = [(index, re.compile("|".join(unit[2]))) for index, unit in enumerate(UNITS)]
    unit_of = {}
    for name, (master, *_rest) in design["components"].items():
        if SKIPPED_MASTER.match(master) or MACRO_MASTER.match(master):
            continue
        for index, pattern in patterns:
            if pattern.match(name):
                unit_of[name] = index
                break
        else:
            unit_of[name] = None

    # Repair buffers, clock buffers and top-level gates carry no unit in their
    # name, so they take the most common unit among the cells that share a
    # net with them. Chains of buffers need a few rounds. Nets of more than 64
    # cells (clock, reset, scan enable) would pull every cell into one unit,
    # so they have no vote.
    nets_of = defaultdict(list)
    for net, instances in design["nets"].items():
        if len(instances) <= 64:
            for instance in instances:
                nets_of[instance].append(net)
    for _ in range(6):
        open_cells = [name for name, unit in unit_of.items() if unit is None]
        changed = {}
        for name in open_cells:
            votes = Counter(unit_of.get(neighbour) for net in nets_of[name]
                            for neighbour in design["nets"][net] if neighbour != name)
            votes.pop(None, None)
            if votes:
                changed[name] = votes.most_common(1)[0][0]
        if not changed:
            break
        unit_of.update(changed)
    return unit_of


# ------------------------------------------------------------------------------
# Syndrome stream
# ------------------------------------------------------------------------------
def stream_nets(design, pin_pattern):
    """The nets from the pins that match pin_pattern back through buffers
    that belong to no unit."""
    pattern = re.compile(pin_pattern)
    nets = {name for name in design["nets"] if pattern.match(name) and name in design["pins"]}
    nets_of = defaultdict(list)
    for net, instances in design["nets"].items():
        for instance in instances:
            nets_of[instance].append(net)
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        for instance in design["nets"][net]:
            master = design["components"].get(instance, ("",))[0]
            if instance.startswith("u_") or not re.match(r"sg13g2_(buf|dlygate)", master):
                continue
            for other in nets_of[instance]:
                if other not in nets and len(design["nets"][other]) <= 16:
                    nets.add(other)
                    frontier.append(other)
    return nets


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
def text_region(text, x, y, height, anchor="left"):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / generator.dheight())
    box = region.bbox()
    dx = -box.width() // 2 if anchor == "center" else 0
    return region.moved(int(x * 1000) + dx - box.left, int(y * 1000) - box.bottom - box.height() // 2)


def draw(design, masters, unit_of, stream, title, pixels_per_um, marks=(), regions=()):
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("picture")
    styles = []

    def layer(name, colour, frame=None):
        index = picture.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, name, colour, frame if frame is not None else colour))
        return top.shapes(index)

    # Units
    unit_shapes = [layer(label, colour) for label, colour, _ in UNITS]
    other_shapes = layer(*OTHER)
    counts = Counter()
    macros = []
    for name, (master, x, y, orient) in design["components"].items():
        if SKIPPED_MASTER.match(master):
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if MACRO_MASTER.match(master):
            macros.append((name, box))
            continue
        unit = unit_of.get(name)
        counts[unit] += 1
        (other_shapes if unit is None else unit_shapes[unit]).insert(box)

    # Macros
    macro_shapes = layer("macros", MACRO_FILL, MACRO_FRAME)
    label_shapes = layer("macro labels", LABEL_COLOUR)
    text_height = 9.0 / pixels_per_um
    for name, box in macros:
        macro_shapes.insert(box)
        for pattern, label in MACRO_LABELS:
            found = pattern.search(name)
            if found:
                label_shapes.insert(text_region(label.format(found.group(1)), box.center().x,
                                                box.center().y, text_height, "center"))
                break

    # Syndrome stream and pins
    stream_shapes = layer("syndrome stream", STREAM_COLOUR)
    wire_width = 1.2 / pixels_per_um
    for net in sorted(stream):
        for points in wires(design, net):
            path = db.DPath([db.DPoint(*point) for point in points], wire_width)
            stream_shapes.insert(path)
    other_pin_shapes = layer("other pins", OTHER_PIN_COLOUR)
    pin_shapes = layer("pins", PIN_COLOUR)
    pin_size = 2.5 / pixels_per_um
    for name, (x, y) in design["pins"].items():
        shapes = pin_shapes if name in stream else other_pin_shapes
        shapes.insert(db.DBox(x - pin_size, y - pin_size, x + pin_size, y + pin_size))

    # Marked cells, drawn larger than their size so that single cells show
    mark_shapes = []
    mark_size = 3.0 / pixels_per_um
    for label, colour, pattern in marks:
        shapes = layer(label, colour)
        mark_shapes.append((label, shapes))
        for name, (master, x, y, orient) in design["components"].items():
            if re.match(pattern, name):
                width, height = masters[master]["size"]
                centre_x, centre_y = x + width / 2, y + height / 2
                shapes.insert(db.DBox(centre_x - mark_size, centre_y - mark_size,
                                      centre_x + mark_size, centre_y + mark_size))
                counts[label] += 1

    # Region outlines, labelled at their northwest corner
    region_shapes = layer("regions", REGION_COLOUR)
    line = int(1000 * 0.8 / pixels_per_um)
    for label, x0, y0, x1, y1 in regions:
        outline = db.Region(db.DBox(x0, y0, x1, y1).to_itype(0.001))
        outline -= outline.sized(-line)
        region_shapes.insert(outline)
        region_shapes.insert(text_region(label, x0 + 3.0 / pixels_per_um, y1 - 7.0 / pixels_per_um,
                                         7.0 / pixels_per_um))

    # Die outline
    die = db.DBox(*design["die"])
    outline_shapes = layer("outline", 0x000000)
    legend_shapes = layer("legend", 0x000000)
    frame = db.Region(die.to_itype(0.001).enlarged(int(1000 / pixels_per_um)))
    frame -= db.Region(die.to_itype(0.001))
    outline_shapes.insert(frame)

    # Legend
    legend = [(label, unit_shapes[index], "fill") for index, (label, _, _) in enumerate(UNITS) if counts[index]]
    if counts[None]:
        legend.append((OTHER[0], other_shapes, "fill"))
    legend.append(("SRAM macro", macro_shapes, "fill"))
    legend.extend((label, shapes, "fill") for label, shapes in mark_shapes)
    legend.append(("syndrome stream", stream_shapes, "wire"))
    legend.append(("other pins", other_pin_shapes, "pin"))
    rows = (len(legend) + 2) // 3
    swatch = 9.0 / pixels_per_um
    row_height = 15.0 / pixels_per_um
    gap = 14.0 / pixels_per_um
    x = die.left
    legend_top = die.bottom - 16.0 / pixels_per_um
    for first in range(0, len(legend), rows):
        labels = []
        for row, (label, shapes, kind) in enumerate(legend[first:first + rows]):
            y = legend_top - row * row_height
            if kind == "fill":
                shapes.insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            elif kind == "wire":
                shapes.insert(db.DBox(x, y - wire_width / 2, x + swatch, y + wire_width / 2))
                pin_shapes.insert(db.DBox(x + swatch - pin_size, y - pin_size,
                                          x + swatch + pin_size, y + pin_size))
            else:
                shapes.insert(db.DBox(x + swatch - pin_size, y - pin_size,
                                      x + swatch + pin_size, y + pin_size))
            labels.append(text_region(label, x + swatch + 6.0 / pixels_per_um, y, text_height))
            legend_shapes.insert(labels[-1])
        x = max(region.bbox().right for region in labels) * 0.001 + gap
    bottom = legend_top - (rows - 0.5) * row_height

    # Title
    legend_shapes.insert(text_region(title, die.left, die.top + 12.0 / pixels_per_um, 10.0 / pixels_per_um))
    extent = db.DBox(die.left, bottom, die.right, die.top + 20.0 / pixels_per_um)
    return picture, styles, extent, counts


def save(picture, styles, extent, output, width, pixels_per_um):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    for number, name, colour, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 8.0 / pixels_per_um
    box = extent.enlarged(margin, margin)
    scale = width / 480.0
    height = int(round(box.height() * pixels_per_um * scale))
    view.save_image_with_options(output, width, height, 0, 3, 0, box, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--stream-pins", default=r"syn_")
    parser.add_argument("--mark", nargs=3, action="append", default=[], metavar=("LABEL", "COLOUR", "PATTERN"),
                        help="cells whose names match PATTERN, drawn as markers in COLOUR (hex)")
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("LABEL", "X0", "Y0", "X1", "Y1"),
                        help="a region outlined and labelled, in um of the die")
    parser.add_argument("--width", type=int, default=960,
                        help="pixels; text and lines are sized for a display 480 pixels wide")
    arguments = parser.parse_args()

    design = read_def(arguments.def_path)
    masters, _ = read_lef(arguments.lef)
    missing = {master for master, *_ in design["components"].values() if master not in masters}
    if missing:
        sys.exit(f"unit_picture: no LEF for {', '.join(sorted(missing))}")

    unit_of = assign_units(design)
    stream = stream_nets(design, arguments.stream_pins)
    wired = [net for net in stream if wires(design, net)]
    if not wired:
        sys.exit(f"unit_picture: no routed net matches {arguments.stream_pins}")

    # Text, lines and margins are given in pixels of a page 480 pixels wide,
    # and the image is scaled to --width when it is saved.
    die = design["die"]
    pixels_per_um = 464.0 / (die[2] - die[0])
    marks = [(label, int(colour, 16), pattern) for label, colour, pattern in arguments.mark]
    regions = [(label, *map(float, box)) for label, *box in arguments.region]
    picture, styles, extent, counts = draw(design, masters, unit_of, set(stream), arguments.title,
                                           pixels_per_um, marks, regions)
    for index, (label, _, _) in enumerate(UNITS):
        print(f"{label:22s} {counts[index]:7d} cells")
    print(f"{OTHER[0]:22s} {counts[None]:7d} cells")
    for label, _, pattern in marks:
        if counts[label] == 0:
            sys.exit(f"unit_picture: no cell matches {pattern}")
        print(f"{label:22s} {counts[label]:7d} cells marked")
    print(f"stream nets {len(stream)}, routed {len(wired)}")
    save(picture, styles, extent, arguments.output, arguments.width, pixels_per_um)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
