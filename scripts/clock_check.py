#!/usr/bin/env python3
# ==============================================================================
# clock_check.py - insertion delay, skew and slew of the clock trees
# ==============================================================================

import argparse
import os
import shlex
import subprocess
import sys
import tempfile
import tomllib

# ------------------------------------------------------------------------------
# Layout sessions
# ------------------------------------------------------------------------------
EXTRACTION = r"""
foreach lef $lefs {
    read_lef $lef
}
read_def $def_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file
puts "DONE"
"""

# One timing session per mode and corner, as at sign-off. The wrapper around
# set_max_transition records the clock-path limit as the constraints set it.
TIMING = r"""
foreach lef $lefs {
    read_lef $lef
}
foreach liberty $liberties {
    read_liberty $liberty
}
read_def $def_file

set ::clock_path_limits {}
rename set_max_transition clock_check_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_path_limits [lindex [lsearch -inline -all -not -glob $args -*] 0]
    }
    uplevel 1 [list clock_check_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

foreach limit $::clock_path_limits {
    puts "LIMIT $limit"
}

if {$measure_latency} {
    foreach pin [all_registers -clock_pins -clock $latency_clock] {
        puts [format "SINK %s %.6f %.6f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    if {$local_targets ne ""} {
        source $local_targets
        if {$local_window ne ""} {
            set ::local_skew_macro_window $local_window
        }
        lassign [local_skew_measure] local_lines local_failures
        foreach line $local_lines {
            puts "LOCAL $line"
        }
        foreach failure $local_failures {
            puts "LOCALFAIL $failure"
        }
    }
}

# Clock pins of the macros, known by their masters
if {$macro_slew} {
    foreach pin [all_registers -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} {
            puts [format "MACROSLEW %s %.6f" [get_full_name $pin] [get_property $pin slew_max]]
        }
    }
}

# Every pin of the clock networks, from each clock port through buffers,
# inverters and gates down to the clock pins that end them
set seen [dict create]
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet -of_objects $source]
        if {$net eq "" || $net eq "NULL"} {
            set net [get_nets [get_full_name $source]]
        }
        lappend nets $net
    }
}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        puts [format "SLEW %s %.6f" $name [get_property $pin slew_max]]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            if {[sta::is_clock $output] && ![dict exists $seen [get_full_name $output]]} {
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
}
puts "DONE"
"""


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def run_session(args, name, settings, body, folder):
    script = os.path.join(folder, f"{name}.tcl")
    with open(script, "w") as handle:
        for key, value in settings.items():
            handle.write(f"set {key} {value}\n")
        handle.write(body)
    log = os.path.join(folder, f"{name}.log")
    command = shlex.split(args.pnr_run) + [script]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"clock_check: {name}: layout session did not finish: {error}")
    lines = open(log).read().splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        tail = "\n".join(lines[-15:])
        sys.exit(f"clock_check: {name}: layout session failed (exit {result.returncode})\n{tail}")
    return lines


# ------------------------------------------------------------------------------
# Corner parasitics
# ------------------------------------------------------------------------------
# The corner factor is applied to the nominal SPEF here, because the
# place-and-route tool has no adjust_rc. Resistance, ground and coupling
# capacitance and each net's total all take it.
def scale_spef(source, target, factor):
    nets = 0
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            words = line.split()
            if line.startswith("*"):
                section = words[0] if words[0] in ("*CAP", "*RES") else None
                if words[0] == "*D_NET":
                    if len(words) != 3:
                        sys.exit(f"clock_check: {source}, line {number}: cannot read {line.strip()!r}")
                    words[2] = f"{float(words[2]) * factor:.6g}"
                    line = " ".join(words) + "\n"
                    nets += 1
            elif section and words:
                try:
                    words[-1] = f"{float(words[-1]) * factor:.6g}"
                except ValueError:
                    sys.exit(f"clock_check: {source}, line {number}: cannot read {line.strip()!r}")
                line = " ".join(words) + "\n"
            writer.write(line)
    if nets == 0:
        sys.exit(f"clock_check: {source} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and slew on a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, type=os.path.abspath)
    parser.add_argument("--liberty-slow", nargs="+", required=True, type=os.path.abspath)
    parser.add_argument("--liberty-fast", nargs="+", required=True, type=os.path.abspath)
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True,
                        help="mode name and constraints; the first mode is the one of the latency check")
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--max-insertion", type=float, required=True, help="ns, at the slow corner")
    parser.add_argument("--max-skew", type=float, required=True, help="ns, at the slow corner")
    parser.add_argument("--limits", help="TOML file whose [clock] table overrides the bounds")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--local-targets", type=os.path.abspath,
                        help="flow/local_skew.tcl: also judge the local targets of a fast grade at slow")
    parser.add_argument("--max-macro-clock-slew", type=float,
                        help="ns, at every macro clock pin at the slow corner of each mode")
    parser.add_argument("--pnr-run", required=True,
                        help="command that runs a layout Tcl script in batch, the script path appended")
    parser.add_argument("--work", default=None, help="folder for the sessions' scripts and logs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    limits = {}
    if args.limits:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)["clock"]
    max_insertion = float(limits.get("max_insertion_ns", args.max_insertion))
    max_skew = float(limits.get("max_skew_ns", args.max_skew))
    max_macro_slew = limits.get("max_macro_clock_slew_ns", args.max_macro_clock_slew)
    # A bad case may move the read ports' window of the local targets
    local_window = limits.get("local_window_ns")
    if local_window is not None and (len(local_window) != 2 or local_window[0] > local_window[1]):
        sys.exit(f"clock_check: local_window_ns must be [low, high], not {local_window}")
    # The kit's extraction rules are nominal. Slow and fast take the spread
    # that sign-off applies to them.
    rc_factor = {"slow": float(limits.get("slow_rc_factor", 1.12)),
                 "fast": float(limits.get("fast_rc_factor", 0.88))}

    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="clock_check_"))
    os.makedirs(work, exist_ok=True)
    corners = {"slow": args.liberty_slow, "fast": args.liberty_fast}
    failures = []

    # --------------------------------------------------------------------------
    # Extraction
    # --------------------------------------------------------------------------
    layout = {"lefs": tcl_list(args.lef), "def_file": "{" + os.path.abspath(args.def_file) + "}"}
    nominal = os.path.join(work, "nominal.spef")
    run_session(args, "extraction", {**layout, "rules_file": "{" + os.path.abspath(args.rules) + "}",
                                     "spef_file": "{" + nominal + "}"}, EXTRACTION, work)
    corner_spef = {}
    for corner in corners:
        corner_spef[corner] = os.path.join(work, f"{corner}.spef")
        nets = scale_spef(nominal, corner_spef[corner], rc_factor[corner])
    print(f"extraction: {nets} nets, RC x{rc_factor['slow']} slow, x{rc_factor['fast']} fast")

    for index, (mode, sdc) in enumerate(args.mode):
        for corner, liberties in corners.items():
            measure = index == 0 and corner == "slow"
            settings = {**layout,
                        "liberties": tcl_list(liberties),
                        "sdc_file": "{" + os.path.abspath(sdc) + "}",
                        "spef_file": "{" + corner_spef[corner] + "}",
                        "measure_latency": int(measure),
                        "latency_clock": args.clock,
                        "local_targets": "{" + (args.local_targets or "") + "}",
                        "local_window": "{" + " ".join(f"{float(value):g}" for value in local_window or []) + "}",
                        "macro_slew": int(max_macro_slew is not None and corner == "slow")}
            lines = run_session(args, f"{mode}_{corner}", settings, TIMING, work)
            sinks = [line.split()[1:] for line in lines if line.startswith("SINK ")]
            slews = [line.split()[1:] for line in lines if line.startswith("SLEW ")]
            clock_limits = [float(line.split()[1]) for line in lines if line.startswith("LIMIT ")]

            # ------------------------------------------------------------------
            # Insertion delay and skew
            # ------------------------------------------------------------------
            if measure:
                if not sinks:
                    failures.append(f"{mode} {corner}: no clock pins of {args.clock} found")
                else:
                    late = [(float(row[1]), row[0]) for row in sinks]
                    latest, latest_pin = max(late)
                    earliest, earliest_pin = min(late)
                    skew = latest - earliest
                    print(f"{mode} {corner}: {len(sinks)} clock pins of {args.clock}")
                    print(f"  insertion {latest:.3f} ns at {latest_pin} (limit {max_insertion:.3f})")
                    print(f"  earliest  {earliest:.3f} ns at {earliest_pin}")
                    print(f"  skew      {skew:.3f} ns (limit {max_skew:.3f})")
                    if latest > max_insertion:
                        failures.append(f"{mode} {corner}: insertion delay {latest:.3f} ns over {max_insertion:.3f}")
                    if skew > max_skew:
                        failures.append(f"{mode} {corner}: skew {skew:.3f} ns over {max_skew:.3f}")
                if args.local_targets:
                    local = [line[6:] for line in lines if line.startswith("LOCAL ")]
                    local_failures = [line[10:] for line in lines if line.startswith("LOCALFAIL ")]
                    if not local and not local_failures:
                        failures.append(f"{mode} {corner}: the local targets gave no figure")
                    window = "0 to +0.100" if local_window is None else \
                        f"{float(local_window[0]):+.3f} to {float(local_window[1]):+.3f}"
                    print(f"{mode} {corner}: local targets (read ports {window} ns after their macro, "
                          f"array gated branch within 0.100 ns of pass_sched's leaf)")
                    for line in local:
                        print(f"  {line}")
                    for failure in local_failures:
                        failures.append(f"{mode} {corner}: local target: {failure}")

            # ------------------------------------------------------------------
            # Slew at the macro clock pins
            # ------------------------------------------------------------------
            if max_macro_slew is not None and corner == "slow":
                bound = float(max_macro_slew)
                macro_slews = [(float(line.split()[2]), line.split()[1]) for line in lines
                               if line.startswith("MACROSLEW ")]
                if not macro_slews:
                    failures.append(f"{mode} {corner}: no macro clock pins found")
                else:
                    worst, worst_pin = max(macro_slews)
                    over = [pin for slew, pin in macro_slews if slew > bound]
                    print(f"{mode} {corner}: macro clock slew {worst:.3f} ns at {worst_pin} "
                          f"(limit {bound:.3f}), {len(macro_slews)} macro clock pins")
                    if over:
                        failures.append(f"{mode} {corner}: macro clock slew over {bound:.3f} ns at {len(over)} of "
                                        f"{len(macro_slews)} pins, worst {worst:.3f} ns at {worst_pin}")

            # ------------------------------------------------------------------
            # Slew on clock paths
            # ------------------------------------------------------------------
            if not slews:
                failures.append(f"{mode} {corner}: no pins of the clock networks found")
                continue
            if not clock_limits:
                print(f"{mode} {corner}: no clock-path slew limit set, {len(slews)} clock pins read")
                continue
            limit = min(clock_limits)
            worst, worst_pin = max((float(row[1]), row[0]) for row in slews)
            over = [row for row in slews if float(row[1]) > limit]
            print(f"{mode} {corner}: worst clock slew {worst:.3f} ns at {worst_pin} "
                  f"(limit {limit:.3f}), {len(over)} of {len(slews)} pins over")
            for pin, slew in over[:20]:
                print(f"  over: {pin} {float(slew):.3f} ns")
            if over:
                failures.append(f"{mode} {corner}: {len(over)} clock pins over the slew limit of {limit:.3f} ns")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print("clock check passed")


if __name__ == "__main__":
    main()
