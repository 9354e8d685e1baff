# ==============================================================================
# settings.tcl - weight channel narrowed below the floorplan's width
# ==============================================================================
# Read after flow/settings.tcl. The weight channel carries about 190 nets on
# Metal3 and Metal5 and needs 120 um, so scripts/check_floorplan.py must fail.

set weight_channel         90.0
