# ==============================================================================
# settings.tcl - compact derivative layout settings
# ==============================================================================
# Plain "set name value" lines that replace the base's settings of the same
# name. Lengths are in um from the core's southwest corner.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 434 rows of 3.78 um by 5,118 sites of 0.48 um: a die of 2,476.8 x 1,663.2 um
set core_width_target      2456.7
set core_height_target     1641.0

set bank_column_x          {120.0 1310.4}
set bank_column_bottom     15.12
set bank_column_top        1067.6
set bank_channel           80.0

set weight_block_y         1149.12
set weight_channel         100.0
set weight_gap_x           1161.6
set weight_gap             120.0

# Ciphertext pair in the weight rows, west of the weight block
set cipher_pair_x          128.16
set cipher_pair_y          1149.12
set cipher_channel         100.0

set east_region_x          1996.0
set stream_region_size     260.0
set east_region_padding    2

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The pin plan places every pin. These windows hold the planned places.
set pin_windows {
    {core_clock  left    20.0  100.0  {core_clk core_rst_n}}
    {sequencer   left   320.0  380.0  {seq_start seq_done}}
    {ciphertext  left   560.0  600.0  {ct_valid ct_ready ct_data* ct_last}}
    {key_setup   top     20.0   80.0  {wt_valid wt_ready wt_data* wt_last}}
    {syndromes   right 1540.0 1600.0  {syn_valid syn_ready syn_data* syn_last}}
    {ring        bottom  10.0   60.0  {ring_clk ring_rst_n ring_i_* ring_o_*}}
    {test        bottom 970.0 1120.0  {test_mode scan_en scan_in* scan_out*}}
}
