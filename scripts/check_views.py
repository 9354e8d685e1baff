#!/usr/bin/env python3
# ==============================================================================
# check_views.py - hand-off views against each other and the layout
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Size and die may differ by one database unit of rounding
SIZE_TOLERANCE_UM = 0.001

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "feedthru": "inout"}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_def(path):
    units, die, ports = None, None, {}
    in_pins = False
    current = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    current = words[1]
                    ports[current] = {"direction": "input", "use": "signal"}
                for key in ("DIRECTION", "USE"):
                    if key in words and current:
                        value = words[words.index(key) + 1].lower()
                        ports[current][key.lower()] = DIRECTIONS.get(value, value)
    if units is None or die is None or not ports:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS")
    return (die[0] / units, die[1] / units), ports


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO")
    body = macro[2]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
        use = re.search(r"USE\s+(\w+)", pin[2])
        pins[pin[1]] = {"direction": DIRECTIONS.get(direction[1].lower(), "none") if direction else "none",
                        "use": use[1].lower() if use else "signal"}
    return macro[1], (float(size[1]), float(size[2])), pins


def read_verilog(path, module):
    text = Path(path).read_text()
    found = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path} has no module {module}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found[1], re.M):
        for name in (word.strip() for word in names.split(",")):
            if high:
                first, last = sorted((int(high), int(low)))
                for bit in range(first, last + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_clock_ports(paths):
    ports = set()
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if re.match(r"\s*create_clock\b", line):
                ports.update(re.findall(r"\[get_ports\s+\{?([^\s\]\}]+)\}?\s*\]", line))
    return ports


def read_liberty(path, header_only=False):
    """Groups as nested dicts: kind, name, attributes, children."""
    text = Path(path).read_text(errors="replace")
    if header_only:
        cell = re.search(r"^\s*cell\s*\(", text, re.M)
        text = text[:cell.start()] + "}" if cell else text
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = {"kind": "", "name": "", "attributes": {}, "children": []}
    stack = [root]
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?')
    for match in token.finditer(text):
        if match[1]:
            group = {"kind": match[1], "name": match[2].strip().strip('"'), "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match[0] == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        else:
            stack[-1]["attributes"][match[3]] = match[4].strip().strip('"')
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if not libraries:
        raise ValueError(f"{path} has no library group")
    return libraries[0]


def liberty_pins(cell, library):
    """Bit names of a cell's pins and buses, with direction and clock flag."""
    widths = {}
    for group in library["children"]:
        if group["kind"] == "type":
            first = int(group["attributes"].get("bit_from", 0))
            last = int(group["attributes"].get("bit_to", 0))
            widths[group["name"]] = sorted((first, last))
    pins = {}
    for group in cell["children"]:
        attributes = group["attributes"]
        entry = {"direction": attributes.get("direction", "none"), "clock": attributes.get("clock") == "true"}
        if group["kind"] == "pin":
            pins[group["name"]] = entry
        elif group["kind"] == "bus":
            first, last = widths.get(attributes.get("bus_type"), (0, -1))
            for bit in range(first, last + 1):
                pins[f"{group['name']}[{bit}]"] = dict(entry)
            for member in group["children"]:
                if member["kind"] == "pin" and "direction" in member["attributes"]:
                    pins[member["name"]] = {"direction": member["attributes"]["direction"], "clock": False}
    return pins


def read_spef_design(path):
    with open(path) as lines:
        for number, line in enumerate(lines):
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    raise ValueError(f"{path} has no *DESIGN line")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--liberty", nargs=3, action="append", required=True,
                        metavar=("CORNER", "VIEW", "KIT"))
    args = parser.parse_args()

    failures = []

    def fail(where, message):
        failures.append(f"FAIL {Path(where).name}: {message}")

    try:
        die, ports = read_def(args.def_file)
        macro, size, lef_pins = read_lef(args.lef)
        netlist_ports = read_verilog(args.verilog, macro)
        clock_ports = read_clock_ports(args.sdc)
        libraries = [(corner, view, read_liberty(view), read_liberty(kit, header_only=True))
                     for corner, view, kit in args.liberty]
        spef_designs = [(path, read_spef_design(path)) for path in args.spef]
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read the views: {error}")
        return 1

    signals = {name: port["direction"] for name, port in ports.items() if port["use"] == "signal"}
    supplies = {name for name, port in ports.items() if port["use"] in ("power", "ground")}

    # Outline
    if any(abs(a - b) > SIZE_TOLERANCE_UM for a, b in zip(size, die)):
        fail(args.lef, f"SIZE {size[0]:g} BY {size[1]:g} differs from the die {die[0]:g} x {die[1]:g}")

    # Abstract pins
    for name, direction in sorted(signals.items()):
        if name not in lef_pins:
            fail(args.lef, f"port {name} has no pin")
        elif lef_pins[name]["direction"] != direction:
            fail(args.lef, f"port {name} is {lef_pins[name]['direction']}, the layout has {direction}")
    for name in sorted(supplies):
        if name not in lef_pins or lef_pins[name]["use"] not in ("power", "ground"):
            fail(args.lef, f"supply {name} has no power or ground pin")
    for name in sorted(set(lef_pins) - set(ports)):
        fail(args.lef, f"pin {name} is no port of the layout")

    # Netlist ports
    for name, direction in sorted(signals.items()):
        if netlist_ports.get(name) != direction:
            fail(args.verilog, f"port {name} is {netlist_ports.get(name, 'missing')}, the layout has {direction}")
    for name in sorted(set(netlist_ports) - set(signals)):
        fail(args.verilog, f"port {name} is no signal port of the layout")

    # Timing models
    if not clock_ports:
        fail(args.sdc[0], "no create_clock on a port")
    for corner, view, library, kit in libraries:
        if library["name"] != f"{macro}_{corner}":
            fail(view, f"library is {library['name']}, not {macro}_{corner}")
        for key in ("nom_voltage", "nom_temperature"):
            ours, theirs = library["attributes"].get(key), kit["attributes"].get(key)
            if ours is None or theirs is None or float(ours) != float(theirs):
                fail(view, f"{key} is {ours}, the {corner} cell library has {theirs}")
        cells = [group for group in library["children"] if group["kind"] == "cell"]
        if [cell["name"] for cell in cells] != [macro]:
            fail(view, f"cells are {[cell['name'] for cell in cells]}, not only {macro}")
            continue
        pins = liberty_pins(cells[0], library)
        for name, direction in sorted(signals.items()):
            if name not in pins:
                fail(view, f"port {name} has no pin")
            elif pins[name]["direction"] != direction:
                fail(view, f"port {name} is {pins[name]['direction']}, the layout has {direction}")
        for name in sorted(set(pins) - set(signals)):
            fail(view, f"pin {name} is no signal port of the layout")
        clocked = {name for name, pin in pins.items() if pin["clock"]}
        for name in sorted(clock_ports - clocked):
            fail(view, f"clock {name} is no clock pin")
        for name in sorted(clocked - clock_ports):
            fail(view, f"pin {name} is a clock pin, but no clock is created on it")
        pg_pins = {group["name"] for group in cells[0]["children"] if group["kind"] == "pg_pin"}
        for name in sorted(supplies - pg_pins):
            fail(view, f"supply {name} has no pg_pin")

    # Parasitics
    for path, design in spef_designs:
        if design != macro:
            fail(path, f"design is {design}, not {macro}")

    for line in failures:
        print(line)
    print(f"{macro}: die {die[0]:g} x {die[1]:g} um, {len(signals)} signal ports, "
          f"{len(supplies)} supplies, clocks {' '.join(sorted(clock_ports))}, "
          f"{len(libraries)} timing models, {len(spef_designs)} parasitics files")
    if failures:
        print(f"views: {len(failures)} check(s) failed")
        return 1
    print("views: checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
