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
REVISION = re.compile(r"^LOCKSTEP REV: address (\w+), (\d+) read frames, (\d+) with ref \w+ and new \w+, "
                      r"(\d+) without, (\d+) cut by a ring reset", re.M)
REPORTED = re.compile(r"lockstep: .* differs|lockstep: .* clock edge in an access cycle")
MISSING  = re.compile(r"lockstep: .* without the expected reply.*")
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
    result = {"name": run["name"], "seconds": seconds, "cycles": 0, "frames": 0, "reads": 0}
    summary = SUMMARY.search(text)
    if status is None:
        return dict(result, passed=False, reason="timed out")
    if summary is None:
        return dict(result, passed=False, reason=f"exit {status}, no lockstep summary (compile or run error)")
    result["cycles"] = int(summary.group(6))
    bench = bench_verdict(run, text)
    if run["rev"]:
        return dict(result, **judge_revision(run, status, text, summary, bench))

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


def judge_revision(run, status, text, summary, bench):
    """Verdict of a run with one expected difference in the register replies."""
    revision = REVISION.search(text)
    if revision is None:
        return {"passed": False, "reason": f"exit {status}, no LOCKSTEP REV line"}
    address = revision.group(1)
    frames, replaced, missing, cut = (int(revision.group(k)) for k in range(2, 6))
    others = sum(int(summary.group(KINDS[kind])) for kind in KINDS)
    tally = {"frames": frames, "reads": replaced}
    counts = f"{replaced} of {frames} reads of {address} as expected, {cut} cut by a ring reset"
    if frames == 0:
        counts = f"no read of {address}"
    if bench:
        prefix = "planted run did not complete: " if run["expect"] else ""
        return dict(tally, passed=False, reason=prefix + bench)

    if run["expect"] is None:
        if status != 0 or others or missing:
            return dict(tally, passed=False, reason=f"exit {status}, {summary.group(0)}, {missing} reads of {address} "
                                                    f"without the expected reply")
        if run["reads"] and replaced == 0:
            return dict(tally, passed=False, reason=f"no read of {address} reached the outputs")
        return dict(tally, passed=True, reason=f"clean but for the expected reply, {counts}")

    # Planted difference beside correct replies
    if run["expect"] in KINDS:
        caught = int(summary.group(KINDS[run["expect"]]))
        if status == 0 or caught == 0 or not REPORTED.search(text):
            return dict(tally, passed=False, reason=f"planted difference not caught (exit {status}, {summary.group(0)})")
        if missing or replaced == 0:
            return dict(tally, passed=False, reason=f"caught, but the replies were not as expected ({counts}, "
                                                    f"{missing} without)")
        return dict(tally, passed=True, reason=f"caught, {caught} differences {PLACES[run['expect']]} and {counts}, "
                                               f"first: {REPORTED.search(text).group()}")

    # Expected reply missing, with nothing else different
    if status == 0 or missing == 0 or replaced or others or not MISSING.search(text):
        return dict(tally, passed=False, reason=f"missing reply not caught alone (exit {status}, {missing} of {frames} "
                                                f"reads of {address} without, {summary.group(0)})")
    return dict(tally, passed=True, reason=f"caught, {missing} of {frames} reads of {address} without the expected "
                                           f"reply and no other difference, first: {MISSING.search(text).group()}")


def main():
    parser = argparse.ArgumentParser(description="Run the lockstep comparison.")
    parser.add_argument("--label", required=True, help="name of the target, for the result line")
    parser.add_argument("--out", required=True, help="build folder of the runs")
    parser.add_argument("--bench-files", help="file list of the locked bench runs")
    parser.add_argument("--design", help="design file whose bench plusargs give the locked bench runs")
    parser.add_argument("--tests", nargs="*", help="only these runs of the design file, by name")
    parser.add_argument("--own-files", help="file list of the stimulus bench runs")
    parser.add_argument("--own", nargs="*", default=[], help="stimulus bench runs as SEED:CIPHERTEXTS")
    parser.add_argument("--planted", nargs="*", default=[],
                        help="planted cases as NAME:FILES:outputs|pins|clocks, or rev for a missing expected reply")
    parser.add_argument("--planted-test", default="+test=single", help="locked bench plusargs of the planted runs")
    parser.add_argument("--planted-own", help="run the planted cases on the stimulus bench, as SEED:CIPHERTEXTS")
    parser.add_argument("--rev", help="expected reply as ADDRESS:REF:NEW in hex, for read frames of this node")
    parser.add_argument("--rev-tests", nargs="*", default=[],
                        help="locked bench runs that must read the address, beside every stimulus bench run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        print(f"LOCKSTEP FAILED {args.label}: SIMULATOR is not set")
        return 1
    out = pathlib.Path(args.out)

    # Expected reply
    revision = []
    target = []
    if args.rev:
        fields = args.rev.split(":")
        if len(fields) != 3 or not all(re.fullmatch(r"[0-9a-fA-F]{2}", field) for field in fields):
            print(f"LOCKSTEP FAILED {args.label}: --rev {args.rev} is not ADDRESS:REF:NEW in hex")
            return 1
        revision = [f"+rev_address={fields[0]}", f"+rev_ref={fields[1]}", f"+rev_new={fields[2]}"]
        target = [f"+ring_target={fields[0]}"]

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
                         "folder": out / name, "rev": bool(revision), "reads": name in args.rev_tests,
                         "plusargs": entry.split() + revision + [f"+access_counts={out / name / 'access_counts.tsv'}"]})
    for own in args.own:
        seed, count = own.split(":")
        name = f"own_seed{seed}_ct{count}"
        runs.append({"name": name, "files": args.own_files, "bench": "own", "expect": None, "folder": out / name,
                     "rev": bool(revision), "reads": True,
                     "plusargs": [f"+seed={seed}", f"+ciphertexts={count}"] + revision + target
                                 + [f"+access_counts={out / name / 'access_counts.tsv'}"]})
    for planted in args.planted:
        name, files, kind = planted.split(":")
        if kind not in KINDS and not (kind == "rev" and revision):
            print(f"LOCKSTEP FAILED {args.label}: unknown difference kind {kind}")
            return 1
        if args.planted_own:
            seed, count = args.planted_own.split(":")
            bench, plusargs = "own", [f"+seed={seed}", f"+ciphertexts={count}"] + target
        else:
            bench, plusargs = "locked", args.planted_test.split()
        runs.append({"name": f"planted_{name}", "files": files, "bench": bench, "expect": kind,
                     "folder": out / f"planted_{name}", "rev": bool(revision), "reads": True,
                     "plusargs": plusargs + revision})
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
    if revision and not failed and sum(result["frames"] for result in results) == 0:
        print(f"LOCKSTEP FAILED {args.label}: no read of {args.rev.split(':')[0]} in any run")
        return 1
    if failed:
        names = ", ".join(result["name"] for result in failed)
        print(f"LOCKSTEP FAILED {args.label}: {len(failed)} of {len(results)} runs ({names}), logs in {out}")
        return 1
    if any(run["expect"] for run in runs):
        print(f"LOCKSTEP PASSED {args.label}: all {len(results)} planted differences caught, "
              f"{cycles} core cycles, {seconds:.1f} s")
    elif revision:
        reads = sum(result["reads"] for result in results)
        print(f"LOCKSTEP PASSED {args.label}: {len(results)} runs with only the expected reply, in {reads} reads of "
              f"{args.rev.split(':')[0]}, {cycles} core cycles, {seconds:.1f} s")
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
