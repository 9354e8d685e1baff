# ==============================================================================
# rev_d.tcl - revision D REV register on spares
# ==============================================================================
# ECO_D_STEP selects the session: patch, route or final.

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

set base_build $build
set eco_c      [file join $base_build eco_c]
set build      [file join $eco_c eco_d]
file mkdir [file join $build reports]

set step        $::env(ECO_D_STEP)
set spare_map   $::env(ECO_D_SPARE_MAP)
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set changed_list [file join $build changed_nets.txt]

# ------------------------------------------------------------------------------
# Timing set-up
# ------------------------------------------------------------------------------
proc read_modes {} {
    set ::clock_tree_built 1
    set slow_libraries [lmap library [get_libs *slow*] {get_name $library}]
    set fast_libraries [lmap library [get_libs *fast*] {get_name $library}]
    set_mode func
    read_constraints $::env(SDC_FUNC)
    set_mode shift
    define_scene shift_slow -mode shift -liberty $slow_libraries
    define_scene shift_fast -mode shift -liberty $fast_libraries
    read_constraints $::env(SDC_SHIFT)
    set_mode func
}

proc extract_and_read {name} {
    define_process_corner -ext_model_index 0 $::env(RCX_RULES)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $::build $name.spef]
    read_spef [file join $::build $name.spef]
}

proc report_scenes {title} {
    set lines {}
    foreach scene [sta::scenes] {
        lappend lines [format "%-8s %-6s %-11s setup %8.3f ns   tns %9.3f ns   hold %8.3f ns   hold tns %9.3f ns" \
            $title [sta::scene_mode_name $scene] [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

proc sta_name {name} {
    return [string map {\[ \\[ \] \\] * \\* ? \\?} $name]
}

# Paths into bit 2 of the ring output byte and from the decode's registers,
# which are the ring path that the change lengthens
proc report_ring_path {path} {
    set endpoint [sta_name {u_ring_node.ring_o_data[2]$_DFF_PP0_/D}]
    set starts [lmap bit {0 1 2 3 4 5 6 7} {sta_name "u_ring_node.reg_addr\[$bit\]\$_DFFE_PP0P_"}]
    lappend starts [sta_name {u_ring_node.stage_replace_q$_DFF_PP0_}]
    with_output_to_variable text {
        foreach scene [sta::scenes] {
            puts "scene [$scene name]"
            report_checks -path_delay max -to [get_pins $endpoint] -scenes [list [$scene name]] -format end
            report_checks -path_delay min -to [get_pins $endpoint] -scenes [list [$scene name]] -format end
        }
        report_checks -path_delay max -to [get_pins $endpoint] -group_path_count 3
        report_checks -path_delay min -to [get_pins $endpoint] -group_path_count 3
        report_checks -path_delay max -from [get_cells $starts] -group_path_count 5
        report_checks -path_delay min -from [get_cells $starts] -group_path_count 5
    }
    set out [open $path w]
    puts $out $text
    close $out
}

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------
proc read_spare_map {path} {
    set rows {}
    set in [open $path]
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 5} {
            check_fail "spare map: cannot read '$line'"
            continue
        }
        lappend rows $line
    }
    close $in
    return $rows
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        check_fail "spare map: no cell $name"
    }
    return $inst
}

proc tie_net {net} {
    return [expr {$net ne "NULL" && [regexp {^spare_[0-9]+_low_[01]$} [$net getName]]}]
}

# ==============================================================================
# Patch
# ==============================================================================
if {$step eq "patch"} {
    read_db [file join $eco_c 12_final.odb]
    set block [ord::get_db_block]

    # --------------------------------------------------------------------------
    # Map checks
    # --------------------------------------------------------------------------
    set rows [read_spare_map $spare_map]
    set spares {}
    foreach row $rows {
        lassign $row net_name cell pin master role
        set inst [find_inst $cell]
        if {$inst eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            check_fail "spare map: $cell is [[$inst getMaster] getName], not $master"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            check_fail "spare map: $cell has no pin $pin"
            continue
        }
        set net [$iterm getNet]
        switch -glob -- $role {
            driver {
                if {$net eq "NULL" || [$net getName] ne $net_name || ![$iterm isOutputSignal]} {
                    check_fail "spare map: $cell/$pin does not drive $net_name"
                }
            }
            spare {
                if {![string match spare_* $cell]} {
                    check_fail "spare map: $cell is not a spare"
                }
                if {$cell ni $spares} {
                    lappend spares $cell
                }
            }
            load:* {
                set old [string range $role 5 end]
                if {$net eq "NULL" || [$net getName] ne $old || ![$iterm isInputSignal]} {
                    check_fail "spare map: $cell/$pin is not a load of $old"
                }
            }
            default {
                check_fail "spare map: role $role of $cell/$pin"
            }
        }
    }

    # A spare is free when every input lies on its cluster's tie net and no
    # output is connected.
    foreach cell $spares {
        set inst [find_inst $cell]
        if {![$inst isDoNotTouch]} {
            check_fail "spare $cell has lost its dont_touch, so it may be in use"
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                check_fail "spare $cell is not free: [[$iterm getMTerm] getName] drives [$net getName]"
            }
            if {[$iterm isInputSignal] && ![tie_net $net]} {
                check_fail "spare $cell is not free: [[$iterm getMTerm] getName] is not tied"
            }
        }
    }
    if {[llength $::check_failures] > 0} {
        puts "patch: [llength $::check_failures] map check(s) failed, nothing changed"
        exit 1
    }
    puts "spare map: [llength $rows] rows, [llength $spares] spares free"

    # --------------------------------------------------------------------------
    # Connections
    # --------------------------------------------------------------------------
    foreach cell $spares {
        [find_inst $cell] setDoNotTouch 0
    }
    set changed {}
    foreach row $rows {
        lassign $row net_name cell pin master role
        if {$role eq "driver"} {
            continue
        }
        set inst [find_inst $cell]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old getName] ni $changed} {
                lappend changed [$old getName]
            }
            $iterm disconnect
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            puts "patch new net $net_name"
        }
        $iterm connect $net
        if {$net_name ni $changed} {
            lappend changed $net_name
        }
        puts "patch $cell/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
    }

    # Every net that gained or lost a pin is routed again, tie nets included,
    # and no other.
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set out [open $changed_list w]
    puts $out [join [lsort $changed] "\n"]
    close $out
    puts "nets to route: [llength $changed]"

    write_db [file join $build patched.odb]
    write_def [file join $build patched.def]
    puts "patch: checks passed"
    exit 0
}

# ==============================================================================
# Route
# ==============================================================================
# Every other net becomes special with its routed shapes as special wiring,
# so the router sees them as fixed metal and routes only the changed nets.
if {$step eq "route"} {
    read_db [file join $build patched.odb]
    set block [ord::get_db_block]

    set in [open $changed_list]
    set changed [split [string trim [read $in]] "\n"]
    close $in

    set held_nets {}
    set shapes 0
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $changed} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        lappend held_nets $net
    }
    puts "held nets: [llength $held_nets] with $shapes shapes"

    set_routing_layers -signal Metal2-Metal3
    global_route -verbose
    set_thread_count $::env(ECO_D_ROUTE_THREADS)
    detailed_route \
        -bottom_routing_layer Metal2 \
        -top_routing_layer Metal3 \
        -droute_end_iter 64 \
        -output_drc [report_file eco_d_route_drc.rpt] \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "router violations: $violations"
    if {$violations > 0} {
        check_fail "the changed nets route with $violations violations"
    }

    # Layers of the new wiring
    set layers {}
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            check_fail "$name has no wire after routing"
            continue
        }
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layer_name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
            } else {
                set layer_name [[$shape getTechLayer] getName]
            }
            dict incr layers $layer_name
        }
    }
    dict for {layer_name count} $layers {
        puts [format "route layer %-16s %5d shapes" $layer_name $count]
    }

    set antenna_nets [check_antennas -report_file [report_file eco_d_antenna.rpt]]
    puts "antenna nets: $antenna_nets"
    if {$antenna_nets > 0} {
        check_fail "$antenna_nets changed nets break the antenna rules"
    }
    if {[llength $::check_failures] > 0} {
        puts "route: [llength $::check_failures] check(s) failed"
        exit 1
    }
    # Only the changed nets are read from this DEF. The held shapes are taken
    # off first, since DEF cannot carry special wires of odd width.
    foreach net $held_nets {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
    write_def [file join $build routed_scratch.def]
    puts "route: checks passed"
    exit 0
}

# ==============================================================================
# Final
# ==============================================================================
# The spliced DEF is the layout. It is read into a database of its own for
# timing, the netlist and the hand-off views.
if {$step eq "final"} {
    read_physical_views
    read_def [file join $build 12_final.def]
    set_wire_models
    set block [ord::get_db_block]
    read_modes

    extract_and_read 12_final
    set summary [report_scenes "eco_d"]
    foreach scene [sta::scenes] {
        set setup [sta::worst_slack_scene $scene max]
        set hold  [sta::worst_slack_scene $scene min]
        if {$setup < 0 || $hold < 0} {
            check_fail [format "scene %s misses timing: setup %.3f ns, hold %.3f ns" \
                [$scene name] [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
        }
    }
    report_ring_path [report_file eco_d_ring_path.rpt]
    with_output_to_variable paths {
        report_checks -path_delay max -group_path_count 5
        report_checks -path_delay min -group_path_count 5
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set out [open [report_file eco_d_paths.rpt] w]
    puts $out $paths
    close $out

    set out [open [report_file eco_d_summary.rpt] w]
    puts $out [join $summary "\n"]
    close $out

    check_placement
    check_cells_placed
    check_ports_placed
    if {[llength $::check_failures] > 0} {
        puts "final: [llength $::check_failures] check(s) failed"
        exit 1
    }
    write_db [file join $build 12_final.odb]
    write_verilog -remove_cells $fill_cells [file join $build 12_final.v]
    puts "final: checks passed"
    exit 0
}

# Revision C's ring path from its own layout, for the record
if {$step eq "before"} {
    read_db [file join $eco_c 12_final.odb]
    set_wire_models
    read_modes
    read_spef [file join $eco_c 12_final.spef]
    report_scenes "eco_c"
    report_ring_path [report_file eco_c_ring_path.rpt]
    exit 0
}

puts "unknown step $step"
exit 1
