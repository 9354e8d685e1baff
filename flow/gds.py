#!/usr/bin/env python3
# ==============================================================================
# gds.py - merge the routed DEF with the kit's cell layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

VIA_PREFIX = "VIA_"

# Cells inside the SRAM layouts that the kit ships empty on purpose
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", dest="map_file", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--top", default="marcy_syn")
    parser.add_argument("--output", required=True)
    parser.add_argument("--picture", help="PNG of the merged layout")
    parser.add_argument("--layer-properties", help="the kit's .lyp, for the picture")
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Routed design
    # --------------------------------------------------------------------------
    # The LEF files are named in full, because KLayout otherwise looks for them
    # beside the DEF and drops the vias that it cannot find.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_cell_outlines = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top} in {args.def_file}")
    used = {layout.cell(index).name for index in top.called_cells()}

    # --------------------------------------------------------------------------
    # Cell layouts
    # --------------------------------------------------------------------------
    # Each cell that the DEF placed holds only its LEF view until the kit's
    # layout of the same name replaces it.
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, merge)

    # --------------------------------------------------------------------------
    # Checks
    # --------------------------------------------------------------------------
    failures = []
    placed = sorted({layout.cell(index).name for index in top.each_child_cell()})
    for name in placed:
        if name.startswith(VIA_PREFIX):
            continue
        if name not in library_cells:
            failures.append(f"cell {name} has no layout in the GDS files")
        elif layout.cell(name).is_empty() and not EMPTY_ALLOWED.fullmatch(name):
            failures.append(f"cell {name} is empty")
    for name in used:
        cell = layout.cell(name)
        if name in library_cells and cell.is_empty() and not EMPTY_ALLOWED.fullmatch(name):
            failures.append(f"cell {name} is empty")
    if failures:
        for failure in sorted(set(failures)):
            print(f"gds: {failure}")
        sys.exit(1)

    # Drop the cells that the libraries brought but the design does not use.
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep and layout.cell(index).is_top():
            layout.prune_cell(index, -1)

    layout.write(args.output)
    print(f"gds: {args.output}, {len(placed)} cells placed, top {args.top}")

    # --------------------------------------------------------------------------
    # Picture
    # --------------------------------------------------------------------------
    if args.picture:
        import klayout.lay as lay
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.load_layout(args.output, True)
        if args.layer_properties:
            view.load_layer_props(args.layer_properties)
        # The top metals are the supply grid and would hide the cells.
        hidden = {125, 126, 133, 134}
        layers = view.begin_layers()
        while not layers.at_end():
            node = layers.current()
            if node.source_layer in hidden:
                node.visible = False
                view.set_layer_properties(layers, node)
            layers.next()
        view.max_hier()
        view.zoom_fit()
        view.save_image(args.picture, 900, 620)
        print(f"gds: picture {args.picture}")


if __name__ == "__main__":
    main()
