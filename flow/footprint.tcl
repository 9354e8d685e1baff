# ==============================================================================
# footprint.tcl - reader of a released revision's pin and spare plan
# ==============================================================================
# The plan is written by scripts/footprint_plan.py from a routed revision's
# DEF. flow/pins.tcl takes its pins, flow/place.tcl its spare cells.

proc read_footprint_plan {path} {
    set plan [dict create pins {} spares {} ties {}]
    set handle [open $path r]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [lrange $line 1 end]
        switch -- [lindex $line 0] {
            units { dict set plan units [lindex $fields 0] }
            die   { dict set plan die $fields }
            pin   { dict lappend plan pins $fields }
            spare { dict lappend plan spares $fields }
            tie   { dict lappend plan ties $fields }
            default { error "footprint plan $path: unread line: $line" }
        }
    }
    close $handle
    return $plan
}


# Spare cells of the plan, made and put at their planned places, with their
# tie nets. Legalization later moves them to the nearest free sites. They and
# their nets are dont_touch, so that repair neither sizes nor removes them.
proc place_planned_spares {path} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set plan  [read_footprint_plan $path]
    set made {}
    foreach entry [dict get $plan spares] {
        lassign $entry name master_name x y orientation
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            check_fail "spare plan: no master $master_name"
            continue
        }
        if {[$block findInst $name] ne "NULL"} {
            check_fail "spare plan: $name exists already"
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        # DEF orientations by their database names
        $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90} $orientation]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend made $inst
    }
    set nets {}
    foreach entry [dict get $plan ties] {
        set net_name [lindex $entry 0]
        set net [odb::dbNet_create $block $net_name]
        foreach pin [lrange $entry 1 end] {
            lassign [split $pin /] inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                check_fail "spare plan: no pin $pin"
                continue
            }
            [$inst findITerm $pin_name] connect $net
        }
        lappend nets $net
    }
    foreach inst $made {
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts "spare plan: [llength $made] cells and [llength $nets] tie nets from $path"
    return $made
}
