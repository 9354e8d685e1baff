#!/usr/bin/env python3
# ==============================================================================
# run.py - lockstep runs and their verdicts
# ==============================================================================
# A planted case counts as caught only when its bench reached its own pass
# line and the run then failed on a comparison, so that a compile error is
# never taken for a caught difference.

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

SUMMARY  = re.compile(r"^LOCKSTEP (CLEAN|MISMATCH): (\d+) differences \(outputs (\d+), macro pins (\d+), "
                      r"macro clocks (\d+)\) in (\d+) core cycles", re.M)
REPORTED = re.compile(r"lockstep: .* differs|lockstep: .* clock edge in an access cycle")
KINDS    = {"outputs": 3, "pins": 4, "clocks": 5}
PLACES   = {"outputs": "at the outputs", "pins": "at macro pins", "clocks": "at macro clocks"}


def run_name(plusargs):
    words = [word.lstrip("+").replace("test=", "").replace("=", "") for word in plusargs.split()]
    return "_".join(words)


def simulate(run, simulator, timeout):
    folder = run["folder"]
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sim.log"
    command = simulator + ["-f", str(run["files"])] + run["plusargs"]
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    return judge(run, status, text, seconds)


def bench_verdict(run, text):
    """The bench's failure line, or None once it ended as it should."""
    if run["bench"] == "locked":
        verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
        if "FAIL" in verdicts:
            return re.search(r"^BENCH FAIL.*$", text, re.M).group()
        if verdicts[-1:] != ["PASS"]:
            return "no BENCH PASS"
    else:
        failure = re.search(r"^LOCKSTEP_TB FAIL.*$", text, re.M)
        if failure:
            return failure.group()
        if not re.search(r"^LOCKSTEP_TB DONE", text, re.M):
            return "no LOCKSTEP_TB DONE"
    return None


def judge(run, status, text, seconds):
    result = {"name": run["name"], "seconds": seconds, "cycles": 0}
    summary = SUMMARY.search(text)
    if status is None:
        return dict(result, passed=False, reason="timed out")
    if summary is None:
        return dict(result, passed=False, reason=f"exit {status}, no lockstep summary (compile or run error)")
    result["cycles"] = int(summary.group(6))
    bench = bench_verdict(run, text)

    if run["expect"] is None:
        if status != 0 or summary.group(1) != "CLEAN" or bench:
            reason = bench or f"exit {status}, {summary.group(0)}"
            return dict(result, passed=False, reason=reason)
        return dict(result, passed=True, reason="clean")

    # Planted case
    caught = int(summary.group(KINDS[run["expect"]]))
    if bench:
        return dict(result, passed=False, reason=f"planted run did not complete: {bench}")
    if status == 0 or caught == 0 or not REPORTED.search(text):
        return dict(result, passed=False, reason=f"planted difference not caught (exit {status}, {summary.group(0)})")
    first = REPORTED.search(text).group()
    return dict(result, passed=True, reason=f"caught, {caught} differences {PLACES[run['expect']]}, first: {first}")


def main():
    parser = argparse.ArgumentParser(description="Run the lockstep comparison.")
    parser.add_argument("--label", required=True, help="name of the target, for the result line")
    parser.add_argument("--out", required=True, help="build folder of the runs")
    parser.add_argument("--bench-files", help="file list of the locked bench runs")
    parser.add_argument("--design", help="design file whose bench plusargs give the locked bench runs")
    parser.add_argument("--tests", nargs="*", help="only these runs of the design file, by name")
    parser.add_argument("--own-files", help="file list of the stimulus bench runs")
    parser.add_argument("--own", nargs="*", default=[], help="stimulus bench runs as SEED:CIPHERTEXTS")
    parser.add_argument("--planted", nargs="*", default=[], help="planted cases as NAME:FILES:outputs|pins|clocks")
    parser.add_argument("--planted-test", default="+test=single", help="locked bench plusargs of the planted runs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        print(f"LOCKSTEP FAILED {args.label}: SIMULATOR is not set")
        return 1
    out = pathlib.Path(args.out)

    # Run list
    runs = []
    if args.design:
        design = json.loads(pathlib.Path(args.design).read_text())
        entries = design["bench"]["plusargs"]
        names = [run_name(entry) for entry in entries]
        unknown = sorted(set(args.tests or []) - set(names))
        if unknown:
            print(f"LOCKSTEP FAILED {args.label}: no bench run named {', '.join(unknown)} in {args.design}")
            return 1
        for entry, name in zip(entries, names):
            if args.tests and name not in args.tests:
                continue
            runs.append({"name": name, "files": args.bench_files, "bench": "locked", "expect": None,
                         "folder": out / name,
                         "plusargs": entry.split() + [f"+access_counts={out / name / 'access_counts.tsv'}"]})
    for own in args.own:
        seed, count = own.split(":")
        name = f"own_seed{seed}_ct{count}"
        runs.append({"name": name, "files": args.own_files, "bench": "own", "expect": None, "folder": out / name,
                     "plusargs": [f"+seed={seed}", f"+ciphertexts={count}",
                                  f"+access_counts={out / name / 'access_counts.tsv'}"]})
    for planted in args.planted:
        name, files, kind = planted.split(":")
        if kind not in KINDS:
            print(f"LOCKSTEP FAILED {args.label}: unknown difference kind {kind}")
            return 1
        runs.append({"name": f"planted_{name}", "files": files, "bench": "locked", "expect": kind,
                     "folder": out / f"planted_{name}", "plusargs": args.planted_test.split()})
    if not runs:
        print(f"LOCKSTEP FAILED {args.label}: no runs given")
        return 1
    for run in runs:
        if not run["files"] or not pathlib.Path(run["files"]).is_file():
            print(f"LOCKSTEP FAILED {args.label}: no file list for {run['name']}")
            return 1

    # Runs, two side by side
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(run, simulator, args.timeout), runs))
    seconds = time.monotonic() - started

    for result in results:
        verdict = "pass" if result["passed"] else "FAIL"
        print(f"  {result['name']:<24} {verdict}  {result['cycles']:>7} core cycles  {result['seconds']:6.1f} s  "
              f"{result['reason']}")
    failed = [result for result in results if not result["passed"]]
    cycles = sum(result["cycles"] for result in results)
    if failed:
        names = ", ".join(result["name"] for result in failed)
        print(f"LOCKSTEP FAILED {args.label}: {len(failed)} of {len(results)} runs ({names}), logs in {out}")
        return 1
    if any(run["expect"] for run in runs):
        print(f"LOCKSTEP PASSED {args.label}: all {len(results)} planted differences caught, "
              f"{cycles} core cycles, {seconds:.1f} s")
    else:
        print(f"LOCKSTEP PASSED {args.label}: {len(results)} runs with no difference, {cycles} core cycles, "
              f"{seconds:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"LOCKSTEP FAILED: {error}")
        sys.exit(1)
