#!/usr/bin/env python3
# ==============================================================================
# compact_plan.py - pin and spare plan of the compact derivative
# ==============================================================================
# Pins come from the base's DEF, moved along their edge by interface so that
# each edge keeps the base's order. Spares come from revision C's plan, one
# cluster at a time, laid out again over the derivative's regions.

import argparse
import fnmatch
import hashlib
import re
import sys

from footprint_plan import read_pins


def fail(message):
    print(f"compact_plan: {message}", file=sys.stderr)
    sys.exit(1)


def edge_of(pin, die):
    _, _, x0, y0, x1, y1, _ = pin
    if x0 == die[0]:
        return "left"
    if x1 == die[2]:
        return "right"
    if y0 == die[1]:
        return "bottom"
    if y1 == die[3]:
        return "top"
    fail(f"pin {pin[0]} touches no die edge")


def read_plan(path):
    spares, ties = [], []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "spare":
            name, master, x, y, orient = words[1:6]
            spares.append((name, master, int(x), int(y), orient))
        elif words[0] == "tie":
            ties.append((words[1], words[2:]))
        elif words[0] not in ("units", "die", "pin"):
            fail(f"{path}: unread line: {line.strip()}")
    if not spares:
        fail(f"{path} has no spare cells")
    return spares, ties


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def move_pins(pins, base_die, die, shifts):
    moved = []
    for pin in pins:
        name, layer, x0, y0, x1, y1, status = pin
        edge = edge_of(pin, base_die)
        dx = dy = 0
        if edge == "right":
            dx = die[2] - base_die[2]
        if edge == "top":
            dy = die[3] - base_die[3]
        matched = [shift for patterns, shift in shifts
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(matched) > 1:
            fail(f"pin {name} matches more than one shift")
        if matched:
            if edge in ("left", "right"):
                dy += matched[0]
            else:
                dx += matched[0]
        moved.append((name, layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy, status, edge))
    return moved


def along(pin, edge):
    return pin[2] if edge in ("top", "bottom") else pin[3]


def check_pins(pins, moved, base_die, die, min_distances):
    base_edge = {pin[0]: edge_of(pin, base_die) for pin in pins}
    base_place = {pin[0]: along(pin, base_edge[pin[0]]) for pin in pins}
    for pin in moved:
        name, layer, x0, y0, x1, y1, _, edge = pin
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            fail(f"pin {name} leaves the die")
    by_edge = {}
    for pin in moved:
        by_edge.setdefault(pin[7], []).append(pin)
    for edge, group in by_edge.items():
        group.sort(key=lambda pin: (along(pin, edge), pin[0]))
        for first, second in zip(group, group[1:]):
            a, b = base_place[first[0]], base_place[second[0]]
            if (a < b) != (along(first, edge) < along(second, edge)) or (a == b) != (along(first, edge) == along(second, edge)):
                fail(f"pins {first[0]} and {second[0]} change order on the {edge} edge")
        min_distance = min_distances[0] if edge in ("top", "bottom") else min_distances[1]
        for index, pin in enumerate(group):
            for other in group[index + 1:]:
                gap = along(other, edge) - along(pin, edge)
                if gap >= min_distance:
                    break
                if other[1] == pin[1]:
                    fail(f"pins {pin[0]} and {other[0]} on {pin[1]} stand {gap} units apart")


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
def clusters_of(spares):
    clusters = {}
    for spare in spares:
        match = re.match(r"(.*?_\d+)_", spare[0])
        if not match:
            fail(f"spare {spare[0]} names no cluster")
        clusters.setdefault(match.group(1), []).append(spare)
    return [clusters[key] for key in sorted(clusters)]


def cluster_places(regions, core, site, row):
    places = []
    for name, x0, y0, x1, y1, count in regions:
        columns = 1 if x1 - x0 < y1 - y0 else count
        rows = count // columns
        for index in range(count):
            column, line = index % columns, index // columns
            x = x0 + (x1 - x0) * (column + 0.5) / columns
            y = y0 + (y1 - y0) * (line + 0.5) / rows
            places.append((name, core[0] + round(x / site) * site, core[1] + round(y / row) * row))
    return places


def first_clusters(spares, ties, count):
    kept = [cell for cluster in clusters_of(spares)[:count] for cell in cluster]
    names = {cell[0] for cell in kept}
    kept_ties = [(name, pins) for name, pins in ties
                 if all(pin.split("/")[0] in names for pin in pins)]
    return kept, kept_ties


def move_spares(spares, places, row):
    clusters = clusters_of(spares)
    if len(clusters) != len(places):
        fail(f"{len(clusters)} spare clusters and {len(places)} places")
    moved = []
    for cells, (_, x, y) in zip(clusters, places):
        origin_x = min(cell[2] for cell in cells)
        origin_y = min(cell[3] for cell in cells)
        # Same row parity, so that every cell keeps its orientation
        if ((y - origin_y) // row) % 2:
            y += row
        for name, master, cell_x, cell_y, orient in cells:
            moved.append((name, master, x + cell_x - origin_x, y + cell_y - origin_y, orient))
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the base's final DEF")
    parser.add_argument("--source-name", required=True, help="how the header names the DEF")
    parser.add_argument("--spares", required=True, help="revision C's footprint plan")
    parser.add_argument("--die", nargs=2, type=int, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--core-origin", nargs=2, type=int, required=True, metavar=("X", "Y"))
    parser.add_argument("--site", nargs=2, type=int, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--shift", action="append", default=[], metavar="PATTERNS=UNITS",
                        help="move the pins of these comma-separated patterns along their edge")
    parser.add_argument("--region", action="append", default=[], nargs=6,
                        metavar=("NAME", "X0", "Y0", "X1", "Y1", "CLUSTERS"),
                        help="spare clusters over a box in um from the core corner")
    parser.add_argument("--clusters", type=int, default=None,
                        help="take only the first this many spare clusters, in name order")
    parser.add_argument("--min-distance", nargs=2, type=int, default=[960, 840], metavar=("ALONG_X", "ALONG_Y"),
                        help="two tracks of the pins' layers along each edge")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    base_die = [int(value) for value in
                re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    die = [0, 0, *args.die]

    shifts = []
    for entry in args.shift:
        patterns, units_text = entry.split("=")
        shifts.append((patterns.split(","), int(units_text)))
    pins = read_pins(text)
    moved_pins = move_pins(pins, base_die, die, shifts)
    check_pins(pins, moved_pins, base_die, die, args.min_distance)

    spares, ties = read_plan(args.spares)
    if args.clusters is not None:
        spares, ties = first_clusters(spares, ties, args.clusters)
    regions = [(name, float(x0), float(y0), float(x1), float(y1), int(count))
               for name, x0, y0, x1, y1, count in args.region]
    site, row = args.site
    places = cluster_places([(name, x0 * units, y0 * units, x1 * units, y1 * units, count)
                             for name, x0, y0, x1, y1, count in regions], args.core_origin, site, row)
    moved_spares = move_spares(spares, places, row)

    digest = hashlib.sha256(text.encode()).hexdigest()
    lines = [
        "# Generated by scripts/compact_plan.py; do not edit.",
        f"# Pins: {args.source_name}, sha256 {digest}, moved along their edges.",
        f"# Spares: {args.spares}, clusters laid out again over the regions.",
        "# units: database units per um. die: x0 y0 x1 y1.",
        "# pin: name layer x0 y0 x1 y1 status (absolute shape, database units).",
        "# spare: name master x y orientation. tie: net driver-and-load pins.",
        f"units {units}",
        "die {} {} {} {}".format(*die),
    ]
    for name, layer, x0, y0, x1, y1, status, _ in sorted(moved_pins):
        lines.append(f"pin {{{name}}} {layer} {x0} {y0} {x1} {y1} {status}")
    for name, master, x, y, orient in sorted(moved_spares):
        lines.append(f"spare {name} {master} {x} {y} {orient}")
    for name, pins_of_net in ties:
        lines.append(f"tie {name} " + " ".join(pins_of_net))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"compact_plan: {len(moved_pins)} signal pins, {len(moved_spares)} spare cells in "
          f"{len(places)} clusters, {len(ties)} spare nets written to {args.output}")


if __name__ == "__main__":
    main()
