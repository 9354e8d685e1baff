# ==============================================================================
# added_line.sed - a localparam added after GOAL_CYCLES
# ==============================================================================
/^  localparam int          GOAL_CYCLES    = [0-9_]*;$/a\
  localparam int          GOAL_MARGIN    = 104;
