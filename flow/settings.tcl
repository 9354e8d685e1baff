# ==============================================================================
# settings.tcl - layout settings by stage
# ==============================================================================
# Plain "set name value" lines only: scripts/check_floorplan.py reads them too.
# Lengths are in um, measured from the core's southwest corner.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Frozen with the RTL: (709,318 um2 of cells after routing + 1,896,229 um2 of
# macros) / 0.53 = 4.92 mm2 of core at 1.5 to 1
set core_width_target      2716.0
set core_height_target     1811.0
# Rounded up to whole sites and rows
set core_margin            10.0
set site_name              CoreSite

set macro_halo             10.0

set bank_column_x          {300.0 1460.0}
set bank_column_bottom     20.0
set bank_column_top        1129.0
set bank_channel           110.0

set weight_block_y         1227.0
set weight_channel         120.0
set weight_gap_x           1180.0
set weight_gap             120.0

set cipher_pair_x          40.0
set cipher_pair_y          600.0
set cipher_channel         70.0

set east_region_x          2146.0
set east_region_module     u_fold_unit
# The stream output stage sits in the northeast corner, within 300 um of the
# east pins of the base and the north pins of revision B
set stream_region_module   u_fold_unit.u_syn_out
set stream_region_size     260.0
# Sites kept free beside each cell of the region, for about 35 % density
set east_region_padding    3

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Windows are interface, edge, begin, end, port patterns.
set pin_windows {
    {core_clock  left    20.0   60.0  {core_clk core_rst_n}}
    {sequencer   left   330.0  370.0  {seq_start seq_done}}
    {ciphertext  left   380.0  580.0  {ct_valid ct_ready ct_data* ct_last}}
    {key_setup   top     40.0  380.0  {wt_valid wt_ready wt_data* wt_last}}
    {syndromes   right 1230.0 1730.0  {syn_valid syn_ready syn_data* syn_last}}
    {ring        bottom  20.0  155.0  {ring_clk ring_rst_n ring_i_* ring_o_*}}
    {test        bottom 155.0  290.0  {test_mode scan_en scan_in* scan_out*}}
}
set pin_free_top_from      2146.0
set pin_layers_horizontal  {Metal3 Metal5}
set pin_layers_vertical    {Metal2 Metal4}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width             0.44
set top_strap_layer        TopMetal1
set top_strap_width        2.2
set top_strap_pitch        50.4
set top_strap_offset       20.0
set macro_strap_layer      Metal5
set macro_strap_width      6.0
set macro_strap_pitch      40.0
# First VDD strap above the lower edge, for pins south (R0) and north (MX)
set macro_strap_offset_r0  12.0
set macro_strap_offset_mx  16.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set signal_layer_bottom    Metal2
set signal_layer_top       Metal5
set supply_layer_top       TopMetal1
# Global-route capacity held back per layer. Metal2 and Metal3 are held back
# most, because crowding them slows detailed routing, but only so far that
# the bank channel mouths still route on the remaining capacity.
set layer_adjustments {
    {Metal2 0.40}
    {Metal3 0.30}
    {Metal4 0.15}
    {Metal5 0.15}
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chain_count       8
set scan_balance_pct       5.0
set scan_lockup_cell       sg13g2_dllrq_1
set scan_swap_cells {
    {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
    {sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
    {sg13g2_dfrbp_1  sg13g2_sdfrbp_1}
    {sg13g2_dfrbp_2  sg13g2_sdfrbp_2}
}
# About the mean distance between scan flops
set scan_band_width        20.0
set scan_enable_port       scan_en
set scan_max_fanout        8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density          0.60
set place_timing_driven    1
set tie_cells              {sg13g2_tiehi sg13g2_tielo}
set dont_use_cells         {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set setup_target_ns        -0.435
set buffer_cell            sg13g2_buf_4
