# ==============================================================================
# uncommented.sdc - a crossing cut with no reason given
# ==============================================================================

create_clock -name core_clk -period 8.70 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
