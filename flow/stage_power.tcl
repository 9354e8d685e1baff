# ==============================================================================
# stage_power.tcl - workload power of one layout stage
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}

set build     $::env(BUILD)
set stage     $::env(POWER_STAGE)
set work      $::env(POWER_WORK)
set report    $::env(POWER_REPORT)
set instances $::env(POWER_INSTANCES)

# Nearly every pin takes its activity from the workload's file or from a
# clock. Fewer points to a wrong scope or to names that do not match.
set min_annotated_share 0.99

proc fail {message} {
    puts "stage_power: FAIL, $message"
    exit 1
}

if {![regexp {^(\d+)_} $stage -> stage_number]} {
    fail "stage $stage has no number"
}

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------
set summary_file [file join $work workload_activity.txt]
if {![file readable $summary_file]} {
    fail "no activity summary $summary_file"
}
set handle [open $summary_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
        dict set activity $key $value
    }
}
close $handle
foreach key {netlist saif scope duration_ns core_cycles results} {
    if {![dict exists $activity $key]} {
        fail "$summary_file gives no $key"
    }
}

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------
read_liberty $::env(PDK_LIB_TYP)
foreach lib $::env(SRAM_LIBS_TYP) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def [file join $build $stage.def]

set ::clock_tree_built [expr {$stage_number >= 9}]
read_sdc $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The stages before detailed routing take the flow's per-um wire models
# (load.tcl, set_wire_models), which are set above the LEF values for vias
# and coupling. The DEF holds no global routes, so the global-route stage is
# estimated from its placement too.
set spef_file [file join $build $stage.spef]
if {[file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "extracted, $spef_file"
} elseif {$stage_number >= 11} {
    set rules_file $::env(RCX_RULES)
    set spef_file [file join $work $stage.spef]
    define_process_corner -ext_model_index 0 $rules_file
    extract_parasitics -ext_model_file $rules_file
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted here with the kit's nominal rules, $spef_file"
} else {
    set_wire_rc -signal -resistance 2.0e-3 -capacitance 1.8e-4
    set_wire_rc -clock  -resistance 1.0e-3 -capacitance 1.5e-4
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ------------------------------------------------------------------------------
# Activity annotation
# ------------------------------------------------------------------------------
if {[catch {read_saif -scope [dict get $activity scope] [dict get $activity saif]} message]} {
    fail "the activity file was not read, $message"
}

set pin_count 0
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
    dict incr origins [lindex [get_property $pin activity] 2]
    incr pin_count
}
set from_file  [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
set from_clock [expr {[dict exists $origins clock] ? [dict get $origins clock] : 0}]
set others     [expr {$pin_count - $from_file - $from_clock}]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
with_output_to_variable group_table {
    report_power -digits 4
}
with_output_to_variable instance_table {
    report_power -instances [get_cells *] -digits 6
}

foreach inst [get_cells *] {
    set cell_of([string map {\\ {}} [get_full_name $inst]]) [get_property $inst ref_name]
}
set rows {}
set sums {0.0 0.0 0.0 0.0}
foreach line [split $instance_table "\n"] {
    if {![regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)$} $line \
            -> internal switching leakage total name]} {
        continue
    }
    set name [string map {\\ {}} $name]
    if {![info exists cell_of($name)]} {
        fail "the power report names $name, which is no cell"
    }
    lappend rows [join [list $name $cell_of($name) $internal $switching $leakage $total] \t]
    set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
}

if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $group_table -> \
        total_internal total_switching total_leakage total_power]} {
    fail "no Total line in the power report"
}
set instance_total [lindex $sums 3]
if {[llength $rows] != [array size cell_of]} {
    fail "[llength $rows] instance rows read of [array size cell_of] cells"
}
if {abs($instance_total - $total_power) > 1e-4 * $total_power} {
    fail "instances add up to [format %.4f [expr {$instance_total * 1e3}]] mW, the total is\
          [format %.4f [expr {$total_power * 1e3}]] mW"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set clock_note [list "The clock tree is built, and its buffers and the clock gates form the clock group."]
if {$stage_number < 9} {
    set clock_note [list \
        "No clock tree yet. core_clk and ring_clk run unbuffered from their ports to the registers," \
        "macros and clock gates. The clock group holds the clock gates alone, and the switching power" \
        "of the port-driven clock nets is in no group, because no cell drives them."]
}
set register_note [list \
    "The scan flops' clock pins have internal power under when conditions and one entry without." \
    "This analysis, like sign-off's, adds that entry in full at every clock edge, while the" \
    "router's own report weighs it by the probability that the conditions leave."]
set annotated_share [expr {double($from_file + $from_clock) / $pin_count}]

set handle [open $report w]
puts $handle "Workload power of $build, stage $stage, typical corner"
puts $handle ""
puts $handle [format "%-24s %s" "Liberty" "$::env(PDK_LIB_TYP) and the SRAMs' typical views"]
puts $handle [format "%-24s %s" "Layout" [file join $build $stage.def]]
puts $handle [format "%-24s %s" "Parasitics" $parasitics]
set propagated [expr {$::clock_tree_built ? "on" : "off"}]
puts $handle [format "%-24s %s" "Constraints" "$::env(SDC_FUNC), propagated clocks $propagated"]
puts $handle [format "%-24s %s" "Netlist simulated" [dict get $activity netlist]]
puts $handle [format "%-24s %s" "Activity" "[dict get $activity saif], scope [dict get $activity scope]"]
puts $handle [format "%-24s %s" "Workload" "[dict get $activity results] results,\
    [dict get $activity core_cycles] core cycles, [format %.3f [expr {[dict get $activity duration_ns] / 1e3}]] us"]
puts $handle ""
puts $handle [join $clock_note \n]
puts $handle ""
puts $handle [join $register_note \n]
puts $handle ""
puts $handle "Pins annotated"
puts $handle [format "  %-32s %8d" "from the activity file" $from_file]
puts $handle [format "  %-32s %8d" "from a clock" $from_clock]
puts $handle [format "  %-32s %8d" "neither" $others]
puts $handle [format "  %-32s %8d" "all pins" $pin_count]
puts $handle ""
puts $handle "Power by group (W)"
puts $handle [string trimright $group_table]
puts $handle ""
puts $handle [format "%-24s %.3f mW" "Total" [expr {$total_power * 1e3}]]
puts $handle [format "%-24s %.3f mW" "Instances added up" [expr {$instance_total * 1e3}]]
puts $handle ""
close $handle

if {$from_file == 0} {
    fail "no pin took its activity from [dict get $activity saif]"
}
if {$annotated_share < $min_annotated_share} {
    fail "only [format %.1f [expr {100 * $annotated_share}]] % of the pins annotated"
}

set handle [open $instances w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $handle [join $rows \n]
close $handle

puts [format "stage_power %s: %.3f mW, %d of %d pins annotated from the activity file" \
    $stage [expr {$total_power * 1e3}] $from_file $pin_count]
