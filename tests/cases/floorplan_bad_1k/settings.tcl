# ==============================================================================
# settings.tcl - eight-macro outline grown past its area and aspect
# ==============================================================================
# Read after eight_macro/settings.tcl. These targets round to a die of
# 2,669.76 x 1,644.30 um: 4.39 mm2 at 1.624 to 1, over the 3,800,000 um2 and
# outside the 1.45 to 1.55 of the derivative, so scripts/check_floorplan.py
# --eight-macro must fail. Both sides exceed those of any outline within the
# goal, so the pin windows of the derivative's settings stay inside the core.

set core_width_target      2650.0
set core_height_target     1625.0
