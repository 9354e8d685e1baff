#!/usr/bin/env bash
# ============================================================================
# pass_sched_run.sh - scheduler proofs for mutants 1 and 28
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

sby="${SBY:-sby}"
python="${PYTHON:-python3}"
work=build/formal/pass_sched

# Task, expected status and the assertion that must fail
tasks="proof:PASS: short_key:PASS: grant_late:FAIL:grant_in_pass0 pass0_hold:UNKNOWN:release_issued"
if [ "${1:-}" = --deep ]; then
  tasks="pass0_hold_deep:FAIL:release_issued"
fi

for tool in "$sby" "$python" yosys yosys-smtbmc z3 yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal pass_sched: FAIL, $tool is not installed"
    exit 1
  fi
done

# Copies
rm -rf "$work"
mkdir -p "$work"
"$python" tests/formal/pass_sched_copies.py rtl "$work" ||
  { echo "formal pass_sched: FAIL, the copies were not written"; exit 1; }

passed=0
failed=0
for task in $tasks; do
  IFS=: read -r name expected property <<< "$task"
  log="$work/$name.log"
  timeout 1800 "$sby" -f --prefix "$work/run" tests/formal/pass_sched_proof.sby "$name" > "$log" 2>&1
  status=$(cut -d' ' -f1 "$work/run_$name/status" 2>/dev/null)
  verdict="$name: ${status:-no status}, expected $expected"
  if [ "$status" != "$expected" ]; then
    echo "FAIL $verdict; see $log"
    failed=$((failed + 1))
    continue
  fi

  # A proof must close by induction. A bad copy with a short trace must give
  # one on its own assertion, and the pass 0 hold must at least break the
  # induction step there with the base case passed.
  case $expected in
    PASS)    pattern='successful proof by k-induction' ;;
    FAIL)    pattern="failed assertion pass_sched_proof\\.$property at .* step [0-9]*\$" ;;
    UNKNOWN) pattern="returned pass for basecase" ;;
  esac
  if ! grep -q "$pattern" "$log"; then
    echo "FAIL $verdict, but the log lacks '$pattern'; see $log"
    failed=$((failed + 1))
    continue
  fi
  if [ "$expected" = UNKNOWN ] &&
     ! grep -q "summary: *failed assertion pass_sched_proof\\.$property at [^ ]*\$" "$log"; then
    echo "FAIL $verdict, but the induction step did not fail on $property; see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "PASS $verdict"
  grep -E 'failed assertion|Elapsed clock' "$log" | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: */     /'
  passed=$((passed + 1))
done

echo "formal pass_sched: $passed passed, $failed failed"
test "$failed" -eq 0
