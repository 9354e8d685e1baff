#!/usr/bin/env python3
# ==============================================================================
# cut_use.py - channel and band use of a layout
# ==============================================================================
# Counts the signal wires of a routed DEF that cross each cut, per layer,
# against the tracks across the cut, raw and after the router's hold-back,
# and the local cell density of each region box.

import argparse
import re
import sys

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_wires(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail(f"{path} has no NETS section")
    wires = []
    for entry in nets.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(\w+)((?:\s+(?:\([^)]*\)|RECT\s*\([^)]*\)|[\w\[\]]+(?=\s)))*)", entry):
            points, last = [], None
            body = re.sub(r"RECT\s*\([^)]*\)", " ", body)
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body):
                px = last[0] if x == "*" else float(x) / scale
                py = last[1] if y == "*" else float(y) / scale
                last = (px, py)
                points.append(last)
            for a, b in zip(points, points[1:]):
                wires.append((name.group(1), layer, a, b))
    return wires


def crossings(wires, cut):
    name, axis, position, low, high = cut
    count = {}
    for net, layer, a, b in wires:
        if axis == "x":
            # vertical cut line x = position between y low and high
            if a[1] != b[1] or not low <= a[1] <= high:
                continue
            if min(a[0], b[0]) < position < max(a[0], b[0]):
                count.setdefault(layer, set()).add(net)
        else:
            if a[0] != b[0] or not low <= a[0] <= high:
                continue
            if min(a[1], b[1]) < position < max(a[1], b[1]):
                count.setdefault(layer, set()).add(net)
    return {layer: len(nets) for layer, nets in count.items()}


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def densities(path, sizes, regions):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    cells, macros = [], []
    for master, x, y, orient in re.findall(
            r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            components.group(1)):
        if master not in sizes:
            fail(f"no LEF size of {master}")
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (float(x) / scale, float(y) / scale, float(x) / scale + width, float(y) / scale + height)
        (macros if master.startswith("RM_") else cells).append(box)

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    print(f"{'region':<22} {'free um2':>10} {'cells um2':>10} {'density %':>9}")
    for name, box in regions:
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, macro) for macro in macros)
        area = sum(overlap(box, cell) for cell in cells)
        print(f"{name:<22} {free:10.0f} {area:10.0f} {100.0 * area / free:9.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs, for --region")
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a box in die um whose cell density is reported")
    parser.add_argument("--cut", nargs=5, action="append", default=[],
                        metavar=("NAME", "AXIS", "POSITION", "FROM", "TO"),
                        help="AXIS x: the line x = POSITION from y FROM to TO (die um); AXIS y likewise")
    parser.add_argument("--adjustment", nargs=2, action="append", default=[], metavar=("LAYER", "SHARE"))
    args = parser.parse_args()

    if args.region:
        densities(args.def_path, read_sizes(args.lef),
                  [(name, tuple(float(value) for value in box)) for name, *box in args.region])
    if not args.cut:
        return 0
    adjustments = {layer: float(share) for layer, share in args.adjustment}
    wires = read_wires(args.def_path)
    if not wires:
        fail(f"no routed wires in {args.def_path}")
    print(f"{'cut':<22} {'layer':<7} {'width um':>8} {'tracks':>7} {'adjusted':>8} {'nets':>5} {'use %':>6}")
    for cut in args.cut:
        name, axis, position, low, high = cut[0], cut[1], float(cut[2]), float(cut[3]), float(cut[4])
        if axis not in ("x", "y"):
            fail(f"cut {name}: axis {axis}")
        counts = crossings(wires, (name, axis, position, low, high))
        layers = [layer for layer in PITCH if (layer in VERTICAL) == (axis == "y")]
        for layer in layers:
            tracks = int((high - low) / PITCH[layer])
            adjusted = int(tracks * (1.0 - adjustments.get(layer, 0.0)))
            nets = counts.get(layer, 0)
            print(f"{name:<22} {layer:<7} {high - low:8.1f} {tracks:7d} {adjusted:8d} {nets:5d} "
                  f"{100.0 * nets / adjusted:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
