# ==============================================================================
# marcy_syn_b_shift.sdc - revision B scan shift mode constraints
# ==============================================================================

source [file join [file dirname [info script]] marcy_syn_shift.sdc]

# ------------------------------------------------------------------------------
# Revision B port budgets
# ------------------------------------------------------------------------------
# The shift period takes the same shares as the functional one, so the
# ciphertext inputs and the syndrome outputs get half of it here too.
set core_in_50  [expr {0.50 * $core_period}]
set core_out_50 [expr {0.50 * $core_period}]

set cipher_inputs [get_ports {ct_valid ct_last ct_data[*]}]
set_input_delay  {*}$core_outside -max $core_in_50  $cipher_inputs
set_output_delay {*}$core_outside -max $core_out_50 $stream_outputs
