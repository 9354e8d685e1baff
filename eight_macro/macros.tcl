# ==============================================================================
# macros.tcl - eight-macro derivative macro rows and regions
# ==============================================================================
# Sourced by flow/floorplan.tcl in place of the base's macro arrangement,
# with the outline, the snap procedures and macros(kind) already set.

# ------------------------------------------------------------------------------
# Macro places
# ------------------------------------------------------------------------------
proc master_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Bank pairs face each other across their channel, lower MX and upper R0.
# The north row stands with its pins south, toward the band.
proc plan_macro_placements {} {
    set placements {}
    set bank_master [[lindex $::macros(bank) 0] getMaster]
    set bank_height [lindex [master_size [lindex $::macros(bank) 0]] 1]
    set facing [facing_orientations $bank_master]
    foreach inst $::macros(bank) index {0 1 2 3} {
        set pair  [expr {$index / 2}]
        set upper [expr {$index % 2}]
        set x [snap_x [lindex $::bank_pair_x $pair]]
        set y [snap_y $::bank_pair_y]
        if {$upper} {
            set y [snap_y_up [expr {$y - $::core_y + $bank_height + $::bank_channel}]]
        }
        lappend placements [list $inst $x $y [lindex $facing $upper]]
    }

    # The ciphertext pair stands side by side in the row, pins south, or
    # stacked as a facing pair across its own channel.
    set row_y [snap_y $::north_row_y]
    set x [snap_x $::cipher_row_x]
    set y $row_y
    foreach inst $::macros(cipher) upper {0 1} {
        lassign [master_size $inst] width height
        set facing [facing_orientations [$inst getMaster]]
        if {$::cipher_arrangement eq "stacked"} {
            lappend placements [list $inst $x $y [lindex $facing $upper]]
            set y [snap_y_up [expr {$y - $::core_y + $height + $::cipher_channel}]]
        } else {
            lappend placements [list $inst $x $row_y [lindex $facing 1]]
            set x [snap_x_up [expr {$x - $::core_x + $width + $::cipher_spacing}]]
        }
    }
    foreach inst $::macros(weight) weight_x $::weight_row_x {
        set south [lindex [facing_orientations [$inst getMaster]] 1]
        lappend placements [list $inst [snap_x $weight_x] $row_y $south]
    }
    return $placements
}

# ------------------------------------------------------------------------------
# Keep-outs and regions
# ------------------------------------------------------------------------------
# Parts of box {x0 y0 x1 y1} outside box cut, in the same units
proc box_minus {box cut} {
    lassign $box x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $box]
    }
    set parts {}
    if {$cy0 > $y0} {
        lappend parts [list $x0 $y0 $x1 $cy0]
    }
    if {$cy1 < $y1} {
        lappend parts [list $x0 $cy1 $x1 $y1]
    }
    set band_y0 [expr {max($y0, $cy0)}]
    set band_y1 [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} {
        lappend parts [list $x0 $band_y0 $cx0 $band_y1]
    }
    if {$cx1 < $x1} {
        lappend parts [list $cx1 $band_y0 $x1 $band_y1]
    }
    return $parts
}

proc instance_box {inst} {
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
         [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]
}

# Cells whose names begin with the module's path and a dot, and that belong
# to no group yet
proc region_with_module {name boxes module} {
    set region [odb::dbRegion_create $::block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${name}_group]
    set count 0
    foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[string equal -length [string length $module.] $module. [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "no cells of $module"
    }
    puts [format "%d cells of %s in %s, %d boxes" $count $module $name [llength $boxes]]
}

proc plan_keepouts {} {
    set core_x1 [expr {$::core_x + $::core_width}]
    set core_y1 [expr {$::core_y + $::core_height}]
    lassign [instance_box [lindex $::macros(weight) 0]] - row_y0 west_x1 row_y1
    lassign [instance_box [lindex $::macros(weight) end]] east_x0 - weight_x1 -
    set bank_x1 [lindex [instance_box [lindex $::macros(bank) end]] 2]

    # The gap between the weight macros carries the weight write bus from
    # the north strip down to the band, so only buffers may stand there.
    set gap [odb::dbBlockage_create $::block [um $west_x1] [um $row_y0] [um $east_x0] [um $row_y1]]
    $gap setSoft
    puts [format "weight gap x %.2f to %.2f" [expr {$west_x1 - $::core_x}] [expr {$east_x0 - $::core_x}]]

    # Syndrome output stage in the northeast corner, by the syndrome pins
    set stream [list [expr {$core_x1 - $::stream_region_size}] [expr {$core_y1 - $::stream_region_size}] \
        $core_x1 $core_y1]
    region_with_module stream_region [list $stream] $::stream_region_module

    # One half of the folding unit's store takes the north strip east of the
    # split with the weight intake and the corner beside the weight macros,
    # and the rest of the unit the east region below the north row. Each
    # half of the store then has its gated clock tree over one compact area.
    set boxes {}
    foreach box [list [list [expr {$::core_x + $::north_strip_split_x}] $row_y1 $core_x1 $core_y1] \
                      [list $weight_x1 $row_y0 $core_x1 $row_y1]] {
        lappend boxes {*}[box_minus $box $stream]
    }
    region_with_module north_region $boxes $::north_region_module
    region_with_module east_region [list [list $bank_x1 $::core_y $core_x1 $row_y0]] $::east_region_module
}
