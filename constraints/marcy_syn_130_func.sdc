# ==============================================================================
# marcy_syn_130_func.sdc - speed grade 130 functional mode constraints
# ==============================================================================
# Revision B's functional constraints at a core period of 7.69 ns (130 MHz).
# The period is the one variable: the port budgets take their shares of it,
# and every bound of one core period (crossings, hold register capture,
# reset ports, lockup paths) is this period.
set core_clk_period 7.69

source [file join [file dirname [info script]] marcy_syn_b_func.sdc]
