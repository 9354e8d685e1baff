#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py - power by class, unit, register and macro
# ==============================================================================

import argparse
import contextlib
import io
import itertools
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

UNITS = ["bfly_array", "xbars", "bank_ports", "loader_intakes", "pass_sched", "fold_unit", "syn_out",
         "ring_cfg", "top_and_sync"]
OWN_ROWS = ["clock_tree", "repair", "ports", "scan", "spares", "eco", "physical"]

# Unit prefixes, the more specific first
UNIT_PREFIXES = [
    (re.compile(r"^u_fold_unit\.u_syn_out\."), "syn_out"),
    (re.compile(r"^u_fold_unit\."), "fold_unit"),
    (re.compile(r"^u_bfly_array\."), "bfly_array"),
    (re.compile(r"^u_xbar_(rd|wr)\."), "xbars"),
    (re.compile(r"^g_bank\[\d+\]\.u_bank_port\."), "bank_ports"),
    (re.compile(r"^u_(loader|ct_intake|wt_intake)\."), "loader_intakes"),
    (re.compile(r"^u_pass_sched\."), "pass_sched"),
    (re.compile(r"^u_(ring_node|cfg_regs|core_status)\."), "ring_cfg"),
    (re.compile(r"^u_(core_reset|ring_reset|status_reset|status_sync|ctrl_sync)\."), "top_and_sync"),
    (re.compile(r"^_\d+_$"), "top_and_sync"),
    (re.compile(r"^[A-Za-z_]\w*(\[\d+\])*\$_\w+$"), "top_and_sync"),
]

# Layout cells without a unit prefix
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clock_trunk_|clock_pad_|clock_split_|clock_macro_)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_BUFFER_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+(_\d+)*$")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|hold|remap|clone)\d+(_\d+)*$")
OWN_ROW_NAMES = [
    (CLOCK_TREE_NAME, "clock_tree"),
    (REPAIR_NAME, "repair"),
    (re.compile(r"^(port_buffer|north_buffer)_"), "ports"),
    (re.compile(r"^(scan_enable|scan_lockup)_"), "scan"),
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^eco_[a-z]+_"), "eco"),
]

# Cell classes
MACRO_CELL = re.compile(r"^RM_")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")
REGISTER_CELL = re.compile(r"^sg13g2_(sdf|df|dll|dlh)")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv)_")
STANDARD_CELL = re.compile(r"^sg13g2_")
CLASSES = ["macros", "registers", "clock_gates", "clock_buffers", "combinational", "physical"]
CLASS_TITLES = {
    "macros": "SRAM macros (RM_*)",
    "registers": "registers (flops, scan flops, lockup latches)",
    "clock_gates": "clock gates",
    "clock_buffers": "clock buffers and inverters",
    "combinational": "combinational",
    "physical": "fill, tap and antenna",
}

# Macro kinds, copies and instances
MACRO_KINDS = {
    "bank": (8, "g_bank[{}].u_bank_port.u_ram.u_macro"),
    "weight": (4, "u_wt_intake.u_wt_ram{}.u_macro"),
    "ciphertext": (2, "u_ct_intake.u_ct_ram{}.u_macro"),
}

# Reads and writes that the workload needs over all copies of a kind, per
# ciphertext and per key load
NEED_PER_CIPHERTEXT = {"bank": (8192, 8192), "weight": (2048, 0), "ciphertext": (512, 512)}
NEED_PER_KEY_LOAD = {"bank": (0, 0), "weight": (0, 2048), "ciphertext": (0, 0)}
KEY_LOADS = 1

PORT_PINS = ("MEN", "WEN", "REN")


class BreakdownError(Exception):
    pass


def mw(watts):
    return watts * 1e3


# ------------------------------------------------------------------------------
# Instance table
# ------------------------------------------------------------------------------
def read_instances(path):
    if not path.is_file():
        raise BreakdownError(f"no instance table {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BreakdownError(f"{path}: header is {header}, {COLUMNS} expected")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise BreakdownError(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path} line {number}: a power figure is not a number: {line.strip()[:80]!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path} line {number}: a power figure is not finite")
            parts = internal + switching + leakage
            if abs(parts - total) > 1e-5 * abs(total) + 1e-15:
                raise BreakdownError(f"{path} line {number}: {fields[0]} has parts adding up to {parts:.6e} W, "
                                     f"total_w {total:.6e} W")
            name = fields[0].replace("\\", "")
            rows.append((name, fields[1], internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path} holds no instance")
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise BreakdownError(f"{path} names an instance twice")
    return rows


# ------------------------------------------------------------------------------
# Classes and units
# ------------------------------------------------------------------------------
def cell_class(name, cell):
    if MACRO_CELL.match(cell):
        return "macros"
    if not STANDARD_CELL.match(cell):
        raise BreakdownError(f"cannot classify {name}: cell {cell} is neither a kit cell nor an SRAM macro")
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if CLOCK_GATE_CELL.match(cell):
        return "clock_gates"
    if REGISTER_CELL.match(cell):
        return "registers"
    if CLOCK_TREE_NAME.match(name):
        if not BUFFER_CELL.match(cell):
            raise BreakdownError(f"cannot classify {name}: a clock tree name on {cell}, not a buffer or inverter")
        return "clock_buffers"
    return "combinational"


def unit_of(name, cell_kind):
    if cell_kind == "physical":
        return "physical"
    for pattern, unit in UNIT_PREFIXES:
        if pattern.match(name):
            return unit
    for pattern, row in OWN_ROW_NAMES:
        if pattern.match(name):
            return row
    raise BreakdownError(f"cannot classify {name}: no unit prefix and no known layout name")


def combinational_part(name, cell):
    if HOLD_NAME.match(name):
        return "hold buffers"
    if REPAIR_BUFFER_NAME.match(name) and BUFFER_CELL.match(cell):
        return "repair buffers"
    return None


def register_group(name):
    group = re.sub(r"\$.*$", "", name)
    group = re.sub(r"\[\d+\]", "[]", group)
    return re.sub(r"(?<=_)\d+(?=_|$)", "#", group)


class Figures:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0

    def add(self, internal, switching, leakage, total):
        self.cells += 1
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.total += total

    def as_dict(self):
        return {"cells": self.cells, "internal_mw": mw(self.internal), "switching_mw": mw(self.switching),
                "leakage_mw": mw(self.leakage), "total_mw": mw(self.total)}


def break_down(rows):
    total = Figures()
    classes = defaultdict(Figures)
    parts = defaultdict(Figures)
    units = defaultdict(Figures)
    unit_class = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(Figures)
    group_unit = {}
    kinds = {}
    for name, cell, internal, switching, leakage, power in rows:
        kind = cell_class(name, cell)
        unit = unit_of(name, kind)
        kinds[name] = kind
        figures = (internal, switching, leakage, power)
        total.add(*figures)
        classes[kind].add(*figures)
        units[unit].add(*figures)
        unit_class[unit][kind] += power
        if kind == "combinational":
            part = combinational_part(name, cell)
            if part:
                parts[part].add(*figures)
        if kind == "registers":
            group = register_group(name)
            groups[group].add(*figures)
            group_unit[group] = unit

    for table, what in ((classes, "classes"), (units, "units")):
        added = sum(figures.total for figures in table.values())
        if abs(added - total.total) > 1e-9 * total.total:
            raise BreakdownError(f"the {what} add up to {mw(added):.6f} mW of {mw(total.total):.6f} mW")
    return total, classes, parts, units, unit_class, groups, group_unit, kinds


# ------------------------------------------------------------------------------
# Clock network of a routed DEF
# ------------------------------------------------------------------------------
def check_clock_names(path, kinds, cells):
    if not path.is_file():
        raise BreakdownError(f"no DEF {path}")
    text = path.read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise BreakdownError(f"{path} has no COMPONENTS or NETS section")
    masters = {match.group(1).replace("\\", ""): match.group(2)
               for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)}
    pins_of = defaultdict(dict)
    members = {}
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", entry)[0])
        members[match.group(1)] = connections
        for instance, pin in connections:
            pins_of[instance.replace("\\", "")][pin] = match.group(1)

    # Clock nets from the ports on
    front = [net for net, connections in members.items()
             if any(instance == "PIN" and pin in ("core_clk", "ring_clk") for instance, pin in connections)]
    if not front:
        raise BreakdownError(f"{path}: no net on the clock ports")
    seen = set()
    traced = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in members[net]:
            name = instance.replace("\\", "")
            master = masters.get(name, "")
            if instance == "PIN" or not (BUFFER_CELL.match(master) or CLOCK_GATE_CELL.match(master)):
                continue
            if pin not in ("A", "CLK"):
                continue
            traced.add(name)
            output = pins_of[name].get("GCLK" if CLOCK_GATE_CELL.match(master) else ("X" if "buf" in master else "Y"))
            if output:
                front.append(output)

    named = {name for name, kind in kinds.items() if kind in ("clock_buffers", "clock_gates")}
    unnamed = sorted(traced - named)
    untraced = sorted(named - traced)
    if unnamed:
        raise BreakdownError(f"{len(unnamed)} cells on the clock nets of {path} are not named as clock cells, "
                             f"first {unnamed[0]} ({cells.get(unnamed[0], 'not in the table')})")
    if untraced:
        raise BreakdownError(f"{len(untraced)} clock cells of the table are on no clock net of {path}, "
                             f"first {untraced[0]}")
    return len(traced)


# ------------------------------------------------------------------------------
# Sign-off activity and run log
# ------------------------------------------------------------------------------
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        raise BreakdownError(f"no activity file {path}")
    activity = {}
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise BreakdownError(f"{path} line {number}: cannot read {line[:80]!r}")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise BreakdownError(f"{path} line {number}: cannot read {line[:80]!r}")
            activity[match.group(1).replace("\\", "")] = (density, duty)
    if not activity:
        raise BreakdownError(f"{path} sets no activity")
    return activity


def read_run_log(path):
    if not path.is_file():
        raise BreakdownError(f"no run log {path}")
    text = path.read_text(errors="replace")
    results = re.search(r"^test workload: (\d+) results checked", text, re.M)
    clock = re.search(r"^SIGNOFF clock core_clk (\S+) (\d+)", text, re.M)
    if not results:
        raise BreakdownError(f"{path} has no 'test workload: N results checked' line")
    if not clock:
        raise BreakdownError(f"{path} has no 'SIGNOFF clock core_clk' line")
    return int(results.group(1)), float(clock.group(1)), int(clock.group(2))


MACRO_SHORT_NAMES = {
    "bank": re.compile(r"^u_bank_ram(\d+)$"),
    "weight": re.compile(r"^u_wt_ram(\d+)$"),
    "ciphertext": re.compile(r"^u_ct_ram(\d+)$"),
}


def macro_instance(name):
    """Instance path of a macro named by its path or by the lockstep's short name."""
    for kind, (copies, pattern) in MACRO_KINDS.items():
        match = MACRO_SHORT_NAMES[kind].match(name)
        if match and int(match.group(1)) < copies:
            return pattern.format(int(match.group(1)))
        if name in {pattern.format(copy) for copy in range(copies)}:
            return name
    return None


def read_accesses(path, chosen):
    if not path.is_file():
        raise BreakdownError(f"no access count file {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in ("copy", "macro", "reads", "writes") if column not in header]
        if missing:
            raise BreakdownError(f"{path}: header {header} has no {', '.join(missing)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path} line {number}: cannot read {line.strip()!r}")
            row = dict(zip(header, fields))
            if not row["reads"].isdigit() or not row["writes"].isdigit():
                raise BreakdownError(f"{path} line {number}: reads or writes is not a count")
            named = row.get("path") or row["macro"]
            instance = macro_instance(named)
            if instance is None:
                raise BreakdownError(f"{path} line {number}: {named} is no macro of the design")
            rows.append((row["copy"], instance, int(row["reads"]), int(row["writes"]), number))

    copies = sorted({row[0] for row in rows})
    if chosen is None:
        if len(copies) != 1:
            raise BreakdownError(f"{path} holds the copies {', '.join(copies)}: name one with --copy")
        chosen = copies[0]
    if chosen not in copies:
        raise BreakdownError(f"{path} holds no copy {chosen}")
    counts = {}
    for copy, instance, reads, writes, number in rows:
        if copy != chosen:
            continue
        if instance in counts:
            raise BreakdownError(f"{path} line {number}: {instance} given twice for copy {chosen}")
        counts[instance] = (reads, writes)
    expected = {pattern.format(copy) for copies, pattern in MACRO_KINDS.values() for copy in range(copies)}
    if set(counts) != expected:
        raise BreakdownError(f"{path} gives {len(counts)} macros for copy {chosen}, {len(expected)} expected")
    return chosen, counts


# ------------------------------------------------------------------------------
# Liberty of the macros
# ------------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    if not path.is_file():
        raise BreakdownError(f"no Liberty {path}")
    text = path.read_text()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    if "".join(LIBERTY_TOKEN.findall(text)) != text:
        raise BreakdownError(f"{path}: cannot read every character")
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    group_body(child)
                    group.children.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                raise BreakdownError(f"{path}: cannot read at {name!r} {tokens[position]!r}")
        position += 1

    try:
        if tokens[0] != "library" or tokens[1] != "(":
            raise BreakdownError(f"{path} does not begin with a library group")
        position = 1
        library = Group("library", arguments())
        if tokens[position] != "{":
            raise BreakdownError(f"{path}: no library body")
        position += 1
        group_body(library)
    except IndexError:
        raise BreakdownError(f"{path} ends early")
    return library


def unit_scale(text, units):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        raise BreakdownError(f"unit {text!r} is not read")
    return float(match.group(1)) * units[match.group(2).lower()]


def when_function(text, pins):
    tokens = re.findall(r"\s*([A-Za-z_]\w*|[!&|*+()])", text)
    if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
        raise BreakdownError(f"when {text!r} is not read")
    expression = []
    names = set()
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if token not in pins:
                raise BreakdownError(f"when {text!r} names {token}, which is not a pin of the port")
            names.add(token)
            expression.append(f"state[{token!r}]")
        else:
            expression.append({"!": " not ", "&": " and ", "*": " and ", "|": " or ", "+": " or "}.get(token, token))
    code = compile("".join(expression).strip(), "<when>", "eval")
    return (lambda state: bool(eval(code, {}, {"state": state}))), names


class MacroModel:
    """Clock-pin energies and leakage of one macro cell."""

    def __init__(self, path, cell_name):
        library = parse_liberty(path)
        capacitance = library.attributes.get("capacitive_load_unit")
        if not isinstance(capacitance, list) or len(capacitance) != 2:
            raise BreakdownError(f"{path} has no capacitive_load_unit")
        farad = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower(), math.nan)
        volt = unit_scale(library.attributes.get("voltage_unit", ""), {"v": 1.0, "mv": 1e-3})
        self.joule = farad * volt * volt
        watt = unit_scale(library.attributes.get("leakage_power_unit", ""),
                          {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12})
        if math.isnan(self.joule):
            raise BreakdownError(f"{path}: capacitive_load_unit {capacitance} is not read")
        cells = [group for group in library.find("cell") if group.arguments == [cell_name]]
        if len(cells) != 1:
            raise BreakdownError(f"{path} holds no cell {cell_name}")
        cell = cells[0]
        if "cell_leakage_power" not in cell.attributes:
            raise BreakdownError(f"{path}: {cell_name} has no cell_leakage_power")
        self.leakage = float(cell.attributes["cell_leakage_power"]) * watt

        # Clock pins by port prefix
        self.ports = {}
        for pin in cell.find("pin"):
            if pin.attributes.get("clock") != "true":
                continue
            name = pin.arguments[0]
            if not name.endswith("CLK"):
                raise BreakdownError(f"{path}: clock pin {name} does not end in CLK")
            prefix = name[:-3]
            pins = [prefix + suffix for suffix in PORT_PINS]
            entries = []
            for group in pin.find("internal_power"):
                when = group.attributes.get("when")
                test, names = when_function(when, pins) if when else ((lambda state: True), set())
                energy = []
                for edge in ("rise_power", "fall_power"):
                    tables = group.find(edge)
                    if len(tables) != 1 or tables[0].arguments != ["scalar"]:
                        raise BreakdownError(f"{path}: {name} has a {edge} that is not one scalar")
                    values = tables[0].attributes.get("values")
                    if not isinstance(values, list) or len(values) != 1:
                        raise BreakdownError(f"{path}: {name} {edge} values are not read")
                    energy.append(float(values[0]) * self.joule)
                entries.append((when or "always", test, names, energy[0], energy[1]))
            if not entries:
                raise BreakdownError(f"{path}: clock pin {name} has no internal_power")
            self.ports[prefix] = entries

    def energy(self, prefix, state):
        """Energy of one clock cycle (a rise and a fall) in a pin state."""
        matching = [entry for entry in self.ports[prefix] if entry[1](state)]
        conditional = [entry for entry in matching if entry[2]]
        if len(conditional) > 1:
            raise BreakdownError(f"clock pin {prefix}CLK: state {state} meets {len(conditional)} when conditions")
        return sum(rise + fall for _, _, _, rise, fall in matching)

    def duty_weighted(self, prefix, probability):
        """Energy of one clock cycle with each when condition weighted by the
        product of its pins' duties, the pins taken as independent."""
        total = 0.0
        for when, test, names, rise, fall in self.ports[prefix]:
            names = sorted(names)
            weight = 0.0
            for values in itertools.product((0, 1), repeat=len(names)):
                state = dict(zip(names, values))
                if test(state):
                    weight += math.prod(probability[pin] if value else 1.0 - probability[pin]
                                        for pin, value in state.items())
            total += weight * (rise + fall)
        return total


# ------------------------------------------------------------------------------
# Macro accesses and energy
# ------------------------------------------------------------------------------
def macro_ports(instance, model, activity):
    """Active ports of a macro with their pins' activity and ties."""
    ports = {}
    for prefix in model.ports:
        clock = activity.get(f"{instance}.{prefix}CLK")
        if clock is None:
            raise BreakdownError(f"the activity file has no {instance}.{prefix}CLK")
        if clock[0] == 0.0:
            continue
        pins = {}
        for suffix in PORT_PINS:
            value = activity.get(f"{instance}.{prefix}{suffix}")
            if value is None:
                raise BreakdownError(f"the activity file has no {instance}.{prefix}{suffix}")
            pins[suffix] = value
        ties = {suffix: round(duty) for suffix, (density, duty) in pins.items() if density == 0.0}
        for suffix, value in ties.items():
            if abs(pins[suffix][1] - value) > 1e-6:
                raise BreakdownError(f"{instance}.{prefix}{suffix} never moves but has a duty of {pins[suffix][1]}")
        if "MEN" in ties:
            continue
        role = "read" if ties.get("WEN") == 0 else "write" if ties.get("REN") == 0 else "mixed"
        ports[prefix] = {"pins": pins, "ties": ties, "role": role}
    if not ports:
        raise BreakdownError(f"{instance} has no port with a running clock and a moving enable")
    return ports


def activity_accesses(ports, cycles):
    reads = writes = mixed = 0.0
    for port in ports.values():
        accesses = port["pins"]["MEN"][1] * cycles
        if port["role"] == "read":
            reads += accesses
        elif port["role"] == "write":
            writes += accesses
        else:
            mixed += accesses
    return reads, writes, mixed


def split_by_port(ports, reads, writes):
    roles = [port["role"] for port in ports.values()]
    if roles.count("mixed") > 1:
        raise BreakdownError("a macro with two read-write ports cannot take its counts by port")
    share = {}
    for prefix, port in ports.items():
        if port["role"] == "read":
            share[prefix] = (reads, 0)
        elif port["role"] == "write":
            share[prefix] = (0, writes)
        else:
            share[prefix] = (reads if "read" not in roles else 0, writes if "write" not in roles else 0)
    return share


def access_energy(model, ports, reads, writes, cycles):
    """Clock-pin energy of the workload from its accesses, and the parts of it."""
    total = 0.0
    energies = {}
    for prefix, (port_reads, port_writes) in split_by_port(ports, reads, writes).items():
        port = ports[prefix]
        ties = port["ties"]
        read_state = {"MEN": 1, "WEN": 0, "REN": ties.get("REN", 1)}
        write_state = {"MEN": 1, "WEN": 1, "REN": ties.get("REN", 0)}
        if "WEN" in ties:
            write_state["WEN"] = ties["WEN"]
            read_state["WEN"] = ties["WEN"]

        # A moving WEN or REN is high in idle cycles for the rest of its duty.
        idle_cycles = max(cycles - port_reads - port_writes, 0.0)
        high_in_access = {"WEN": write_state["WEN"] * port_writes + read_state["WEN"] * port_reads,
                          "REN": write_state["REN"] * port_writes + read_state["REN"] * port_reads}
        idle_high = {}
        for suffix in ("WEN", "REN"):
            if suffix in ties:
                idle_high[suffix] = float(ties[suffix])
            elif idle_cycles > 0:
                high = port["pins"][suffix][1] * cycles - high_in_access[suffix]
                idle_high[suffix] = min(max(high / idle_cycles, 0.0), 1.0)
            else:
                idle_high[suffix] = 0.0
        idle = 0.0
        for wen, ren in itertools.product((0, 1), repeat=2):
            weight = ((idle_high["WEN"] if wen else 1 - idle_high["WEN"])
                      * (idle_high["REN"] if ren else 1 - idle_high["REN"]))
            if weight > 0:
                idle += weight * model.energy(prefix, state_of(prefix, {"MEN": 0, "WEN": wen, "REN": ren}))

        read_energy = model.energy(prefix, state_of(prefix, read_state)) if port_reads else 0.0
        write_energy = model.energy(prefix, state_of(prefix, write_state)) if port_writes else 0.0
        total += port_reads * read_energy + port_writes * write_energy + idle_cycles * idle
        energies[prefix] = (read_energy, write_energy, idle)
    return total, energies


def state_of(prefix, values):
    return {prefix + suffix: value for suffix, value in values.items()}


def duty_energy(model, ports):
    total = 0.0
    for prefix, port in ports.items():
        probability = {prefix + suffix: duty for suffix, (density, duty) in port["pins"].items()}
        total += model.duty_weighted(prefix, probability)
    return total


# ------------------------------------------------------------------------------
# Text tables
# ------------------------------------------------------------------------------
def print_table(title, notes, headers, rows, formats):
    print(title)
    print("=" * len(title))
    for note in notes:
        print(note)
    if notes:
        print()
    cells = [[format_cell(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    aligns = ["<" if spec == "s" else ">" for spec in formats]
    print("  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)).rstrip())
    print("  ".join("-" * width for width in widths))
    for row in cells:
        print("  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
    print()


def format_cell(value, spec):
    if value is None or value == "":
        return ""
    if spec == "s":
        return str(value)
    return format(value, spec)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Break a per-instance power table down by class, unit, register "
                                                 "group and macro.")
    parser.add_argument("instances", type=Path, help="instances.tsv of sign-off's power folder, or of stage_power")
    parser.add_argument("--activity", type=Path, help="sign-off's activity.tcl (../activity/activity.tcl)")
    parser.add_argument("--run-log", type=Path, help="sign-off's bench run log (../activity/run.log)")
    parser.add_argument("--accesses", type=Path, help="access counts of the lockstep simulation (columns copy, "
                                                      "macro, reads, writes)")
    parser.add_argument("--copy", help="copy of the access count file to take (ref or new)")
    parser.add_argument("--liberty-dir", type=Path, help="folder of the macros' typical Liberty")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF whose clock nets check the clock cells")
    parser.add_argument("--without-accesses", action="store_true", help="no access counts and no Liberty figure")
    parser.add_argument("--top", type=int, default=30, help="register groups listed")
    parser.add_argument("--json", type=Path, help="write the figures to this file")
    parser.add_argument("--macro-copies", metavar="KIND=N,...",
                        help="copies of each macro kind where they differ from the base's (bank=4,weight=2)")
    args = parser.parse_args()

    # Nothing is printed unless every table could be made.
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            status = run(args)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL, {error}")
        return 1
    sys.stdout.write(output.getvalue())
    return status


def set_macro_copies(text):
    for item in text.split(","):
        kind, _, copies = item.partition("=")
        if kind not in MACRO_KINDS or not copies.isdigit() or int(copies) < 1:
            raise BreakdownError(f"--macro-copies: {item} is no KIND=N of {', '.join(MACRO_KINDS)}")
        MACRO_KINDS[kind] = (int(copies), MACRO_KINDS[kind][1])


def run(args):
    if args.macro_copies:
        set_macro_copies(args.macro_copies)
    rows = read_instances(args.instances)
    total, classes, parts, units, unit_class, groups, group_unit, kinds = break_down(rows)
    cells = {row[0]: row[1] for row in rows}
    figures = {"source": str(args.instances), "instances": len(rows), "total": total.as_dict()}

    # Access inputs
    signoff = args.instances.resolve().parent.parent
    if not args.without_accesses:
        activity = read_activity(args.activity or signoff / "activity" / "activity.tcl")
        ciphertexts, period_ns, cycles = read_run_log(args.run_log or signoff / "activity" / "run.log")
        lockstep = None
        if args.accesses:
            copy, lockstep = read_accesses(args.accesses, args.copy)
            lockstep_source = f"{args.accesses}, copy {copy}"
        pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
        liberty_dir = args.liberty_dir or Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    traced = check_clock_names(args.def_file, kinds, cells) if args.def_file else None

    # 1. Total
    report_file = signoff / "report.json"
    report = None
    if report_file.is_file():
        try:
            report = json.loads(report_file.read_text()).get("figures", {})
        except (OSError, ValueError) as error:
            raise BreakdownError(f"{report_file} cannot be read ({error})")
        if "power_mw" in report and abs(report["power_mw"] - mw(total.total)) > 1e-3 * report["power_mw"]:
            raise BreakdownError(f"the instances add up to {mw(total.total):.4f} mW, {report_file} gives "
                                 f"{report['power_mw']:.4f} mW")
    notes = [f"Source: {args.instances}, {len(rows)} instances, the workload's activity at the typical corner."]
    if report and "power_mw" in report:
        notes.append(f"The instances add up to the power_mw of {report_file} ({report['power_mw']:.3f} mW).")
    if traced is not None:
        notes.append(f"Clock cells checked against the clock nets of {args.def_file}: {traced} cells, all named.")
    print_table("Total power", notes, ["figure", "mW"],
                [("internal", mw(total.internal)), ("switching", mw(total.switching)),
                 ("leakage", mw(total.leakage)), ("total", mw(total.total))], ["s", ".3f"])

    # 2. Classes
    table = []
    for kind in CLASSES:
        item = classes.get(kind, Figures())
        table.append((CLASS_TITLES[kind], item.cells, mw(item.internal), mw(item.switching), mw(item.leakage),
                      mw(item.total), 100 * item.total / total.total))
        if kind == "combinational":
            for part in ("repair buffers", "hold buffers"):
                item = parts.get(part, Figures())
                table.append((f"  of which {part}", item.cells, mw(item.internal), mw(item.switching),
                              mw(item.leakage), mw(item.total), 100 * item.total / total.total))
    table.append(("total", total.cells, mw(total.internal), mw(total.switching), mw(total.leakage),
                  mw(total.total), 100.0))
    print_table("Power by class",
                ["Clock buffers are the cells named by the clock tree builder and the trunk (clkbuf_*, clock_trunk_*,",
                 "clock_pad_*, clock_split_*, clock_macro_*). Repair buffers (rebuffer, fanout, load_slew, max_cap) and",
                 "hold buffers (hold*) are parts of the combinational row."],
                ["class", "cells", "internal", "switching", "leakage", "total mW", "%"], table,
                ["s", "d", ".3f", ".3f", ".4f", ".3f", ".1f"])
    figures["classes"] = {kind: classes.get(kind, Figures()).as_dict() for kind in CLASSES}
    figures["combinational_parts"] = {part: parts.get(part, Figures()).as_dict()
                                      for part in ("repair buffers", "hold buffers")}

    # 3. Units
    unit_rows = [unit for unit in UNITS + OWN_ROWS if unit in units]
    print_table("Power by unit",
                ["Units as in the synthesis unit table, from the instance name prefix, with the macros of each unit.",
                 "The rows below top_and_sync are cells of the layout flow that carry no unit prefix."],
                ["unit", "cells", "total mW", "%"],
                [(unit, units[unit].cells, mw(units[unit].total), 100 * units[unit].total / total.total)
                 for unit in unit_rows] + [("total", total.cells, mw(total.total), 100.0)],
                ["s", "d", ".3f", ".1f"])
    short = {"macros": "macros", "registers": "registers", "clock_gates": "gates", "clock_buffers": "clock_buf",
             "combinational": "comb", "physical": "physical"}
    print_table("Power by unit and class (mW)", [],
                ["unit"] + [short[kind] for kind in CLASSES] + ["total"],
                [[unit] + [unit_class[unit].get(kind, 0.0) * 1e3 for kind in CLASSES] + [mw(units[unit].total)]
                 for unit in unit_rows],
                ["s"] + [".3f"] * (len(CLASSES) + 1))
    figures["units"] = {unit: units[unit].as_dict() for unit in unit_rows}
    figures["unit_class_mw"] = {unit: {kind: mw(unit_class[unit].get(kind, 0.0)) for kind in CLASSES}
                                for unit in unit_rows}

    # 4. Register groups
    ranked = sorted(groups.items(), key=lambda item: -item[1].total)
    print_table(f"Registers by group, top {min(args.top, len(ranked))} of {len(ranked)}",
                ["A group is the register name with bit indices, numbered name parts and the synthesis suffix "
                 "taken out."],
                ["group", "unit", "count", "mW", "uW each"],
                [(name, group_unit[name], item.cells, mw(item.total), 1e6 * item.total / item.cells)
                 for name, item in ranked[:args.top]],
                ["s", "s", "d", ".3f", ".2f"])
    figures["register_groups"] = [{"group": name, "unit": group_unit[name], **item.as_dict()} for name, item in ranked]

    # 5. Macros
    macros = [row for row in rows if kinds[row[0]] == "macros"]
    kind_of = {}
    for kind, (copies, pattern) in MACRO_KINDS.items():
        for copy in range(copies):
            kind_of[pattern.format(copy)] = (kind, copy)
    for name, *_ in macros:
        if name not in kind_of:
            raise BreakdownError(f"macro {name} is none of the bank, weight and ciphertext copies")
    if len(macros) != len(kind_of):
        raise BreakdownError(f"{len(macros)} macros in the table, {len(kind_of)} expected")
    macros.sort(key=lambda row: (list(MACRO_KINDS).index(kind_of[row[0]][0]), kind_of[row[0]][1]))
    print_table("Macros by instance (sign-off's figures)", [],
                ["instance", "kind", "cell", "internal", "switching", "leakage", "total mW"],
                [(name, kind_of[name][0], cell, mw(internal), mw(switching), mw(leakage), mw(power))
                 for name, cell, internal, switching, leakage, power in macros],
                ["s", "s", "s", ".4f", ".4f", ".5f", ".4f"])
    figures["macros"] = [{"instance": name, "kind": kind_of[name][0], "cell": cell, "internal_mw": mw(internal),
                          "switching_mw": mw(switching), "leakage_mw": mw(leakage), "total_mw": mw(power)}
                         for name, cell, internal, switching, leakage, power in macros]

    if not args.without_accesses:
        macro_accesses(figures, macros, kind_of, activity, ciphertexts, period_ns, cycles,
                       lockstep, lockstep_source if lockstep else "not given", liberty_dir)

    if args.json:
        try:
            args.json.write_text(json.dumps(figures, indent=1) + "\n")
        except OSError as error:
            raise BreakdownError(f"{args.json} cannot be written ({error})")
        print(f"Figures written to {args.json}")
    return 0


def macro_accesses(figures, macros, kind_of, activity, ciphertexts, period_ns, cycles, lockstep, lockstep_source,
                   liberty_dir):
    seconds = cycles * period_ns * 1e-9
    need = {}
    for kind, (copies, pattern) in MACRO_KINDS.items():
        reads = NEED_PER_CIPHERTEXT[kind][0] * ciphertexts + NEED_PER_KEY_LOAD[kind][0] * KEY_LOADS
        writes = NEED_PER_CIPHERTEXT[kind][1] * ciphertexts + NEED_PER_KEY_LOAD[kind][1] * KEY_LOADS
        for copy in range(copies):
            need[pattern.format(copy)] = (reads / copies, writes / copies)

    models = {}
    table = []
    energy_rows = []
    kind_sums = defaultdict(lambda: [0.0] * 6)
    entries = []
    for name, cell, internal, switching, leakage, power in macros:
        if cell not in models:
            models[cell] = MacroModel(liberty_dir / f"{cell}_typ_1p20V_25C.lib", cell)
        model = models[cell]
        ports = macro_ports(name, model, activity)
        activity_reads, activity_writes, activity_mixed = activity_accesses(ports, cycles)
        need_reads, need_writes = need[name]

        # The lockstep's counts where given. Without them a read-write port's
        # accesses from the activity are split as the need splits them.
        if lockstep:
            reads, writes = lockstep[name]
            counted = "lockstep"
        else:
            mixed_writes = min(need_writes, activity_mixed) if activity_mixed else 0.0
            reads, writes = activity_reads + activity_mixed - mixed_writes, activity_writes + mixed_writes
            counted = "activity" + (", split as needed" if activity_mixed else "")
        energy, port_energies = access_energy(model, ports, reads, writes, cycles)
        access_power = energy / seconds + model.leakage
        duty_power = duty_energy(model, ports) / (period_ns * 1e-9) + model.leakage

        kind = kind_of[name][0]
        table.append((name, need_reads, need_writes,
                      lockstep[name][0] if lockstep else None, lockstep[name][1] if lockstep else None,
                      activity_reads if not activity_mixed else None,
                      activity_writes if not activity_mixed else None,
                      activity_reads + activity_writes + activity_mixed))
        read_pj = max(item[0] for item in port_energies.values()) * 1e12
        write_pj = max(item[1] for item in port_energies.values()) * 1e12
        idle_pj = sum(item[2] for item in port_energies.values()) * 1e12
        energy_rows.append((name, counted, read_pj, write_pj, idle_pj, model.leakage * 1e6,
                            mw(access_power), mw(duty_power), mw(power), mw(access_power - power)))
        for index, value in enumerate((need_reads + need_writes, reads + writes, mw(access_power),
                                       mw(duty_power), mw(power), mw(access_power - power))):
            kind_sums[kind][index] += value
        entries.append({"instance": name, "kind": kind, "need_reads": need_reads, "need_writes": need_writes,
                        "lockstep_reads": lockstep[name][0] if lockstep else None,
                        "lockstep_writes": lockstep[name][1] if lockstep else None,
                        "activity_reads": activity_reads, "activity_writes": activity_writes,
                        "activity_read_write": activity_mixed, "counts_for_energy": counted,
                        "read_pj": read_pj, "write_pj": write_pj, "idle_pj_per_cycle": idle_pj,
                        "leakage_uw": model.leakage * 1e6, "access_mw": mw(access_power),
                        "duty_weighted_mw": mw(duty_power), "signoff_mw": mw(power)})

    print_table("Macro accesses over the workload",
                [f"Need: {ciphertexts} ciphertexts (the run log's results checked) and {KEY_LOADS} key load, shared "
                 "evenly over the copies of a kind.",
                 f"Lockstep: the lockstep simulation's counts ({lockstep_source}).",
                 f"Activity: sign-off's enable duty (MEN) times {cycles} core cycles;",
                 "a port whose WEN is tied low reads, one whose REN is tied low writes, and a single-port macro's",
                 "reads and writes come out as one count (all)."],
                ["instance", "need rd", "need wr", "lockstep rd", "lockstep wr", "activity rd", "activity wr",
                 "activity all"],
                table, ["s", ".0f", ".0f", "d", "d", ".1f", ".1f", ".1f"])

    total_row = [sum(values[index] for values in kind_sums.values()) for index in range(6)]
    print_table("Macro power from accesses and the Liberty's access energy",
                ["Energies per clock cycle from the clock pin's internal_power under its when conditions in the "
                 "typical Liberty,",
                 "for the pin states of a read, a write and an idle cycle (tied pins from the activity file, a moving",
                 "WEN or REN high in idle cycles for the rest of its duty). Accesses: the counts named in the second",
                 "column. Access mW = (reads x read + writes x write + idle cycles x idle) / workload time + "
                 "leakage.",
                 "Duty mW weighs each when condition by the product of its pins' duties, taken as independent, as",
                 "sign-off's power analysis does. Neither has the data, address and enable pins' own energy or the",
                 "output switching, which sign-off's figure holds."],
                ["instance", "counts", "read pJ", "write pJ", "idle pJ", "leak uW", "access mW", "duty mW",
                 "signoff mW", "diff mW"],
                energy_rows + [(f"{kind} ({MACRO_KINDS[kind][0]})", "", None, None, None, None, sums[2], sums[3],
                                sums[4], sums[5]) for kind, sums in kind_sums.items()]
                + [("all macros", "", None, None, None, None, total_row[2], total_row[3], total_row[4],
                    total_row[5])],
                ["s", "s", ".2f", ".2f", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f"])
    figures["macro_accesses"] = entries
    figures["lockstep_counts"] = lockstep_source
    figures["macro_totals_mw"] = {"access": total_row[2], "duty_weighted": total_row[3], "signoff": total_row[4]}
    figures["workload"] = {"ciphertexts": ciphertexts, "key_loads": KEY_LOADS, "core_cycles": cycles,
                           "period_ns": period_ns}


if __name__ == "__main__":
    sys.exit(main())
