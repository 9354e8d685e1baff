#!/usr/bin/env bash
# ============================================================================
# hs_sync_c_run.sh - revision C status handshake proofs
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

sby="${SBY:-sby}"
python="${PYTHON:-python3}"
source_c="${ECO_C_SRC:-build/marcy_syn/eco_c/src}"
work=build/formal/hs_sync_c
wiring=eco/rev_c/status_wiring.py

for tool in "$sby" yosys yosys-abc yosys-smtbmc yices-smt2 "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal hs_sync_c: FAIL, $tool is not installed"
    exit 1
  fi
done

if [ ! -f "$source_c/applied" ]; then
  echo "formal hs_sync_c: FAIL, $source_c holds no patched copy (make eco_c_src)"
  exit 1
fi

# RTL sets and their wiring
rm -rf "$work"
mkdir -p "$work/rev_c" "$work/frozen" "$work/bad" "$work/mutant91" "$work/mutant91_bad"
for file in sync_2ff.sv reset_sync.sv hs_sync.sv; do
  cp "$source_c/rtl/$file" "$work/rev_c/" ||
    { echo "formal hs_sync_c: FAIL, $source_c/rtl/$file was not copied"; exit 1; }
done
"$python" $wiring "$source_c/rtl/marcy_syn.sv" "$work/rev_c/status_wiring.sv" > "$work/rev_c/wiring.log" 2>&1 &&
  "$python" $wiring rtl/marcy_syn.sv "$work/frozen/status_wiring.sv" > "$work/frozen/wiring.log" 2>&1 ||
  { echo "formal hs_sync_c: FAIL, the wiring was not written"; cat "$work"/*/wiring.log; exit 1; }
sed 's/^status_wiring:/rev C/' "$work/rev_c/wiring.log"
sed 's/^status_wiring:/frozen/' "$work/frozen/wiring.log"

# Mutant 91 and its bad copy, sync_q1 of u_status_reset stuck at 1 and at 0
mutant=eco/rev_c/mutant91_copy.py
"$python" $wiring "$source_c/rtl/marcy_syn.sv" "$work/mutant91/status_wiring_mutant91.sv" \
    --module status_wiring_mutant91 --cell u_status_reset=reset_sync_mutant91 --no-package \
    > "$work/mutant91/wiring.log" 2>&1 &&
  "$python" $mutant "$work/rev_c/reset_sync.sv" "$work/mutant91/reset_sync_mutant91.sv" \
    --stage sync_q1 --value 1 &&
  "$python" $mutant "$work/rev_c/reset_sync.sv" "$work/mutant91_bad/reset_sync_mutant91.sv" \
    --stage sync_q1 --value 0 ||
  { echo "formal hs_sync_c: FAIL, the mutant 91 copies were not written"; cat "$work/mutant91/wiring.log"; exit 1; }
diff "$work/rev_c/reset_sync.sv" "$work/mutant91/reset_sync_mutant91.sv" | grep '^[<>]' | sed 's/^/mutant 91 /'

passed=0
failed=0

# Bad top: the status source reset taken straight from the pin
bad_top="$work/bad/marcy_syn.sv"
sed -E 's/^(\s*\.src_rst_n\s*)\(status_reset_n\)/\1(ring_rst_n)/' \
  "$source_c/rtl/marcy_syn.sv" > "$bad_top"
log="$work/wiring_bad.log"
if cmp -s "$source_c/rtl/marcy_syn.sv" "$bad_top"; then
  echo "FAIL wiring_bad: the bad top was not edited"
  failed=$((failed + 1))
elif "$python" $wiring "$bad_top" "$work/bad/status_wiring.sv" > "$log" 2>&1; then
  echo "FAIL wiring_bad: the wiring was written, expected an error; see $log"
  failed=$((failed + 1))
elif ! grep -q "src_rst_n of u_status_sync is ring_rst_n, which no reset_sync drives" "$log"; then
  echo "FAIL wiring_bad: stopped on another error; see $log"
  failed=$((failed + 1))
else
  echo "PASS wiring_bad: error, expected error"
  sed 's/^/     /' "$log"
  passed=$((passed + 1))
fi

# Tasks, expected status and the property a failing task must fail on
for task in status_c:PASS: status_c_cover:PASS: \
            status_frozen:FAIL:'load_not_pending|no_write_at_capture|capture_stable' \
            status_frozen_capture:FAIL:no_write_at_capture \
            mutant91:PASS: mutant91_cover:PASS: \
            mutant91_bad:FAIL:'same_valid|same_data'; do
  IFS=: read -r name expected property <<< "$task"
  log="$work/$name.log"
  timeout 600 "$sby" -f --prefix "$work/run" eco/rev_c/hs_sync_c.sby "$name" > "$log" 2>&1
  status=$(cut -d' ' -f1 "$work/run_$name/status" 2>/dev/null)
  verdict="$name: ${status:-no status}, expected $expected"
  if [ "$status" != "$expected" ]; then
    echo "FAIL $verdict; see $log"
    failed=$((failed + 1))
    continue
  fi

  # A failing task counts only where the named property fails
  if [ -n "$property" ] && ! grep -qE "failed assertion hs_sync_c_(mutant91_)?proof\.($property) at" "$log"; then
    echo "FAIL $verdict, but not on $property; see $log"
    failed=$((failed + 1))
    continue
  fi

  # Every cover must be reached by name
  missing=""
  case "$name" in
    status_c_cover)
      covers="hs_sync_c_proof.delivered hs_sync_c_proof.capture_in_core_reset
              hs_sync_c_proof.delivered_after_core_cut hs_sync_c_proof.delivered_after_ring_cut" ;;
    mutant91_cover)
      covers="hs_sync_c_mutant91_proof.early_release
              hs_sync_c_mutant91_proof.delivered_after_ring_reset" ;;
    *)
      covers="" ;;
  esac
  for cover in $covers; do
    grep -q "reached cover statement ${cover//./\\.} at" "$log" || missing="$missing ${cover#*.}"
  done
  if [ -n "$missing" ]; then
    echo "FAIL $verdict, but not reached:$missing; see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "PASS $verdict"
  grep -E 'failed assertion|reached cover|Elapsed clock' "$log" | sed -E 's/^SBY +[0-9:]+ \[[^]]*\] summary: */     /'
  passed=$((passed + 1))
done

echo "formal hs_sync_c: $passed passed, $failed failed"
test "$failed" -eq 0
