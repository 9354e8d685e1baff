# ==============================================================================
# marcy_syn_common.sdc - boundary, derates and budgets of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree state
# ------------------------------------------------------------------------------
# The mode file sets core_period, ring_period, core_clk_period (one functional
# core period, for the bounds of asynchronous inputs) and its case analysis
# before it sources this file, because the budgets below must follow them.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Clock uncertainty
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Boundary drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set core_in_40  [expr {0.40 * $core_period}]
set core_in_45  [expr {0.45 * $core_period}]
set core_out_40 [expr {0.40 * $core_period}]
set core_out_45 [expr {0.45 * $core_period}]
set ring_budget [expr {0.40 * $ring_period}]

# Ciphertext intake and sequencer
set west_inputs  [get_ports {ct_valid ct_last ct_data[*] seq_start}]
set west_outputs [get_ports {ct_ready seq_done}]
set_input_delay  {*}$core_outside -max $core_in_40  $west_inputs
set_input_delay  {*}$core_outside -min 0.0          $west_inputs
set_output_delay {*}$core_outside -max $core_out_40 $west_outputs
set_output_delay {*}$core_outside -min 0.0          $west_outputs

# Key setup
set key_inputs  [get_ports {wt_valid wt_last wt_data[*]}]
set key_outputs [get_ports {wt_ready}]
set_input_delay  {*}$core_outside -max $core_in_45  $key_inputs
set_input_delay  {*}$core_outside -min 0.0          $key_inputs
set_output_delay {*}$core_outside -max $core_out_40 $key_outputs
set_output_delay {*}$core_outside -min 0.0          $key_outputs

# Syndrome stream
set stream_inputs  [get_ports {syn_ready}]
set stream_outputs [get_ports {syn_valid syn_last syn_data[*]}]
set_input_delay  {*}$core_outside -max $core_in_40  $stream_inputs
set_input_delay  {*}$core_outside -min 0.0          $stream_inputs
set_output_delay {*}$core_outside -max $core_out_45 $stream_outputs
set_output_delay {*}$core_outside -min 0.0          $stream_outputs

# Register ring
set ring_inputs  [get_ports {ring_i_valid ring_i_data[*]}]
set ring_outputs [get_ports {ring_o_valid ring_o_data[*]}]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0          $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0          $ring_outputs

# Test controls and scan chains
set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max $core_in_40  $test_inputs
set_input_delay  {*}$core_outside -min 0.0          $test_inputs
set_output_delay {*}$core_outside -max $core_out_40 $test_outputs
set_output_delay {*}$core_outside -min 0.0          $test_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
set reset_ports [get_ports {core_rst_n ring_rst_n}]

# Both resets are asserted without a clock and released through a reset
# synchronizer, or straight from the pin under test_mode. They carry no input
# delay, so this bound is what keeps their recovery paths timed.
set_max_delay $core_clk_period -ignore_clock_latency -from $reset_ports

# Assertion is asynchronous, so no hold or removal relation to any clock
# exists at the pin.
set_false_path -hold -from $reset_ports
