# ==============================================================================
# route.tcl - detailed routes, antenna repair and router checks
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 10_grt
set_wire_models
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The thread count is fixed, so that a rerun on another machine gives the
# same wires.
set route_threads    4
set antenna_cell     sg13g2_antennanp
set antenna_rounds   2

set_thread_count $route_threads

# A time limit on routing is an option of the place-and-route tool beyond
# OpenROAD's, so its make include passes it in ROUTE_TOOL_ARGS.
set route_tool_args {}
if {[info exists ::env(ROUTE_TOOL_ARGS)]} {
    set route_tool_args $::env(ROUTE_TOOL_ARGS)
}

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
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -droute_end_iter 64 \
    {*}$route_tool_args \
    -output_drc [report_file 11_route_drc.rpt] \
    -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# A diode needs a site beside its pin, so each round is legalized and routed
# again from what the last round left.
set antenna_nets [check_antennas -report_file [report_file 11_route_antenna.rpt]]
for {set round 1} {$round <= $antenna_rounds && $antenna_nets > 0} {incr round} {
    puts "antenna round $round: $antenna_nets nets"
    repair_antennas $antenna_cell
    join_region_groups
    detailed_placement
    global_connect
    detailed_route \
        -bottom_routing_layer $signal_layer_bottom \
        -top_routing_layer $signal_layer_top \
        -droute_end_iter 64 \
        {*}$route_tool_args \
        -output_drc [report_file 11_route_drc.rpt] \
        -verbose 1
    set antenna_nets [check_antennas -report_file [report_file 11_route_antenna.rpt]]
}

# ------------------------------------------------------------------------------
# Router checks
# ------------------------------------------------------------------------------
set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"
puts "antenna nets: $antenna_nets"
report_wire_length -summary -detailed_route

if {$violations > 0} {
    check_fail "detailed route ends with $violations violations"
}
if {$antenna_nets > 0} {
    check_fail "$antenna_nets nets break the antenna rules"
}

check_placement
finish_stage 11_route
