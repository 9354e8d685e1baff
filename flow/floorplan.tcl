# ==============================================================================
# floorplan.tcl - outline, rows, macros and keep-outs
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_netlist
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core is a whole number of rows and sites, so macro and row grids agree.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_rows   [expr {int(floor($core_height_target / $row_height))}]
set core_sites  [expr {int(floor($core_width_target / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x      [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set core_y      [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "core %.2f x %.2f um, %d rows of %d sites, die %.2f x %.2f um" \
    $core_width $core_height $core_rows $core_sites $die_width $die_height]

# Tracks on the cells' grid, sites across and Metal1 pitch up, from the core corner
set track_pitch_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset [expr {fmod($core_x, $site_width)}] -x_pitch $site_width \
        -y_offset [expr {fmod($core_y, $track_pitch_y)}] -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------------------
# Macro grid positions
# ------------------------------------------------------------------------------
proc snap_x {x} {
    expr {$::core_x + round($x / $::site_width) * $::site_width}
}
proc snap_x_up {x} {
    expr {$::core_x + ceil($x / $::site_width - 1e-9) * $::site_width}
}
proc snap_y_up {y} {
    expr {$::core_y + ceil($y / $::row_height - 1e-9) * $::row_height}
}
proc snap_y {y} {
    expr {$::core_y + round($y / $::row_height) * $::row_height}
}

# The edge that holds a master's signal pins, read from its LEF view
proc pin_edge {master} {
    set low  1e12
    set high -1e12
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set low  [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
            }
        }
    }
    if {$high < [$master getHeight] / 2} {
        return south
    }
    if {$low > [$master getHeight] / 2} {
        return north
    }
    error "pins of [$master getName] lie on more than one long edge"
}

# Orientations that turn a master's pins up (lower macro) or down (upper macro)
proc facing_orientations {master} {
    if {[pin_edge $master] eq "south"} {
        return {MX R0}
    }
    return {R0 MX}
}

# Macros by kind, ordered by the last index in their hierarchical name
set macro_kinds {
    bank   RM_IHPSG13_2P_512x32_c2_bm_bist 8
    weight RM_IHPSG13_1P_512x64_c2_bm_bist 4
    cipher RM_IHPSG13_1P_512x16_c2_bm_bist 2
}
# A derivative on other macros names them, with their counts, in its
# settings.
if {[info exists macro_masters]} {
    set macro_kinds $macro_masters
}
foreach {kind master_name count} $macro_kinds {
    set found {}
    foreach inst [block_macros] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set numbers [regexp -all -inline {\d+} [$inst getName]]
        lappend found [list [lindex $numbers end] [$inst getName] $inst]
    }
    if {[llength $found] != $count} {
        error "$kind: [llength $found] instances of $master_name, $count expected"
    }
    set indices [lsort -unique [lmap item $found {lindex $item 0}]]
    if {[llength $indices] == $count} {
        set found [lsort -integer -index 0 $found]
    } else {
        set found [lsort -dictionary -index 1 $found]
    }
    set macros($kind) [lmap item $found {lindex $item 2}]
}

# A derivative whose macros stand in another arrangement names a script in
# its settings that places them and sets its own keep-outs and regions.
set own_plan [expr {[info exists macro_plan_script] && $macro_plan_script ne ""}]
if {$own_plan} {
    source $macro_plan_script
    set placements [plan_macro_placements]
} else {
    set bank_master   [[lindex $macros(bank) 0] getMaster]
    set weight_master [[lindex $macros(weight) 0] getMaster]
    set cipher_master [[lindex $macros(cipher) 0] getMaster]
    set bank_width    [expr {double([$bank_master getWidth]) / $dbu}]
    set bank_height   [expr {double([$bank_master getHeight]) / $dbu}]
    set weight_width  [expr {double([$weight_master getWidth]) / $dbu}]
    set weight_height [expr {double([$weight_master getHeight]) / $dbu}]
    set cipher_height [expr {double([$cipher_master getHeight]) / $dbu}]

    # Bank columns: two facing pairs each, back to back in the middle
    set pair_bottoms [list $bank_column_bottom \
        [expr {$bank_column_top - 2 * $bank_height - $bank_channel}]]
    set placements {}
    foreach inst $macros(bank) index {0 1 2 3 4 5 6 7} {
        set column [expr {$index / 4}]
        set pair   [expr {($index % 4) / 2}]
        set upper  [expr {$index % 2}]
        set x      [snap_x [lindex $bank_column_x $column]]
        set lower_y [snap_y [lindex $pair_bottoms $pair]]
        if {$upper} {
            set y [snap_y_up [expr {$lower_y - $core_y + $bank_height + $bank_channel}]]
        } else {
            set y $lower_y
        }
        lappend placements [list $inst $x $y [lindex [facing_orientations $bank_master] $upper]]
    }

    # Weight block: two facing rows, split by the gap over the array column
    set weight_x0 [snap_x [expr {$weight_gap_x - $weight_width}]]
    set weight_x1 [snap_x_up [expr {$weight_x0 - $core_x + $weight_width + $weight_gap}]]
    set weight_y0 [snap_y $weight_block_y]
    set weight_y1 [snap_y_up [expr {$weight_y0 - $core_y + $weight_height + $weight_channel}]]
    foreach inst $macros(weight) index {0 1 2 3} {
        set x [lindex [list $weight_x0 $weight_x1] [expr {$index % 2}]]
        set upper [expr {$index / 2}]
        set y [lindex [list $weight_y0 $weight_y1] $upper]
        lappend placements [list $inst $x $y [lindex [facing_orientations $weight_master] $upper]]
    }

    # Ciphertext pair at the west edge
    set cipher_y0 [snap_y $cipher_pair_y]
    set cipher_y1 [snap_y_up [expr {$cipher_y0 - $core_y + $cipher_height + $cipher_channel}]]
    foreach inst $macros(cipher) upper {0 1} {
        set y [lindex [list $cipher_y0 $cipher_y1] $upper]
        lappend placements [list $inst [snap_x $cipher_pair_x] $y \
            [lindex [facing_orientations $cipher_master] $upper]]
    }
}

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------
foreach placement $placements {
    lassign $placement inst x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%-48s %-4s %9.2f %9.2f" [$inst getName] $orientation \
        [expr {$x - $core_x}] [expr {$y - $core_y}]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
proc um {value} {
    expr {int(round($value * $::dbu))}
}

if {$own_plan} {
    plan_keepouts
} else {
    # Weight gap carries the gated weights down and addresses up, so only
    # buffers may stand there.
    set gap_box [list [um [expr {$weight_x0 + $weight_width}]] [um $weight_y0] \
        [um $weight_x1] [um [expr {$weight_y1 + $weight_height}]]]
    set gap_blockage [odb::dbBlockage_create $block {*}$gap_box]
    $gap_blockage setSoft

    # Stream region in the northeast corner holds the syndrome output stage.
    set stream_x [expr {$core_x + $core_width - $stream_region_size}]
    set stream_y [expr {$core_y + $core_height - $stream_region_size}]
    set stream_region [odb::dbRegion_create $block stream_region]
    odb::dbBox_create $stream_region [um $stream_x] [um $stream_y] \
        [um [expr {$core_x + $core_width}]] [um [expr {$core_y + $core_height}]]
    $stream_region setRegionType INCLUSIVE
    set stream_group [odb::dbGroup_create $stream_region stream_group]
    set stream_cells {}
    foreach inst [$block getInsts] {
        if {[string match "${stream_region_module}.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $stream_group addInst $inst
            lappend stream_cells $inst
        }
    }
    if {[llength $stream_cells] == 0} {
        error "no cells of $stream_region_module"
    }
    puts "[llength $stream_cells] cells of $stream_region_module in the stream region"

    # East region holds the rest of the folding unit, with room left for repair
    # and the clock tree, around the stream region. Other cells may stand there
    # too, so that repair buffers of the unit's nets stay near it.
    set east_region [odb::dbRegion_create $block east_region]
    odb::dbBox_create $east_region [um [expr {$core_x + $east_region_x}]] [um $core_y] \
        [um [expr {$core_x + $core_width}]] [um $stream_y]
    odb::dbBox_create $east_region [um [expr {$core_x + $east_region_x}]] [um $stream_y] \
        [um $stream_x] [um [expr {$core_y + $core_height}]]
    $east_region setRegionType INCLUSIVE
    set east_group [odb::dbGroup_create $east_region east_group]
    set east_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match "${east_region_module}.*" [$inst getName]]} {
            $east_group addInst $inst
            lappend east_cells $inst
        }
    }
    if {[llength $east_cells] == 0} {
        error "no cells of $east_region_module"
    }
    puts "[llength $east_cells] cells of $east_region_module in the east region"
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
check_macros
check_constrained
finish_stage 2_floorplan
