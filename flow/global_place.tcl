# ==============================================================================
# global_place.tcl - global placement around the fixed macros
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 5_pdn
read_constraints $::env(SDC_FUNC)
set_wire_models
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis buffers were chosen without places, so they are taken out and
# repair buffers the placed nets again.
remove_buffers

# ------------------------------------------------------------------------------
# Pin registers
# ------------------------------------------------------------------------------
# Each register that a macro output feeds, or that drives a macro input with
# no logic between, is put just outside the halo at its pin and held there
# while the rest is placed, because the SRAM access leaves about 1 ns.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {int($macro_halo * $dbu)}]
set pin_registers {}
foreach macro [block_macros] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set registers {}
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
                    lappend registers [$load getInst]
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
                lappend registers [$driver getInst]
            }
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] + [$pin_box yMax] > [$box yMin] + [$box yMax]} {
            set y [expr {[$box yMax] + $halo + $row_height}]
        } else {
            set y [expr {[$box yMin] - $halo - 2 * $row_height}]
        }
        foreach register $registers {
            if {[$register getPlacementStatus] eq "FIRM"} {
                continue
            }
            $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
            $register setPlacementStatus FIRM
            lappend pin_registers $register
        }
    }
}
puts "[llength $pin_registers] pin registers held beside the macros"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Padding spreads the folding unit over its region at low density.
set_placement_padding -instances [get_cells $east_region_module.*] \
    -left $east_region_padding -right $east_region_padding

# Timing-driven placement can be turned off in the settings, because its
# repair passes have stalled on this kit with scan flops in.
set options [list -density $place_density]
if {$place_timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

foreach register $pin_registers {
    $register setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

check_cells_placed
check_ports_placed
check_macros
check_constrained
finish_stage 6_gpl
