# ==============================================================================
# pins.tcl - ports by interface and edge
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] footprint.tcl]

load_stage 3_scan_swap
read_constraints $::env(SDC_FUNC)
set_wire_models

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([$die xMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Pin plan of a released footprint
# ------------------------------------------------------------------------------
# A grade that fits a released revision's footprint gets every signal pin
# from that revision's plan (scripts/footprint_plan.py): the same layer,
# shape and place, so the top sees the same pins in the same order.
proc place_planned_pins {path} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set plan  [read_footprint_plan $path]
    if {[dict get $plan units] != [$block getDbUnitsPerMicron]} {
        check_fail "pin plan: [dict get $plan units] units per um, the layout has [$block getDbUnitsPerMicron]"
    }
    set die [$block getDieArea]
    set layout_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$layout_die ne [dict get $plan die]} {
        check_fail "pin plan: die [dict get $plan die], the layout's is $layout_die"
    }
    set planned {}
    foreach entry [dict get $plan pins] {
        lassign $entry name layer_name x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            check_fail "pin plan: no port $name"
            continue
        }
        set layer [$tech findLayer $layer_name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        # DEF's FIXED is the database's FIRM
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        lappend planned $name
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getName] ni $planned} {
            check_fail "port [$bterm getName] has no place in the pin plan"
        }
    }
    puts "pin plan: [llength $planned] pins placed from $path"
}

if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
    place_planned_pins $::env(PIN_PLAN)
} else {
    # ------------------------------------------------------------------------------
    # Windows
    # ------------------------------------------------------------------------------
    # Windows are given from the core corner, and pins stand on the die edge.
    set port_names [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        $bterm getName
    }]
    set assigned {}
    foreach window $pin_windows {
        lassign $window interface edge begin end patterns
        set names {}
        foreach pattern $patterns {
            set matched [lsearch -all -inline -glob $port_names $pattern]
            if {$matched eq ""} {
                check_fail "$interface: no port matches $pattern"
            }
            lappend names {*}$matched
        }
        lappend assigned {*}$names
        if {$edge in {top bottom}} {
            set offset $core_x
        } else {
            set offset $core_y
        }
        set_io_pin_constraint -pin_names $names \
            -region $edge:[expr {$begin + $offset}]-[expr {$end + $offset}]
        puts [format "%-11s %-6s %7.1f %7.1f %3d ports" $interface $edge $begin $end [llength $names]]
    }

    foreach name $port_names {
        if {$name ni $assigned} {
            check_fail "port $name belongs to no pin window"
        }
    }

    # The north edge east of the weight block is kept for the syndrome stream of
    # the second revision.
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -exclude top:[expr {$pin_free_top_from + $core_x}]-$die_width \
        -min_distance 2 -min_distance_in_tracks
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
check_ports_placed
check_macros
check_constrained
finish_stage 4_pins
