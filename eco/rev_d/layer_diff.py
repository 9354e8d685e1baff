#!/usr/bin/env python3
# ==============================================================================
# layer_diff.py - GDS layers that differ between two layouts
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layer_digest import DigestError, find_top, is_base_layer, kit_layer_names, layer_digests, layer_text, read_layout


def digests_of(path, top_name):
    layout = read_layout(path)
    top = find_top(layout, top_name)
    return layout, top, layer_digests(layout, top)


def print_table(title, rows):
    print(f"{title} ({len(rows)})")
    if not rows:
        print("  none")
        return
    print(f"  {'layer':<9} {'name':<22} {'stack':<6} {'old shapes':>12} {'new shapes':>12}")
    for layer, name, stack, old_count, new_count in rows:
        print(f"  {layer:<9} {name:<22} {stack:<6} {old_count:>12} {new_count:>12}")


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose geometry differs between two layouts")
    parser.add_argument("--old", required=True, help="GDS of the earlier revision")
    parser.add_argument("--new", required=True, help="GDS of the later revision")
    parser.add_argument("--top", help="top cell in both files (default: the single top cell of each)")
    parser.add_argument("--layer-properties", help="layer properties file for names (default: the kit's)")
    args = parser.parse_args()

    try:
        names = kit_layer_names(args.layer_properties)
        old_layout, old_top, old = digests_of(args.old, args.top)
        new_layout, new_top, new = digests_of(args.new, args.top)
    except (DigestError, RuntimeError) as error:
        print(f"layer_diff: {error}")
        return 1

    print(f"old {args.old} (top {old_top.name})")
    print(f"new {args.new} (top {new_top.name})")
    if old_top.name != new_top.name:
        print(f"note: the top cells differ in name, {old_top.name} and {new_top.name}")
    if old_layout.dbu != new_layout.dbu:
        print(f"note: the database units differ, {old_layout.dbu:g} and {new_layout.dbu:g} um")
    print()

    changed = []
    unchanged = []
    for layer in sorted(set(old) | set(new)):
        old_digest, old_count = old.get(layer, ("", 0))
        new_digest, new_count = new.get(layer, ("", 0))
        row = (layer_text(layer), names.get(layer, "-"), "base" if is_base_layer(layer) else "metal",
               old_count, new_count)
        (unchanged if old_digest == new_digest else changed).append(row)

    print_table("Changed layers", changed)
    print()
    print_table("Unchanged layers", unchanged)
    print()
    changed_base = [row[0] for row in changed if row[2] == "base"]
    print(f"{len(changed)} changed, {len(unchanged)} unchanged, "
          f"{len(changed_base)} base layers changed{': ' + ' '.join(changed_base) if changed_base else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
