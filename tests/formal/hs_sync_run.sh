#!/usr/bin/env bash
# ============================================================================
# hs_sync_run.sh - handshake and mutant 0 proofs with their bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

sby="${SBY:-sby}"
python="${PYTHON:-python3}"
work=build/formal/hs_sync

for tool in "$sby" yosys yosys-abc z3 "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal hs_sync: FAIL, $tool is not installed"
    exit 1
  fi
done

# Handshake copies
rm -rf "$work"
mkdir -p "$work"
mutants=tests/formal/hs_sync_mutants.py
"$python" $mutants rtl/hs_sync.sv "$work/mutant0/hs_sync_mutant.sv" --module hs_sync_mutant --settled-high &&
  "$python" $mutants rtl/hs_sync.sv "$work/ack_low/hs_sync_mutant.sv" --module hs_sync_mutant --settled-high --ack-reset-low &&
  "$python" $mutants rtl/hs_sync.sv "$work/settle3/hs_sync.sv" --settle-cycles 3 &&
  "$python" $mutants rtl/hs_sync.sv "$work/ignore_request/hs_sync.sv" --ignore-request &&
  "$python" $mutants rtl/hs_sync.sv "$work/ignore_ack/hs_sync.sv" --ignore-ack &&
  "$python" $mutants rtl/hs_sync.sv "$work/capture_level/hs_sync.sv" --capture-level ||
  { echo "formal hs_sync: FAIL, the copies were not written"; exit 1; }
diff rtl/hs_sync.sv "$work/mutant0/hs_sync_mutant.sv" | grep '^[<>]' | sed 's/^/mutant 0 /'

# Tasks, expected status and the property a failing task must fail on
passed=0
failed=0
for task in stable:PASS: transfer:PASS: status:PASS: \
            stable_cover:PASS: transfer_cover:PASS: \
            mutant0:PASS: mutant0_cover:PASS: \
            status_core_reset:FAIL:no_write_at_capture \
            stable_bad:FAIL:'load_not_pending|no_write_at_capture|capture_stable' \
            handshake_bad:FAIL:'load_not_pending|no_write_at_capture|capture_stable' \
            transfer_bad:FAIL:g_transfer.no_doubled_word \
            mutant0_settle_bad:FAIL:same_load \
            mutant0_ack_bad:FAIL:same_load; do
  IFS=: read -r name expected property <<< "$task"
  log="$work/$name.log"
  timeout 600 "$sby" -f --prefix "$work/run" tests/formal/hs_sync.sby "$name" > "$log" 2>&1
  status=$(cut -d' ' -f1 "$work/run_$name/status" 2>/dev/null)
  verdict="$name: ${status:-no status}, expected $expected"
  if [ "$status" != "$expected" ]; then
    echo "FAIL $verdict; see $log"
    failed=$((failed + 1))
    continue
  fi

  # A failing task counts only where the named property fails
  if [ -n "$property" ] && ! grep -qE "failed assertion hs_sync_[a-z]+_proof\.\\\\?(${property//./\\.}) at" "$log"; then
    echo "FAIL $verdict, but not on $property; see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "PASS $verdict"
  grep -E 'failed assertion|reached cover|Elapsed clock' "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */     /'
  passed=$((passed + 1))
done

echo "formal hs_sync: $passed passed, $failed failed"
test "$failed" -eq 0
