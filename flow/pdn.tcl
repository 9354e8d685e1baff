# ==============================================================================
# pdn.tcl - rails, macro straps and supply pins
# ==============================================================================
# TopMetal2 belongs to the top and carries nothing here, so its 5 um spacing
# rule for wide parallel lines (TM2.bR) has nothing to act on in this block.

source [file join [file dirname [info script]] load.tcl]

load_stage 4_pins

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
# The SRAM array supply is the core supply in this block.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins. They cross the macros, which
# block only Metal1 to Metal4.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset -starts_with POWER
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# Metal5 straps lie only over the SRAMs, so the channels keep their Metal5
# tracks for signals. The VDD! pins near the pin edge are short, so the first
# VDD strap sits in that band whichever way the macro is turned.
foreach {grid orientations offset} [list \
        macro_pins_south {R0 MY}  $macro_strap_offset_r0 \
        macro_pins_north {MX R180} $macro_strap_offset_mx] {
    define_pdn_grid -name $grid -macro -cells {RM_IHPSG13_.*} -orient $orientations \
        -voltage_domains CORE
    add_pdn_stripe -grid $grid -layer $macro_strap_layer -width $macro_strap_width \
        -pitch $macro_strap_pitch -offset $offset -starts_with POWER
    add_pdn_connect -grid $grid -layers [list Metal4 $macro_strap_layer]
    add_pdn_connect -grid $grid -layers [list $macro_strap_layer $top_strap_layer]
}

pdngen

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
check_supply_pins
check_grid 5_pdn 1
check_macro_supply_vias Metal4
check_macros
finish_stage 5_pdn
