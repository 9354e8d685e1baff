# ==============================================================================
# blanket.sdc - functional constraints with a blanket hold cut
# ==============================================================================

source [file join [file dirname [info script]] .. .. .. constraints marcy_syn_func.sdc]

# Cuts every hold check of the block, which no exception may do.
set_false_path -hold
