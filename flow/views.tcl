# ==============================================================================
# views.tcl - hand-off views of the routed block
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir checks.tcl]

set build     $::env(BUILD)
set design    $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)
set view      $::env(VIEW)
file mkdir $views_dir $work_dir

# Parasitics per corner. The platform's rules hold a single nominal model, so
# maximum and minimum RC take the spread that sign-off applies to the same
# rules: capacitance 1.12 and 0.88 times nominal, resistance unchanged.
set spef_files [dict create \
    slow [file join $views_dir ${design}_slow.spef] \
    typ  [file join $views_dir ${design}_typ.spef] \
    fast [file join $views_dir ${design}_fast.spef]]
set capacitance_scale [dict create slow 1.12 typ 1 fast 0.88]

# ------------------------------------------------------------------------------
# Layout session
# ------------------------------------------------------------------------------
if {$view eq "layout"} {
    read_db [file join $build 12_final.odb]

    # Abstract
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]

    # Netlists without fill, for simulation and for the top's LVS
    set fill_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_SPACER"} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill_masters [file join $views_dir $design.v]
    write_verilog -include_pwr_gnd -remove_cells $fill_masters [file join $views_dir ${design}_pg.v]

    # Parasitics
    define_process_corner -ext_model_index 0 $::env(VIEWS_RC_RULES)
    extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
    set nominal [file join $work_dir ${design}_nominal.spef]
    write_spef $nominal

    set input [open $nominal r]
    set text [read $input]
    close $input
    dict for {corner scale} $capacitance_scale {
        set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
        if {$count != 1} {
            check_fail "$nominal has no C_UNIT line of 1 PF"
        }
        set output [open [dict get $spef_files $corner] w]
        puts -nonewline $output $scaled
        close $output
        puts "views: [dict get $spef_files $corner] at capacitance x $scale"
    }
    file delete $nominal

# ------------------------------------------------------------------------------
# Timing model session, one corner
# ------------------------------------------------------------------------------
} elseif {[dict exists $spef_files $view]} {
    set corner [string toupper $view]
    read_liberty $::env(PDK_LIB_$corner)
    foreach library $::env(SRAM_LIBS_$corner) {
        read_liberty $library
    }
    read_db [file join $build 12_final.odb]

    set ::clock_tree_built 1
    read_constraints [file join $flow_dir views_sdc.tcl]
    read_spef [dict get $spef_files $view]

    report_checks -path_delay max -format summary
    report_checks -path_delay min -format summary
    report_worst_slack -max
    report_worst_slack -min

    # A mode other than the functional one names its model by VIEWS_MODEL.
    set model ${design}_$view
    if {[info exists ::env(VIEWS_MODEL)] && $::env(VIEWS_MODEL) ne ""} {
        set model $::env(VIEWS_MODEL)
    }
    write_timing_model -library_name $model -cell_name $design [file join $views_dir $model.lib]
} else {
    check_fail "VIEW is $view, not layout, slow, typ or fast"
}

if {[llength $::check_failures] > 0} {
    puts "views $view: [llength $::check_failures] check(s) failed"
    exit 1
}
puts "views $view: written"
