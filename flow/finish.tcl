# ==============================================================================
# finish.tcl - fill, final timing and the hand-off views
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# The routed database, or its repair where the build has one
if {[info exists ::env(ROUTED_ECO)] && $::env(ROUTED_ECO) eq "1"} {
    load_stage 11_eco
} else {
    load_stage 11_route
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fill only. The kit's decap cells break rule M1.b beside some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fill_cells
global_connect
check_placement
check_supply_pins

# ------------------------------------------------------------------------------
# Modes, scenes and parasitics
# ------------------------------------------------------------------------------
# The extraction rules are the kit's nominal ones. Sign-off widens them for
# its slow and fast corners, so these figures are a little optimistic at
# slow and pessimistic at fast.
set rules_file $::env(RCX_RULES)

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

# The scenes of both modes exist before the parasitics are read, so that
# every scene gets them.
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
write_spef [file join $build 12_final.spef]
read_spef [file join $build 12_final.spef]

# ------------------------------------------------------------------------------
# Final reports
# ------------------------------------------------------------------------------
set fill_count 0
set cell_count 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} {
        incr fill_count
        continue
    }
    if {[$master isBlock]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [block_macros] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary {}
foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set mode [lindex {func shift} [string match shift_* $scene_name]]
    lappend summary [format "%-6s %-11s setup %8.3f ns   tns %9.3f ns   hold %8.3f ns   hold tns %9.3f ns" \
        $mode $scene_name \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
lappend summary [format "%-24s %10d" "standard cells" $cell_count]
lappend summary [format "%-24s %10d" "fill cells" $fill_count]
lappend summary [format "%-24s %10.0f um2" "standard cell area" $cell_area]
lappend summary [format "%-24s %10.0f um2" "macro area" $macro_area]
lappend summary [format "%-24s %10.0f um2" "core area" $core_area]
lappend summary [format "%-24s %10.1f %%" "utilization" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set report [open [report_file 12_final_summary.rpt] w]
foreach line $summary {
    puts $line
    puts $report $line
}
close $report

set scene_names [lmap scene [sta::scenes] {$scene name}]
with_output_to_variable paths {
    report_checks -path_delay max -scenes $scene_names -group_path_count 5 -fields {slew cap fanout}
    report_checks -path_delay min -scenes $scene_names -group_path_count 5 -fields {slew cap fanout}
    report_clock_skew -scenes slow
    report_clock_latency -scenes slow
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open [report_file 12_final_paths.rpt] w]
puts $report $paths
close $report
report_design_area

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Sign-off extracts its own parasitics and writes its own netlist. This one
# leaves out the fill cells, which have no logic.
write_verilog -remove_cells $fill_cells [file join $build 12_final.v]

check_cells_placed
finish_stage 12_final
