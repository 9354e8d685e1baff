#!/usr/bin/env bash
# ==============================================================================
# cell_models.sh - simulation models of the kit's cells
# ==============================================================================

set -euo pipefail

liberty=$1
output=$2
synth=${SYNTH:-gatesyn}

[[ -r $liberty ]] || { echo "cell_models: $liberty is missing" >&2; exit 1; }
rm -f "$output"

# Cells whose function Liberty does not give (clock gates, the bus holder)
# get no model and are reported as UTIL-014. The caller supplies their models.
"$synth" models --lib "$liberty" -o "$output"

[[ -s $output ]] || { echo "cell_models: $synth wrote no $output" >&2; exit 1; }
