#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py - scan chain trace and shift simulation of a netlist
# ==============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

BALANCE_PCT = 5.0
SCAN_ENABLE = "scan_en"
CLOCKS = ("core_clk", "ring_clk")
HELD_HIGH = ("core_rst_n", "ring_rst_n", "test_mode", "scan_en")

# Cell classes by name
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP_LATCH = re.compile(r"^sg13g2_dll")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")

# Buffers and inverters followed from a scan output to the next scan input.
# Repair built nine levels on the low-power revision's select nets, whose
# flops feed 26 multiplexer pins each.
TREE_DEPTH = 16
PLAIN_FLOP = re.compile(r"^sg13g2_df")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}


class ScanError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<attribute>\(\*.*?\*\))
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ScanError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ScanError("netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise ScanError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.index]
        if kind == "escaped":
            self.index += 1
            return value
        if kind == "name":
            self.index += 1
            return value
        raise ScanError(f"expected a name, found {value!r}")

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise ScanError(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        modules = {}
        try:
            while self.peek() is not None:
                word = self.take()
                if word != "module":
                    raise ScanError(f"expected module, found {word!r}")
                module = self.module()
                modules[module.name] = module
        except (ScanError, IndexError) as error:
            position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
            line = self.text.count("\n", 0, position) + 1
            raise ScanError(f"line {line}: {error or 'netlist ends early'}")
        return modules

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        bit_range = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bit_range = (msb, lsb)
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bit_range:
                module.ranges[name] = bit_range
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind, value, _ = self.tokens[self.index]
        if kind == "number":
            self.index += 1
            return ("const", value)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return ("select", name, msb, lsb)
        return ("net", name)

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            raise ScanError(f"parameters on instance of {cell} are not read")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def bits_of(module, expression):
    """Net bits of an expression, most significant first."""
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "const":
        text = expression[1]
        if "'" not in text:
            return ["1'b1" if int(text) else "1'b0"]
        width, value = text.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "").lower()
        if base != "b":
            if not re.fullmatch(r"[0-9a-f]+", digits):
                raise ScanError(f"constant {text} is not read")
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        width = int(width) if width else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]
    name = expression[1]
    if kind == "select":
        msb, lsb = expression[2], expression[3]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def display(net):
    return net[1:] if net.startswith("\\") else net


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, module):
        self.alias = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pins = {}
        self.cells = {}

        for left, right in module.assigns:
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise ScanError(f"assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.join(target, source)

        for cell, name, pins in module.instances:
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, expression in pins.items():
                if expression is None:
                    continue
                bits = bits_of(module, expression)
                if len(bits) != 1:
                    continue
                net = self.root(bits[0])
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net].append(name)
                else:
                    self.loads[net].append((name, pin))

        self.ports = defaultdict(list)
        for port in module.ports:
            for bit in bits_of(module, ("net", port)):
                self.ports[self.root(bit)].append(bit)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, target, source):
        target = self.root(target)
        source = self.root(source)
        if target != source:
            if target.startswith("1'b"):
                target, source = source, target
            self.alias[target] = source

    def pin(self, instance, pin):
        return self.pins[instance].get(pin)


def buffer_drivers(design):
    drivers = {}
    for instance, cell in design.cells.items():
        if BUFFER.match(cell):
            drivers[design.pin(instance, "X")] = (instance, "A", False)
        elif INVERTER.match(cell):
            drivers[design.pin(instance, "Y")] = (instance, "A", True)
    return drivers


def driven_by_port(design, drivers, net, port):
    """Whether a net carries an input port's value, through buffers and inverter pairs."""
    inverted = False
    for _ in range(64):
        if port in design.ports.get(net, []):
            return not inverted
        if net not in drivers:
            return False
        instance, pin, flip = drivers[net]
        inverted ^= flip
        net = design.pin(instance, pin)
    return False


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
def scan_successors(design, net, inverted, depth=0):
    """Scan inputs fed from a net, looking through buffers and inverters."""
    found = []
    for instance, pin in design.loads.get(net, []):
        cell = design.cells[instance]
        if SCAN_FLOP.match(cell) and pin == "SCD":
            found.append((instance, inverted))
        elif LOCKUP_LATCH.match(cell) and pin == "D":
            found.append((instance, inverted))
        elif depth < TREE_DEPTH and pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
            output = design.pin(instance, "X" if BUFFER.match(cell) else "Y")
            if output is not None:
                found += scan_successors(design, output, inverted ^ bool(INVERTER.match(cell)), depth + 1)
    return found


def output_ports(design, net, inverted, depth=0):
    """Output ports reached from a net, looking through buffers and inverters."""
    found = [(port, inverted) for port in design.ports.get(net, [])]
    if depth < TREE_DEPTH:
        for instance, pin in design.loads.get(net, []):
            cell = design.cells[instance]
            if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = design.pin(instance, "X" if BUFFER.match(cell) else "Y")
                if output is not None:
                    found += output_ports(design, output, inverted ^ bool(INVERTER.match(cell)), depth + 1)
    return found


class Chain:
    def __init__(self, flops, latches, inverted, faults):
        self.flops = flops
        self.latches = latches
        self.inverted = inverted
        self.faults = faults
        self.length = len(flops)


def trace_chain(design, drivers, index):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    net = design.root(scan_in)
    inverted = False
    flops = []
    latches = []
    seen = set()

    while True:
        successors = scan_successors(design, net, inverted)
        ports = [(port, flip) for port, flip in output_ports(design, net, inverted)
                 if port.startswith("scan_out[")]
        if len(successors) > 1:
            names = ", ".join(display(instance) for instance, _ in successors[:3])
            raise ScanError(f"net {display(net)} feeds several scan inputs ({names})")
        if ports:
            if successors:
                raise ScanError(f"{ports[0][0]} taps the chain at {display(net)}")
            port, inverted = ports[0]
            if port != scan_out:
                raise ScanError(f"ends at {port}, not {scan_out}")
            faults = []
            end = design.drivers[design.root(port)]
            if len(end) != 1:
                faults.append(f"{port} has {len(end)} drivers ({', '.join(display(name) for name in end)})")
            return Chain(flops, latches, inverted, faults)
        if not successors:
            raise ScanError(f"net {display(net)} reaches no scan input and no {scan_out}")

        instance, inverted = successors[0]
        if instance in seen:
            raise ScanError(f"loops at {display(instance)}")
        seen.add(instance)
        if SCAN_FLOP.match(design.cells[instance]):
            enable = design.pin(instance, "SCE")
            if enable is None or not driven_by_port(design, drivers, enable, SCAN_ENABLE):
                raise ScanError(f"{display(instance)} has SCE off {SCAN_ENABLE}")
            flops.append(instance)
        else:
            latches.append(instance)
        net = design.pin(instance, "Q")
        if net is None:
            raise ScanError(f"{display(instance)} has no Q net")


# ------------------------------------------------------------------------------
# Simulation files
# ------------------------------------------------------------------------------
def port_connection(module, port, value):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return "{" + ", ".join(value(f"{port}[{bit}]") for bit in range(msb, lsb + step, step)) + "}"
    return value(port)


def write_wrapper(path, module):
    def value(bit):
        base = bit.split("[")[0]
        if base in CLOCKS:
            return "clock"
        if base in HELD_HIGH:
            return "1'b1"
        if base in ("scan_in", "scan_out"):
            return bit
        return "1'b0"

    lines = [
        "// Written by scripts/scan_shift.py for one run, not kept",
        "module scan_dut #(parameter int CHAINS = 8) (",
        "  input  wire              clock,",
        "  input  wire [CHAINS-1:0] scan_in,",
        "  output wire [CHAINS-1:0] scan_out",
        ");",
        f"  {module.name} u_netlist (",
    ]
    connections = []
    for port in module.ports:
        formal = port + " " if port.startswith("\\") else port
        if module.directions.get(port) == "input" or port == "scan_out":
            connections.append(f"    .{formal} ({port_connection(module, port, value)})")
        else:
            connections.append(f"    .{formal} ()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_cells(path, liberty, exclude):
    command = os.environ.get("CELL_MODELS", "")
    if not command:
        raise ScanError("CELL_MODELS is not set, the tools include sets it")
    raw = path.with_suffix(".raw.v")
    raw.unlink(missing_ok=True)
    try:
        result = subprocess.run(shlex.split(command) + [liberty, str(raw)], capture_output=True, text=True)
    except OSError as error:
        raise ScanError(f"cell models from {liberty} did not start, {error}")
    if result.returncode != 0 or not raw.exists():
        raise ScanError(f"cell models from {liberty} failed: {(result.stderr or result.stdout).strip()[:200]}")
    text = raw.read_text()
    kept = []
    for block in re.findall(r"module\s.*?endmodule\n", text, re.DOTALL):
        name = re.match(r"module\s+(\S+?)\s*\(", block).group(1)
        if name not in exclude:
            kept.append(block)
    if not kept:
        raise ScanError(f"cell models from {liberty} hold no module")
    path.write_text("// Cell models written from Liberty by scripts/scan_shift.py, not kept\n" + "\n".join(kept))
    return {re.match(r"module\s+(\S+?)\s*\(", block).group(1) for block in kept}


def hand_models():
    names = set()
    files = sorted((REPO / "tests" / "scan").glob("*.v"))
    for model in files:
        names |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.MULTILINE))
    return files, names


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift through them.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=int, help="expected number of chains")
    parser.add_argument("--margin", type=int, default=64, help="bits shifted beyond each chain's length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, help="work folder (build/scan/NAME)")
    parser.add_argument("--timeout", type=int, default=600, help="simulation limit in seconds")
    parser.add_argument("--trace-only", action="store_true", help="trace and balance without simulating")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="flops of this name prefix whose clock a tie cell drives may stay off the chains")
    parser.add_argument("--off-chain", metavar="NAME", action="append", default=[],
                        help="a flop, by instance name, that an ECO added off the chains")
    args = parser.parse_args()

    try:
        return run(args)
    except ScanError as error:
        print(f"scan_shift: {error}")
        print("FAIL")
        return 1


def run(args):
    start = time.monotonic()

    # Read
    if not args.netlist.is_file():
        raise ScanError(f"no netlist {args.netlist}")
    modules = Parser(args.netlist.read_text()).modules()
    if not modules:
        raise ScanError(f"{args.netlist} holds no module")
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [module for name, module in modules.items() if name not in used]
    if len(tops) != 1:
        raise ScanError(f"{args.netlist}: {len(tops)} top modules")
    top = tops[0]
    nested = sorted(used & modules.keys())
    if nested:
        raise ScanError(f"{args.netlist} is hierarchical ({nested[0]}); write it flat")
    design = Design(top)

    # Chains
    for port in ("scan_in", "scan_out"):
        if port not in top.ports:
            raise ScanError(f"{args.netlist}: no {port} port")
    count = len(bits_of(top, ("net", "scan_in")))
    if len(bits_of(top, ("net", "scan_out"))) != count:
        raise ScanError("scan_in and scan_out differ in width")
    if args.chains is not None and count != args.chains:
        raise ScanError(f"{count} scan inputs, {args.chains} chains expected")

    drivers = buffer_drivers(design)
    chains = []
    for index in range(count):
        try:
            chains.append(trace_chain(design, drivers, index))
        except ScanError as error:
            chains.append(Chain([], [], False, [f"not traced, {error}"]))
    traced = [chain for chain in chains if chain.length > 0]

    on_chains = {flop for chain in chains for flop in chain.flops}
    off_chains = sorted(name for name, cell in design.cells.items()
                        if (SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell)) and name not in on_chains)

    # Spare flops stay off the chains only while their clock is tied off,
    # since a metal change that uses one also stitches it.
    spares = []
    if args.spares:
        for name in off_chains:
            clock = design.pins[name].get("CLK")
            tied = clock is not None and any(design.cells[driver].startswith("sg13g2_tie")
                                             for driver in design.drivers.get(clock, []))
            if name.startswith(args.spares) and tied:
                spares.append(name)
        off_chains = [name for name in off_chains if name not in spares]

    # Flops that an ECO added without stitching them must be named one by one
    listed = [name for name in off_chains if display(name) in args.off_chain]
    unmatched = sorted(set(args.off_chain) - {display(name) for name in listed})
    off_chains = [name for name in off_chains if name not in listed]

    if traced and not args.trace_only:
        simulate(args, top, chains, count)

    # Results
    failed = False
    for index, chain in enumerate(chains):
        failed |= bool(chain.faults) or chain.length == 0
        if chain.length == 0:
            print(f"chain {index}: {', '.join(chain.faults)}")
            continue
        words = [f"chain {index}: {chain.length:5d} flops", f"{len(chain.latches)} lockup latches"]
        words += chain.faults or ["traced" if args.trace_only else f"PASS, {chain.length + args.margin} bits"]
        print(", ".join(words))
    if spares:
        print(f"{len(spares)} spare flip-flops with a tied clock on no chain, first {display(spares[0])}")
    if listed:
        print(f"{len(listed)} listed flip-flops on no chain: {', '.join(display(name) for name in listed)}")
    if unmatched:
        print(f"{len(unmatched)} listed flip-flops not found off the chains, first {unmatched[0]}")
        failed = True
    if off_chains:
        print(f"{len(off_chains)} flip-flops on no chain, first {display(off_chains[0])}")
        failed = True
    if traced:
        longest = max(chain.length for chain in traced)
        shortest = min(chain.length for chain in traced)
        spread = 100.0 * (longest - shortest) / longest
        print(f"balance: {shortest} to {longest} flops, {spread:.1f} % (limit {BALANCE_PCT:.0f} %)")
        failed |= spread > BALANCE_PCT
    print(f"{count} chains in {time.monotonic() - start:.0f} s")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def simulate(args, top, chains, count):
    used = {cell for cell, _, _ in top.instances}

    # Stimulus
    build = args.build or REPO / "build" / "scan" / args.netlist.stem
    build.mkdir(parents=True, exist_ok=True)
    cycles = max(2 * chain.length + args.margin for chain in chains) + 1
    patterns = []
    for index in range(count):
        generator = random.Random(args.seed * 1000 + index)
        patterns.append([generator.getrandbits(1) for _ in range(cycles)])
    stimulus = build / "stimulus.txt"
    with stimulus.open("w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(count))) + "\n")

    # Models and file list
    simulator = os.environ.get("SIMULATOR", "")
    if not simulator:
        raise ScanError("SIMULATOR is not set, the tools include sets it")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ScanError("PDK_ROOT is not set")
    liberty = os.environ.get("PDK_LIB_TYP",
                             f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    model_files, model_names = hand_models()
    cell_file = build / "cells.v"
    cell_names = write_cells(cell_file, liberty, model_names)

    sram_dir = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    macros = sorted(cell for cell in used if cell.startswith("RM_IHPSG13_"))
    missing = sorted(used - cell_names - model_names - set(macros))
    if missing:
        raise ScanError(f"no model for {', '.join(missing[:5])}")
    sram_files = []
    if any("_1P_" in macro for macro in macros):
        sram_files.append(sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in macro for macro in macros):
        sram_files.append(sram_dir / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    sram_files += [sram_dir / f"{macro}.v" for macro in macros]
    for model in sram_files:
        if not model.is_file():
            raise ScanError(f"no SRAM model {model}")

    wrapper = build / "scan_dut.sv"
    write_wrapper(wrapper, top)
    file_list = build / "files.f"
    entries = ["-DFUNCTIONAL", "--timescale 1ns/1ps"]
    entries += [str(path) for path in sram_files + [cell_file] + model_files]
    entries += [str(args.netlist.resolve()), str(wrapper), str(REPO / "tests" / "scan" / "scan_shift_tb.sv")]
    file_list.write_text("\n".join(entries) + "\n")

    # Simulation
    response = build / "response.txt"
    response.unlink(missing_ok=True)
    log = build / "simulation.log"
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", "scan_shift_tb", f"-GCHAINS={count}",
                                        f"+stimulus={stimulus}", f"+response={response}"]
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"simulation ran past {args.timeout} s, see {log}")
    except OSError as error:
        raise ScanError(f"simulator did not start, {error}")
    if result.returncode != 0 or not response.exists():
        raise ScanError(f"simulation ended with exit {result.returncode}, see {log}")
    lines = response.read_text().split()
    if len(lines) != cycles + 1 or any(len(line) != count for line in lines):
        raise ScanError(f"response holds {len(lines)} lines, {cycles + 1} expected, see {log}")

    # Comparison
    # Line n holds the outputs after n shifts, so bit n - length of the
    # pattern must stand there.
    for index, chain in enumerate(chains):
        if chain.length == 0:
            continue
        column = count - 1 - index
        wrong = [cycle for cycle in range(chain.length, 2 * chain.length + args.margin)
                 if lines[cycle][column] != str(patterns[index][cycle - chain.length] ^ int(chain.inverted))]
        if wrong:
            chain.faults.insert(0, f"FAIL, {len(wrong)} of {chain.length + args.margin} bits wrong "
                                   f"from shift {wrong[0]}")


if __name__ == "__main__":
    sys.exit(main())
