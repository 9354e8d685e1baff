# ==============================================================================
# marcy_syn_b_func.sdc - revision B functional mode constraints
# ==============================================================================

source [file join [file dirname [info script]] marcy_syn_func.sdc]

# ------------------------------------------------------------------------------
# Revision B port budgets
# ------------------------------------------------------------------------------
# The solver moves above the block in the second stepping and takes half of
# the core period on each side. These replace the base delays of the same
# ports and clock, and every other budget stays as the base sets it.
set core_in_50  [expr {0.50 * $core_period}]
set core_out_50 [expr {0.50 * $core_period}]

set cipher_inputs [get_ports {ct_valid ct_last ct_data[*]}]
set_input_delay  {*}$core_outside -max $core_in_50  $cipher_inputs
set_output_delay {*}$core_outside -max $core_out_50 $stream_outputs
