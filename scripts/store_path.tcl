# ==============================================================================
# store_path.tcl - worst setup path into the fold store at one stage
# ==============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

set stage $::env(STORE_STAGE)
if {![regexp {^(\d+)_} $stage -> stage_number]} {
    error "stage $stage has no number"
}
load_stage $stage
set_wire_models

set ::clock_tree_built [expr {$stage_number >= 9}]
set_mode func
read_constraints $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Parasitics of the stage
# ------------------------------------------------------------------------------
# Routed stages read a SPEF of the slow corner: the repair's scaled
# extraction before and after it, and the final extraction.
if {[info exists ::env(STORE_SPEF)] && $::env(STORE_SPEF) ne ""} {
    read_spef -corner slow $::env(STORE_SPEF)
    set parasitics "extracted, $::env(STORE_SPEF)"
} elseif {$stage_number >= 10} {
    # The database keeps no global routes, so they are made again.
    set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal4-Metal5
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global routes, made again on the stage's placement"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

# ------------------------------------------------------------------------------
# Read path of the store
# ------------------------------------------------------------------------------
set rows [get_pins -quiet u_fold_unit.g_bank*.u_bank.g_row*.g_half*.data*/D]
if {[llength $rows] == 0} {
    error "no store row registers in $stage"
}
# From the store's own registers through the head or partner multiplexer
# back into a row: the path that the addressed store lengthens
set sources [get_cells -quiet [list u_fold_unit.g_bank*.u_bank.g_row*.g_half*.data* \
    u_fold_unit.g_bank*.u_bank.head_select* u_fold_unit.g_bank*.u_bank.partner_select*]]
if {[llength $sources] == 0} {
    error "no store registers in $stage"
}
with_output_to_variable text {
    report_checks -path_delay max -scenes slow -from $sources -to $rows -fields {fanout} -digits 3
}
if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "no slack in the report of $stage"
}
set cells [regexp -all -inline -line {\(sg13g2_\w+\)$} $text]
puts $text
puts [format "store read path %-10s slack %+.3f ns, %d cells, parasitics: %s" $stage $slack \
    [expr {[llength $cells] - 2}] $parasitics]
