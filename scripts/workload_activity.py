#!/usr/bin/env python3
# ==============================================================================
# workload_activity.py - per-net activity of a netlist under the bench
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

WRAPPER = "workload_top"
BINARY = "workload_sim"
HAND_MODELS = REPO / "tb" / "models"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)


class ActivityError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_design(path, test):
    try:
        design = json.loads(path.read_text())
        bench = design["bench"]
        top = design["top"]
        bench_top = bench["top"]
        bench_files = [REPO / name for name in bench["files"]]
        data = [REPO / name for name in bench.get("data", [])]
        plusargs = bench["plusargs"]
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise ActivityError(f"{path}: cannot read the bench, the plusargs or the core clock ({error})")

    for name in bench_files + data:
        if not name.exists():
            raise ActivityError(f"{name.relative_to(REPO)} is missing (lay out the bench copy first)")
    chosen = [entry for entry in plusargs if entry.split()[0] == f"+test={test}"]
    if len(chosen) != 1:
        raise ActivityError(f"{path}: {len(chosen)} plusargs entries of +test={test}, one expected")
    words = shlex.split(chosen[0])
    if not any(word.startswith("+period_ns=") for word in words):
        words.append(f"+period_ns={period:g}")
    return top, bench_top, bench_files, words


def dut_instance(bench_files, top):
    pattern = re.compile(rf"^\s*{re.escape(top)}\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_]\w*)\s*\(", re.MULTILINE | re.DOTALL)
    names = {match.group(1) for path in bench_files for match in pattern.finditer(path.read_text())}
    if len(names) != 1:
        raise ActivityError(f"the bench holds {len(names)} instances of {top}, one expected")
    return names.pop()


def netlist_cells(path):
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if len(modules) != 1:
        raise ActivityError(f"{path}: {len(modules)} modules, a flat netlist of one expected")
    cells = {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS
    if not cells:
        raise ActivityError(f"{path}: no cell instances")
    return modules[0], cells


# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------
def module_blocks(text):
    return {re.match(r"module\s+(\S+?)\s*\(", block).group(1): block
            for block in re.findall(r"module\s.*?endmodule\n", text, re.DOTALL)}


def write_cells(work, liberty, hand_names):
    command = os.environ.get("CELL_MODELS", "")
    if not command:
        raise ActivityError("CELL_MODELS is not set, the tools include sets it")
    raw = work / "cells.raw.v"
    raw.unlink(missing_ok=True)
    try:
        result = subprocess.run(shlex.split(command) + [liberty, str(raw)], capture_output=True, text=True)
    except OSError as error:
        raise ActivityError(f"cell models from {liberty} did not start, {error}")
    if result.returncode != 0 or not raw.exists():
        raise ActivityError(f"cell models from {liberty} failed: {(result.stderr or result.stdout).strip()[:200]}")
    blocks = module_blocks(raw.read_text())
    kept = {name: block for name, block in blocks.items() if name not in hand_names}
    if not kept:
        raise ActivityError(f"cell models from {liberty} hold no module")
    cells = work / "cells.v"
    cells.write_text("// Cell models written from Liberty by scripts/workload_activity.py, not kept\n"
                     + "\n".join(kept.values()))
    return cells, set(kept)


def sram_models(pdk, macros):
    folder = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    files = []
    if any("_1P_" in macro for macro in macros):
        files.append(folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in macro for macro in macros):
        files.append(folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    files += [folder / f"{macro}.v" for macro in sorted(macros)]
    for model in files:
        if not model.is_file():
            raise ActivityError(f"no SRAM model {model}")
    return files


def write_wrapper(path, bench_top, dut):
    path.write_text(f"""// Written by scripts/workload_activity.py for one run, not kept
module {WRAPPER};
  string saif_file;

  {bench_top} bench ();

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      $fatal(1, "no +saif= file given");
    end
    $dumpfile(saif_file);
    $dumpvars(0, bench.{dut});
  end
endmodule
""")


# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
def run_logged(command, log, timeout, what, cwd=None):
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise ActivityError(f"{what} ran past {timeout} s, see {log}")
    except OSError as error:
        raise ActivityError(f"{what} did not start, {error}")
    if result.returncode != 0:
        raise ActivityError(f"{what} ended with exit {result.returncode}, see {log}")


def check_run(log, test):
    text = log.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.MULTILINE)
    if not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts:
        raise ActivityError(f"the bench did not pass ({verdicts[-1] if verdicts else 'no verdict'}), see {log}")
    results = re.search(rf"^test {re.escape(test)}: (\d+) results checked.*?(\d+) core cycles", text, re.MULTILINE)
    if not results:
        raise ActivityError(f"no 'test {test}: N results checked' line in {log}")
    return int(results.group(1)), int(results.group(2))


def keep_design_scope(path, top):
    # Only the wrapper's tree is kept. A package scope ahead of it stops
    # OpenROAD's reader.
    kept = path.with_suffix(".kept")
    depth = 0
    skip = False
    with path.open() as source, kept.open("w") as target:
        for line in source:
            bare = re.sub(r"\\.", "", line)
            match = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if depth == 1 and match:
                skip = match.group(1) != top
            if not skip:
                target.write(line)
            depth += bare.count("(") - bare.count(")")
            if skip and depth == 1:
                skip = False
    if depth != 0:
        raise ActivityError(f"{path} has unbalanced parentheses")
    kept.replace(path)


def check_saif(path, scope):
    if not path.is_file() or path.stat().st_size == 0:
        raise ActivityError(f"the simulation wrote no {path}")
    with path.open() as handle:
        head = handle.read(4096)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not timescale or not duration:
        raise ActivityError(f"{path} has no TIMESCALE or DURATION in its header")
    scale = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
    levels = scope.split("/")
    found = 0
    with path.open() as handle:
        for line in handle:
            match = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if match and found < len(levels) and match.group(1) == levels[found]:
                found += 1
                if found == len(levels):
                    break
    if found < len(levels):
        raise ActivityError(f"{path} has no scope {scope}")
    return int(duration.group(1)) * scale


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Simulate the bench on a netlist and write SAIF of the design.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--design", type=Path, required=True, help="design file naming the bench and its plusargs")
    parser.add_argument("--test", default="workload", help="bench test whose plusargs entry is run")
    parser.add_argument("--work", type=Path, required=True, help="work folder")
    parser.add_argument("--saif", type=Path, help="activity file (WORK/workload.saif)")
    parser.add_argument("--timeout", type=int, default=1200, help="limit of the build and of the run in seconds")
    args = parser.parse_args()

    try:
        return run(args)
    except ActivityError as error:
        print(f"workload_activity: {error}")
        print("FAIL")
        return 1


def run(args):
    start = time.monotonic()
    if not args.netlist.is_file():
        raise ActivityError(f"no netlist {args.netlist}")
    pdk = os.environ.get("PDK_ROOT")
    liberty = os.environ.get("PDK_LIB_TYP")
    simulator = os.environ.get("SIM_SAIF", "")
    if not pdk or not liberty:
        raise ActivityError("PDK_ROOT or PDK_LIB_TYP is not set, the tools include sets them")
    if not simulator:
        raise ActivityError("SIM_SAIF is not set, the tools include sets it")

    # Design and bench
    top, bench_top, bench_files, plusargs = read_design(args.design, args.test)
    dut = dut_instance(bench_files, top)
    module, used = netlist_cells(args.netlist)
    if module != top:
        raise ActivityError(f"{args.netlist} holds module {module}, the design's top is {top}")

    # Models
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    hand_files = sorted(HAND_MODELS.glob("*.v"))
    hand_names = {name for model in hand_files for name in re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M)}
    cells, cell_names = write_cells(work, liberty, hand_names)
    macros = {cell for cell in used if cell.startswith("RM_IHPSG13_")}
    missing = sorted(used - cell_names - hand_names - macros)
    if missing:
        raise ActivityError(f"no model for {', '.join(missing[:5])}")

    # File list
    wrapper = work / f"{WRAPPER}.sv"
    write_wrapper(wrapper, bench_top, dut)
    entries = ["-DFUNCTIONAL", "--timescale 1ns/1ps"]
    entries += [str(path) for path in sram_models(pdk, macros) + [cells] + hand_files]
    entries += [str(args.netlist.resolve())] + [str(path) for path in bench_files] + [str(wrapper)]
    file_list = work / "files.f"
    file_list.write_text("\n".join(entries) + "\n")

    # Build
    objects = work / "obj"
    command = shlex.split(simulator) + ["-f", str(file_list), "--top-module", WRAPPER, "-Mdir", str(objects),
                                        "-o", BINARY]
    run_logged(command, work / "build.log", args.timeout, "simulation build")
    built = time.monotonic()

    # Run, from the top folder, where the bench finds its data
    saif = (args.saif or work / "workload.saif").resolve()
    saif.unlink(missing_ok=True)
    log = work / "run.log"
    run_logged([str(objects / BINARY)] + plusargs + [f"+saif={saif}"], log, args.timeout, "simulation", cwd=REPO)
    results, cycles = check_run(log, args.test)
    scope = f"{WRAPPER}/bench/{dut}"
    check_saif(saif, scope)
    keep_design_scope(saif, WRAPPER)
    duration_ns = check_saif(saif, scope)

    # Summary for the layout session
    digest = hashlib.sha256(args.netlist.read_bytes()).hexdigest()
    summary = work / "workload_activity.txt"
    lines = [
        ("netlist", str(args.netlist)),
        ("netlist_sha256", digest),
        ("plusargs", " ".join(plusargs)),
        ("scope", scope),
        ("saif", str(saif)),
        ("duration_ns", f"{duration_ns:.3f}"),
        ("core_cycles", str(cycles)),
        ("results", str(results)),
    ]
    summary.write_text("".join(f"{key:<16} {value}\n" for key, value in lines))
    print(f"{args.test}: {results} results checked, {cycles} core cycles, {duration_ns / 1000:.2f} us")
    print(f"activity: {saif} ({saif.stat().st_size / 1e6:.1f} MB), scope {scope}")
    print(f"build {built - start:.0f} s, run {time.monotonic() - built:.0f} s")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
