#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py - placed layout against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets of the specification, in um from the core's southwest corner
# ------------------------------------------------------------------------------
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 3.0

BANK_CHANNEL = 110.0
WEIGHT_CHANNEL = 120.0
WEIGHT_GAP = 120.0
CIPHER_CHANNEL = 70.0

# Interface, edge, begin, end, port patterns
PIN_WINDOWS = [
    ("core clock", "left", 0.0, 100.0, ["core_clk", "core_rst_n"]),
    ("ciphertext", "left", 0.0, 1811.0, ["ct_*"]),
    ("sequencer", "left", 0.0, 1811.0, ["seq_*"]),
    ("key setup", "top", 40.0, 380.0, ["wt_*"]),
    ("syndromes", "right", 1230.0, 1730.0, ["syn_*"]),
    ("ring", "bottom", 20.0, 290.0, ["ring_*"]),
    ("test", "bottom", 20.0, 290.0, ["test_mode", "scan_en", "scan_in*", "scan_out*"]),
]
NORTH_FREE_FROM = 2146.0

# Revision B and later put the syndrome stream on the north edge, east of the
# weight block, west to east in port order.
SYNDROMES_NORTH = ("syndromes", "top", 2146.0, 2610.0, ["syn_*"])

SCAN_CHAINS = 8
SCAN_BALANCE_PCT = 5.0

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"left": {"Metal3", "Metal5"}, "right": {"Metal3", "Metal5"},
              "top": {"Metal2", "Metal4"}, "bottom": {"Metal2", "Metal4"}}
SUPPLY_TOP_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"

MACROS = {
    "bank": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "weight": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "cipher": "RM_IHPSG13_1P_512x16_c2_bm_bist",
}
MACRO_COUNTS = {"bank": 8, "weight": 4, "cipher": 2}

BASE_TARGETS = {
    "utilization": UTILIZATION_PCT,
    "bank_channel": BANK_CHANNEL,
    "weight_channel": WEIGHT_CHANNEL,
    "weight_gap": WEIGHT_GAP,
    "cipher_channel": CIPHER_CHANNEL,
}

# ------------------------------------------------------------------------------
# Targets of the compact derivative
# ------------------------------------------------------------------------------
# The ciphertext pair stands in the weight rows, so its channel is theirs.
COMPACT_TARGETS = {
    "utilization": 65.0,
    "bank_channel": 80.0,
    "weight_channel": 100.0,
    "weight_gap": 120.0,
    "cipher_channel": 100.0,
}
COMPACT_DIE_AREA_MAX = 4120000.0

# ------------------------------------------------------------------------------
# Targets of the low-power revision
# ------------------------------------------------------------------------------
# Revision C's outline with about 6,000 more cells for the addressed store
# and its gates (design specification, section 12.4).
LOW_POWER_TARGETS = dict(BASE_TARGETS, utilization=56.0)
COMPACT_ASPECT_MIN = 1.45
COMPACT_ASPECT_MAX = 1.55

# ------------------------------------------------------------------------------
# Targets of the eight-macro derivative
# ------------------------------------------------------------------------------
# The compact derivative's aspect and utilization on the 1,024-word macros,
# with utilization held to one point
EIGHT_MACROS = {
    "bank": "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "weight": "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "cipher": "RM_IHPSG13_1P_512x16_c2_bm_bist",
}
EIGHT_MACRO_COUNTS = {"bank": 4, "weight": 2, "cipher": 2}
KIND_NAMES = {"bank": "bank", "weight": "weight", "cipher": "ciphertext"}
EIGHT_TARGETS = {"utilization": 65.0, "utilization_tolerance": 1.0}
EIGHT_DIE_AREA_MAX = 3800000.0
UTILIZATION_DEFINITION = "cell and macro area over the core, fill, decap and antenna cells left out"

# Edge of every port
PIN_EDGES = [
    ("left", ["core_clk", "core_rst_n", "seq_*", "ct_*"]),
    ("top", ["wt_*"]),
    ("right", ["syn_*"]),
    ("bottom", ["ring_*", "test_mode", "scan_*"]),
]
ORDER_PAIRS_SHOWN = 5

# A pin needs room for its buffer and a turn before the first macro in front
# of it; the derivative's nearest is 130 um from the west edge.
PIN_ESCAPE_UM = 50.0

# A pin's shape must reach the die boundary to within this
PIN_EDGE_TOLERANCE_UM = 0.001

# Site sizes in um, as the outline is rounded to them
SITES = {"CoreSite": (0.48, 3.78)}

BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
LOCKUP_MASTER = re.compile(r"^sg13g2_dll")
SKIPPED_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna)")

# DEF orientations as they turn a shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_settings(paths):
    """Later files override earlier ones, as when Tcl sources them in order."""
    settings = {}
    text = "\n".join(open(path).read() for path in paths)
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*\}|\S+)",
                             text, re.MULTILINE):
        settings[match.group(1)] = match.group(2)
    return settings


def tcl_list(text):
    """Split a Tcl list of words and braced groups (one level per call)."""
    items, depth, word = [], 0, ""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                macros[name]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, sites


def read_def(path):
    text = open(path).read()
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": set(), "net_layers": set()}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.MULTILINE):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((float(x) / scale, float(y) / scale,
                               (float(x) + int(count_x) * float(step_x)) / scale,
                               float(y) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.DOTALL)
        if found:
            name, master, status, x, y, orient = found.groups()
            layout["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": float(x) / scale,
                "y": float(y) / scale, "orient": orient}
        else:
            found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if found:
                layout["components"][found.group(1).replace("\\", "")] = {
                    "master": found.group(2), "status": "UNPLACED"}

    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)(?:\s+(\w+))?", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "center": None, "box": None}
        if layer and place:
            x0, y0, x1, y1 = (float(value) for value in layer.groups()[1:])
            px, py = (float(value) for value in place.groups()[:2])
            pin["layer"] = layer.group(1)
            pin["center"] = ((px + (x0 + x1) / 2) / scale, (py + (y0 + y1) / 2) / scale)
            if place.group(3) in ORIENTATIONS:
                corners = [ORIENTATIONS[place.group(3)](x, y) for x, y in ((x0, y0), (x1, y1))]
                pin["box"] = tuple(value / scale for value in (
                    min(x for x, _ in corners) + px, min(y for _, y in corners) + py,
                    max(x for x, _ in corners) + px, max(y for _, y in corners) + py))
        layout["pins"][name] = pin

    for entry in section("NETS").split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        connections = [(inst.replace("\\", ""), pin.replace("\\", ""))
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        layout["nets"][name] = connections
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))

    layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section("SPECIALNETS")))

    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            box = [float(value) / scale for value in rect.groups()]
            kind = "soft" if "SOFT" in entry else "partial" if "PARTIAL" in entry else "hard"
            layout["blockages"].append((kind, box))
    return layout


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def outline_of(settings):
    """Core and die as the floorplan script rounds them: whole rows and sites,
    and margins up to whole ones."""
    site = settings.get("site_name")
    if site not in SITES:
        fail(f"settings: site {site} has no known size")
        return None
    site_width, row_height = SITES[site]
    rows = int(math.floor(float(settings["core_height_target"]) / row_height))
    sites = int(math.floor(float(settings["core_width_target"]) / site_width))
    core_x = math.ceil(float(settings["core_margin"]) / site_width - 1e-9) * site_width
    core_y = math.ceil(float(settings["core_margin"]) / row_height - 1e-9) * row_height
    core_width = sites * site_width
    core_height = rows * row_height
    print(f"settings: core {core_width:.2f} x {core_height:.2f} um, {rows} rows of {sites} sites")
    return {"core": (core_width, core_height),
            "die": (core_width + 2 * core_x, core_height + 2 * core_y)}


def check_die(label, width, height, area_max=COMPACT_DIE_AREA_MAX):
    area = width * height
    aspect = width / height
    print(f"{label}die {width:.2f} x {height:.2f} um, {area:,.0f} um2, aspect {aspect:.3f}")
    if area > area_max:
        fail(f"{label}die area {area:,.0f} um2 is over {area_max:,.0f}")
    else:
        passed(f"{label}die area {area:,.0f} um2")
    if width <= height:
        fail(f"{label}die is {width:.2f} um wide and {height:.2f} um high, its long side must run east-west")
    if not COMPACT_ASPECT_MIN <= aspect <= COMPACT_ASPECT_MAX:
        fail(f"{label}die aspect {aspect:.3f} is outside {COMPACT_ASPECT_MIN:.2f} to {COMPACT_ASPECT_MAX:.2f}")
    else:
        passed(f"{label}die aspect {aspect:.3f}")


def edge_of_port(name):
    edges = [edge for edge, globs in PIN_EDGES if any(fnmatch.fnmatch(name, glob) for glob in globs)]
    return edges[0] if len(edges) == 1 else None


def check_window_edges(settings, outline):
    """Each window of the settings on the edge of its ports and within the core."""
    problems = len(failures)
    windows = tcl_list(settings.get("pin_windows", "{}"))
    for window in windows:
        interface, edge, begin, end, patterns = tcl_list("{" + window + "}")
        for pattern in tcl_list("{" + patterns + "}"):
            edges = {target_edge for target_edge, globs in PIN_EDGES
                     if any(fnmatch.fnmatch(pattern, glob) or fnmatch.fnmatch(glob, pattern) for glob in globs)}
            if not edges:
                fail(f"settings: pin window {interface} holds {pattern}, which belongs to no interface")
            elif edges != {edge}:
                fail(f"settings: pin window {interface} is on the {edge} edge, "
                     f"{pattern} belongs on the {' and '.join(sorted(edges))} edge")
        if outline:
            length = outline["core"][0] if edge in ("top", "bottom") else outline["core"][1]
            if not 0.0 <= float(begin) < float(end) <= length:
                fail(f"settings: pin window {interface} ({edge} {begin} to {end}) leaves the core's "
                     f"{length:.2f} um along that edge")
    if len(failures) == problems:
        passed(f"settings: {len(windows)} pin windows on the edges of their ports")


def check_settings(settings, targets=BASE_TARGETS, compact=False, eight_macro=False):
    outline = None
    if compact or eight_macro:
        outline = outline_of(settings)
        if outline:
            check_die("settings: ", *outline["die"], EIGHT_DIE_AREA_MAX if eight_macro else COMPACT_DIE_AREA_MAX)

    # The eight-macro rows have no channel targets of their own
    channels = [] if eight_macro else [
        ("bank_channel", targets["bank_channel"]), ("weight_channel", targets["weight_channel"]),
        ("weight_gap", targets["weight_gap"]), ("cipher_channel", targets["cipher_channel"])]
    for name, target in channels:
        value = float(settings.get(name, "0"))
        if value < target:
            fail(f"settings: {name} is {value:.1f} um, the floorplan needs {target:.1f}")
        else:
            passed(f"settings: {name} {value:.1f} um")

    if int(settings.get("scan_chain_count", "0")) != SCAN_CHAINS:
        fail(f"settings: scan_chain_count is {settings.get('scan_chain_count')}, not {SCAN_CHAINS}")
    if float(settings.get("scan_balance_pct", "100")) > SCAN_BALANCE_PCT:
        fail(f"settings: scan_balance_pct is over {SCAN_BALANCE_PCT}")

    bottom = settings.get("signal_layer_bottom")
    top = settings.get("signal_layer_top")
    if bottom not in SIGNAL_LAYERS or top not in SIGNAL_LAYERS:
        fail(f"settings: signal layers {bottom} to {top} leave Metal1 to Metal5")
    else:
        passed(f"settings: signal layers {bottom} to {top}")
    if settings.get("supply_layer_top") != SUPPLY_TOP_LAYER or settings.get("top_strap_layer") != SUPPLY_TOP_LAYER:
        fail(f"settings: supply straps must end on {SUPPLY_TOP_LAYER}")
    for layer in tcl_list(settings.get("pin_layers_horizontal", "{}")) + \
            tcl_list(settings.get("pin_layers_vertical", "{}")):
        if layer not in SIGNAL_LAYERS[1:]:
            fail(f"settings: pin layer {layer} is not one of Metal2 to Metal5")

    if eight_macro and "macro_masters" in settings:
        words = tcl_list(settings["macro_masters"])
        planned = {words[index]: (words[index + 1], words[index + 2]) for index in range(0, len(words) - 2, 3)}
        wanted = {kind: (master, str(EIGHT_MACRO_COUNTS[kind])) for kind, master in EIGHT_MACROS.items()}
        if planned != wanted:
            fail(f"settings: macro_masters is {' '.join(words)}, the derivative has "
                 + " ".join(f"{kind} {master} {count}" for kind, (master, count) in wanted.items()))
        else:
            passed("settings: macro_masters as the derivative's macros")

    if compact or eight_macro:
        check_window_edges(settings, outline)
        return outline

    if float(settings.get("pin_free_top_from", "1e9")) > NORTH_FREE_FROM:
        fail(f"settings: pins are allowed on the north edge east of {NORTH_FREE_FROM} um")
    for window in tcl_list(settings.get("pin_windows", "{}")):
        interface, edge, begin, end, patterns = tcl_list("{" + window + "}")
        allowed = [target for target in PIN_WINDOWS
                   if any(fnmatch.fnmatch(pattern, glob) or fnmatch.fnmatch(glob, pattern)
                          for pattern in tcl_list("{" + patterns + "}") for glob in target[4])]
        if not allowed:
            fail(f"settings: pin window {interface} matches no interface")
            continue
        for target in allowed:
            if edge != target[1] or float(begin) < target[2] or float(end) > target[3]:
                fail(f"settings: pin window {interface} ({edge} {begin} to {end}) leaves "
                     f"the {target[0]} window ({target[1]} {target[2]} to {target[3]})")
    passed("settings: pin windows read")
    return outline


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def core_box(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def check_utilization(layout, lef, core, row_height, targets=BASE_TARGETS, definition=None):
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    area = 0.0
    for component in layout["components"].values():
        if SKIPPED_MASTER.match(component["master"]):
            continue
        width, height = lef[component["master"]]["size"]
        area += width * height
    utilization = 100.0 * area / core_area
    tolerance = targets.get("utilization_tolerance", UTILIZATION_TOLERANCE_PCT)
    if definition:
        print(f"utilization {utilization:.2f} % ({area:,.0f} of {core_area:,.0f} um2, {definition})")
    else:
        print(f"utilization {utilization:.1f} % ({area:.0f} of {core_area:.0f} um2)")
    if abs(utilization - targets["utilization"]) > tolerance:
        fail(f"utilization {utilization:.1f} % is outside {targets['utilization']} +- {tolerance} %")
    else:
        passed(f"utilization {utilization:.1f} %")


def pin_edge_of_master(macro):
    highs = [y1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")
             for _, x0, y0, x1, y1 in pin["rects"]]
    return "south" if max(highs) < macro["size"][1] / 2 else "north"


def facing_up(orient, master_edge):
    """True if the macro's pins face north in this DEF orientation."""
    flipped = orient in ("FS", "S")
    return (master_edge == "south") == flipped


def macro_groups(layout):
    groups = defaultdict(list)
    for name, component in layout["components"].items():
        for kind, master in MACROS.items():
            if component["master"] == master:
                groups[kind].append(dict(component, name=name))
    return groups


def check_macros(layout, lef, core, targets=BASE_TARGETS, compact=False):
    groups = macro_groups(layout)
    for kind, count in MACRO_COUNTS.items():
        if len(groups[kind]) != count:
            fail(f"{len(groups[kind])} {kind} macros, {count} expected")
            return
    for kind, macros in groups.items():
        master = lef[MACROS[kind]]
        width, height = master["size"]
        edge = pin_edge_of_master(master)
        for macro in macros:
            macro["x"] -= core[0]
            macro["y"] -= core[1]
            macro["width"], macro["height"] = width, height
            macro["up"] = facing_up(macro["orient"], edge)
            if macro["status"] != "FIXED":
                fail(f"macro {macro['name']} is {macro['status']}, not FIXED")

    def pairs(macros, name, target):
        columns = defaultdict(list)
        for macro in macros:
            columns[round(macro["x"])].append(macro)
        for column in columns.values():
            column.sort(key=lambda macro: macro["y"])
            for lower, upper in zip(column[0::2], column[1::2]):
                channel = upper["y"] - lower["y"] - lower["height"]
                label = f"{name} channel at x {lower['x']:.0f}, y {lower['y'] + lower['height']:.0f}"
                if not lower["up"] or upper["up"]:
                    fail(f"{label}: pins of {lower['name']} ({lower['orient']}) and "
                         f"{upper['name']} ({upper['orient']}) do not face the channel")
                if channel < target or channel > target + 4.0:
                    fail(f"{label} is {channel:.2f} um, target {target:.0f}")
                else:
                    passed(f"{label} {channel:.2f} um, pins facing")
            if compact and len(column) % 2:
                fail(f"{name} macro {column[-1]['name']} has no partner in its column at x {column[-1]['x']:.0f}")

    pairs(groups["bank"], "bank", targets["bank_channel"])
    pairs(groups["weight"], "weight", targets["weight_channel"])
    pairs(groups["cipher"], "ciphertext", targets["cipher_channel"])

    weights = sorted(groups["weight"], key=lambda macro: macro["x"])
    if compact:
        check_cipher_rows(groups["cipher"], weights)

    gap_left = max(macro["x"] + macro["width"] for macro in weights[:2])
    gap_right = min(macro["x"] for macro in weights[2:])
    gap = gap_right - gap_left
    if gap < targets["weight_gap"] or gap > targets["weight_gap"] + 4.0:
        fail(f"weight gap is {gap:.2f} um, target {targets['weight_gap']:.0f}")
    else:
        passed(f"weight gap {gap:.2f} um at x {gap_left:.0f} to {gap_right:.0f}")
    bottom = min(macro["y"] for macro in weights)
    top = max(macro["y"] + macro["height"] for macro in weights)
    return (gap_left + core[0], bottom + core[1], gap_right + core[0], top + core[1])


def check_cipher_rows(ciphers, weights):
    rows = sorted({round(macro["y"], 3) for macro in weights})
    cipher_rows = sorted(round(macro["y"], 3) for macro in ciphers)
    west_end = min(macro["x"] for macro in weights)
    problems = len(failures)
    if cipher_rows != rows:
        fail(f"ciphertext pair at y {' and '.join(f'{row:.2f}' for row in cipher_rows)}, "
             f"the weight rows at y {' and '.join(f'{row:.2f}' for row in rows)}")
    for macro in ciphers:
        if macro["x"] + macro["width"] > west_end:
            fail(f"ciphertext macro {macro['name']} reaches x {macro['x'] + macro['width']:.2f}, "
                 f"east of the weight block at x {west_end:.2f}")
    if len(failures) == problems:
        east_end = max(macro["x"] + macro["width"] for macro in ciphers)
        passed(f"ciphertext pair in the weight rows, {west_end - east_end:.2f} um west of the weight block")


def check_blockages(layout, gap_box):
    covered = [box for kind, box in layout["blockages"] if kind == "soft"
               and box[0] <= gap_box[0] + 1 and box[2] >= gap_box[2] - 1
               and box[1] <= gap_box[1] + 1 and box[3] >= gap_box[3] - 1]
    if covered:
        passed("soft blockage over the weight gap")
    else:
        fail("no soft placement blockage covers the weight gap")


def check_pins(layout, core, north_syndromes=False):
    die = layout["die"]
    pin_windows = PIN_WINDOWS
    if north_syndromes:
        pin_windows = [SYNDROMES_NORTH if window[0] == "syndromes" else window for window in PIN_WINDOWS]
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] and pin["layer"] != SUPPLY_TOP_LAYER:
                fail(f"supply pin {name} on {pin['layer']}")
            continue
        if pin["center"] is None:
            fail(f"port {name} has no pin")
            continue
        x, y = pin["center"]
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        edge = min(distances, key=distances.get)
        along = (x - core[0]) if edge in ("top", "bottom") else (y - core[1])
        if pin["layer"] not in PIN_LAYERS[edge]:
            fail(f"pin {name} on the {edge} edge is on {pin['layer']}")
        windows = [window for window in pin_windows if any(fnmatch.fnmatch(name, glob) for glob in window[4])]
        if not windows:
            fail(f"port {name} belongs to no interface")
        for interface, target_edge, begin, end, _ in windows:
            if edge != target_edge or not begin <= along <= end:
                fail(f"pin {name} ({interface}) is on the {edge} edge at {along:.1f} um, "
                     f"window {target_edge} {begin:.0f} to {end:.0f}")
        if edge == "top" and along > NORTH_FREE_FROM and not (north_syndromes and name.startswith("syn_")):
            fail(f"pin {name} stands on the north edge east of {NORTH_FREE_FROM:.0f} um")
    passed(f"{len(layout['pins'])} pins checked against their windows")


# ------------------------------------------------------------------------------
# Pins of the compact derivative
# ------------------------------------------------------------------------------
def pin_places(layout):
    """Nearest die edge of every signal pin, and its place along that edge."""
    die = layout["die"]
    places = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["center"] is None:
            continue
        x, y = pin["center"]
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        edge = min(distances, key=distances.get)
        places[name] = (edge, x if edge in ("top", "bottom") else y)
    return places


def check_compact_pins(layout, core, settings, windows_required=True):
    windows = [tcl_list("{" + window + "}") for window in tcl_list(settings.get("pin_windows", "{}"))]
    places = pin_places(layout)
    problems = len(failures)
    if not windows and not windows_required:
        print("settings: no pin windows, pins checked for their edges only")
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] and pin["layer"] != SUPPLY_TOP_LAYER:
                fail(f"supply pin {name} on {pin['layer']}")
            continue
        if name not in places:
            fail(f"port {name} has no pin")
            continue
        edge, place = places[name]
        along = place - (core[0] if edge in ("top", "bottom") else core[1])
        if pin["layer"] not in PIN_LAYERS[edge]:
            fail(f"pin {name} on the {edge} edge is on {pin['layer']}")
        port_edge = edge_of_port(name)
        if port_edge is None:
            fail(f"port {name} belongs to no interface")
        elif edge != port_edge:
            fail(f"pin {name} is on the {edge} edge, its interface on the {port_edge} edge")
        matched = [window for window in windows
                   if any(fnmatch.fnmatch(name, glob) for glob in tcl_list("{" + window[4] + "}"))]
        if not matched and (windows or windows_required):
            fail(f"port {name} belongs to no pin window")
        for interface, window_edge, begin, end, _ in matched:
            if edge != window_edge or not float(begin) <= along <= float(end):
                fail(f"pin {name} ({interface}) is on the {edge} edge at {along:.1f} um, "
                     f"window {window_edge} {float(begin):.0f} to {float(end):.0f}")
    if len(failures) == problems:
        passed(f"{len(places)} signal pins on their edges and in the windows of the settings" if windows
               else f"{len(places)} signal pins on their edges")


def relation(edge, sign):
    words = ("west of", "level with", "east of") if edge in ("top", "bottom") else \
        ("south of", "level with", "north of")
    return words[sign + 1]


def check_pin_order(layout, base):
    """Every pair of pins of one edge keeps the sign of its distance in the base.
    Pins that share a place on two layers count as level."""
    places = pin_places(layout)
    base_places = pin_places(base)
    problems = len(failures)
    for name in sorted(set(base_places) - set(places)):
        fail(f"pin order: the base's pin {name} has no place here")
    by_edge = defaultdict(list)
    for name, (edge, _) in sorted(places.items()):
        if name not in base_places:
            fail(f"pin order: the base has no pin {name}")
        elif base_places[name][0] != edge:
            fail(f"pin order: {name} is on the {edge} edge, on the {base_places[name][0]} edge in the base")
        else:
            by_edge[edge].append(name)

    def sign(difference):
        return (difference > 1e-6) - (difference < -1e-6)

    differing, compared = [], 0
    for edge in ("left", "top", "right", "bottom"):
        names = sorted(by_edge[edge], key=lambda name: (places[name][1], name))
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                compared += 1
                now = sign(places[first][1] - places[second][1])
                before = sign(base_places[first][1] - base_places[second][1])
                if now != before:
                    differing.append((edge, first, second, now, before))
    for edge, first, second, now, before in differing[:ORDER_PAIRS_SHOWN]:
        fail(f"pin order: {first} is {relation(edge, now)} {second} on the {edge} edge, "
             f"{relation(edge, before)} it in the base")
    if differing:
        fail(f"pin order: {len(differing)} of {compared} pin pairs differ from the base")
    elif len(failures) == problems:
        passed(f"pin order: {compared} pin pairs on {len(by_edge)} edges as in the base")


def check_pins_over_macros(layout, lef, core, row_height, masters=MACROS):
    """A pin is over a macro when the line from it straight into the core meets
    the macro's box, halo left out, within PIN_ESCAPE_UM of the die edge."""
    die = layout["die"]
    boxes = []
    for name, component in sorted(layout["components"].items()):
        if component["master"] not in masters.values() or component["status"] == "UNPLACED":
            continue
        width, height = lef[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, component["x"], component["y"], component["x"] + width, component["y"] + height))

    problems = len(failures)
    for name, (edge, place) in sorted(pin_places(layout).items()):
        if edge == "left":
            hits = [(box[1], box[0]) for box in boxes if box[2] <= place <= box[4]
                    and box[1] - die[0] < PIN_ESCAPE_UM]
        elif edge == "right":
            hits = [(-box[3], box[0]) for box in boxes if box[2] <= place <= box[4]
                    and die[2] - box[3] < PIN_ESCAPE_UM]
        elif edge == "bottom":
            hits = [(box[2], box[0]) for box in boxes if box[1] <= place <= box[3]
                    and box[2] - die[1] < PIN_ESCAPE_UM]
        else:
            hits = [(-box[4], box[0]) for box in boxes if box[1] <= place <= box[3]
                    and die[3] - box[4] < PIN_ESCAPE_UM]
        if hits:
            along = place - (core[0] if edge in ("top", "bottom") else core[1])
            fail(f"pin {name} on the {edge} edge at {along:.1f} um is over macro {min(hits)[1]}")
    if len(failures) == problems:
        passed(f"no pin over any of {len(boxes)} macros")


def check_outline(layout, sites, settings, outline, area_max=COMPACT_DIE_AREA_MAX):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check_die("", width, height, area_max)
    if outline and (abs(width - outline["die"][0]) > 0.005 or abs(height - outline["die"][1]) > 0.005):
        fail(f"die {width:.2f} x {height:.2f} um, the settings give {outline['die'][0]:.2f} x {outline['die'][1]:.2f}")
    site = settings.get("site_name")
    if site in sites and site in SITES and \
            any(abs(value - known) > 1e-6 for value, known in zip(sites[site], SITES[site])):
        fail(f"site {site} is {sites[site][0]} x {sites[site][1]} um in the LEF, "
             f"the outline is rounded to {SITES[site][0]} x {SITES[site][1]}")


def check_layers(layout):
    used = layout["net_layers"] - set(SIGNAL_LAYERS)
    if used:
        fail(f"signal wires on {sorted(used)}")
    if FORBIDDEN_LAYER in layout["special_layers"] | layout["net_layers"]:
        fail(f"wires on {FORBIDDEN_LAYER}")
    if layout["special_layers"] and SUPPLY_TOP_LAYER not in layout["special_layers"]:
        fail(f"no supply straps on {SUPPLY_TOP_LAYER}")
    passed(f"layers: signals on {sorted(layout['net_layers']) or 'no wires yet'}, "
           f"supplies on {sorted(layout['special_layers'])}")


def check_chains(layout, spare_prefix=None):
    components = layout["components"]
    loads = defaultdict(list)
    output_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in ("Q", "X", "Y"):
                output_net[inst] = net
            elif pin == "SCD" or (pin == "D" and LOCKUP_MASTER.match(master)) or \
                    (pin == "A" and BUFFER_MASTER.match(master)):
                loads[net].append((inst, pin))
    port_net = {pin: net for net, connections in layout["nets"].items()
                for inst, pin in connections if inst == "PIN"}

    def next_elements(net):
        """Scan loads behind buffers and inverters, with the inversions on the way."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst != "PIN" and pin == "A":
                    if inst in output_net:
                        inverting = components[inst]["master"].startswith("sg13g2_inv")
                        pending.append((output_net[inst], inversions + inverting))
                else:
                    found.append((inst, pin, inversions))
        return found

    lengths = []
    for index in range(SCAN_CHAINS):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if start not in port_net:
            fail(f"chain {index}: {start} drives nothing")
            lengths.append(0)
            continue
        net = port_net[start]
        flops, latches, inversions, last_flop, visited = 0, 0, 0, None, set()
        while True:
            elements = [element for element in next_elements(net) if element[:2] != ("PIN", start)]
            ends = [element for element in elements if element[:2] == ("PIN", end)]
            if ends:
                inversions += ends[0][2]
                break
            cells = [element for element in elements if element[0] != "PIN"]
            if len(cells) != 1 or cells[0][0] in visited or cells[0][0] not in output_net:
                fail(f"chain {index}: broken after {flops} flops at net {net}")
                break
            inst, pin, inverted = cells[0]
            inversions += inverted
            visited.add(inst)
            if pin == "SCD":
                flops += 1
                last_flop = inst
            else:
                latches += 1
            net = output_net[inst]
        lengths.append(flops)
        if last_flop and "sync_q1" in last_flop:
            fail(f"chain {index} ends on the synchronizer stage {last_flop}")
        polarity = "inverting" if inversions % 2 else "not inverting"
        print(f"chain {index}: {flops} flops, {latches} lockup latches, {polarity}")

    scan_flops = sum(1 for component in components.values() if component["master"].startswith("sg13g2_sdf"))
    # Spare flops whose clock a tie cell drives stay off the chains
    if spare_prefix:
        tie_nets = {net for net, connections in layout["nets"].items()
                    if any(inst != "PIN" and components.get(inst, {}).get("master", "").startswith("sg13g2_tie")
                           for inst, _ in connections)}
        spares = [name for name, component in components.items()
                  if name.startswith(spare_prefix) and component["master"].startswith("sg13g2_sdf")
                  and any((name, "CLK") in connections for net, connections in layout["nets"].items()
                          if net in tie_nets)]
        scan_flops -= len(spares)
        passed(f"{len(spares)} spare scan flops with a tied clock left off the chains")
    if sum(lengths) != scan_flops:
        fail(f"chains hold {sum(lengths)} of {scan_flops} scan flops")
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > SCAN_BALANCE_PCT:
            fail(f"chains differ by {spread:.1f} % ({min(lengths)} to {max(lengths)} flops)")
        else:
            passed(f"{SCAN_CHAINS} chains within {spread:.1f} % ({min(lengths)} to {max(lengths)} flops)")


def check_eight_macros(layout):
    """Count and status of each macro"""
    problems = len(failures)
    for kind, master in EIGHT_MACROS.items():
        macros = sorted(name for name, component in layout["components"].items() if component["master"] == master)
        if len(macros) != EIGHT_MACRO_COUNTS[kind]:
            fail(f"{len(macros)} {kind} macros ({master}), {EIGHT_MACRO_COUNTS[kind]} expected")
        for name in macros:
            if layout["components"][name]["status"] != "FIXED":
                fail(f"macro {name} is {layout['components'][name]['status']}, not FIXED")
    if len(failures) == problems:
        passed(f"{sum(EIGHT_MACRO_COUNTS.values())} macros FIXED, "
               + ", ".join(f"{count} {kind}" for kind, count in EIGHT_MACRO_COUNTS.items()))


def plan_order(names):
    """Macros of one kind in the order the floorplan takes them: by the last
    number in the name where those numbers differ, else by name."""
    def last_number(name):
        return int(re.findall(r"\d+", name)[-1]) if re.search(r"\d", name) else None

    numbers = [last_number(name) for name in names]
    if None not in numbers and len(set(numbers)) == len(numbers):
        return sorted(names, key=last_number)
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", name)])


def eight_macro_rows(settings, lef, row_height):
    """Planned row of each macro by kind, in um from the core, as the
    derivative's macro plan rounds the settings to the row grid."""
    def snap(y):
        return math.floor(y / row_height + 0.5) * row_height

    def snap_up(y):
        return math.ceil(y / row_height - 1e-9) * row_height

    bank_height = lef[EIGHT_MACROS["bank"]]["size"][1]
    cipher_height = lef[EIGHT_MACROS["cipher"]]["size"][1]
    lower = snap(float(settings["bank_pair_y"]))
    upper = snap_up(lower + bank_height + float(settings["bank_channel"]))
    north = snap(float(settings["north_row_y"]))

    # Stacked, the ciphertext pair faces across its own channel
    if settings["cipher_arrangement"] == "stacked":
        cipher = [("lower ciphertext", north),
                  ("upper ciphertext", snap_up(north + cipher_height + float(settings["cipher_channel"])))]
    else:
        cipher = [("north", north)] * EIGHT_MACRO_COUNTS["cipher"]
    return {"bank": [("lower bank", lower), ("upper bank", upper)] * (EIGHT_MACRO_COUNTS["bank"] // 2),
            "cipher": cipher,
            "weight": [("north", north)] * EIGHT_MACRO_COUNTS["weight"]}


def check_macro_rows(layout, lef, core, row_height, settings):
    rows = eight_macro_rows(settings, lef, row_height)
    problems = len(failures)
    for kind, master in EIGHT_MACROS.items():
        names = plan_order([name for name, component in layout["components"].items()
                            if component["master"] == master])
        if len(names) != len(rows[kind]):
            fail(f"macro rows: {len(names)} {kind} macros for {len(rows[kind])} planned rows")
            continue
        for name, (row, planned) in zip(names, rows[kind]):
            component = layout["components"][name]
            if component["status"] == "UNPLACED":
                fail(f"macro {name} has no place, its {row} row is at y {planned:.2f} um")
                continue
            y = component["y"] - core[1]
            if abs(y - planned) > row_height / 2:
                fail(f"macro {name} at y {y:.2f} um is {(y - planned) / row_height:+.1f} rows "
                     f"from its {row} row at y {planned:.2f}")
    if len(failures) == problems:
        heights = {kind: " and ".join(f"{y:.2f}" for y in sorted({y for _, y in planned}))
                   for kind, planned in rows.items()}
        passed(f"{sum(len(planned) for planned in rows.values())} macros in their planned rows, "
               + ", ".join(f"{KIND_NAMES[kind]} at y {heights[kind]}" for kind in rows))


def check_pins_on_die_edge(layout):
    die = layout["die"]
    tolerance = PIN_EDGE_TOLERANCE_UM + 1e-9
    problems = len(failures)
    count = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or pin["center"] is None:
            continue
        count += 1
        if pin["box"] is None:
            fail(f"pin {name} has a shape of no known orientation")
            continue
        x0, y0, x1, y1 = pin["box"]
        if x0 < die[0] - tolerance or y0 < die[1] - tolerance or x1 > die[2] + tolerance or y1 > die[3] + tolerance:
            fail(f"pin {name} reaches outside the die, x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} um")
            continue
        gaps = {"left": x0 - die[0], "right": die[2] - x1, "bottom": y0 - die[1], "top": die[3] - y1}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > tolerance:
            fail(f"pin {name} stands {gaps[edge]:.3f} um inside the {edge} edge of the die")
    if len(failures) == problems:
        passed(f"{count} signal pins touch the die edge")


def check_eight_macro_layout(layout, lef, sites, eight_macro, spare_prefix=None):
    core = core_box(layout)
    row_height = min(height for _, height in sites.values())
    check_outline(layout, sites, eight_macro["settings"], eight_macro["outline"], EIGHT_DIE_AREA_MAX)
    unplaced = [name for name, component in layout["components"].items() if component["status"] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
    check_utilization(layout, lef, core, row_height, EIGHT_TARGETS, UTILIZATION_DEFINITION)
    check_eight_macros(layout)
    check_macro_rows(layout, lef, core, row_height, eight_macro["settings"])
    check_compact_pins(layout, core, eight_macro["settings"], windows_required=False)
    check_pins_on_die_edge(layout)
    if eight_macro["base"]:
        check_pin_order(layout, eight_macro["base"])
    check_pins_over_macros(layout, lef, core, row_height, EIGHT_MACROS)
    check_layers(layout)
    check_chains(layout, spare_prefix)


def check_layout(layout, lef, sites, north_syndromes=False, spare_prefix=None, compact=None, low_power=False):
    core = core_box(layout)
    row_height = min(height for _, height in sites.values())
    targets = COMPACT_TARGETS if compact else (LOW_POWER_TARGETS if low_power else BASE_TARGETS)
    if compact:
        check_outline(layout, sites, compact["settings"], compact["outline"])
    unplaced = [name for name, component in layout["components"].items() if component["status"] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
    check_utilization(layout, lef, core, row_height, targets)
    gap_box = check_macros(layout, lef, core, targets, compact is not None)
    if gap_box:
        check_blockages(layout, gap_box)
    if compact:
        check_compact_pins(layout, core, compact["settings"])
        if compact["base"]:
            check_pin_order(layout, compact["base"])
        check_pins_over_macros(layout, lef, core, row_height)
    else:
        check_pins(layout, core, north_syndromes)
    check_layers(layout)
    check_chains(layout, spare_prefix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--spares", metavar="PREFIX",
                        help="scan flops of this name prefix whose clock a tie cell drives may stay off the chains")
    parser.add_argument("--north-syndromes", action="store_true",
                        help="revision B's pin plan: the syndrome stream on the north edge")
    parser.add_argument("--compact", action="store_true",
                        help="the compact derivative: its outline and targets, and the pin windows of the settings")
    parser.add_argument("--low-power", action="store_true",
                        help="the low-power revision: revision C's outline at its own utilization")
    parser.add_argument("--eight-macro", action="store_true",
                        help="the eight-macro derivative: its outline, utilization, macros and their rows")
    parser.add_argument("--order-from", metavar="DEF",
                        help="with --compact or --eight-macro, the DEF whose pin order along each edge the layout keeps")
    arguments = parser.parse_args()
    if arguments.compact and arguments.north_syndromes:
        parser.error("--north-syndromes is a plan of the base's outline, not of --compact")
    if arguments.low_power and arguments.compact:
        parser.error("--low-power keeps revision C's outline, not --compact's")
    if arguments.eight_macro and (arguments.compact or arguments.north_syndromes or arguments.low_power):
        parser.error("--eight-macro has an outline and pin plan of its own")
    if arguments.order_from and not (arguments.compact or arguments.eight_macro):
        parser.error("--order-from needs --compact or --eight-macro")

    try:
        settings = read_settings(arguments.settings)
        if arguments.eight_macro:
            outline = check_settings(settings, eight_macro=True)
        elif arguments.compact:
            outline = check_settings(settings, COMPACT_TARGETS, compact=True)
        else:
            check_settings(settings)
        if arguments.def_path and arguments.eight_macro:
            if not arguments.order_from:
                fail("pin order: no DEF to take it from (--order-from)")
            base = read_def(arguments.order_from) if arguments.order_from else None
            check_eight_macro_layout(read_def(arguments.def_path), *read_lef(arguments.lef),
                                     {"settings": settings, "outline": outline, "base": base},
                                     spare_prefix=arguments.spares)
        elif arguments.def_path:
            compact = None
            if arguments.compact:
                if not arguments.order_from:
                    fail("pin order: no DEF to take it from (--order-from)")
                compact = {"settings": settings, "outline": outline,
                           "base": read_def(arguments.order_from) if arguments.order_from else None}
            check_layout(read_def(arguments.def_path), *read_lef(arguments.lef),
                         north_syndromes=arguments.north_syndromes, spare_prefix=arguments.spares,
                         compact=compact, low_power=arguments.low_power)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        fail(f"check could not run: {error!r}")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} problem(s)")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
