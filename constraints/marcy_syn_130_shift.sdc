# ==============================================================================
# marcy_syn_130_shift.sdc - speed grade 130 scan shift mode constraints
# ==============================================================================
# Revision B's shift constraints. The shift clock stays at 40 ns; the bounds
# of one functional core period (reset ports) take the grade's 7.69 ns.
set core_clk_period 7.69

source [file join [file dirname [info script]] marcy_syn_b_shift.sdc]
