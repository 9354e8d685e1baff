# ==============================================================================
# rev_c.tcl - revision C status crossing and spares by ECO
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

set base_build $build
set build [file join $base_build eco_c]
file mkdir [file join $build reports]

read_db [file join $base_build eco_b 12_final.odb]
set_wire_models
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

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
# Revision B record
# ------------------------------------------------------------------------------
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

extract_and_read eco_c_base
set summary [report_scenes "rev_b"]

# ------------------------------------------------------------------------------
# Layout open for changes
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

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

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Functional patch
# ------------------------------------------------------------------------------
# eco/cone_diff.py compares the revision B netlist's synthesis with revision
# C's and writes the changed register inputs with their cones. New registers
# keep their synthesized names, and the cone cells and nets are named eco_c_*.
set edits_file $::env(ECO_C_EDITS)
set edits [open $edits_file]
set edit_lines [split [read $edits] "\n"]
close $edits

set new_cells {}
set new_nets [dict create]
set cell_names [dict create]
set touched_nets {}
set tie_count 0
set peers [dict create]
set port_nets {}

proc edit_net {id} {
    if {![dict exists $::new_nets $id]} {
        dict set ::new_nets $id [odb::dbNet_create $::block eco_c_net_$id]
    }
    return [dict get $::new_nets $id]
}

proc edit_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        check_fail "no master $name for the patch"
        exit 1
    }
    return $master
}

proc source_net {kind args} {
    switch -- $kind {
        net {
            return [edit_net [lindex $args 0]]
        }
        port {
            set bterm [$::block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                check_fail "no port [lindex $args 0] for the patch"
                exit 1
            }
            # Every input port meets its buffer first, so a new load joins
            # the net behind the buffer.
            set net [$bterm getNet]
            set loads [$net getITerms]
            while {[llength $loads] == 1 &&
                    [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                set net [[$buffer findITerm X] getNet]
                set loads [$net getITerms]
                set loads [lmap iterm $loads {
                    if {[$iterm isOutputSignal]} continue
                    set iterm
                }]
            }
            lappend ::port_nets [$net getName]
            return $net
        }
        register {
            lassign $args name pin
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                check_fail "no register $name for the patch"
                exit 1
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $::block eco_c_net_q[incr ::tie_count]]
            }
            return [$iterm getNet]
        }
        const {
            set value [lindex $args 0]
            set master [edit_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set output [expr {$value ? "L_HI" : "L_LO"}]
            set tie [odb::dbInst_create $::block $master eco_c_tie_[incr ::tie_count]]
            lappend ::new_cells $tie
            set net [odb::dbNet_create $::block eco_c_net_tie_$::tie_count]
            [$tie findITerm $output] connect $net
            return $net
        }
    }
    check_fail "unknown source $kind in the patch"
    exit 1
}

set clock_pins {}
foreach line $edit_lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [split $line " "]
    switch -- [lindex $words 0] {
        register {
            lassign $words - name master
            set inst [odb::dbInst_create $block [edit_master $master] $name]
            lappend new_cells $inst
        }
        cell {
            lassign $words - index master
            set short [string map {sg13g2_ {}} $master]
            set inst [odb::dbInst_create $block [edit_master $master] eco_c_${short}_$index]
            dict set cell_names $index $inst
            lappend new_cells $inst
        }
        peers {
            dict set peers [lindex $words 1] [lrange $words 2 end]
        }
    }
}

foreach line $edit_lines {
    set words [split $line " "]
    if {[lindex $words 0] ne "pin"} {
        continue
    }
    lassign $words - owner name pin kind
    set rest [lrange $words 5 end]
    switch -- $owner {
        register { set inst [$block findInst $name] }
        cell     { set inst [dict get $cell_names $name] }
        existing { set inst [$block findInst $name] }
    }
    if {$inst eq "NULL"} {
        check_fail "no instance $name for the patch"
        exit 1
    }
    set iterm [$inst findITerm $pin]
    if {$kind eq "clock"} {
        lappend clock_pins [list $iterm [lindex $rest 0]]
        continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched_nets $old
        $iterm disconnect
    }
    $iterm connect [source_net $kind {*}$rest]
    puts "patch $owner $name/$pin -> [[$iterm getNet] getName]"
}

# New cells start at the mean place of the cells on their nets, which are
# revisited so that a chain of new cells follows its placed end. Ports count
# only for a cell with no other neighbour, so that the new registers sit by
# the registers that they reset and take a leaf net there.
proc pin_places {inst} {
    set places [cell_places $inst 0]
    if {[llength $places] == 0} {
        set places [cell_places $inst 1]
    }
    return $places
}

proc cell_places {inst with_ports} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {!$with_ports && ([llength [$net getBTerms]] > 0 || [$net getName] in $::port_nets)} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced] && [$neighbour getMaster] ne "NULL" &&
                    ![[$neighbour getMaster] isBlock] && [$net getITermCount] < 40} {
                lappend places [center_of $neighbour]
            }
        }
        if {!$with_ports} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $places
}

for {set round 0} {$round < 200} {incr round} {
    foreach inst $new_cells {
        set places [pin_places $inst]
        if {[llength $places] == 0} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        place_at $inst [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    }
}

# A new register joins the leaf net of the nearest register of its clock, so
# the tree keeps every buffer and only that net gains a sink.
foreach entry $clock_pins {
    lassign $entry iterm clock
    lassign [center_of [$iterm getInst]] x y
    set best ""
    set best_distance 1e30
    foreach name [dict get $peers $clock] {
        set peer [$block findInst $name]
        if {$peer eq "NULL"} {
            continue
        }
        set net [[$peer findITerm CLK] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        lassign [center_of $peer] peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        check_fail "no leaf net of $clock for [[$iterm getInst] getName]"
        exit 1
    }
    $iterm connect $best
    lappend touched_nets $best
    puts [format "patch clock [[$iterm getInst] getName]/CLK -> [$best getName], %.1f um from its nearest sink" \
        [expr {$best_distance / double($dbu)}]]
}

set touched_net_names [lsort -unique [lmap net $touched_nets {$net getName}]]

# Cells whose outputs no longer drive anything are removed, and then the
# cells that only drove them.
set removed_cells {}
set candidates $touched_net_names
while {[llength $candidates] > 0} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
            continue
        }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength $drivers] != 1} {
            continue
        }
        set driver [lindex $drivers 0]
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend next [$input getName]
            }
        }
        lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    set candidates $next
}
set touched_net_names [lmap name $touched_net_names {
    if {[$block findNet $name] eq "NULL"} continue
    set name
}]
puts "patch cells added: [llength $new_cells], removed: [llength $removed_cells]"
foreach removed $removed_cells {
    puts "patch removed $removed"
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Clusters of common gates and a scan flop for later metal-only changes, on a
# regular grid over the core and closer together at the crossings and control
# by the ring pins, the pass scheduler and the stream stage. Every input,
# clock and reset pins included, is tied low, and outputs are left open.
set spare_mix {
    inv    sg13g2_inv_1
    inv    sg13g2_inv_1
    buf    sg13g2_buf_1
    nand2  sg13g2_nand2_1
    nor2   sg13g2_nor2_1
    ao21   sg13g2_a21oi_1
    xor2   sg13g2_xor2_1
    mux2   sg13g2_mux2_1
    flop   sg13g2_sdfrbpq_1
}
set spare_grid_columns  6
set spare_grid_rows     4
set spare_offset        30.0
set spare_units {
    control  {u_cfg_regs u_ring_node u_status_sync u_ctrl_sync u_core_status} 6
    schedule {u_pass_sched}                                                   5
    stream   {u_fold_unit.u_syn_out}                                          5
}

set core [$block getCoreArea]

# Standard cell places, to move a target off the macros onto the rows
set row_places {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getName] ni $fill_cells} {
        lappend row_places [center_of $inst]
    }
}

proc nearest_row_place {x y} {
    set best [list $x $y]
    set best_distance 1e30
    foreach place $::row_places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $place
        }
    }
    return $best
}

set targets {}
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_grid_columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_grid_rows}]
        lappend targets [list grid [nearest_row_place $x $y]]
    }
}

foreach {unit prefixes count} $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string first "$prefix." $name] == 0} {
                lassign [center_of $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        check_fail "no cells of $unit for the spares"
        exit 1
    }
    set center_x [expr {$sum_x / $members}]
    set center_y [expr {$sum_y / $members}]
    set radius [expr {$spare_offset * $dbu}]
    for {set index 0} {$index < $count} {incr index} {
        set angle [expr {6.283185 * $index / $count}]
        set x [expr {$center_x + $radius * cos($angle)}]
        set y [expr {$center_y + $radius * sin($angle)}]
        lappend targets [list $unit [nearest_row_place $x $y]]
    }
    puts [format "spares near %s: %d clusters around %.1f %.1f um" $unit $count \
        [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]
}

set tie_master [edit_master sg13g2_tielo]
set spare_cells {}
set cluster 0
foreach target $targets {
    lassign $target unit place
    lassign $place x y
    set tag [format "spare_%02d" $cluster]
    set ties {}
    foreach side {0 1} {
        set tie [odb::dbInst_create $block $tie_master ${tag}_tie_$side]
        set net [odb::dbNet_create $block ${tag}_low_$side]
        [$tie findITerm L_LO] connect $net
        lappend ties $net
        lappend spare_cells $tie
    }
    set index 0
    set pin_count 0
    foreach {kind master_name} $spare_mix {
        set inst [odb::dbInst_create $block [edit_master $master_name] ${tag}_${kind}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                    $iterm connect [lindex $ties [expr {$pin_count % 2}]]
                    incr pin_count
                }
            }
        }
        lappend spare_cells $inst
        incr index
    }
    set offset 0
    foreach inst [lrange $spare_cells end-[expr {[llength $spare_mix] / 2 + 1}] end] {
        place_at $inst [expr {$x + $offset}] $y
        set offset [expr {$offset + [[$inst getMaster] getWidth] + 2 * [[$db findMaster sg13g2_fill_1] getWidth]}]
    }
    incr cluster
}
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
puts "spare cells: [llength $spare_cells] in $cluster clusters"

# ------------------------------------------------------------------------------
# Legalization with revision B locked
# ------------------------------------------------------------------------------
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
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::base_status [$inst getName]]} {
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

set changed [place_changed_cells]
foreach inst $changed {
    if {[dict exists $base_cells [$inst getName]]} {
        check_fail "revision B cell [$inst getName] moved or changed"
    }
}
# Every net that gained or lost a pin is routed again, the leaf nets of the
# new registers among them, and so are the nets of the spares.
set rerouted_names [lsort -unique [concat $touched_net_names \
    [lmap net [concat [nets_of_cells $new_cells] [nets_of_cells $spare_cells]] {$net getName}]]]
set rerouted {}
foreach name $rerouted_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend rerouted $net
    }
}
clear_wires $rerouted
puts "nets to route: [llength $rerouted]"

estimate_parasitics -placement
set summary [concat $summary [report_scenes "placed"]]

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
        -output_drc [report_file eco_c_route_drc.rpt] \
        -verbose 1
}

route_changes

# A new sink's leaf net is routed again by the router, and its wire is checked
# against the clock check after extraction.
set antenna_nets [check_antennas -report_file [report_file eco_c_antenna.rpt]]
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
    set antenna_nets [check_antennas -report_file [report_file eco_c_antenna.rpt]]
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
set summary [concat $summary [report_scenes "eco"]]

foreach scene [sta::scenes] {
    set setup [sta::worst_slack_scene $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    if {$setup < 0 || $hold < 0} {
        check_fail [format "scene %s misses timing: setup %.3f ns, hold %.3f ns" \
            [$scene name] [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    }
}

write_inventory [file join $build eco_inventory.txt]

set report [open [report_file eco_c_summary.rpt] w]
foreach line $summary {
    puts $report $line
}
puts $report "nets rerouted: [llength $rerouted]"
puts $report "spare cells: [llength $spare_cells]"
close $report

# Paths through the changed cones: the new registers and the inputs that the
# patch rewired
set patched_pins {}
foreach line $edit_lines {
    set words [split $line " "]
    if {[lindex $words 0] eq "pin" && [lindex $words 1] eq "existing"} {
        lappend patched_pins "[lindex $words 2]/[lindex $words 3]"
    }
}
proc sta_name {name} {
    return [string map {\[ \\[ \] \\] * \\* ? \\?} $name]
}
set patched_pins [lmap pin $patched_pins {sta_name $pin}]
set patched_registers [lmap inst $new_cells {
    if {![[$inst getMaster] isSequential]} continue
    sta_name [$inst getName]
}]
with_output_to_variable paths {
    report_checks -path_delay max -through [get_pins $patched_pins] -group_path_count 5 -endpoint_path_count 5
    report_checks -path_delay max -from [get_cells $patched_registers] -group_path_count 5 -endpoint_path_count 5
    report_checks -path_delay max -to [get_cells $patched_registers] -group_path_count 5 -endpoint_path_count 5
    report_checks -path_delay min -through [get_pins $patched_pins] -group_path_count 5 -endpoint_path_count 5
    report_checks -path_delay min -from [get_cells $patched_registers] -group_path_count 5 -endpoint_path_count 5
    report_checks -path_delay min -to [get_cells $patched_registers] -group_path_count 5 -endpoint_path_count 5
    report_checks -path_delay max -group_path_count 5
    report_checks -path_delay min -group_path_count 5
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open [report_file eco_c_paths.rpt] w]
puts $report $paths
close $report

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
finish_stage 12_final
write_verilog -remove_cells $fill_cells [file join $build 12_final.v]
