# ==============================================================================
# settings.tcl - eight-macro derivative layout settings
# ==============================================================================
# Plain "set name value" lines that replace the base's settings of the same
# name. Lengths are in um from the core's southwest corner.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 406 rows of 3.78 um by 4,805 sites of 0.48 um: a die of 2,326.56 x
# 1,557.36 um
set core_width_target      2306.5
set core_height_target     1535.0

set macro_masters {
    bank   RM_IHPSG13_2P_1024x32_c2_bm_bist 4
    weight RM_IHPSG13_1P_1024x64_c2_bm_bist 2
    cipher RM_IHPSG13_1P_512x16_c2_bm_bist  2
}
set macro_plan_script      eight_macro/macros.tcl

set bank_pair_x            {120.0 1266.0}
set bank_pair_y            15.0
set bank_channel           85.0

# Weight macros in the north row, pins south toward the band. The
# ciphertext pair stands at the row's west end as a stacked facing pair, not
# side by side, so that the weight macros end 324 um short of the east edge.
# Side by side, they left an 88 um column for the traffic between the two
# parts of the folding unit, where the first placement asked up to 564% of
# the routing.
set north_row_y            961.0
set cipher_arrangement     stacked
set cipher_row_x           120.0
set cipher_spacing         0.0
set cipher_channel         70.0
set weight_row_x           {373.0 1198.0}

# The second half of the folding unit's store takes the north strip east of
# the split and the corner beside the weight macros, the rest of the unit
# the east region below the north row. The weight intake keeps the strip
# west of the split.
set north_strip_split_x    1200.0
set north_region_module    {u_fold_unit.g_bank\[1\]}
set stream_region_size     260.0
set east_region_padding    2

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# Each read port's capture registers get a tree of their own, so that all of
# them fit the 0.1 ns window after their macro's clock pin, and pass_sched's
# leaf a tap of its own, balanced against the array's gated branch.
set local_target_taps      1
# The first trims of the read ports came out 0.01 to 0.02 ns lower at the
# end of the stage, so the pads aim at the window's middle.
set local_target_aim       0.05

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The pin plan places every pin. These windows hold the planned places.
set pin_windows {
    {core_clock  left    20.0  100.0  {core_clk core_rst_n}}
    {sequencer   left   320.0  380.0  {seq_start seq_done}}
    {ciphertext  left   560.0  600.0  {ct_valid ct_ready ct_data* ct_last}}
    {key_setup   top    330.0  390.0  {wt_valid wt_ready wt_data* wt_last}}
    {syndromes   right 1440.0 1520.0  {syn_valid syn_ready syn_data* syn_last}}
    {ring        bottom  10.0   60.0  {ring_clk ring_rst_n ring_i_* ring_o_*}}
    {test        bottom 970.0 1120.0  {test_mode scan_en scan_in* scan_out*}}
}
