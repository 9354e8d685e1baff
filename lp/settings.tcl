# ==============================================================================
# settings.tcl - low-power revision layout settings
# ==============================================================================
# Plain "set name value" lines that replace the base's settings of the same
# name.

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Timing-driven placement left 7,063 repair buffers in the first placed
# netlist, 6.5 mW on the workload, with +0.95 ns of setup at global route.
set place_timing_driven    0
