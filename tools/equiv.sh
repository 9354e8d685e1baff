#!/usr/bin/env bash
# ==============================================================================
# equiv.sh - eqcheck of one netlist against the RTL
# ==============================================================================

set -euo pipefail

name=$1
netlist=$2
# "scan" holds scan_en low and takes scan_out off both designs
scan=${3:-}

: "${DESIGN:?}" "${BUILD:?}" "${RTL_FILES:?}" "${LAYERS_PER_PASS:?}"
: "${PDK_LIB_SLOW:?}" "${SRAM_LIBS_SLOW:?}" "${SYNTH_STAGES:?}"
equiv=${EQUIV:-eqcheck}
synth=${SYNTH:-gatesyn}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

for file in "$netlist" $RTL_FILES $PDK_LIB_SLOW $SRAM_LIBS_SLOW; do
  [[ -r $file ]] || { echo "equiv $name: $file is missing" >&2; exit 1; }
done
[[ -d $SYNTH_STAGES ]] || { echo "equiv $name: no stages in $SYNTH_STAGES" >&2; exit 1; }

# ------------------------------------------------------------------------------
# Work folder
# ------------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its own folder, and the
# build folder is usually a link, so it runs in the resolved folder with every
# input copied one level below.
root=$(pwd -P)
mkdir -p "$BUILD/equiv/$name"
work=$(cd "$BUILD/equiv/$name" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$SYNTH_STAGES" "$work/in/stages"

libs=()
lib_list=""
for lib in $PDK_LIB_SLOW $SRAM_LIBS_SLOW; do
  libs+=(--lib "$lib")
  lib_list+="${lib_list:+, }'$lib'"
done

sources=()
for file in $RTL_FILES; do
  sources+=("$root/$file")
done

# ------------------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------------------
remove=()
constants=""
if [[ $scan == scan ]]; then
  remove=(--remove-port scan_out)
  constants="constants: {scan_en: 0}"
  # The chains drive scan_out, which the RTL ties low. The port becomes a
  # plain wire in the copy so that both sides lack it.
  python3 - "$netlist" "$work/in/net.v" "$DESIGN" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"module {top} not found in {source}")
ports = [port.strip() for port in match.group(2).split(",")]
if "scan_out" not in ports:
    sys.exit(f"scan_out is not a port of {top}")
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:match.start(2)] + kept + text[match.end(2):]
text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no output declaration of scan_out")
open(target, "w").write(text)
PY
else
  cp "$netlist" "$work/in/net.v"
fi

"$synth" ref --top "$DESIGN" -G "LAYERS_PER_PASS=$LAYERS_PER_PASS" "${libs[@]}" \
    "${remove[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
$constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Exit 0 is the only pass. A difference is 1 and no answer is 2 or more.
status=0
(cd "$work" && "$equiv" --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -n 5 "$work/run.log"
if [[ $status -ne 0 ]]; then
  echo "equiv $name: FAIL (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "equiv $name: PASS"
