#!/usr/bin/env bash
# ============================================================================
# fourstate.sh - four-state run, no unknown control output after reset
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Simulator command, compiling and running in one call (set by the tools include)
if [ -z "${SIMULATOR:-}" ]; then
  echo "fourstate: FAIL, SIMULATOR is not set (see tools/README.rst)"
  exit 1
fi

# --no-reset leaves both resets high, which must end in BENCH FAIL
plusargs="+test=single +seed=1"
if [ "${1:-}" = "--no-reset" ]; then
  plusargs="$plusargs +no_reset"
elif [ $# -gt 0 ]; then
  echo "usage: tests/fourstate.sh [--no-reset]"
  exit 2
fi

# A grade runs its own design file, at its own core period.
design_file=${DESIGN_FILE:-design.json}
build=${FOURSTATE_BUILD:-build/tb/fourstate}
if [ "$design_file" != design.json ]; then
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file") ||
    { echo "fourstate: FAIL, no period in $design_file"; exit 1; }
  plusargs="$plusargs +period_ns=$period"
fi
mkdir -p "$build"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# The macros of the design file, with the kit's behavioural cores
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design_file") ||
  { echo "fourstate: FAIL, no macro list in $design_file"; exit 1; }
test -n "$macros" || { echo "fourstate: FAIL, no macro list in $design_file"; exit 1; }

# File list
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal $macros; do
    echo "$sram/$model.v"
  done
  echo "tb/models/sg13g2_slgcp_1.v"
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design_file"
} > "$build/files.f" || { echo "fourstate: FAIL, no file list"; exit 1; }

# Run
log="$build/single.log"
timeout 600 $SIMULATOR -f "$build/files.f" --top marcy_syn_tb $plusargs > "$log" 2>&1
status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
  echo "fourstate: FAIL (exit $status) ${verdict:-no verdict}; see $log"
  grep -m 3 'BENCH FAIL' "$log"
  exit 1
fi
echo "fourstate: PASS, no unknown control output after reset; see $log"
