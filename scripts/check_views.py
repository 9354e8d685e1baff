#!/usr/bin/env python3
# ==============================================================================
# check_views.py - hand-off views against each other and the layout
# ==============================================================================

import argparse
import bisect
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Size and die may differ by one database unit of rounding
SIZE_TOLERANCE_UM = 0.001

# A budget counts from the mean clock arrival at the registers, which the
# timing model gives only as its early and late tree delays. Their midpoint
# stood 0.06 ns above the sign-off mean at the slow corner of the base layout
# of run 05 (2.441 against 2.384 ns), so a port may read this far below zero
# and pass.
BUDGET_TOLERANCE_NS = 0.10

# The late tree delay of the model plus the boundary driver, against the
# insertion delay of the clock check (2.657 against 2.698 ns on the base of
# run 06)
INSERTION_TOLERANCE_NS = 0.05

# Each timing model is written in a session with only its own corner loaded.
# With several corners loaded, the fast model would get the slow corner's
# clock-to-output and hide hold misses at the top. The models of the base of
# run 06 stand at ratios of 0.62 to 0.67 from one corner to the next slower
# (syn_valid: 1.40, 2.10 and 3.39 ns), so a faster model must stay below this
# share of the next slower one in its tree delays and at every output.
CORNER_ORDER = ("fast", "typ", "slow")
CORNER_RATIO = 0.90

# A top whose tree is balanced for the reference revision takes the views
# of another implementation in its footprint only if the slow models' core
# clock insertion lies this close to the reference's.
REFERENCE_INSERTION_TOLERANCE_NS = 0.05

# Pins that differ from the reference, listed one a line up to this count
REFERENCE_LINES = 8

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "feedthru": "inout"}
EDGES = ("west", "east", "south", "north")


class CheckError(Exception):
    pass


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
        rects = [tuple(float(value) for value in rect.groups()) for rect in
                 re.finditer(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin[2])]
        pins[pin[1]] = {"direction": DIRECTIONS.get(direction[1].lower(), "none") if direction else "none",
                        "use": use[1].lower() if use else "signal", "rects": rects}
    return macro[1], (float(size[1]), float(size[2])), pins


def read_footprint(path):
    """Macro, size, and each pin's direction, use and shapes by layer. A port
    geometry other than a layer and its rectangles stops the read."""
    macro, size, pins = None, None, {}
    pin, layer, in_port, ended = None, None, False, False
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
            elif in_port:
                if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    pins[pin]["shapes"].append((layer, *(float(value) for value in words[1:5])))
                elif words == ["END"]:
                    in_port, layer = False, None
                else:
                    raise ValueError(f"{path} line {number}: {line.strip()!r} is no layer or rectangle of a port")
            elif pin is not None:
                if words[0] == "PORT":
                    in_port = True
                elif words[0] == "DIRECTION":
                    pins[pin]["direction"] = DIRECTIONS.get(words[1].lower(), "none")
                elif words[0] == "USE":
                    pins[pin]["use"] = words[1].lower()
                elif words == ["END", pin]:
                    pin = None
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"direction": "none", "use": "signal", "shapes": []}
            elif words == ["END", macro]:
                ended = True
                break
    if macro is None or size is None or not ended:
        raise ValueError(f"{path} has no complete MACRO with a SIZE")
    for entry in pins.values():
        entry["shapes"].sort()
    return macro, size, pins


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


def read_instances(path, supplies):
    """Instance count, and the instances without a supply connection."""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    statements = body.split(";")
    count, unpowered = 0, []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    for statement in statements:
        found = pattern.match(statement)
        if not found or found[1] in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        count += 1
        connected = re.findall(r"\.\\?[\w!]+\s*\(\s*(\w+)\s*\)", statement)
        if supplies and not set(connected) & supplies:
            unpowered.append(found[2])
    return count, unpowered


def read_clock_ports(paths):
    ports = set()
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if re.match(r"\s*create_clock\b", line):
                ports.update(re.findall(r"\[get_ports\s+\{?([^\s\]\}]+)\}?\s*\]", line))
    return ports


def read_liberty(path):
    """Groups as nested dicts: kind, name, simple and complex attributes, children."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = {"kind": "", "name": "", "attributes": {}, "complex": {}, "children": []}
    stack = [root]
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*(\{|;)|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?')
    for match in token.finditer(text):
        if match[3] == "{":
            group = {"kind": match[1], "name": match[2].strip().strip('"'), "attributes": {}, "complex": {},
                     "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match[3] == ";":
            stack[-1]["complex"][match[1]] = match[2]
        elif match[0] == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        else:
            stack[-1]["attributes"][match[4]] = match[5].strip().strip('"')
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if not libraries:
        raise ValueError(f"{path} has no library group")
    return libraries[0]


def liberty_pins(cell, library):
    """Bit names of a cell's pins and buses, with direction, clock flag and group."""
    widths = {}
    for group in library["children"]:
        if group["kind"] == "type":
            first = int(group["attributes"].get("bit_from", 0))
            last = int(group["attributes"].get("bit_to", 0))
            widths[group["name"]] = sorted((first, last))
    pins = {}
    for group in cell["children"]:
        attributes = group["attributes"]
        entry = {"direction": attributes.get("direction", "none"), "clock": attributes.get("clock") == "true",
                 "group": group}
        if group["kind"] == "pin":
            pins[group["name"]] = entry
        elif group["kind"] == "bus":
            first, last = widths.get(attributes.get("bus_type"), (0, -1))
            for bit in range(first, last + 1):
                pins[f"{group['name']}[{bit}]"] = dict(entry)
            for member in group["children"]:
                if member["kind"] == "pin" and "direction" in member["attributes"]:
                    pins[member["name"]] = {"direction": member["attributes"]["direction"], "clock": False,
                                            "group": member}
    return pins


def read_spef_design(path):
    with open(path) as lines:
        for number, line in enumerate(lines):
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    raise ValueError(f"{path} has no *DESIGN line")


def read_layer_numbers(path, layer):
    """GDS layer numbers of every purpose of one layer in the kit's map."""
    numbers = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name = words[1] if words[0] == "NAME" else words[0]
        if name == layer or name.startswith(layer + "/"):
            numbers.add(int(words[-2]))
    if not numbers:
        raise ValueError(f"{path} names no layer {layer}")
    return numbers


def read_clock_report(path, clock):
    """Insertion delay of the clock check's latency section."""
    text = Path(path).read_text()
    section = re.search(rf"^(\w+) (\w+): \d+ clock pins of {re.escape(clock)}\s*$\s*^\s*insertion\s+([\d.]+) ns",
                        text, re.M)
    if not section:
        raise ValueError(f"{path} has no insertion delay of {clock}")
    return section[1], section[2], float(section[3])


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The mode file runs in a plain Tcl interpreter whose SDC commands only print
# their arguments. Files outside the mode file's folder, such as the sign-off
# helper, are not read, and at_mean_arrival then gives the clock alone, as it
# does before the tree is built. An unknown command stops the run.
SDC_READER = r"""
proc emit {args} { puts [join $args "\t"] }

set valued {-name -period -waveform -clock -reference_pin -lib_cell -pin -from -to -through
            -of_objects -filter -library -input_transition_rise -input_transition_fall}
proc split_options {arguments} {
    global valued
    set options [dict create]
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $valued} {
                incr index
                dict set options $word [lindex $arguments $index]
            } else {
                dict set options $word 1
            }
        } else {
            lappend positional $word
        }
    }
    return [list $options $positional]
}

proc objects {arguments} {
    lassign [split_options $arguments] options positional
    return [join $positional]
}
foreach command {get_ports get_pins get_cells get_clocks get_nets} {
    proc $command {args} { return [objects $args] }
}
proc all_inputs {args} { return @inputs }
proc all_outputs {args} { return @outputs }
proc all_clocks {args} { return @clocks }
proc at_mean_arrival {clock} { return [list -clock $clock] }

proc create_clock {args} {
    lassign [split_options $args] options positional
    emit clock [dict get $options -name] [dict get $options -period] [join $positional]
}
proc set_case_analysis {value ports} { emit case $value [join $ports] }
proc set_clock_uncertainty {args} {
    lassign [split_options $args] options positional
    set side both
    if {[dict exists $options -setup]} { set side setup }
    if {[dict exists $options -hold]} { set side hold }
    emit uncertainty $side [lindex $positional 0]
}
proc set_timing_derate {args} {
    lassign [split_options $args] options positional
    set side [expr {[dict exists $options -early] ? "early" : "late"}]
    set kind [expr {[dict exists $options -net_delay] ? "net" : "cell"}]
    emit derate $side $kind [lindex $positional 0]
}
proc set_driving_cell {args} {
    lassign [split_options $args] options positional
    emit driver [dict get $options -lib_cell] [dict get $options -pin] [join $positional]
}
proc set_load {args} {
    lassign [split_options $args] options positional
    emit load [lindex $positional 0] [join [lrange $positional 1 end]]
}
proc port_delay {direction arguments} {
    lassign [split_options $arguments] options positional
    set side both
    if {[dict exists $options -max]} { set side max }
    if {[dict exists $options -min]} { set side min }
    if {[dict exists $options -reference_pin]} { error "reference pin outside a layout" }
    emit delay $direction $side [dict get $options -clock] [dict exists $options -add_delay] \
        [lindex $positional 0] [join [lrange $positional 1 end]]
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_propagated_clock
                 set_max_transition set_max_fanout set_max_capacitance} {
    proc $command {args} {}
}

rename source tcl_source
proc source {path} {
    if {[file dirname [file normalize $path]] ne $::sdc_folder} {
        emit skipped $path
        return
    }
    uplevel #0 [list tcl_source $path]
}

set sdc_file [file normalize [lindex $argv 0]]
set sdc_folder [file dirname $sdc_file]
if {[catch {source $sdc_file} message]} {
    puts stderr "error: $message"
    exit 1
}
emit done
"""


def pattern_regex(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + r"\Z")


def read_budgets(path, inputs, outputs):
    """Clocks, case analysis, uncertainty, derates, boundary and port delays of one mode."""
    tclsh = shutil.which("tclsh")
    if not tclsh:
        raise CheckError("tclsh is not installed")
    try:
        result = subprocess.run([tclsh, "/dev/stdin", path], input=SDC_READER, capture_output=True,
                                text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{path}: the SDC reader did not finish")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or lines[-1:] != ["done"]:
        raise CheckError(f"{path}: the SDC reader failed: {result.stderr.strip()}")

    def ports(words):
        names = set()
        for word in words.split():
            if word == "@inputs":
                names |= inputs
            elif word == "@outputs":
                names |= outputs
            else:
                regex = pattern_regex(word)
                names |= {name for name in inputs | outputs if regex.match(name)}
        return names

    mode = {"clocks": {}, "case": {}, "uncertainty": {}, "derate": {}, "driver": {}, "load": {},
            "delays": {}, "skipped": []}
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            mode["clocks"][fields[1]] = {"period": float(fields[2]), "ports": fields[3].split()}
        elif kind == "case":
            for name in ports(fields[2]):
                mode["case"][name] = fields[1]
        elif kind == "uncertainty":
            for side in (("setup", "hold") if fields[1] == "both" else (fields[1],)):
                mode["uncertainty"][side] = float(fields[2])
        elif kind == "derate":
            mode["derate"][(fields[1], fields[2])] = float(fields[3])
        elif kind == "driver":
            for name in ports(fields[3]):
                mode["driver"][name] = (fields[1], fields[2])
        elif kind == "load":
            for name in ports(fields[2]):
                mode["load"][name] = float(fields[1])
        elif kind == "delay":
            direction, side, clock, add, value = fields[1], fields[2], fields[3], fields[4] == "1", float(fields[5])
            for name in ports(fields[6]):
                for bound in (("max", "min") if side == "both" else (side,)):
                    key = (direction, name, bound)
                    kept = mode["delays"].get(key, []) if add else []
                    mode["delays"][key] = [item for item in kept if item[0] != clock] + [(clock, value)]
        elif kind == "skipped":
            mode["skipped"].append(fields[1])
        else:
            raise CheckError(f"{path}: the SDC reader printed {line!r}")
    if not mode["clocks"]:
        raise CheckError(f"{path} creates no clock")
    return mode


# ------------------------------------------------------------------------------
# Timing tables
# ------------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, point):
    """Linear, and extended beyond the axis by its end segments."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    """A table at a point given by variable name, such as related_pin_transition."""
    template = templates.get(table["name"], {"variables": [], "complex": {}})
    variables = template["variables"]
    axes = []
    for number, variable in enumerate(variables, start=1):
        key = f"index_{number}"
        source = table["complex"].get(key) or template["complex"].get(key)
        if source is None or variable not in point:
            raise CheckError(f"table of {table['name']} has no {key} or no value for {variable}")
        axes.append((numbers(source), point[variable]))
    values = numbers(table["complex"].get("values", ""))
    if not axes:
        return values[0]
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    (first, first_point), (second, second_point) = axes[:2]
    if len(values) != len(first) * len(second):
        raise CheckError(f"table of {table['name']} has {len(values)} values for {len(first)} x {len(second)}")
    rows = [interpolate(second, values[row * len(second):(row + 1) * len(second)], second_point)
            for row in range(len(first))]
    return interpolate(first, rows, first_point)


def arc_tables(library, macro):
    """Every table of the cell with its axes, by pin, arc and kind."""
    templates = templates_of(library)
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == macro]
    found = {}
    if not cells:
        return found
    for name, pin in liberty_pins(cells[0], library).items():
        for timing in pin["group"]["children"]:
            if timing["kind"] != "timing":
                continue
            attributes = timing["attributes"]
            for table in timing["children"]:
                template = templates.get(table["name"], {"complex": {}})
                axes = tuple(tuple(numbers(table["complex"].get(key) or template["complex"].get(key, "")))
                             for key in ("index_1", "index_2"))
                key = (name, attributes.get("related_pin"), attributes.get("timing_type"),
                       attributes.get("sdf_cond"), table["kind"])
                found.setdefault(key, []).append((axes, tuple(numbers(table["complex"].get("values", "")))))
    return found


def templates_of(library):
    found = {}
    for group in library["children"]:
        if group["kind"].endswith("_template"):
            variables = [group["attributes"][key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in group["attributes"]]
            found[group["name"]] = {"variables": variables, "complex": group["complex"]}
    return found


def tables(timing, kinds, templates, point):
    return [table_value(table, templates, point) for table in timing["children"] if table["kind"] in kinds]


class Driver:
    """Delay and transition of the boundary driving cell, from a zero input transition."""

    def __init__(self, library, cell_name, pin_name, derate):
        self.templates = templates_of(library)
        cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == cell_name]
        if not cells:
            raise CheckError(f"the cell library has no {cell_name}")
        pins = [group for group in cells[0]["children"] if group["kind"] == "pin" and group["name"] == pin_name]
        timings = [group for group in pins[0]["children"] if group["kind"] == "timing"] if pins else []
        if not timings:
            raise CheckError(f"{cell_name}/{pin_name} has no timing arc")
        self.timing = timings[0]
        self.derate = derate

    def at(self, capacitance):
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
        delays = tables(self.timing, ("cell_rise", "cell_fall"), self.templates, point)
        slews = tables(self.timing, ("rise_transition", "fall_transition"), self.templates, point)
        return {"late": max(delays) * self.derate.get(("late", "cell"), 1.0),
                "early": min(delays) * self.derate.get(("early", "cell"), 1.0),
                "slew_late": max(slews), "slew_early": min(slews)}


def pin_capacitance(group):
    return float(group["attributes"].get("capacitance", 0.0))


def model_insertion(library, kit, mode, macro, clock):
    """Boundary driver and late tree delay of one clock, as the budgets take them."""
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == macro]
    if not cells:
        raise CheckError(f"library {library['name']} has no cell {macro}")
    pins = liberty_pins(cells[0], library)
    ports = mode["clocks"].get(clock, {}).get("ports", [])
    if len(ports) != 1 or ports[0] not in pins:
        raise CheckError(f"{clock} is created on no pin of library {library['name']}")
    port = ports[0]
    driver = {"late": 0.0, "slew_late": 0.0}
    if port in mode["driver"]:
        cell, pin = mode["driver"][port]
        driver = Driver(kit, cell, pin, mode["derate"]).at(pin_capacitance(pins[port]["group"]))
    _, late = clock_tree(pins[port], templates_of(library), driver["slew_late"])
    return driver["late"] + late


def clock_tree(pin, templates, slew):
    """Early and late tree delay of the rising edge from the clock pin."""
    delays = {}
    for timing in pin["group"]["children"]:
        kind = timing["attributes"].get("timing_type", "")
        if timing["kind"] == "timing" and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            delays[kind] = tables(timing, ("cell_rise",), templates, {"input_net_transition": slew})[0]
    if len(delays) != 2:
        raise CheckError("the clock pin has no min and max clock tree path")
    return delays["min_clock_tree_path"], delays["max_clock_tree_path"]


# ------------------------------------------------------------------------------
# Port timing against the budgets
# ------------------------------------------------------------------------------
# For a port budgeted at D against clock period T, with L the mean tree delay
# of the model, U the uncertainty and d the boundary driver of an input:
#   input setup   T - U - L - D - d - setup constraint
#   input hold    L + D - d - hold constraint - U                (early d)
#   output setup  T - U - D + L - late clock to output
#   output hold   early clock to output - L + D - U
# Inputs are read at the driver's transition and outputs at their own pin
# capacitance plus the SDC load, both against the clock driver's transition.
def port_slacks(library, cell_pins, mode, driver_library, fail, view):
    templates = templates_of(library)
    drivers = {}
    results = []
    arrivals = {}

    def driver_at(name):
        cell, pin = mode["driver"].get(name, (None, None))
        if cell is None:
            return {"late": 0.0, "early": 0.0, "slew_late": 0.0, "slew_early": 0.0}
        if (cell, pin) not in drivers:
            drivers[(cell, pin)] = Driver(driver_library, cell, pin, mode["derate"])
        return drivers[(cell, pin)].at(pin_capacitance(cell_pins[name]["group"]))

    clocks = {}
    for clock, entry in mode["clocks"].items():
        for port in entry["ports"]:
            if port not in cell_pins:
                fail(view, f"clock {clock} is created on {port}, which is no pin")
                continue
            boundary = driver_at(port)
            early, late = clock_tree(cell_pins[port], templates, boundary["slew_late"])
            clocks[clock] = {"port": port, "period": entry["period"], "driver": boundary,
                             "early": early, "late": late, "mean": (early + late) / 2}
    setup_margin = mode["uncertainty"].get("setup", 0.0)
    hold_margin = mode["uncertainty"].get("hold", 0.0)

    for (direction, name, bound), delays in sorted(mode["delays"].items()):
        if bound != "max" or name in mode["case"]:
            continue
        minimum = dict(mode["delays"].get((direction, name, "min"), []))
        timings = [group for group in cell_pins[name]["group"]["children"] if group["kind"] == "timing"]
        for clock, budget in delays:
            if clock not in clocks:
                fail(view, f"{name} is budgeted against {clock}, which has no clock pin")
                continue
            entry = clocks[clock]
            related = [timing for timing in timings if timing["attributes"].get("related_pin") == entry["port"]]
            others = {timing["attributes"].get("related_pin") for timing in timings} - {entry["port"], None}
            if others:
                fail(view, f"{name} has arcs from {' '.join(sorted(others))}, its budget counts from {entry['port']}")
            clock_point = entry["driver"]["slew_late"]
            floor = minimum.get(clock, 0.0)
            if direction == "input":
                boundary = driver_at(name)
                point_late = {"related_pin_transition": clock_point,
                              "constrained_pin_transition": boundary["slew_late"]}
                point_early = {"related_pin_transition": clock_point,
                               "constrained_pin_transition": boundary["slew_early"]}
                setups = [value for timing in related if timing["attributes"].get("timing_type") == "setup_rising"
                          for value in tables(timing, ("rise_constraint", "fall_constraint"), templates, point_late)]
                holds = [value for timing in related if timing["attributes"].get("timing_type") == "hold_rising"
                         for value in tables(timing, ("rise_constraint", "fall_constraint"), templates, point_early)]
                if not setups or not holds:
                    fail(view, f"input {name} is budgeted against {clock} but has no setup and hold arcs")
                    continue
                setup = entry["period"] - setup_margin - entry["mean"] - budget - boundary["late"] - max(setups)
                hold = entry["mean"] + floor + boundary["early"] - max(holds) - hold_margin
            else:
                load = pin_capacitance(cell_pins[name]["group"]) + mode["load"].get(name, 0.0)
                point = {"input_net_transition": clock_point, "related_pin_transition": clock_point,
                         "total_output_net_capacitance": load}
                edges = [timing for timing in related if timing["attributes"].get("timing_type") == "rising_edge"]
                late = [value for timing in edges if "sdf_cond" not in timing["attributes"]
                        for value in tables(timing, ("cell_rise", "cell_fall"), templates, point)]
                early = [value for timing in edges if "sdf_cond" in timing["attributes"]
                         for value in tables(timing, ("cell_rise", "cell_fall"), templates, point)]
                if not late or not early:
                    fail(view, f"output {name} is budgeted against {clock} but has no early and late arcs")
                    continue
                arrivals[(name, clock)] = max(late)
                setup = entry["period"] - setup_margin - budget + entry["mean"] - max(late)
                hold = min(early) - entry["mean"] + floor - hold_margin
            results.append((direction, name, clock, budget, setup, hold))
    return clocks, results, arrivals


def interface(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return base.split("_")[0] + "_*" if "_" in base else base


# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------
def pin_edges(rects, size):
    width, height = size
    edges = set()
    for x1, y1, x2, y2 in rects:
        if x1 <= SIZE_TOLERANCE_UM:
            edges.add("west")
        if x2 >= width - SIZE_TOLERANCE_UM:
            edges.add("east")
        if y1 <= SIZE_TOLERANCE_UM:
            edges.add("south")
        if y2 >= height - SIZE_TOLERANCE_UM:
            edges.add("north")
    return edges


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def expand_names(words):
    names = []
    for word in words.split():
        found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if found:
            first, last = int(found[2]), int(found[3])
            step = 1 if last >= first else -1
            names += [f"{found[1]}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names.append(word)
    return names


# ------------------------------------------------------------------------------
# Layout stream
# ------------------------------------------------------------------------------
def gds_shapes(path, layer_numbers):
    """Shapes on the given layers, per cell, counted in every cell of the file."""
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"the klayout module is not installed: {error}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    counted = {}
    total_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            shapes = cell.shapes(index).size()
            total_shapes += shapes
            if info.layer in layer_numbers and shapes:
                counted[cell.name] = counted.get(cell.name, 0) + shapes
    return tops, layout.cells(), total_shapes, counted


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Footprint against a reference revision
# ------------------------------------------------------------------------------
def shape_text(shape):
    return f"{shape[0]} " + " ".join(f"{value:g}" for value in shape[1:])


def same_shape(one, other):
    return one[0] == other[0] and all(abs(a - b) <= SIZE_TOLERANCE_UM for a, b in zip(one[1:], other[1:]))


def unmatched(shapes, others):
    return [shape for shape in shapes if not any(same_shape(shape, other) for other in others)]


def pin_difference(ours, theirs):
    """The first of direction, layer and shapes in which two pins differ."""
    if ours["direction"] != theirs["direction"]:
        return f"direction: {ours['direction']} against {theirs['direction']}"
    layers = sorted({shape[0] for shape in ours["shapes"]})
    their_layers = sorted({shape[0] for shape in theirs["shapes"]})
    if layers != their_layers:
        return f"layer: {' '.join(layers) or 'none'} against {' '.join(their_layers) or 'none'}"
    if len(ours["shapes"]) != len(theirs["shapes"]):
        return f"shapes: {len(ours['shapes'])} against {len(theirs['shapes'])}"
    extra, missing = unmatched(ours["shapes"], theirs["shapes"]), unmatched(theirs["shapes"], ours["shapes"])
    if extra or missing:
        return (f"shapes: {shape_text(extra[0]) if extra else 'none'} against "
                f"{shape_text(missing[0]) if missing else 'none'}")
    return None


def pins_of(pins, supply):
    return {name: entry for name, entry in pins.items() if (entry["use"] in ("power", "ground")) == supply}


def compare_footprint(path, ours, theirs, revision, fail):
    """Size, signal pins and supply pins of an abstract against the reference's."""
    macro, size, pins = ours
    their_macro, their_size, their_pins = theirs
    owner = f"revision {revision}'s"
    lines = []

    if macro != their_macro:
        fail(path, f"macro is {macro}, {owner} is {their_macro}")
    if any(abs(a - b) > SIZE_TOLERANCE_UM for a, b in zip(size, their_size)):
        fail(path, f"SIZE {size[0]:g} BY {size[1]:g} differs from {owner} {their_size[0]:g} BY {their_size[1]:g}")
    lines.append(f"size against revision {revision}: {size[0]:g} x {size[1]:g} against "
                 f"{their_size[0]:g} x {their_size[1]:g} um")

    for kind, supply in (("signal pins", False), ("supply pins", True)):
        mine, reference = pins_of(pins, supply), pins_of(their_pins, supply)
        label = "supply" if supply else "pin"
        differences = []
        for name in sorted(set(mine) | set(reference), key=natural):
            if name not in mine:
                differences.append(f"{label} {name} of revision {revision} is missing")
            elif name not in reference:
                differences.append(f"{label} {name} is not in {owner} abstract")
            elif supply and mine[name]["use"] != reference[name]["use"]:
                differences.append(f"{label} {name} differs from {owner} in use: {mine[name]['use']} against "
                                   f"{reference[name]['use']}")
            else:
                difference = pin_difference(mine[name], reference[name])
                if difference:
                    differences.append(f"{label} {name} differs from {owner} in {difference}")
        for message in differences[:REFERENCE_LINES]:
            fail(path, message)
        if len(differences) > REFERENCE_LINES:
            fail(path, f"{len(differences) - REFERENCE_LINES} more {kind} differ from {owner}")
        shapes = sum(len(entry["shapes"]) for entry in mine.values())
        their_shapes = sum(len(entry["shapes"]) for entry in reference.values())
        lines.append(f"{kind} against revision {revision}: {len(mine)} against {len(reference)} with "
                     f"{shapes} against {their_shapes} shapes, {len(differences)} differ")
    return lines


# ------------------------------------------------------------------------------
# Timing models of one mode
# ------------------------------------------------------------------------------
# The functional models are named DESIGN_CORNER and those of another mode
# DESIGN_MODE_CORNER, all with the one cell DESIGN. Returns the tree delays of
# each corner, for the insertion check.
def check_models(mode_name, libraries, mode_sdc, macro, signals, supplies, clock_ports, fail, notes):
    prefix = macro if mode_name == "func" else f"{macro}_{mode_name}"
    label = "" if mode_name == "func" else f"{mode_name} "

    # Pins, clocks and supplies
    cells_by_corner = {}
    for corner, view, library, kit in libraries:
        if library["name"] != f"{prefix}_{corner}":
            fail(view, f"library is {library['name']}, not {prefix}_{corner}")
        for key in ("nom_voltage", "nom_temperature"):
            ours, theirs = library["attributes"].get(key), kit["attributes"].get(key)
            if ours is None or theirs is None or float(ours) != float(theirs):
                fail(view, f"{key} is {ours}, the {corner} cell library has {theirs}")
        cells = [group for group in library["children"] if group["kind"] == "cell"]
        if [cell["name"] for cell in cells] != [macro]:
            fail(view, f"cells are {[cell['name'] for cell in cells]}, not only {macro}")
            continue
        pins = liberty_pins(cells[0], library)
        cells_by_corner[corner] = pins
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

    # Port timing against the budgets
    clock_trees = {}
    output_arrivals = {}
    if not mode_sdc:
        return clock_trees
    inputs = {name for name, direction in signals.items() if direction == "input"}
    outputs = {name for name, direction in signals.items() if direction == "output"}
    mode = read_budgets(mode_sdc, inputs, outputs)
    for corner, view, library, kit in libraries:
        if corner not in cells_by_corner:
            continue
        pins = cells_by_corner[corner]
        if set(signals) - set(pins):
            continue
        clocks, results, arrivals = port_slacks(library, pins, mode, kit, fail, view)
        clock_trees[corner] = clocks
        output_arrivals[corner] = arrivals
        worst = {}
        for direction, name, clock, budget, setup, hold in results:
            period = mode["clocks"][clock]["period"]
            key = (interface(name), direction, clock, round(100 * budget / period))
            low = worst.setdefault(key, [setup, hold, name, name])
            if setup < low[0]:
                low[0], low[2] = setup, name
            if hold < low[1]:
                low[1], low[3] = hold, name
            if setup < -BUDGET_TOLERANCE_NS:
                fail(view, f"{direction} {name} misses its setup budget of {budget:.3f} ns by {-setup:.3f} ns")
            if hold < -BUDGET_TOLERANCE_NS:
                fail(view, f"{direction} {name} misses its hold budget by {-hold:.3f} ns")
        budgeted = {name for _, name, *_ in results}
        print(f"budgets {label}{corner}: {len(budgeted)} ports against {Path(mode_sdc).name}, "
              f"tolerance {BUDGET_TOLERANCE_NS:.3f} ns")
        for (group, direction, clock, share), (setup, hold, _, _) in sorted(worst.items()):
            print(f"  {group:<14} {direction:<7} {clock:<9} {share:>3}%   "
                  f"setup slack {setup:+7.3f} ns   hold slack {hold:+7.3f} ns")
    for path in mode["skipped"]:
        notes.append(f"budgets {label}".rstrip() + f": {Path(path).name} not read, at_mean_arrival taken as the "
                     f"clock alone")

    # Corner order
    views = {name: view for name, view, *_ in libraries}
    present = [corner for corner in CORNER_ORDER if corner in clock_trees]
    missing = [corner for corner in CORNER_ORDER if corner in views and corner not in clock_trees]
    if missing:
        fail(views[missing[0]], f"no tree delays or clock-to-output to order the {' '.join(missing)} "
                                f"model{'s' if len(missing) > 1 else ''} by")
    for faster, slower in zip(present, present[1:]):
        view = views[faster]
        for clock in sorted(set(clock_trees[faster]) & set(clock_trees[slower])):
            ours, theirs = clock_trees[faster][clock]["late"], clock_trees[slower][clock]["late"]
            if ours > CORNER_RATIO * theirs:
                fail(view, f"{clock} tree delay of {ours:.3f} ns is not below {CORNER_RATIO:.2f} times "
                           f"the {slower} model's {theirs:.3f} ns")
        shared = sorted(set(output_arrivals[faster]) & set(output_arrivals[slower]))
        late = [name for name, clock in shared
                if output_arrivals[faster][(name, clock)] > CORNER_RATIO * output_arrivals[slower][(name, clock)]]
        if late:
            fail(view, f"{len(late)} outputs have a clock-to-output not below {CORNER_RATIO:.2f} times "
                       f"the {slower} model's: {' '.join(late[:4])}{' ...' if len(late) > 4 else ''}")
        if not shared:
            fail(view, f"no output has a clock-to-output in both the {faster} and the {slower} model")
        else:
            ratios = [output_arrivals[faster][key] / output_arrivals[slower][key] for key in shared]
            trees = " ".join(f"{clock} {clock_trees[faster][clock]['late']:.3f}/"
                             f"{clock_trees[slower][clock]['late']:.3f} ns"
                             for clock in sorted(set(clock_trees[faster]) & set(clock_trees[slower])))
            notes.append(f"corners {label}{faster} against {slower}: late tree {trees}, clock-to-output ratio "
                         f"{min(ratios):.2f} to {max(ratios):.2f} over {len(shared)} outputs")
    return clock_trees


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--verilog-pg", help="netlist with supply pins")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--liberty", nargs=3, action="append", required=True,
                        metavar=("CORNER", "VIEW", "KIT"))
    parser.add_argument("--edge", nargs=2, action="append", default=[], metavar=("EDGE", "PINS"),
                        help="edge and the pin patterns that belong on it")
    parser.add_argument("--order", nargs=2, metavar=("EDGE", "PINS"),
                        help="pins in order from west to east or from south to north")
    parser.add_argument("--gds")
    parser.add_argument("--layer-map", help="the kit's layer map, for the TopMetal2 layer")
    parser.add_argument("--mode-sdc", help="the mode file of the timing models")
    parser.add_argument("--shift-liberty", nargs=3, action="append", default=[],
                        metavar=("CORNER", "VIEW", "KIT"), help="timing model of mode shift")
    parser.add_argument("--shift-sdc", help="the mode file of the shift models")
    parser.add_argument("--clock-report", help="report of the clock check")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--manifest")
    parser.add_argument("--reference-revision", metavar="NAME",
                        help="revision whose footprint and clock insertion the views must keep")
    parser.add_argument("--reference-lef", help="abstract of the reference revision")
    parser.add_argument("--reference-liberty-slow", help="slow timing model of mode func of the reference revision")
    parser.add_argument("--partial", action="store_true",
                        help="run only the checks whose inputs are given")
    args = parser.parse_args()

    failures = []

    def fail(where, message):
        failures.append(f"FAIL {Path(where).name}: {message}")

    groups = {"supply netlist": [args.verilog_pg], "pin edges": [args.edge or None],
              "stream": [args.gds, args.layer_map], "budgets": [args.mode_sdc],
              "insertion": [args.mode_sdc, args.clock_report], "manifest": [args.manifest]}
    if args.shift_liberty:
        groups["shift budgets"] = [args.shift_sdc]
    if args.reference_revision or args.reference_lef or args.reference_liberty_slow:
        groups["reference footprint"] = [args.reference_lef]
        groups["reference insertion"] = [args.reference_liberty_slow, args.mode_sdc]
    left_out = [name for name, inputs in groups.items() if None in inputs]
    if args.shift_sdc and not args.shift_liberty:
        print("FAIL: a shift mode file without shift timing models")
        return 1
    if (args.reference_lef or args.reference_liberty_slow) and not args.reference_revision:
        print("FAIL: reference views without the name of their revision")
        return 1
    if left_out and not args.partial:
        print(f"FAIL: no inputs for the checks: {', '.join(left_out)}")
        return 1

    absent = [view for _, view, _ in args.liberty + args.shift_liberty if not Path(view).is_file()]
    if absent:
        print(f"FAIL: cannot read the views: no timing model {' '.join(Path(view).name for view in absent)}")
        return 1

    try:
        die, ports = read_def(args.def_file)
        macro, size, lef_pins = read_lef(args.lef)
        netlist_ports = read_verilog(args.verilog, macro)
        clock_ports = read_clock_ports(args.sdc)
        libraries = [(corner, view, read_liberty(view), read_liberty(kit)) for corner, view, kit in args.liberty]
        shift_libraries = [(corner, view, read_liberty(view), read_liberty(kit))
                           for corner, view, kit in args.shift_liberty]
        spef_designs = [(path, read_spef_design(path)) for path in args.spef]
        pg_ports = read_verilog(args.verilog_pg, macro) if args.verilog_pg else None
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read the views: {error}")
        return 1

    try:
        footprint = read_footprint(args.lef) if args.reference_lef else None
        reference_footprint = read_footprint(args.reference_lef) if args.reference_lef else None
        reference_slow = read_liberty(args.reference_liberty_slow) if args.reference_liberty_slow else None
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read the reference views: {error}")
        return 1

    signals = {name: port["direction"] for name, port in ports.items() if port["use"] == "signal"}
    supplies = {name for name, port in ports.items() if port["use"] in ("power", "ground")}
    notes = []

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

    # Pin edges
    if args.edge:
        rules = []
        for edge, patterns in args.edge:
            if edge not in EDGES:
                print(f"FAIL: edge {edge} is none of {', '.join(EDGES)}")
                return 1
            rules += [(pattern_regex(pattern), pattern, edge) for pattern in patterns.split()]
        misplaced = {}
        for name in sorted(signals, key=natural):
            if name not in lef_pins:
                continue
            edges = pin_edges(lef_pins[name]["rects"], size)
            wanted = next(((pattern, edge) for regex, pattern, edge in rules if regex.match(name)), None)
            if wanted is None:
                fail(args.lef, f"pin {name} has no edge rule")
            elif len(edges) != 1:
                fail(args.lef, f"pin {name} touches {len(edges)} edges, not one")
            elif edges != {wanted[1]}:
                misplaced.setdefault((wanted[0], wanted[1], edges.pop()), []).append(name)
        for (pattern, wanted, edge), names in sorted(misplaced.items()):
            fail(args.lef, f"{len(names)} pins of {pattern} are on the {edge} edge, not {wanted}: "
                           f"{' '.join(names[:4])}{' ...' if len(names) > 4 else ''}")
        notes.append(f"pin edges: {len(signals)} pins against {len(rules)} rules")

    if args.order:
        edge, words = args.order
        names = expand_names(words)
        axis = 0 if edge in ("north", "south") else 1
        missing = [name for name in names if name not in lef_pins]
        if missing:
            fail(args.lef, f"ordered pins {' '.join(missing[:4])} have no pin")
        else:
            centres = [sum((rect[axis] + rect[axis + 2]) / 2 for rect in lef_pins[name]["rects"])
                       / len(lef_pins[name]["rects"]) for name in names]
            for position in range(1, len(names)):
                if centres[position] <= centres[position - 1]:
                    fail(args.lef, f"pin order on the {edge} edge breaks at position {position + 1}: "
                                   f"{names[position]} at {centres[position]:.2f} is not past "
                                   f"{names[position - 1]} at {centres[position - 1]:.2f}")
                    break
            off_edge = [name for name in names if pin_edges(lef_pins[name]["rects"], size) != {edge}]
            if off_edge:
                fail(args.lef, f"{len(off_edge)} ordered pins are not on the {edge} edge: {' '.join(off_edge[:4])}")
            notes.append(f"pin order: {len(names)} pins on the {edge} edge, {names[0]} to {names[-1]}")

    # Netlist ports
    for name, direction in sorted(signals.items()):
        if netlist_ports.get(name) != direction:
            fail(args.verilog, f"port {name} is {netlist_ports.get(name, 'missing')}, the layout has {direction}")
    for name in sorted(set(netlist_ports) - set(signals)):
        fail(args.verilog, f"port {name} is no signal port of the layout")

    # Netlist with supplies
    if pg_ports is not None:
        wanted = dict(signals, **{name: "inout" for name in supplies})
        for name, direction in sorted(wanted.items()):
            if pg_ports.get(name) != direction:
                fail(args.verilog_pg, f"port {name} is {pg_ports.get(name, 'missing')}, the layout has {direction}")
        for name in sorted(set(pg_ports) - set(wanted)):
            fail(args.verilog_pg, f"port {name} is no port of the layout")
        count, _ = read_instances(args.verilog, set())
        pg_count, unpowered = read_instances(args.verilog_pg, supplies)
        if pg_count != count or count == 0:
            fail(args.verilog_pg, f"{pg_count} instances, the netlist without supplies has {count}")
        if unpowered:
            fail(args.verilog_pg, f"{len(unpowered)} instances have no supply connection: {' '.join(unpowered[:4])}")
        notes.append(f"supply netlist: {pg_count} instances, {len(unpowered)} without supplies")

    # Timing models of each mode
    if not clock_ports:
        fail(args.sdc[0], "no create_clock on a port")
    try:
        clock_trees = check_models("func", libraries, args.mode_sdc, macro, signals, supplies, clock_ports,
                                   fail, notes)
        if shift_libraries:
            check_models("shift", shift_libraries, args.shift_sdc, macro, signals, supplies, clock_ports,
                         fail, notes)
    except CheckError as error:
        print(f"FAIL: cannot check the budgets: {error}")
        return 1

    # Shift models against the functional ones. Shift bypasses the reset
    # synchronizers, so at least the reset recovery arcs differ between the
    # modes, and a shift model equal to the func model of its corner was
    # written from the functional mode file.
    functional = {corner: library for corner, _, library, _ in libraries}
    for corner, view, library, _ in shift_libraries:
        if corner in functional:
            tables_of_shift = arc_tables(library, macro)
            if tables_of_shift and tables_of_shift == arc_tables(functional[corner], macro):
                fail(view, f"every arc equals the {corner} func model's")

    # Insertion delay
    if args.clock_report:
        try:
            mode_name, corner, measured = read_clock_report(args.clock_report, args.clock)
        except (OSError, ValueError) as error:
            print(f"FAIL: cannot read the clock check: {error}")
            return 1
        if corner not in clock_trees or args.clock not in clock_trees[corner]:
            fail(args.clock_report, f"no {corner} timing model with a tree delay of {args.clock}")
        else:
            tree = clock_trees[corner][args.clock]
            modelled = tree["driver"]["late"] + tree["late"]
            view = next(view for name, view, *_ in libraries if name == corner)
            print(f"insertion {corner}: model {modelled:.3f} ns (driver {tree['driver']['late']:.3f} + tree "
                  f"{tree['late']:.3f}), clock check {measured:.3f} ns, tolerance {INSERTION_TOLERANCE_NS:.3f} ns")
            if abs(modelled - measured) > INSERTION_TOLERANCE_NS:
                fail(view, f"{args.clock} insertion is {modelled:.3f} ns, the clock check has {measured:.3f} ns")

    # Reference revision
    if footprint:
        for line in compare_footprint(args.lef, footprint, reference_footprint, args.reference_revision, fail):
            print(line)
    # Both slow models are read under the views' own mode file and cell
    # library, so that the two figures differ in their trees only.
    if reference_slow and args.mode_sdc:
        slow = next(((view, library, kit) for corner, view, library, kit in libraries if corner == "slow"), None)
        if slow is None:
            fail(args.reference_liberty_slow, f"no slow timing model to compare with revision "
                                              f"{args.reference_revision}'s")
        else:
            view, library, kit = slow
            try:
                inputs = {name for name, direction in signals.items() if direction == "input"}
                outputs = {name for name, direction in signals.items() if direction == "output"}
                mode = read_budgets(args.mode_sdc, inputs, outputs)
                ours = model_insertion(library, kit, mode, macro, args.clock)
                theirs = model_insertion(reference_slow, kit, mode, macro, args.clock)
            except CheckError as error:
                print(f"FAIL: cannot compare the insertion with revision {args.reference_revision}'s: {error}")
                return 1
            print(f"insertion against revision {args.reference_revision}: {ours:.3f} against {theirs:.3f} ns, "
                  f"tolerance {REFERENCE_INSERTION_TOLERANCE_NS:.3f} ns")
            if abs(ours - theirs) > REFERENCE_INSERTION_TOLERANCE_NS:
                fail(view, f"{args.clock} insertion differs from revision {args.reference_revision}'s by "
                           f"{abs(ours - theirs):.3f} ns ({ours:.3f} against {theirs:.3f} ns)")

    # Parasitics
    for path, design in spef_designs:
        if design != macro:
            fail(path, f"design is {design}, not {macro}")

    # Layout stream
    if args.gds and args.layer_map:
        try:
            layer_numbers = read_layer_numbers(args.layer_map, "TopMetal2")
            tops, cell_count, total_shapes, counted = gds_shapes(args.gds, layer_numbers)
        except (OSError, ValueError, RuntimeError, CheckError) as error:
            print(f"FAIL: cannot read the layout stream: {error}")
            return 1
        if tops != [macro]:
            fail(args.gds, f"top cells are {' '.join(tops) or 'none'}, not {macro}")
        if total_shapes == 0:
            fail(args.gds, "holds no shapes")
        for cell, count in sorted(counted.items()):
            fail(args.gds, f"cell {cell} holds {count} {'shape' if count == 1 else 'shapes'} on TopMetal2")
        notes.append(f"stream: {cell_count} cells, {total_shapes} shapes, "
                     f"{sum(counted.values())} on TopMetal2 (layer {' '.join(map(str, sorted(layer_numbers)))})")

    # Manifest
    if args.manifest:
        folder = Path(args.manifest).parent
        listed = {}
        try:
            lines = Path(args.manifest).read_text().splitlines()
        except OSError as error:
            print(f"FAIL: cannot read the manifest: {error}")
            return 1
        header = " ".join(line for line in lines if line.startswith("#"))
        if not re.search(r"commit [0-9a-f]{40}\b", header) or not re.search(r"work tree (clean|modified)", header):
            fail(args.manifest, "names no commit or work tree state")
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            found = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not found:
                fail(args.manifest, f"line {line!r} is no sum and file")
                continue
            listed[found[2]] = found[1]
        present = {path.name for path in folder.iterdir() if path.is_file()} - {Path(args.manifest).name}
        for name in sorted(present - set(listed)):
            fail(args.manifest, f"{name} is not listed")
        for name, digest in sorted(listed.items()):
            if name not in present:
                fail(args.manifest, f"{name} is listed but missing")
            elif sha256(folder / name) != digest:
                fail(args.manifest, f"{name} differs from its sum")
        notes.append(f"manifest: {len(listed)} files, {'clean' if 'work tree clean' in header else 'modified'} "
                     f"work tree")

    for line in notes:
        print(line)
    for line in failures:
        print(line)
    if left_out:
        print(f"not run: {', '.join(left_out)}")
    models_of_shift = f" and {len(shift_libraries)} of mode shift" if shift_libraries else ""
    print(f"{macro}: die {die[0]:g} x {die[1]:g} um, {len(signals)} signal ports, "
          f"{len(supplies)} supplies, clocks {' '.join(sorted(clock_ports))}, "
          f"{len(libraries)} timing models{models_of_shift}, {len(spef_designs)} parasitics files")
    if failures:
        print(f"views: {len(failures)} check(s) failed")
        return 1
    print("views: checks passed" if not left_out else "views: checks passed, some not run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
