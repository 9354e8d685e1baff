# ==============================================================================
# global_route.tcl - global routes, antenna repair and timing on routes
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 9_cts
set_wire_models
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Modes and scenes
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

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set antenna_cell     sg13g2_antennanp
set antenna_margin   30
set hold_margin      0.10
set congestion_turns 100
# Sign-off extracts the slow corner with 12% more capacitance than the
# nominal rules, and detailed routes run longer than their guides: margins of
# 10% and 20% left nets 16 ps and 1 ps over the slew limit, so slew and
# capacitance are repaired with 30% in hand. A configuration whose long
# nets come out slower after detailed routing sets more in
# GLOBAL_ROUTE_SLEW_MARGIN and GLOBAL_ROUTE_CAP_MARGIN.
set slew_margin      30
set cap_margin       30
if {[info exists ::env(GLOBAL_ROUTE_SLEW_MARGIN)] && $::env(GLOBAL_ROUTE_SLEW_MARGIN) ne ""} {
    set slew_margin $::env(GLOBAL_ROUTE_SLEW_MARGIN)
}
if {[info exists ::env(GLOBAL_ROUTE_CAP_MARGIN)] && $::env(GLOBAL_ROUTE_CAP_MARGIN) ne ""} {
    set cap_margin $::env(GLOBAL_ROUTE_CAP_MARGIN)
}

# Detailed routing starts only from a route with this much setup slack in
# every scene. The router repairs no setup, so a route that starts short
# stays short: the floor is above zero, not within a margin below it.
set setup_floor_ns   0.10

# Clock nets that reach no register or macro pin (the trunk and the upper
# levels of the trees) keep to Metal4 and Metal5, which have a quarter of
# the resistance of Metal2.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal4-Metal5

# The legalizer keeps every cell outside a region that is not in its group,
# so new buffers and diodes inside a region join its group first.
proc join_region_groups {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    break
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
with_output_to_variable route_output {
    global_route -congestion_iterations $congestion_turns \
        -congestion_report_file [report_file 10_grt_congestion.rpt] \
        -allow_congestion -verbose
}
puts $route_output

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The margin keeps the ratios 30% under the rule, so that detailed routes,
# which run a little longer than their guides, still pass.
set antenna_before [check_antennas -report_file [report_file 10_grt_antenna_before.rpt]]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antenna_after [check_antennas -report_file [report_file 10_grt_antenna.rpt]]
puts "antenna nets: $antenna_before before repair, $antenna_after after"

# ------------------------------------------------------------------------------
# Timing on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental

# The scan enable is a constant in both modes, and the repair leaves the
# slew and load of constant nets alone, so its case analysis is lifted while
# the design rules are repaired. Sign-off judges those nets in both modes.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $scan_enable_port]
}
set_mode func
puts "design rule repair: slew margin $slew_margin%, capacitance margin $cap_margin%"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_mode func
set_case_analysis 0 [get_ports $scan_enable_port]
set_mode shift
set_case_analysis 1 [get_ports $scan_enable_port]
set_mode func
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_region_groups
detailed_placement
with_output_to_variable incremental_output {
    global_route -end_incremental
}
puts $incremental_output
global_connect
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
set report [open [report_file 10_grt_timing.rpt] w]
set worst_setup 1e9
foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set mode [lindex {func shift} [string match shift_* $scene_name]]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set line [format "%-6s %-11s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns" \
        $mode $scene_name $setup \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    puts $line
    puts $report $line
    set worst_setup [expr {min($worst_setup, $setup)}]
}
close $report

report_wire_length -summary -global_route

# The overflow count is read from the router's messages by a procedure of
# the tool layer (route_overflow in PNR_HOOKS), which returns the tracks
# over capacity that no free track can take, or an empty string.
source $::env(PNR_HOOKS)

set overflow [route_overflow $route_output]
set incremental_overflow [route_overflow $incremental_output]
if {$incremental_overflow ne ""} {
    set overflow $incremental_overflow
}
if {![grt::have_routes] || $overflow eq ""} {
    check_fail "global routing left no routes or no congestion report"
} else {
    puts "global route overflow: $overflow tracks"
    if {$overflow > 0} {
        check_fail "global route ends with an overflow of $overflow tracks"
    }
}
if {$worst_setup < $setup_floor_ns} {
    check_fail [format "setup slack %.3f ns on global routes, under %.3f ns" $worst_setup $setup_floor_ns]
}

finish_stage 10_grt
