# ==============================================================================
# rev_b.tcl - revision B syndrome pins by ECO on the routed base
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

set base_build $build
set build [file join $base_build eco_b]
file mkdir [file join $build reports]

read_db [file join $base_build 12_final.odb]
set_wire_models
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Modes, scenes and parasitics
# ------------------------------------------------------------------------------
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

set rules_file $::env(RCX_RULES)
define_process_corner -ext_model_index 0 $rules_file

proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::rules_file
    write_spef [file join $::build $name.spef]
    read_spef [file join $::build $name.spef]
}

proc report_scenes {title} {
    set lines {}
    foreach scene [sta::scenes] {
        lappend lines [format "%-10s %-6s %-11s setup %8.3f ns   tns %9.3f ns   hold %8.3f ns   hold tns %9.3f ns" \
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

# ------------------------------------------------------------------------------
# Base record
# ------------------------------------------------------------------------------
# Fill is removed and placed again, so it is no part of the record.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# One line for each cell, then one for each clock net with its driver first
# and its sorted loads, for eco/count_changes.py.
proc write_inventory {path} {
    set out [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} {
            continue
        }
        lassign [$inst getLocation] x y
        puts $out "cell [$inst getName] $master $x $y [$inst getOrient]"
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver -
        set loads {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set driver $pin
            } else {
                lappend loads $pin
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            } else {
                lappend loads [$bterm getName]
            }
        }
        puts $out "clock [$net getName] $driver [join [lsort $loads]]"
    }
    close $out
}

write_inventory [file join $build base_inventory.txt]

set base_cells [dict create]
set base_status [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        continue
    }
    dict set base_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    dict set base_status [$inst getName] [$inst getPlacementStatus]
}

set base_touch_cells [lmap inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst getName
}]
set base_touch_nets [lmap net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    $net getName
}]

extract_and_read eco_b_base
set summary [report_scenes "base"]

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------
set stream_outputs [get_ports {syn_valid syn_last syn_data[*]}]
set stream_inputs  [get_ports {syn_ready}]
set cipher_inputs  [get_ports {ct_valid ct_last ct_data[*]}]

# Worst setup and hold slack, in ns, of the paths on the moved and rebudgeted
# ports in one scene
proc port_slacks {scene} {
    set slacks {}
    foreach delay {max min} {
        set worst 1e9
        foreach ends [list \
                [list -to $::stream_outputs] [list -from $::stream_inputs] [list -from $::cipher_inputs]] {
            set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$ends \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            foreach path $paths {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
        lappend slacks $worst
    }
    return $slacks
}

proc report_ports {title} {
    set lines {}
    foreach scene [sta::scenes] {
        lassign [port_slacks [$scene name]] setup hold
        lappend lines [format "%-10s %-6s %-11s ports setup %8.3f ns   ports hold %8.3f ns" \
            $title [sta::scene_mode_name $scene] [$scene name] $setup $hold]
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

set summary [concat $summary [report_ports "base"]]

# ------------------------------------------------------------------------------
# Changed cells and their wires
# ------------------------------------------------------------------------------
# Cells that the ECO did not add, resize or move are locked, so that only the
# changed ones find new sites. New cells inside the east region join its group
# first, or legalization would push them out of it.
proc changed_cells {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} {
            continue
        }
        if {![dict exists $::base_cells $name]} {
            lappend changed $inst
            continue
        }
        if {[list $master {*}[$inst getLocation] [$inst getOrient]] ne [dict get $::base_cells $name]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc place_changed_cells {} {
    set changed [dict create]
    foreach inst [changed_cells] {
        dict set changed [$inst getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::base_status $name] && ![dict exists $changed $name]} {
            $inst setPlacementStatus LOCKED
        }
    }
    adopt_region_cells
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::base_status $name]} {
            $inst setPlacementStatus [dict get $::base_status $name]
        }
    }
    return [changed_cells]
}

# Each net on a moved pin or on a changed cell is routed again from nothing.
proc clear_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc nets_of_cells {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Syndrome pins on the north edge
# ------------------------------------------------------------------------------
# West to east: syn_valid, syn_ready and syn_last, then the data bits in
# ascending order. The window is measured from the core corner, like the
# base pin windows.
set north_pins {syn_valid syn_ready syn_last}
for {set bit 0} {$bit < 52} {incr bit} {
    lappend north_pins "syn_data\[$bit\]"
}
set north_begin 2146.0
set north_end   2610.0

set core     [$block getCoreArea]
set die      [$block getDieArea]
set core_x   [expr {double([$core xMin]) / $dbu}]
set die_top  [expr {double([$die yMax]) / $dbu}]
set pin_pitch [expr {($north_end - $north_begin) / [llength $north_pins]}]

# Layout open for changes
remove_fillers
global_route -start_incremental

set moved_nets {}
set index 0
foreach name $north_pins {
    set x [expr {$core_x + $north_begin + ($index + 0.5) * $pin_pitch}]
    set layer [lindex $pin_layers_vertical [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -force_to_die_boundary
    lappend moved_nets [[$block findBTerm $name] getNet]
    incr index
}
clear_wires $moved_nets

# ------------------------------------------------------------------------------
# Output buffers at the new pins
# ------------------------------------------------------------------------------
# Every stream output gets a buffer in the top row below its new pin, which
# keeps the port nets short and in pin order and gives the top a known
# driver. Most base outputs come straight from their registers, and a hold
# buffer that the base put on a path stays there. The port keeps its net,
# and the old driver and its other loads move to a new one.
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set port_buffers {}
foreach name $north_pins {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set tag [string map {[ _ ] {}} $name]
    set inner [odb::dbNet_create $block ${tag}_drive]
    foreach iterm [$net getITerms] {
        # The base keeps its own port buffers as they are; this one now
        # drives the new buffer instead of the pin.
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_master north_buffer_$tag]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net

    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$buffer_master getWidth]) / 2}]
    set y [expr {[$core yMax] - [$buffer_master getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
}
puts "output buffers added at the new pins: [llength $port_buffers]"

# ------------------------------------------------------------------------------
# Timing repair on the stream and ciphertext paths
# ------------------------------------------------------------------------------
# The moved nets are timed on placement estimates until they are routed. The
# margin covers the difference to their extracted wires.
estimate_parasitics -placement
set summary [concat $summary [report_scenes "moved"] [report_ports "moved"]]

set setup_margin 0.10
set worst_setup 1e9
foreach scene [sta::scenes] {
    set worst_setup [expr {min($worst_setup, [lindex [port_slacks [$scene name]] 0])}]
}

if {$worst_setup >= $setup_margin} {
    puts [format "port paths keep %.3f ns of setup slack, so nothing is repaired" $worst_setup]
} else {
    # Every cell and net outside the cones of the moved and rebudgeted ports
    # is held, and so is the clock tree inside them, so that repair only sizes
    # and buffers these paths.
    set cone_cells [concat \
        [get_fanin  -to   $stream_outputs -flat -only_cells] \
        [get_fanout -from [concat $stream_inputs $cipher_inputs] -flat -only_cells]]

    set repair_cells [dict create]
    foreach cell $cone_cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {!$on_clock} {
            dict set repair_cells [$inst getName] 1
        }
    }

    set repair_nets [dict create]
    foreach port [concat $stream_outputs $stream_inputs $cipher_inputs] {
        dict set repair_nets [get_full_name [get_nets -of_objects $port]] 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $repair_cells [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set repair_nets [[$iterm getNet] getName] 1
                }
            }
        } else {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $repair_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
        }
    }
    puts "repair may change [dict size $repair_cells] cells and [dict size $repair_nets] nets"

    repair_design
    repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach name $base_touch_cells {
        [$block findInst $name] setDoNotTouch 1
    }
    foreach name $base_touch_nets {
        [$block findNet $name] setDoNotTouch 1
    }
    set summary [concat $summary [report_scenes "repaired"] [report_ports "repaired"]]
}

# ------------------------------------------------------------------------------
# Legalization and wires of the changed cells
# ------------------------------------------------------------------------------
set changed [place_changed_cells]
clear_wires [concat $moved_nets [nets_of_cells $changed]]

global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set route_threads    4
set route_time_limit 5400
set antenna_cell     sg13g2_antennanp
set antenna_rounds   3

set_thread_count $route_threads

proc route_changes {} {
    detailed_route \
        -bottom_routing_layer $::signal_layer_bottom \
        -top_routing_layer $::signal_layer_top \
        -droute_end_iter 64 \
        -droute_time_limit $::route_time_limit \
        -output_drc [report_file eco_b_route_drc.rpt] \
        -verbose 1
}

route_changes

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The longer stream nets can break the ratios again. Each round places its
# diodes with the rest of the layout locked and routes what they touched.
set antenna_nets [check_antennas -report_file [report_file eco_b_antenna.rpt]]
for {set round 1} {$round <= $antenna_rounds && $antenna_nets > 0} {incr round} {
    puts "antenna round $round: $antenna_nets nets"
    global_route -start_incremental
    repair_antennas $antenna_cell
    set before [changed_cells]
    set changed [place_changed_cells]
    clear_wires [nets_of_cells [lmap inst $changed {
        if {$inst in $before} continue
        set inst
    }]]
    global_route -end_incremental
    global_connect
    route_changes
    set antenna_nets [check_antennas -report_file [report_file eco_b_antenna.rpt]]
}

set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"
puts "antenna nets: $antenna_nets"
if {$violations > 0} {
    check_fail "detailed route ends with $violations violations"
}
if {$antenna_nets > 0} {
    check_fail "$antenna_nets nets break the antenna rules"
}

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
check_supply_pins
check_cells_placed
check_ports_placed

# ------------------------------------------------------------------------------
# Final timing and reports
# ------------------------------------------------------------------------------
extract_and_read 12_final
set summary [concat $summary [report_scenes "eco"] [report_ports "eco"]]

foreach scene [sta::scenes] {
    set setup [sta::worst_slack_scene $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    if {$setup < 0 || $hold < 0} {
        check_fail [format "scene %s misses timing: setup %.3f ns, hold %.3f ns" \
            [$scene name] [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    }
}

write_inventory [file join $build eco_inventory.txt]

set report [open [report_file eco_b_summary.rpt] w]
foreach line $summary {
    puts $report $line
}
close $report

with_output_to_variable paths {
    report_checks -path_delay max -to $stream_outputs -group_path_count 5 -fields {slew cap fanout}
    report_checks -path_delay max -from $stream_inputs -group_path_count 2 -fields {slew cap fanout}
    report_checks -path_delay max -from $cipher_inputs -group_path_count 5 -fields {slew cap fanout}
    report_checks -path_delay min -to $stream_outputs -group_path_count 5
    report_checks -path_delay max -group_path_count 5
    report_checks -path_delay min -group_path_count 5
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open [report_file eco_b_paths.rpt] w]
puts $report $paths
close $report

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
finish_stage 12_final
write_verilog -remove_cells $fill_cells [file join $build 12_final.v]
