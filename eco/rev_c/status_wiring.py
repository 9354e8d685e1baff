#!/usr/bin/env python3
# ============================================================================
# status_wiring.py - status handshake wiring taken from the top
# ============================================================================

import argparse
import pathlib
import re
import sys

INSTANCE = "u_status_sync"
PORTS    = ("core_clk", "core_rst_n", "ring_clk", "ring_rst_n", "test_mode")
CLOCKS   = ("core_clk", "ring_clk")
RESETS   = ("core_rst_n", "ring_rst_n")

IDENTIFIER    = re.compile(r"[A-Za-z_]\w*\Z")
INTEGER       = re.compile(r"\d+\Z")
COMMENTS      = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
CONNECTION    = re.compile(r"\.\s*(\w+)\s*\(")
PARAMETERS    = re.compile(r"\s*#\s*\(")
INSTANCE_NAME = re.compile(r"\s*(\w+)\s*\(")
END           = re.compile(r"\s*;")


class WiringError(Exception):
    pass


# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------
def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise WiringError("unbalanced parentheses after offset %d" % start)


def connections(body):
    """Named connections of a port or parameter list, as {name: text}."""
    result = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            return result
        end = closing(body, match.end() - 1)
        name = match.group(1)
        if name in result:
            raise WiringError("%s is connected twice" % name)
        result[name] = body[match.end():end - 1].strip()
        position = end


def instances(text, module):
    """Instances of one module, as {instance: (parameters, ports)}."""
    result = {}
    for match in re.finditer(r"\b%s\b" % re.escape(module), text):
        position = match.end()
        parameters = {}
        overrides = PARAMETERS.match(text, position)
        if overrides:
            end = closing(text, overrides.end() - 1)
            parameters = connections(text[overrides.end():end - 1])
            position = end
        name = INSTANCE_NAME.match(text, position)
        if not name:
            continue
        end = closing(text, name.end() - 1)
        if not END.match(text, end):
            continue
        if name.group(1) in result:
            raise WiringError("instance %s of %s appears twice" % (name.group(1), module))
        result[name.group(1)] = (parameters, connections(text[name.end():end - 1]))
    return result


def net_of(ports, port, where):
    if port not in ports:
        raise WiringError("%s of %s is not connected by name" % (port, where))
    net = ports[port]
    if not IDENTIFIER.match(net):
        raise WiringError("%s of %s is '%s', not a single net" % (port, where, net))
    return net


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
def input_port(text, net, allowed, what):
    if net not in allowed:
        raise WiringError("%s is %s, which is not one of %s" % (what, net, ", ".join(allowed)))
    if not re.search(r"\binput\s+(?:wire\s+|logic\s+)?%s\b" % net, text):
        raise WiringError("%s is %s, which is not an input of the top" % (what, net))
    return net


def assigned(text, net):
    return re.search(r"\bassign\s+%s\b|\b%s\s*<?=(?!=)" % (net, net), text) is not None


def resolve_reset(text, synchronizers, net, what):
    """The reset_sync instance that alone drives a reset net."""
    drivers = [name for name, (_, ports) in synchronizers.items()
               if ports.get("rst_n_out") == net]
    if not drivers:
        raise WiringError("%s is %s, which no reset_sync drives" % (what, net))
    if len(drivers) > 1:
        raise WiringError("%s is %s, which is driven by %s" % (what, net, " and ".join(drivers)))
    if assigned(text, net):
        raise WiringError("%s is %s, which is also assigned in the top" % (what, net))
    name = drivers[0]
    ports = synchronizers[name][1]
    where = "reset_sync %s" % name
    clock = input_port(text, net_of(ports, "clk", where), CLOCKS, "clk of %s" % name)
    reset = input_port(text, net_of(ports, "rst_n_in", where), RESETS, "rst_n_in of %s" % name)
    test = input_port(text, net_of(ports, "test_mode", where), ("test_mode",),
                      "test_mode of %s" % name)
    return name, clock, reset, test


def extract(path):
    text = COMMENTS.sub(" ", path.read_text())
    handshakes = instances(text, "hs_sync")
    if INSTANCE not in handshakes:
        raise WiringError("no hs_sync instance named %s" % INSTANCE)
    parameters, ports = handshakes[INSTANCE]
    where = "hs_sync %s" % INSTANCE
    width = parameters.get("WIDTH", "")
    if not INTEGER.match(width):
        raise WiringError("the WIDTH of %s is '%s', not a number" % (INSTANCE, width))

    synchronizers = instances(text, "reset_sync")
    wiring = {
        "width":      int(width),
        "parameters": {name: value for name, value in parameters.items() if name != "WIDTH"},
        "src_clk":    input_port(text, net_of(ports, "src_clk", where), CLOCKS,
                                 "src_clk of %s" % INSTANCE),
        "dst_clk":    input_port(text, net_of(ports, "dst_clk", where), CLOCKS,
                                 "dst_clk of %s" % INSTANCE),
        "src_reset":  net_of(ports, "src_rst_n", where),
        "dst_reset":  net_of(ports, "dst_rst_n", where),
        "resets":     {},
    }
    for side in ("src", "dst"):
        net = wiring["%s_reset" % side]
        wiring["resets"][net] = resolve_reset(text, synchronizers, net,
                                              "%s_rst_n of %s" % (side, INSTANCE))
    return wiring


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def render(wiring, source, module="status_wiring", cells=None, package=True):
    cells = cells or {}
    lines = [
        "// " + "=" * 76,
        "// %s.sv - generated by eco/rev_c/status_wiring.py" % module,
        "// " + "=" * 76,
        "",
        "// Written from %s for the status proof." % source,
        "// Edits are lost when the proof runs again.",
        "",
    ]
    if package:
        lines += [
            "package status_wiring_pkg;",
            "  localparam int STATUS_WIDTH = %d;" % wiring["width"],
            "endpackage",
            "",
        ]
    lines += [
        "module %s" % module,
        "  import status_wiring_pkg::*;",
        "(",
    ]
    lines += ["  input  logic                    %s," % port for port in PORTS]
    lines += [
        "  input  logic [STATUS_WIDTH-1:0] src_data,",
        "  output logic [STATUS_WIDTH-1:0] dst_data,",
        "  output logic                    dst_valid",
        ");",
        "",
    ]
    lines += ["  logic %s;" % net for net in wiring["resets"]]
    for net, (name, clock, reset, test) in wiring["resets"].items():
        lines += [
            "",
            "  %s %s (" % (cells.get(name, "reset_sync"), name),
            "    .clk       (%s)," % clock,
            "    .rst_n_in  (%s)," % reset,
            "    .test_mode (%s)," % test,
            "    .rst_n_out (%s)" % net,
            "  );",
        ]
    lines += [
        "",
        "  hs_sync #(",
    ]
    column = max([5] + [len(name) for name in wiring["parameters"]])
    lines += ["    .%-*s (%s)," % (column, name, value)
              for name, value in wiring["parameters"].items()]
    lines += [
        "    .%-*s (STATUS_WIDTH)" % (column, "WIDTH"),
        "  ) %s (" % INSTANCE,
        "    .src_clk   (%s)," % wiring["src_clk"],
        "    .src_rst_n (%s)," % wiring["src_reset"],
        "    .src_data  (src_data),",
        "    .src_load  (),",
        "    .dst_clk   (%s)," % wiring["dst_clk"],
        "    .dst_rst_n (%s)," % wiring["dst_reset"],
        "    .dst_data  (dst_data),",
        "    .dst_valid (dst_valid)",
        "  );",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", type=pathlib.Path, help="marcy_syn.sv to read")
    parser.add_argument("output", type=pathlib.Path, help="SystemVerilog file to write")
    parser.add_argument("--module", default="status_wiring", help="name of the written module")
    parser.add_argument("--cell", action="append", default=[], metavar="INSTANCE=MODULE",
                        help="another module for one reset synchronizer of the wiring")
    parser.add_argument("--no-package", action="store_true",
                        help="leave out status_wiring_pkg, which another wiring file holds")
    arguments = parser.parse_args()

    cells = {}
    for cell in arguments.cell:
        instance, _, module = cell.partition("=")
        if not IDENTIFIER.match(instance) or not IDENTIFIER.match(module):
            parser.error("--cell takes INSTANCE=MODULE, not '%s'" % cell)
        cells[instance] = module

    try:
        wiring = extract(arguments.top)
        names = [name for name, _, _, _ in wiring["resets"].values()]
        for instance in cells:
            if instance not in names:
                raise WiringError("%s is not a reset_sync of %s" % (instance, INSTANCE))
    except (OSError, WiringError) as error:
        print("status_wiring: %s: %s" % (arguments.top, error), file=sys.stderr)
        return 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(render(wiring, arguments.top, arguments.module, cells,
                                       not arguments.no_package))
    for side in ("src", "dst"):
        net = wiring["%s_reset" % side]
        name, clock, reset, _ = wiring["resets"][net]
        print("status_wiring: %s_rst_n of %s is %s from %s (%s, %s)"
              % (side, INSTANCE, net, name, clock, reset))
    return 0


if __name__ == "__main__":
    sys.exit(main())
