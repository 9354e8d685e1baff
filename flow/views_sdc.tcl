# ==============================================================================
# views_sdc.tcl - mode constraints for the timing models
# ==============================================================================

# The timing model would count the boundary driving cell into every arc, the
# clock ports' too, and the top applies its own drivers on top of that. The
# committed constraints are therefore read as they stand, with each
# set_driving_cell skipped. The mode file is named by VIEWS_SDC.
rename set_driving_cell views_kept_set_driving_cell
proc set_driving_cell {args} {
    puts "views: set_driving_cell skipped on [llength [lindex $args end]] ports"
}

source $::env(VIEWS_SDC)

rename set_driving_cell {}
rename views_kept_set_driving_cell set_driving_cell
