#!/usr/bin/env bash
# ============================================================================
# pass_sched_1k_run.sh - eight-macro scheduler proof for mutant 2
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

sby="${SBY:-sby}"
python="${PYTHON:-python3}"
source_1k="${EIGHT_SRC:-build/marcy_syn_1k/src}"
work="${PASS_SCHED_1K_WORK:-build/formal/pass_sched_1k}"

# Task, expected status and the assertion that must fail
tasks="proof:PASS: grant_late:FAIL:grant_in_pass0 back_to_back:UNKNOWN:release_after_gap"

for tool in "$sby" "$python" yosys yosys-smtbmc z3 yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal pass_sched_1k: FAIL, $tool is not installed"
    exit 1
  fi
done

if [ ! -f "$source_1k/applied" ]; then
  echo "formal pass_sched_1k: FAIL, $source_1k holds no patched copy (make eight_src)"
  exit 1
fi

# Copies
rm -rf "$work"
mkdir -p "$work"
"$python" tests/formal/pass_sched_copies.py "$source_1k/rtl" "$work" &&
  "$python" tests/formal/pass_sched_1k_copies.py "$source_1k/rtl" "$work" ||
  { echo "formal pass_sched_1k: FAIL, the copies were not written"; exit 1; }

export EIGHT_RTL="$source_1k/rtl"
export PASS_SCHED_1K_WORK="$work"

passed=0
failed=0
for task in $tasks; do
  IFS=: read -r name expected property <<< "$task"
  log="$work/$name.log"
  timeout 300 "$sby" -f --prefix "$work/run" tests/formal/pass_sched_1k_proof.sby "$name" > "$log" 2>&1
  status=$(cut -d' ' -f1 "$work/run_$name/status" 2>/dev/null)
  verdict="$name: ${status:-no status}, expected $expected"
  if [ "$status" != "$expected" ]; then
    echo "FAIL $verdict; see $log"
    failed=$((failed + 1))
    continue
  fi

  # The proof must close by induction and the late grant must give a trace
  # from reset on its own assertion. The copy that issues back to back
  # reaches pass 0, group 511 only after about a thousand cycles, so it must
  # pass the base case and break the induction step on the release.
  case $expected in
    PASS)    pattern='successful proof by k-induction' ;;
    FAIL)    pattern="failed assertion pass_sched_1k_proof\\.$property at .* step [0-9]*\$" ;;
    UNKNOWN) pattern="returned pass for basecase" ;;
  esac
  if ! grep -q "$pattern" "$log"; then
    echo "FAIL $verdict, but the log lacks '$pattern'; see $log"
    failed=$((failed + 1))
    continue
  fi
  if [ "$expected" = UNKNOWN ] &&
     ! grep -q "summary: *failed assertion pass_sched_1k_proof\\.$property at [^ ]*\$" "$log"; then
    echo "FAIL $verdict, but the induction step did not fail on $property; see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "PASS $verdict"
  grep -E 'failed assertion|Elapsed clock' "$log" | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: */     /'
  passed=$((passed + 1))
done

echo "formal pass_sched_1k: $passed passed, $failed failed"
test "$failed" -eq 0
