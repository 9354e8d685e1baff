#!/usr/bin/env bash
# ============================================================================
# run_layers.sh - model cases at one and three layers per pass
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Simulator command, compiling and running in one call (set by the tools include)
if [ -z "${SIMULATOR:-}" ]; then
  echo "run_layers: FAIL, SIMULATOR is not set (see tools/README.rst)"
  exit 1
fi

# --wrong-expected flips one expected bit, which must end in BENCH FAIL
plusargs="+cases=tests/cases/realistic,tests/cases/random_dense"
if [ "${1:-}" = "--wrong-expected" ]; then
  plusargs="$plusargs +wrong_expected"
elif [ $# -gt 0 ]; then
  echo "usage: tests/run_layers.sh [--wrong-expected]"
  exit 2
fi

build=build/tb/layers
mkdir -p "$build"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# File list
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v \
               RM_IHPSG13_2P_512x32_c2_bm_bist.v; do
    echo "$sram/$model"
  done
  echo "tb/models/sg13g2_slgcp_1.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo "tb/syn_ref_pkg.sv"
  echo "tests/layers_tb.sv"
} > "$build/files.f" || { echo "run_layers: FAIL, no file list"; exit 1; }

# One run per setting
failed=0
for layers in 1 3; do
  log="$build/layers_$layers.log"
  timeout 600 $SIMULATOR -f "$build/files.f" --top layers_tb -GLAYERS=$layers $plusargs > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    echo "run_layers: L = $layers FAIL (exit $status) ${verdict:-no verdict}; see $log"
    grep -m 3 'BENCH FAIL' "$log"
    failed=1
  else
    grep '^L = ' "$log"
    echo "run_layers: L = $layers PASS"
  fi
done
exit $failed
