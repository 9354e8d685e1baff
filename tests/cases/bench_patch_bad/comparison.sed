# ==============================================================================
# comparison.sed - cycle goal check made inclusive
# ==============================================================================
s/^    if (figure > GOAL_CYCLES) begin$/    if (figure >= GOAL_CYCLES) begin/
