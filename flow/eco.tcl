# ==============================================================================
# eco.tcl - repair on the routed database and incremental route
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 11_route
set_wire_models
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics by corner
# ------------------------------------------------------------------------------
# The kit's rules are nominal. Sign-off takes 1.12 and 0.88 times their
# capacitance at the slow and fast corners, and on weak drivers of long
# nets that moved a path by 0.5 ns, so each corner reads its own copy: the
# functional scenes by corner, the shift scenes by name.
set rules_file $::env(RCX_RULES)
define_process_corner -ext_model_index 0 $rules_file

proc read_corner_parasitics {name} {
    extract_parasitics -ext_model_file $::rules_file
    set nominal [file join $::build 11_eco_$name.spef]
    write_spef $nominal
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set scaled [file join $::build 11_eco_${name}_$corner.spef]
        exec python3 [file join $::flow_dir .. scripts scale_spef.py] $nominal $scaled --factor $factor
        read_spef -corner $corner $scaled
        read_spef -name shift_${corner}_rc $scaled
    }
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
set slow_libraries [lmap library [get_libs *slow*] {get_name $library}]
set fast_libraries [lmap library [get_libs *fast*] {get_name $library}]

set_mode func
read_constraints $::env(SDC_FUNC)
read_corner_parasitics before
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libraries -spef shift_slow_rc
define_scene shift_fast -mode shift -liberty $fast_libraries -spef shift_fast_rc
read_constraints $::env(SDC_SHIFT)
set_mode func

set setup_margin  0.05
set hold_margin   0.05
set design_margin 20

proc report_slacks {title} {
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        set mode [lindex {func shift} [string match shift_* $scene_name]]
        puts [format "%-7s %-6s %-11s setup %8.3f ns  hold %8.3f ns" $title $mode $scene_name \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
}

with_output_to_variable violators_before {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $violators_before
report_slacks before

# ------------------------------------------------------------------------------
# Routed state
# ------------------------------------------------------------------------------
# Every net's pins and every cell's place before the repair, so that only
# what the repair touches is routed again.
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before [$net getName] [net_signature $net]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The port buffers, the clock network and the spares keep their cells, and
# no buffer is taken out, so that the repair only adds and resizes.
set_dont_touch [get_cells -quiet {port_buffer_* clock_* clkbuf_* spare_*}]

global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

# Only new and resized cells move while the rest is held.
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $old_cells $name]
    }
}
check_placement

set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        lappend touched $net
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $old_cells]}]
puts "eco: $added cells added, [llength $touched] nets to route again"

global_connect
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -droute_end_iter 64 \
    -output_drc [report_file 11_eco_drc.rpt] \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
read_corner_parasitics after
with_output_to_variable violators_after {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $violators_after
report_slacks after

set violations [drt::detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
    check_fail "the ECO route ends with $violations violations"
}
check_cells_placed
check_supply_pins
finish_stage 11_eco
