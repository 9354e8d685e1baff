#!/usr/bin/env python3
# ==============================================================================
# count_changes.py - cells changed by the ECO and the clock tree
# ==============================================================================

import argparse
import sys


def read_inventory(path):
    cells = {}
    clocks = {}
    with open(path) as inventory:
        for line in inventory:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell" and len(fields) == 6:
                name, master, x, y, orient = fields[1:]
                cells[name] = (master, int(x), int(y), orient)
            elif fields[0] == "clock" and len(fields) >= 3:
                clocks[fields[1]] = (fields[2], tuple(fields[3:]))
            else:
                sys.exit(f"count_changes: {path}: unreadable line: {line.strip()}")
    if not cells or not clocks:
        sys.exit(f"count_changes: {path} holds no cells or no clock nets")
    return cells, clocks


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO added, resized or moved")
    parser.add_argument("--base", required=True, help="inventory of the base layout")
    parser.add_argument("--eco", required=True, help="inventory of the ECO layout")
    parser.add_argument("--max-changed-pct", type=float, required=True)
    parser.add_argument("--list", type=int, default=20, help="changed cells to name in each group")
    args = parser.parse_args()

    base_cells, base_clocks = read_inventory(args.base)
    eco_cells, eco_clocks = read_inventory(args.eco)

    # --------------------------------------------------------------------------
    # Cells
    # --------------------------------------------------------------------------
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = []
    moved = []
    for name in sorted(set(base_cells) & set(eco_cells)):
        base_master, *base_place = base_cells[name]
        eco_master, *eco_place = eco_cells[name]
        if eco_master != base_master:
            resized.append(name)
        elif eco_place != base_place:
            moved.append(name)

    changed = len(added) + len(resized) + len(moved)
    share = 100.0 * changed / len(base_cells)

    # --------------------------------------------------------------------------
    # Clock tree
    # --------------------------------------------------------------------------
    # A clock cell is the driver of a clock net. It must keep its master, place
    # and orientation, and every clock net its driver and loads.
    clock_cells = {driver.split("/")[0] for driver, _ in base_clocks.values() if "/" in driver}
    clock_faults = []
    for name in sorted(clock_cells):
        if name not in eco_cells:
            clock_faults.append(f"clock cell {name} removed")
        elif eco_cells[name] != base_cells[name]:
            clock_faults.append(f"clock cell {name} changed from {' '.join(map(str, base_cells[name]))} "
                                f"to {' '.join(map(str, eco_cells[name]))}")
    for net in sorted(set(base_clocks) | set(eco_clocks)):
        if net not in eco_clocks:
            clock_faults.append(f"clock net {net} removed")
        elif net not in base_clocks:
            clock_faults.append(f"clock net {net} added")
        elif eco_clocks[net][0] != base_clocks[net][0]:
            clock_faults.append(f"clock net {net} driven by {eco_clocks[net][0]}, not {base_clocks[net][0]}")
        elif eco_clocks[net][1] != base_clocks[net][1]:
            gained = sorted(set(eco_clocks[net][1]) - set(base_clocks[net][1]))
            lost = sorted(set(base_clocks[net][1]) - set(eco_clocks[net][1]))
            clock_faults.append(f"clock net {net} loads differ: {len(gained)} gained, {len(lost)} lost")
    for name in added:
        for driver, _ in eco_clocks.values():
            if driver.split("/")[0] == name:
                clock_faults.append(f"clock cell {name} added")

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------
    print(f"{'base cells':<20} {len(base_cells):8d}")
    print(f"{'added':<20} {len(added):8d}")
    print(f"{'resized':<20} {len(resized):8d}")
    print(f"{'moved':<20} {len(moved):8d}")
    print(f"{'removed':<20} {len(removed):8d}")
    print(f"{'changed share':<20} {share:8.2f} %   (limit {args.max_changed_pct:.2f} %)")
    print(f"{'clock cells':<20} {len(clock_cells):8d}")
    print(f"{'clock nets':<20} {len(base_clocks):8d}")
    print(f"{'clock changes':<20} {len(clock_faults):8d}")
    for title, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
        for name in names[:args.list]:
            before = " ".join(map(str, base_cells[name])) if name in base_cells else "-"
            after = " ".join(map(str, eco_cells[name])) if name in eco_cells else "-"
            print(f"  {title:<8} {name}  {before}  ->  {after}")
        if len(names) > args.list:
            print(f"  {title:<8} and {len(names) - args.list} more")

    failures = list(clock_faults)
    if share > args.max_changed_pct:
        failures.insert(0, f"{changed} cells changed, {share:.2f} % of {len(base_cells)}, "
                           f"over {args.max_changed_pct:.2f} %")
    for failure in failures[:args.list]:
        print(f"FAIL {failure}")
    if len(failures) > args.list:
        print(f"FAIL and {len(failures) - args.list} more")
    if failures:
        sys.exit(1)
    print("PASS clock tree unchanged and changed share within its limit")


if __name__ == "__main__":
    main()
