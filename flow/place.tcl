# ==============================================================================
# place.tcl - legal placement, design rules and setup repair
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] footprint.tcl]

load_stage 7_scan_stitch
read_constraints $::env(SDC_FUNC)
set_wire_models
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Built here as a balanced tree by location, because repair buffers the net
# like any other and strings its buffers in chains.
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set half [expr {(($groups + 1) / 2) * $limit}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_location [lrange $sorted $half end] $limit]]
}

proc load_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $items
}

# The buffers that placement repair strung on the net are taken out first, so
# the tree is balanced. Every leaf must see an even number of inverters.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set pending [list [list $enable_net 0]]
set leaves {}
set old_cells {}
while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
            set output [[$inst findITerm [expr {[string match *inv* $master_name] ? "Y" : "X"}]] getNet]
            lappend pending [list $output [expr {$inversions + [string match *inv* $master_name]}]]
            lappend old_cells $inst
        } elseif {$inversions % 2} {
            error "[$inst getName] sees scan_en inverted"
        } else {
            lappend leaves $iterm
        }
    }
}
foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $enable_net
}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $enable_net && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts "scan enable: [llength $leaves] pins, [llength $old_cells] repair buffers taken out"

set buffer_master [$db findMaster $buffer_cell]
set level 0
set tree_buffers 0
while {[llength [load_items $enable_net]] > $scan_max_fanout} {
    foreach group [split_by_location [load_items $enable_net] $scan_max_fanout] {
        set name scan_enable_${level}_$tree_buffers
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm X] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        set x [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr tree_buffers
    }
    incr level
}
puts "scan enable tree: $tree_buffers buffers in $level levels"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every port but the clocks meets a buffer first. buffer_ports skips inputs
# under case analysis, so the buffers are put in by hand: an input's loads
# move behind the buffer, an output's driver and loads move in front of it.
set port_buffer_master [$db findMaster sg13g2_buf_2]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {core_clk ring_clk}} {
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    set direct 0
    foreach iterm $iterms {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} {
        continue
    }
    set name port_buffer_[$bterm getName]
    set name [string map {[ _ ] _} $name]
    set buffer [odb::dbInst_create $block $port_buffer_master $name]
    set inner [odb::dbNet_create $block ${name}_out]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "port buffers: $port_buffers"

# Setup repair removed the buffer of ring_rst_n once, so the port buffers
# are kept; their nets stay free for repair to buffer.
set_dont_touch [get_cells port_buffer_*]

# ------------------------------------------------------------------------------
# Design rules and legal placement
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_tie_fanout -separation 2 [lindex $tie_cells 0]/L_HI
repair_tie_fanout -separation 2 [lindex $tie_cells 1]/L_LO

# A grade that fits a released footprint gets that revision's spare cells
# here, before the clock tree, at their planned places, after tie repair so
# that each cluster keeps its two tie cells.
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
    place_planned_spares $::env(SPARE_PLAN)
}
repair_design
global_connect
adopt_region_cells
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# Hold waits for the clock tree, and both corners stay loaded for it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
global_connect
adopt_region_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The east region has done its work. It is removed, so that legalization in
# later stages does not push new clock and repair buffers out of it.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_design_area
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        incr cells
    }
}
set slack [worst_slack -max -corner slow]
set tns   [total_negative_slack -max -corner slow]
puts [format "placed cells %d, worst setup slack %.3f ns, TNS %.3f ns at the slow corner" $cells $slack $tns]
if {$slack < $setup_target_ns} {
    puts [format "setup target %.3f ns missed by %.3f ns" $setup_target_ns [expr {$setup_target_ns - $slack}]]
} else {
    puts [format "setup target %.3f ns met" $setup_target_ns]
}

# Worst paths with their logic depth, one line each
set paths_report [open [report_file 8_place_paths.rpt] w]
puts $paths_report [format "%-9s %-5s %-60s %s" slack depth startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack -corner slow] {
    set depth [expr {[llength [get_property $path points]] / 2 - 1}]
    puts $paths_report [format "%-9.3f %-5d %-60s %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths_report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {fanout cap slew} \
    > [report_file 8_place_checks.rpt]

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
if {[llength [load_items $enable_net]] > $scan_max_fanout} {
    check_fail "scan enable drives [llength [load_items $enable_net]] pins"
}
check_cells_placed
check_ports_placed
check_macros
check_supply_pins
check_grid 8_place
check_constrained
finish_stage 8_place

# ------------------------------------------------------------------------------
# Estimates for later stages
# ------------------------------------------------------------------------------
# Congestion of a first global route and the static drop with default
# activity and no clock tree, for the report only
global_route -allow_congestion -congestion_report_file [report_file 8_place_congestion.rpt]
report_power -corner slow
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow
}
