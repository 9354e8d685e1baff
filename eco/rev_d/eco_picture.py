#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py - revision D wiring and spares by the ring node
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the change, as GDS layer and datatype
ROUTING = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}

STYLES = [
    # name,                          colour,   frame,    fill pattern
    ("cells",                        0xf0f0f0, 0xc8c8c8, 0),
    ("revision C wiring, Metal2-3",  0xdcdcdc, 0xdcdcdc, 0),
    ("spares left",                  0xb8e0b8, 0x40a040, 0),
    ("registers and gates read",     0xf7c07a, 0xc07000, 0),
    ("spares used",                  0x30a030, 0x106010, 0),
    ("wiring removed",               0x4e79a7, 0x4e79a7, 0),
    ("wiring added",                 0xd00000, 0xd00000, 0),
    ("labels",                       0x000000, 0x000000, 0),
]


def read_components(def_path):
    components = {}
    pattern = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    units = 1000.0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = pattern.match(line)
                if found:
                    name = found.group(1).replace("\\", "")
                    components[name] = (found.group(2), int(found.group(3)) / units,
                                        int(found.group(4)) / units, found.group(5))
    return components


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def flat_region(layout, cell, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec_touching(index, box))
    region.merge()
    return region & db.Region(box)


def main():
    parser = argparse.ArgumentParser(description="Picture of revision D's changed wiring and spares")
    parser.add_argument("--old-gds", required=True)
    parser.add_argument("--new-gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="revision D's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--top", default="marcy_syn")
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    components = read_components(args.def_path)
    sizes = read_sizes(args.lef)
    used, read = set(), set()
    with open(args.spare_map) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and not words[0].startswith("#"):
                (used if words[4] == "spare" else read).add(words[1])
    missing = sorted(name for name in used | read if name not in components)
    if missing:
        print(f"eco_picture: cells not in the DEF: {' '.join(missing)}")
        return 1

    def cell_box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    window = db.DBox()
    for name in used | read:
        window += cell_box(name)
    window = window.enlarged(args.margin, args.margin)

    # Wiring that differs between the two layouts
    old = db.Layout()
    old.read(args.old_gds)
    new = db.Layout()
    new.read(args.new_gds)
    old_top, new_top = old.cell(args.top), new.cell(args.top)
    if old_top is None or new_top is None:
        print(f"eco_picture: no cell {args.top}")
        return 1
    box = window.to_itype(new.dbu)
    added, removed, background = {}, {}, db.Region()
    for name, layer in ROUTING.items():
        new_region = flat_region(new, new_top, layer, box)
        old_region = flat_region(old, old_top, layer, box)
        added[name] = new_region - old_region
        removed[name] = old_region - new_region
        if name in ("Metal2", "Metal3"):
            background += new_region

    # Picture layout
    picture = db.Layout()
    picture.dbu = new.dbu
    top = picture.create_cell(args.top)
    layers = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(STYLES)}
    scale = 1.0 / picture.dbu

    spares = re.compile(r"^spare_\d+_(?!tie|flop)")
    for name, (master, *_ ) in components.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            continue
        outline = cell_box(name)
        if not outline.overlaps(window):
            continue
        if name in used:
            target = "spares used"
        elif name in read:
            target = "registers and gates read"
        elif spares.match(name):
            target = "spares left"
        else:
            target = "cells"
        top.shapes(layers[target]).insert(outline.to_itype(picture.dbu))
    top.shapes(layers["revision C wiring, Metal2-3"]).insert(background)
    for name in ROUTING:
        top.shapes(layers["wiring added"]).insert(added[name])
        top.shapes(layers["wiring removed"]).insert(removed[name])

    # One label a cluster, above its used spares
    text_height = window.height() / 70.0
    clusters = {}
    for name in sorted(used):
        found = re.match(r"^spare_(\d+)_([a-z0-9]+)_\d+$", name)
        cluster, kind = found.groups() if found else (name, "")
        outline, kinds = clusters.get(cluster, (db.DBox(), []))
        clusters[cluster] = (outline + cell_box(name), kinds + [kind])
    for cluster, (outline, kinds) in sorted(clusters.items()):
        label = f"spare {cluster}: {' '.join(kinds)}"
        region = db.TextGenerator.default_generator().text(label, picture.dbu, text_height)
        region.move(int(outline.left * scale), int((outline.top + 0.6 * text_height) * scale))
        top.shapes(layers["labels"]).insert(region)

    # Legend below the window
    legend_y = window.bottom - 3 * text_height
    x = window.left
    for name, *_ in STYLES[:-1]:
        swatch = db.DBox(x, legend_y, x + 2 * text_height, legend_y + text_height)
        top.shapes(layers[name]).insert(swatch.to_itype(picture.dbu))
        region = db.TextGenerator.default_generator().text(name, picture.dbu, text_height)
        region.move(int((x + 2.6 * text_height) * scale), int(legend_y * scale))
        top.shapes(layers["labels"]).insert(region)
        x = region.bbox().right * picture.dbu + 2 * text_height
    extent = window + db.DBox(window.left, legend_y - text_height, max(x, window.right), window.top)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    for number, (name, colour, frame, pattern) in enumerate(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = extent.enlarged(2.0, 2.0)
    height = int(round(args.width * extent.height() / extent.width()))
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, extent, False)

    counts = {name: (region.count(), removed[name].count()) for name, region in added.items()}
    for name, (plus, minus) in counts.items():
        print(f"eco_picture {name}: {plus} added, {minus} removed shapes in the window")
    print(f"eco_picture: window {window.left:.1f} {window.bottom:.1f} {window.right:.1f} {window.top:.1f} um, "
          f"{len(used)} spares used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
