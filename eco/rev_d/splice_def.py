#!/usr/bin/env python3
# ==============================================================================
# splice_def.py - revision D wiring into the patched layout
# ==============================================================================

import argparse
import re
import sys


def sections(path):
    """Header lines, then each DEF section as (name, head line, entries, tail)."""
    with open(path) as handle:
        lines = handle.readlines()
    result = {"order": [], "text": {}}
    index = 0
    plain = []
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|GROUPS|REGIONS|BLOCKAGES|NONDEFAULTRULES) (\d+) ;", line)
        if not match:
            plain.append(line)
            index += 1
            continue
        if plain:
            result["order"].append(("plain", len(result["order"])))
            result["text"][len(result["order"]) - 1] = plain
            plain = []
        name = match.group(1)
        end = "END " + name
        entries = []
        index += 1
        while not lines[index].startswith(end):
            if lines[index].startswith("    - ") or not entries:
                entries.append([lines[index]])
            else:
                entries[-1].append(lines[index])
            index += 1
        result["order"].append(("section", name))
        result["text"][name] = entries
        index += 1
    if plain:
        result["order"].append(("plain", len(result["order"])))
        result["text"][len(result["order"]) - 1] = plain
    return result


def entry_name(entry):
    return entry[0].split()[1]


def connections(entry):
    text = "".join(entry)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def write(layout, path):
    with open(path, "w") as handle:
        for kind, key in layout["order"]:
            if kind == "plain":
                handle.writelines(layout["text"][key])
                continue
            entries = layout["text"][key]
            handle.write(f"{key} {len(entries)} ;\n")
            for entry in entries:
                handle.writelines(entry)
            handle.write(f"END {key}\n")


def main():
    parser = argparse.ArgumentParser(description="Put the changed nets' routing into the patched DEF")
    parser.add_argument("--patched", required=True, help="DEF after the netlist edits, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--reference", required=True, help="revision C's final DEF")
    parser.add_argument("--changed", required=True, help="changed net names, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    failures = []

    patched = sections(args.patched)
    routed = sections(args.routed)
    reference = sections(args.reference)

    # Changed nets from the scratch session
    routed_nets = {entry_name(entry).replace("\\", ""): entry for entry in routed["text"]["NETS"]}
    spliced = 0
    used_vias = set()
    for position, entry in enumerate(patched["text"]["NETS"]):
        name = entry_name(entry).replace("\\", "")
        if name not in changed:
            continue
        new = routed_nets.get(name)
        if new is None:
            failures.append(f"{name} is not a net of the scratch session")
            continue
        if connections(new) != connections(entry):
            failures.append(f"{name} has other pins in the scratch session")
            continue
        if "ROUTED" not in "".join(new):
            failures.append(f"{name} is not routed in the scratch session")
            continue
        patched["text"]["NETS"][position] = new
        used_vias.update(re.findall(r"\) (\S+)(?= |\n)", "".join(new)))
        spliced += 1
    if spliced != len(changed):
        failures.append(f"{spliced} of {len(changed)} changed nets spliced")

    # Vias that the router made for these nets
    with open(args.tech_lef) as handle:
        tech_vias = set(re.findall(r"^VIA\s+(\S+)", handle.read(), re.M | re.I))
    defined = {entry_name(entry) for entry in patched["text"].get("VIAS", [])}
    routed_vias = {entry_name(entry): entry for entry in routed["text"].get("VIAS", [])}
    for via in sorted(used_vias - tech_vias - defined):
        if not re.match(r"^[A-Za-z]", via) or via in ("NEW", "RECT", "MASK", "VIRTUAL", "ROUTED"):
            continue
        if via not in routed_vias:
            failures.append(f"via {via} is defined nowhere")
            continue
        patched["text"].setdefault("VIAS", []).append(routed_vias[via])
        print(f"splice via {via} added")

    # Everything else is revision C's, text for text
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "GROUPS", "REGIONS", "BLOCKAGES", "NONDEFAULTRULES"):
        if patched["text"].get(name) != reference["text"].get(name):
            failures.append(f"section {name} differs from revision C")
    reference_nets = {entry_name(entry).replace("\\", ""): entry for entry in reference["text"]["NETS"]}
    same = 0
    for entry in patched["text"]["NETS"]:
        name = entry_name(entry).replace("\\", "")
        if name in changed:
            continue
        if reference_nets.get(name) != entry:
            failures.append(f"net {name} differs from revision C")
        else:
            same += 1
    new_nets = sorted(changed - set(reference_nets))
    print(f"splice: {spliced} nets routed again ({len(new_nets)} new), {same} nets as in revision C")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"splice: {len(failures)} failure(s)")
        return 1
    write(patched, args.output)
    print(f"splice: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
