#!/usr/bin/env python3
# ==============================================================================
# gds_picture.py - PNG of a final GDS with the kit's layers
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# TopMetal1 and TopMetal2, drawing and pin, are left out as in the stream
# picture, because their supply straps would hide everything below.
HIDDEN_LAYERS = {125, 126, 133, 134}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's .lyp")
    parser.add_argument("--top", default="marcy_syn")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--height", type=int, default=620)
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.layer_properties):
        if not os.path.isfile(path):
            sys.exit(f"gds_picture: {path} not found")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    if not layout.has_cell(arguments.top):
        sys.exit(f"gds_picture: no top cell {arguments.top} in {arguments.gds}")
    view.load_layer_props(arguments.layer_properties)

    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        if node.source_layer in HIDDEN_LAYERS:
            node.visible = False
            view.set_layer_properties(layers, node)
        layers.next()

    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.output, arguments.width, arguments.height)
    print(f"gds_picture: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
