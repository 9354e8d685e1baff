#!/usr/bin/env python3
# ==============================================================================
# count_changes_c.py - revision C changes, fix and spares apart
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_changes import read_inventory  # noqa: E402


def read_new_registers(path):
    registers = []
    with open(path) as edits:
        for line in edits:
            fields = line.split()
            if fields and fields[0] == "register":
                registers.append(fields[1])
    return registers


def main():
    parser = argparse.ArgumentParser(description="Count the cells that the revision C ECO changed")
    parser.add_argument("--base", required=True, help="inventory of revision B")
    parser.add_argument("--eco", required=True, help="inventory of revision C")
    parser.add_argument("--edits", required=True, help="the patch edits, which name the new registers")
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--max-changed-pct", type=float, required=True)
    parser.add_argument("--max-fix-pct", type=float, required=True)
    parser.add_argument("--list", type=int, default=20, help="changed cells to name in each group")
    args = parser.parse_args()

    base_cells, base_clocks = read_inventory(args.base)
    eco_cells, eco_clocks = read_inventory(args.eco)
    new_registers = read_new_registers(args.edits)

    # --------------------------------------------------------------------------
    # Cells
    # --------------------------------------------------------------------------
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    spares = [name for name in added if name.startswith(args.spare_prefix)]
    fix_added = [name for name in added if not name.startswith(args.spare_prefix)]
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
    fix = len(fix_added) + len(resized) + len(moved)
    share = 100.0 * changed / len(base_cells)
    fix_share = 100.0 * fix / len(base_cells)

    # --------------------------------------------------------------------------
    # Clock tree
    # --------------------------------------------------------------------------
    # Every clock cell keeps its master, place and orientation, and every clock
    # net its driver and loads, except that each new register joins one leaf
    # net with its clock pin.
    clock_cells = {driver.split("/")[0] for driver, _ in base_clocks.values() if "/" in driver}
    clock_faults = []
    new_sinks = []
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
        else:
            gained = sorted(set(eco_clocks[net][1]) - set(base_clocks[net][1]))
            lost = sorted(set(base_clocks[net][1]) - set(eco_clocks[net][1]))
            for pin in lost:
                clock_faults.append(f"clock net {net} lost the load {pin}")
            for pin in gained:
                if pin.split("/")[0] in new_registers:
                    new_sinks.append(f"{pin} on {net}")
                else:
                    clock_faults.append(f"clock net {net} gained the load {pin}, which is no new register")
    for name in added:
        for driver, _ in eco_clocks.values():
            if driver.split("/")[0] == name:
                clock_faults.append(f"clock cell {name} added")
    sunk = {sink.split("/")[0] for sink in new_sinks}
    for name in new_registers:
        if name not in sunk:
            clock_faults.append(f"new register {name} is on no leaf net")

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------
    print(f"{'revision B cells':<20} {len(base_cells):8d}")
    print(f"{'added by the fix':<20} {len(fix_added):8d}")
    print(f"{'added spares':<20} {len(spares):8d}")
    print(f"{'resized':<20} {len(resized):8d}")
    print(f"{'moved':<20} {len(moved):8d}")
    print(f"{'removed':<20} {len(removed):8d}")
    print(f"{'fix share':<20} {fix_share:8.2f} %   (limit {args.max_fix_pct:.2f} %)")
    print(f"{'changed share':<20} {share:8.2f} %   (limit {args.max_changed_pct:.2f} %, spares included)")
    print(f"{'clock cells':<20} {len(clock_cells):8d}")
    print(f"{'clock nets':<20} {len(base_clocks):8d}")
    print(f"{'new clock sinks':<20} {len(new_sinks):8d}")
    print(f"{'clock changes':<20} {len(clock_faults):8d}")
    for sink in new_sinks:
        print(f"  sink     {sink}")
    for title, names in (("added", fix_added), ("resized", resized), ("moved", moved), ("removed", removed)):
        for name in names[:args.list]:
            before = " ".join(map(str, base_cells[name])) if name in base_cells else "-"
            after = " ".join(map(str, eco_cells[name])) if name in eco_cells else "-"
            print(f"  {title:<8} {name}  {before}  ->  {after}")
        if len(names) > args.list:
            print(f"  {title:<8} and {len(names) - args.list} more")
    masters = {}
    for name in spares:
        masters[eco_cells[name][0]] = masters.get(eco_cells[name][0], 0) + 1
    for master in sorted(masters):
        print(f"  spare    {master:<20} {masters[master]:6d}")

    failures = list(clock_faults)
    if fix_share > args.max_fix_pct:
        failures.insert(0, f"the fix changed {fix} cells, {fix_share:.2f} % of {len(base_cells)}, "
                           f"over {args.max_fix_pct:.2f} %")
    if share > args.max_changed_pct:
        failures.insert(0, f"{changed} cells changed, {share:.2f} % of {len(base_cells)}, "
                           f"over {args.max_changed_pct:.2f} %")
    for failure in failures[:args.list]:
        print(f"FAIL {failure}")
    if len(failures) > args.list:
        print(f"FAIL and {len(failures) - args.list} more")
    if failures:
        sys.exit(1)
    print("PASS clock tree unchanged but for the new registers, and both shares within their limits")


if __name__ == "__main__":
    main()
