#!/usr/bin/env python3
# ==============================================================================
# macro_pins.py - pin comparison and access counts of the SRAM macros
# ==============================================================================
# Writes the part of the lockstep wrapper that reads the 14 macros of both
# copies by hierarchical path. The pins come from the kit's own models, so
# that every input pin is compared, whatever the wrapper modules tie off.

import argparse
import pathlib
import re
import sys

# ------------------------------------------------------------------------------
# Macros of Marcy-SYN
# ------------------------------------------------------------------------------
WEIGHT     = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CIPHERTEXT = "RM_IHPSG13_1P_512x16_c2_bm_bist"
BANK       = "RM_IHPSG13_2P_512x32_c2_bm_bist"

INSTANCES = (
    [(f"u_wt_ram{k}", f"u_wt_intake.u_wt_ram{k}.u_macro", WEIGHT) for k in range(4)]
    + [(f"u_ct_ram{k}", f"u_ct_intake.u_ct_ram{k}.u_macro", CIPHERTEXT) for k in range(2)]
    + [(f"u_bank_ram{b}", f"g_bank[{b}].u_bank_port.u_ram.u_macro", BANK) for b in range(8)]
)

# The clock pins are not sampled as values at the clock edge. Each port's
# clock is instead checked for a rising edge in every cycle of an access.
CLOCKS = {"A_CLK", "B_CLK"}

INPUT = re.compile(r"^\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
COPIES = ("ref", "new")


class PinError(Exception):
    pass


def model_inputs(path):
    text = pathlib.Path(path).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if module is None:
        raise PinError(f"{path}: no module")
    inputs = []
    for high, low, name in INPUT.findall(text):
        width = abs(int(high) - int(low)) + 1 if high else 1
        inputs.append((name, width))
    if not inputs:
        raise PinError(f"{path}: no inputs read")
    return module.group(1), inputs


def ports_of(inputs):
    """Port letters with their clock, memory enable, write and read enables."""
    ports = sorted({name[0] for name, _ in inputs if name in CLOCKS})
    for port in ports:
        for pin in ("CLK", "MEN", "WEN", "REN"):
            if (f"{port}_{pin}", 1) not in inputs:
                raise PinError(f"no one-bit pin {port}_{pin}")
    return ports


def macro_block(index, name, path, inputs, ports, port_base):
    compared = [(pin, width) for pin, width in inputs if pin not in CLOCKS]
    width = sum(w for _, w in compared)
    lines = [f"  // {name}", "  always @(posedge core_clk) begin"]

    # Pin values
    for copy in COPIES:
        pins = ", ".join(f"u_{copy}.{path}.{pin}" for pin, _ in compared)
        lines.append(f"    {copy}_pins[{index}] = {{{pins}}};")
    lines.append(f"    if (differs(ref_pins[{index}], new_pins[{index}])) begin")
    for pin, _ in compared:
        ref_pin, new_pin = (f"u_{copy}.{path}.{pin}" for copy in COPIES)
        lines.append(f"      if (differs({ref_pin}, {new_pin}))")
        lines.append(f"        pin_difference(\"{name}\", \"{pin}\", $sformatf(\"%h\", {ref_pin}), "
                     f"$sformatf(\"%h\", {new_pin}));")
    lines.append("    end")

    # Accesses and clocked ports
    for side, copy in enumerate(COPIES):
        pin = f"u_{copy}.{path}"
        if len(ports) == 2:
            lines.append(f"    if ({pin}.A_MEN === 1'b1 && {pin}.A_REN === 1'b1) macro_reads[{index}][{side}]++;")
            lines.append(f"    if ({pin}.B_MEN === 1'b1 && {pin}.B_WEN === 1'b1) macro_writes[{index}][{side}]++;")
        else:
            lines.append(f"    if ({pin}.A_MEN === 1'b1 && {pin}.A_WEN === 1'b1) macro_writes[{index}][{side}]++;")
            lines.append(f"    if ({pin}.A_MEN === 1'b1 && {pin}.A_WEN === 1'b0) macro_reads[{index}][{side}]++;")
    for offset, port in enumerate(ports):
        enables = " || ".join(f"u_{copy}.{path}.{port}_MEN === 1'b1" for copy in COPIES)
        lines.append(f"    port_access[{port_base + offset}] = {enables};")
    lines.append("  end")
    lines.append("")

    # Clock edges of each port
    for offset, port in enumerate(ports):
        for side, copy in enumerate(COPIES):
            lines.append(f"  always @(posedge u_{copy}.{path}.{port}_CLK) begin")
            lines.append(f"    port_clocked[{port_base + offset}][{side}] = 1'b1;")
            lines.append(f"    macro_clocks[{index}][{side}]++;")
            lines.append("  end")
    lines.append("")
    return lines, width


def main():
    parser = argparse.ArgumentParser(description="Write the macro part of the lockstep wrapper.")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog models of the macros")
    parser.add_argument("--out", required=True, help="include file to write")
    args = parser.parse_args()

    models = dict(model_inputs(path) for path in args.models)
    for _, _, macro in INSTANCES:
        if macro not in models:
            raise PinError(f"no model of {macro} among {', '.join(args.models)}")

    # Port table
    port_names = []
    body = []
    widest = 0
    for index, (name, path, macro) in enumerate(INSTANCES):
        ports = ports_of(models[macro])
        block, width = macro_block(index, name, path, models[macro], ports, len(port_names))
        body += block
        widest = max(widest, width)
        port_names += [f"{name} port {port}" for port in ports]

    names = ", ".join(f'"{name}"' for name, _, _ in INSTANCES)
    paths = ", ".join(f'"{path}"' for _, path, _ in INSTANCES)
    head = [
        "// " + "=" * 76,
        f"// {pathlib.Path(args.out).name} - macro pins of both copies, made by macro_pins.py",
        "// " + "=" * 76,
        "",
        f"  localparam int MACROS      = {len(INSTANCES)};",
        f"  localparam int MACRO_PORTS = {len(port_names)};",
        f"  localparam int PIN_BITS    = {widest};",
        "",
        f"  localparam string MACRO_NAMES [MACROS] = '{{{names}}};",
        f"  localparam string MACRO_PATHS [MACROS] = '{{{paths}}};",
        "  localparam string PORT_NAMES [MACRO_PORTS] = '{"
        + ", ".join(f'"{port}"' for port in port_names) + "};",
        "",
        "  logic [PIN_BITS-1:0] ref_pins [MACROS];",
        "  logic [PIN_BITS-1:0] new_pins [MACROS];",
        "  longint              macro_reads  [MACROS][2];",
        "  longint              macro_writes [MACROS][2];",
        "  longint              macro_clocks [MACROS][2];",
        "  bit                  port_access  [MACRO_PORTS];",
        "  bit                  port_clocked [MACRO_PORTS][2];",
        "",
    ]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(head + body))
    print(f"macro_pins: {len(INSTANCES)} macros, {len(port_names)} ports, up to {widest} compared pin bits a macro")


if __name__ == "__main__":
    try:
        main()
    except (PinError, OSError) as error:
        print(f"macro_pins: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
