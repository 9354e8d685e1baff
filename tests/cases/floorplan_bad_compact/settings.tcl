# ==============================================================================
# settings.tcl - compact outline grown past its area and aspect
# ==============================================================================
# Read after compact/settings.tcl. These targets round to a die of
# 2,720.16 x 1,719.90 um: 4.68 mm2 at 1.582 to 1, over the 4,120,000 um2 and
# outside the 1.45 to 1.55 of the derivative, so scripts/check_floorplan.py
# --compact must fail.

set core_width_target      2700.0
set core_height_target     1700.0
