#!/usr/bin/env python3
# ==============================================================================
# cone_diff.py - changed register cones between two syntheses
# ==============================================================================

import argparse
import hashlib
import json
import random
import re
import sys

# Cells that pass their input through unchanged, and the inverter
BUFFERS = re.compile(r"^sg13g2_buf_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
TIES = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}


# ------------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------------
def read_directions(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        sequential = False
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"pins": {}, "sequential": False}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    cells[cell]["pins"].setdefault(pin, match.group(1))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cells[cell].setdefault("functions", {})[pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|memory|statetable)\s*[\(\{]", line) or \
                        re.match(r"\s*clock_gating_integrated_cell", line):
                    cells[cell]["sequential"] = True
    if not cells:
        sys.exit("cone_diff: no cells read from the Liberty files")
    return cells


# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|[(){}.,;\[\]:]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_bits(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_bits(part))
        return bits
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", text)
    if match:
        width = int(match.group(1))
        value = int(match.group(3), 2 if match.group(2) == "b" else 16)
        return [f"const:{(value >> bit) & 1}" for bit in reversed(range(width))]
    return [net_name(text)]


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"cone_diff: {path}: no module")
    body = module.group(3)

    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = net_name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = split_bits(pin.group(2))
        instances[name] = (master, pins)

    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        for left, right in zip(split_bits(match.group(1)), split_bits(match.group(2))):
            assigns[left] = right
    return ports, instances, assigns


# ------------------------------------------------------------------------------
# Cone signatures
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, path, cells):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                sys.exit(f"cone_diff: {path}: no Liberty cell {master}")
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
        self.memo = {}

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        if pin in pins:
            return pins[pin]
        sys.exit(f"cone_diff: cell {master} has no pin {pin}")

    def is_boundary(self, master):
        return self.cells[master]["sequential"] or master.startswith("RM_")

    # A net's function as a nested tuple, with buffers and inverter pairs
    # taken out, down to registers, macros, ports and constants
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = ("loop", net)
        if net.startswith("const:"):
            result = ("const", net[6:])
        elif net in self.assigns:
            result = self.signature(self.assigns[net])
        elif net not in self.driver:
            result = ("undriven", net)
        elif self.driver[net][0] == "port":
            result = ("port", net)
        else:
            _, name, pin = self.driver[net]
            master, pins = self.instances[name]
            inputs = sorted((input_pin, bits[0]) for input_pin, bits in pins.items()
                            if self.direction(master, input_pin) == "input" and len(bits) == 1)
            if master in TIES:
                result = ("const", TIES[master])
            elif self.is_boundary(master):
                result = ("reg", name, pin)
            elif BUFFERS.match(master):
                result = self.signature(inputs[0][1])
            elif INVERTERS.match(master):
                inner = self.signature(inputs[0][1])
                result = inner[1] if inner[0] == "not" else ("not", inner)
            else:
                result = ("cell", master, pin, tuple((input_pin, self.signature(bit)) for input_pin, bit in inputs))
        self.memo[net] = result
        return result

    def sinks(self):
        result = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_boundary(master):
                continue
            for pin, bits in pins.items():
                if self.direction(master, pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    result[(name, key)] = bit
        for name, direction in self.ports.items():
            if direction == "output":
                result[("port", name)] = name
        return result


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------
# Synthesis of the changed RTL also restructures cones that keep their
# function, so a pin counts as changed only where both netlists, cut at their
# registers and macros, give it different values for the same random inputs.
# The equivalence checks of the finished layout prove the result.
VECTORS = 4096


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if expression.strip() in ("0", "1"):
        return lambda values, mask: mask if expression.strip() == "1" else 0
    code = compile(expression.strip(), text, "eval")
    return lambda values, mask: eval(code, {}, values) & mask


def simulate(design, seed_values):
    mask = (1 << VECTORS) - 1
    values = {}
    functions = {}

    def value(net, stack):
        if net in values:
            return values[net]
        if net.startswith("const:"):
            return mask if net == "const:1" else 0
        if net in design.assigns:
            result = value(design.assigns[net], stack)
        elif net not in design.driver:
            result = 0
        elif design.driver[net][0] == "port":
            result = seed_values(("port", net))
        else:
            _, name, pin = design.driver[net]
            master, pins = design.instances[name]
            if design.is_boundary(master):
                result = seed_values((name, pin))
            else:
                key = (master, pin)
                if key not in functions:
                    text = design.cells[master].get("functions", {}).get(pin)
                    if text is None:
                        sys.exit(f"cone_diff: cell {master} pin {pin} has no function")
                    functions[key] = compile_function(text)
                inputs = {}
                for input_pin, bits in pins.items():
                    if design.direction(master, input_pin) == "input":
                        stack.append(net)
                        inputs[input_pin] = value(bits[0], stack)
                        stack.pop()
                result = functions[key](inputs, mask)
        values[net] = result
        return result

    return lambda net: value(net, [])


def random_source(seed):
    cache = {}

    def source(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key[0]}:{key[1]}").getrandbits(VECTORS)
        return cache[key]
    return source


def digest(signature):
    return hashlib.sha256(repr(signature).encode()).hexdigest()[:16]


# ------------------------------------------------------------------------------
# Cells to copy
# ------------------------------------------------------------------------------
# Each changed pin's cone is written as cells with numbered nets. A cone input
# is a register output, a port or a constant, named as in the new netlist,
# whose register names the layout keeps.
def cone_cells(signature, cells, nets):
    key = digest(signature)
    if key in nets:
        return nets[key]
    kind = signature[0]
    if kind == "port":
        reference = {"port": signature[1]}
    elif kind == "reg":
        reference = {"register": signature[1], "pin": signature[2]}
    elif kind == "const":
        reference = {"const": signature[1]}
    elif kind == "not":
        inner = cone_cells(signature[1], cells, nets)
        reference = {"net": f"n{len(nets)}"}
        cells.append({"master": "sg13g2_inv_1", "pins": {"A": inner, "Y": reference}})
    elif kind == "cell":
        _, master, pin, inputs = signature
        connections = {input_pin: cone_cells(inner, cells, nets) for input_pin, inner in inputs}
        reference = {"net": f"n{len(nets)}"}
        connections[pin] = reference
        cells.append({"master": master, "pins": connections})
    else:
        sys.exit(f"cone_diff: cannot copy a cone that holds {kind} {signature[1]}")
    nets[key] = reference
    return reference


def main():
    parser = argparse.ArgumentParser(description="List the register inputs whose cones differ")
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="JSON list of the cells to copy")
    parser.add_argument("--edits", required=True, help="the same edits as lines for the layout script")
    args = parser.parse_args()

    cells = read_directions(args.liberty)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    old_registers = {name for name, (master, _) in old.instances.items() if old.is_boundary(master)}
    new_registers = {name for name, (master, _) in new.instances.items() if new.is_boundary(master)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)

    sys.setrecursionlimit(100000)
    source = random_source(1)
    old_values = simulate(old, source)
    new_values = simulate(new, source)
    changed = []
    restructured = 0
    for key in sorted(new_sinks):
        name = key[0]
        if name in added:
            continue
        new_signature = new.signature(new_sinks[key])
        if key not in old_sinks:
            changed.append((key, new_signature))
        elif digest(old.signature(old_sinks[key])) != digest(new_signature):
            if old_values(old_sinks[key]) != new_values(new_sinks[key]):
                changed.append((key, new_signature))
            else:
                restructured += 1

    # Cones of the changed pins and of every pin of the added registers
    copy_cells = []
    nets = {}
    connections = []
    for key, signature in changed:
        connections.append({"instance": key[0], "pin": key[1], "source": cone_cells(signature, copy_cells, nets)})
    registers = []
    for name in added:
        master, pins = new.instances[name]
        register = {"name": name, "master": master, "pins": {}}
        for pin, bits in pins.items():
            if new.direction(master, pin) == "input":
                signature = new.signature(bits[0])
                if signature[0] == "port" and pin in ("CLK", "GATE"):
                    register["pins"][pin] = {"clock": signature[1]}
                else:
                    register["pins"][pin] = cone_cells(signature, copy_cells, nets)
            else:
                register["pins"][pin] = {"register": name, "pin": pin}
        registers.append(register)

    for register in removed:
        print(f"removed register {register}")
    for register in added:
        print(f"added register {register}")
    for key, _ in changed:
        print(f"changed input {key[0]}/{key[1]}")
    print(f"restructured inputs with the same values {restructured}")
    print(f"cone cells to copy {len(copy_cells)}")
    for cell in copy_cells:
        print(f"  {cell['master']}")

    # Registers of each clock port, from which the layout picks the leaf net
    # of a new register
    clock_peers = {}
    for (name, pin), net in new_sinks.items():
        if pin == "CLK" and name not in added:
            signature = new.signature(net)
            if signature[0] == "port":
                clock_peers.setdefault(signature[1], []).append(name)

    with open(args.output, "w") as output:
        json.dump({"registers": registers, "removed": removed, "cells": copy_cells,
                   "connections": connections}, output, indent=1)

    # The same edits as plain lines for the layout script
    def reference(source):
        if "net" in source:
            return f"net {source['net']}"
        if "port" in source:
            return f"port {source['port']}"
        if "register" in source:
            return f"register {source['register']} {source['pin']}"
        if "const" in source:
            return f"const {source['const']}"
        return f"clock {source['clock']}"

    with open(args.edits, "w") as edits:
        edits.write(f"# generated by eco/cone_diff.py from {args.old} and {args.new}\n")
        for register in registers:
            edits.write(f"register {register['name']} {register['master']}\n")
        for index, cell in enumerate(copy_cells):
            edits.write(f"cell {index} {cell['master']}\n")
        for register in registers:
            for pin, source in register["pins"].items():
                if source.get("register") == register["name"]:
                    continue
                edits.write(f"pin register {register['name']} {pin} {reference(source)}\n")
        for index, cell in enumerate(copy_cells):
            for pin, source in cell["pins"].items():
                edits.write(f"pin cell {index} {pin} {reference(source)}\n")
        for connection in connections:
            edits.write(f"pin existing {connection['instance']} {connection['pin']} {reference(connection['source'])}\n")
        for clock in sorted({source["clock"] for register in registers
                             for source in register["pins"].values() if "clock" in source}):
            edits.write(f"peers {clock} {' '.join(sorted(clock_peers.get(clock, [])))}\n")

    if removed:
        sys.exit("cone_diff: the new netlist drops registers, which this ECO does not handle")


if __name__ == "__main__":
    main()
