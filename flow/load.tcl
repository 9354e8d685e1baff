# ==============================================================================
# load.tcl - kit views, corners and stage databases
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# A build with a footprint of its own names a file of settings that replace
# some of these, in the same plain form.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}
source [file join $flow_dir checks.tcl]

set build   $::env(BUILD)
set design  marcy_syn
if {[info exists ::env(DESIGN)]} {
    set design $::env(DESIGN)
}
file mkdir [file join $build reports]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
define_corners slow fast
read_liberty -corner slow $::env(PDK_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(PDK_LIB_FAST)
foreach lib $::env(SRAM_LIBS_FAST) {
    read_liberty -corner fast $lib
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
}

proc load_netlist {} {
    read_physical_views
    read_verilog [file join $::build 1_synth.v]
    link_design $::design
}

proc load_stage {name} {
    read_db [file join $::build $name.odb]
}

proc save_stage {name} {
    write_db [file join $::build $name.odb]
    write_def [file join $::build $name.def]
    write_verilog [file join $::build $name.v]
    puts "saved stage $name"
}

proc report_file {name} {
    return [file join $::build reports $name]
}

# ------------------------------------------------------------------------------
# Wire models
# ------------------------------------------------------------------------------
# Per-um estimates for placement (kohm, pF), set above the LEF sheet values of
# Metal2 to Metal4 to cover vias and coupling. They are to be compared with
# extraction after routing.
proc set_wire_models {} {
    set_wire_rc -signal -resistance 2.0e-3 -capacitance 1.8e-4
    set_wire_rc -clock  -resistance 1.0e-3 -capacitance 1.5e-4
    set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top
    foreach adjustment $::layer_adjustments {
        set_global_routing_layer_adjustment {*}$adjustment
    }
}

# ------------------------------------------------------------------------------
# Region members
# ------------------------------------------------------------------------------
# Legalization keeps cells of no group out of a region, so the buffers that
# repair puts down inside it join its group before each detailed placement.
proc adopt_region_cells {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set boxes [$region getBoundaries]
        set adopted 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            lassign [$inst getLocation] x y
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr adopted
                    break
                }
            }
        }
        puts "[$group getName]: $adopted cells joined"
    }
}
