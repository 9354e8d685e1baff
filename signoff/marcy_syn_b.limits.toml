# Marcy-SYN second stepping sign-off limits, from the specification
# Revisions B, C and D: the base's figures with the new top's ciphertext and syndrome budgets

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                          # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3.0                      # static drop per rail

[routing]
top_layer        = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"         # TopMetal2 belongs to the top

[timing]
max_delay_ns = 8.70                    # crossings and asynchronous inputs

# Clocks by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets by interface, percent of the delay's clock (second stepping's top)
[[timing.port]]
name       = ["wt_valid", "wt_data*", "wt_last"]
modes      = ["func"]
input_pct  = [0.0, 45.0]

[[timing.port]]
name       = ["ct_valid", "ct_data*", "ct_last"]
modes      = ["func"]
input_pct  = [0.0, 50.0]

[[timing.port]]
name       = ["syn_valid", "syn_data*", "syn_last"]
modes      = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at the boundary
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, from the sustained workload, at three layers per pass
[[goal]]
figure = "bench_ciphertext_cycles"
max    = 3300

# Outline frozen at RTL freeze: 2,736 x 1,833 um die, 53% utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
max    = 5020000
