# ==============================================================================
# checks.tcl - stage checks that stop the flow
# ==============================================================================

set check_failures {}

proc check_fail {message} {
    lappend ::check_failures $message
    puts "CHECK FAIL: $message"
}

# A stage ends with this. Its database is saved under the stage name only if
# every check passed, and otherwise beside it for debugging.
proc finish_stage {stage} {
    set count [llength $::check_failures]
    if {$count > 0} {
        save_stage ${stage}_failed
        puts "$stage: $count check(s) failed"
        exit 1
    }
    save_stage $stage
    puts "$stage: checks passed"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# A constraint that names a missing object is only a warning to the reader,
# so the output of read_sdc is searched for warnings and errors.
proc read_constraints {sdc} {
    if {![file readable $sdc]} {
        check_fail "constraints $sdc not readable"
        return
    }
    with_output_to_variable sdc_output {
        read_sdc $sdc
    }
    puts -nonewline $sdc_output
    foreach line [split $sdc_output "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            check_fail "constraints: $line"
        }
    }
}

# Spare scan flops have their clock pins tied low and so are the one kind of
# unclocked register allowed. A warning passes only when every pin that it
# lists is such a clock pin.
set spare_clock_pattern {spare_*_flop_*/CLK}

proc check_constrained {} {
    with_output_to_variable setup_output {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    puts -nonewline $setup_output
    set warning ""
    set listed {}
    foreach line [concat [split $setup_output "\n"] [list "end of output"]] {
        if {[string match "  *" $line] && $warning ne ""} {
            lappend listed [string trim $line]
            continue
        }
        if {$warning ne ""} {
            set spares_only [expr {[llength $listed] > 0 &&
                [regexp {unclocked register/latch pins} $warning]}]
            foreach pin $listed {
                if {![string match $::spare_clock_pattern $pin]} {
                    set spares_only 0
                }
            }
            if {$spares_only} {
                puts "timing setup: [llength $listed] unclocked pins, all spare flop clocks tied low"
            } else {
                check_fail "timing setup: $warning"
            }
            set warning ""
            set listed {}
        }
        if {[regexp -nocase {warning|error} $line]} {
            set warning $line
        }
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [block_macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            check_fail "macro $name is [$inst getPlacementStatus], not fixed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            check_fail "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            check_fail "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                check_fail "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $box]
    }
    # A derivative on other macros names them, with their counts, in its
    # settings.
    set expected 14
    if {[info exists ::macro_masters]} {
        set expected [tcl::mathop::+ {*}[lmap {kind master_name count} $::macro_masters {set count}]]
    }
    if {[llength [block_macros]] != $expected} {
        check_fail "[llength [block_macros]] macros found, $expected expected"
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
proc check_cells_placed {} {
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced > 0} {
        check_fail "$unplaced instances are not placed"
    }
}

proc check_ports_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
                set placed 1
            }
        }
        if {!$placed} {
            check_fail "port [$bterm getName] has no pin"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 20} {
                    check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open > 20} {
        check_fail "$open supply pins in all are not on a supply net"
    }
}

proc check_grid {stage {floorplanning 0}} {
    set options {}
    if {$floorplanning} {
        set options -floorplanning
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options \
                -error_file [report_file ${stage}_grid_$net.rpt]} message]} {
            check_fail "power grid $net: $message"
        }
    }
}

# Each supply pin shape of a macro must carry a via of the macro grid, as the
# grid check of the power net does not look inside a pin that has several
# unconnected shapes.
proc check_macro_supply_vias {via_bottom_layer} {
    set vias_of_net [dict create]
    foreach inst [block_macros] {
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {[$mterm getSigType] ni {POWER GROUND} || $net eq "NULL"} {
                continue
            }
            set net_name [$net getName]
            if {![dict exists $vias_of_net $net_name]} {
                dict set vias_of_net $net_name [grid_vias $net $via_bottom_layer]
            }
            set vias [dict get $vias_of_net $net_name]
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set box [odb::Rect]
                    $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                    $transform apply $box
                    set reached 0
                    foreach via $vias {
                        lassign $via x0 y0 x1 y1
                        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
                            set reached 1
                            break
                        }
                    }
                    if {!$reached} {
                        check_fail "[$inst getName]/[$mterm getName] has a shape at ([$box xMin] [$box yMin]) that no grid via reaches"
                    }
                }
            }
        }
    }
}

proc grid_vias {net bottom_layer} {
    set vias {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom_layer} {
                lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $vias
}
