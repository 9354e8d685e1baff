#!/usr/bin/env bash
# ============================================================================
# run_mutant14.sh - formal proofs of mutant 14 and their bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

sby="${SBY:-sby}"
python="${PYTHON:-python3}"
work=build/formal/mutant14

if ! command -v "$sby" > /dev/null; then
  echo "formal mutant14: FAIL, $sby is not installed"
  exit 1
fi

# Multiplier copies
rm -rf "$work"
mkdir -p "$work"
"$python" tests/formal/make_mutant.py rtl/gf_mul13.sv "$work/gf_mul13_mutant.sv" &&
  "$python" tests/formal/make_mutant.py rtl/gf_mul13.sv "$work/bit1/gf_mul13_mutant.sv" --product-bit 1 &&
  "$python" tests/formal/make_mutant.py rtl/gf_mul13.sv "$work/as_original/gf_mul13.sv" --module gf_mul13 ||
  { echo "formal mutant14: FAIL, the copies were not written"; exit 1; }
diff rtl/gf_mul13.sv "$work/gf_mul13_mutant.sv" | grep '^[<>]' | sed 's/^/mutant 14 /'

# Tasks, expected status and the property a bad task must fail on
passed=0
failed=0
for task in flip:PASS: field:PASS: flip_bad:FAIL:'g_bit[1].flip' field_bad:FAIL:'g_bit[0].equal'; do
  IFS=: read -r name expected property <<< "$task"
  log="$work/$name.log"
  timeout 600 "$sby" -f --prefix "$work/run" tests/formal/mutant14.sby "$name" > "$log" 2>&1
  status=$(cut -d' ' -f1 "$work/run_$name/status" 2>/dev/null)
  verdict="$name: ${status:-no status}, expected $expected"
  if [ "$status" != "$expected" ]; then
    echo "FAIL $verdict; see $log"
    failed=$((failed + 1))
    continue
  fi

  # A bad task passes only by failing on the planted bit
  if [ -n "$property" ] && ! grep -qF "failed assertion ${name%_bad}_proof.\\$property" "$log"; then
    echo "FAIL $verdict, but not on $property; see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "PASS $verdict"
  grep -E 'failed assertion|Elapsed clock' "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */     /'
  passed=$((passed + 1))
done

echo "formal mutant14: $passed passed, $failed failed"
test "$failed" -eq 0
