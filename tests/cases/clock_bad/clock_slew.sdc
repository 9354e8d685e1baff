# ==============================================================================
# clock_slew.sdc - functional constraints with an unmet clock slew limit
# ==============================================================================
# The tree's leaves aim at about 90 ps at the slow corner, so a limit of
# 50 ps on clock paths must fail scripts/clock_check.py at every pin it
# reads over it.

source [file join [file dirname [info script]] .. .. .. constraints marcy_syn_func.sdc]

set_max_transition 0.050 -clock_path [all_clocks]
