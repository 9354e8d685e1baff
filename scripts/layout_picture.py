#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py - PNG of a placed layout
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef  # noqa: E402

# Drawing layers in order: name, colour, dither pattern (0 solid, 2 hatched)
STYLES = [
    ("outline",   0x000000, 0),
    ("blockages", 0xf0b060, 2),
    ("cells",     0x4070e0, 0),
    ("registers", 0x20a040, 0),
    ("buffers",   0xe08020, 0),
    ("macros",    0xa0a0a0, 0),
    ("pins",      0xe02020, 0),
]


def picture_layout(layout, masters):
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("picture")
    layers = {name: picture.layer(number + 1, 0) for number, (name, _, _) in enumerate(STYLES)}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    die = layout["die"]
    frame = db.Region(db.Box(*(int(value * 1000) for value in die)))
    frame -= db.Region(db.Box(*(int(value * 1000) for value in die)).enlarged(-3000, -3000))
    top.shapes(layers["outline"]).insert(frame)
    for kind, blockage in layout["blockages"]:
        top.shapes(layers["blockages"]).insert(box(*blockage))
    for name, component in layout["components"].items():
        master = component["master"]
        if component["status"] == "UNPLACED" or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = masters[master]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_IHPSG13"):
            layer = "macros"
        elif master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll", "sg13g2_slgcp")):
            layer = "registers"
        elif name.startswith(("rebuffer", "split", "wire", "max_length", "max_cap", "fanout")):
            layer = "buffers"
        else:
            layer = "cells"
        x, y = component["x"], component["y"]
        top.shapes(layers[layer]).insert(box(x, y, x + width, y + height))
    size = (die[2] - die[0]) / 200.0
    for pin in layout["pins"].values():
        if pin["center"] and pin["use"] not in ("POWER", "GROUND"):
            x, y = pin["center"]
            top.shapes(layers["pins"]).insert(box(x - size, y - size, x + size, y + size))
    return picture


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_path)
    masters, _ = read_lef(arguments.lef)
    picture = picture_layout(layout, masters)
    die = layout["die"]
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    for number, (name, colour, dither) in enumerate(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(10, 10))
    view.save_image(arguments.output, arguments.width, height)
    print(f"wrote {arguments.output} ({os.path.getsize(arguments.output)} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
