# ==============================================================================
# scan_swap.tcl - flip-flops to their scan twins
# ==============================================================================
# The swap is done on the database before the power grid exists, because the
# tool's own scan replacement stops on this kit once the grid is built.

source [file join [file dirname [info script]] load.tcl]

load_stage 2_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------------------
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# The scan twin has two more pins, so each flop is rebuilt under its own name
# with its connections and its placement group. SCD is tied to the flop's own
# Q until the chains are stitched by location.
set swapped 0
foreach pair $scan_swap_cells {
    lassign $pair plain_name scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no master $scan_name"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain_name} {
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_Q]
            [$inst findITerm Q] connect $output
        }
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $output
        incr swapped
    }
}
puts "swapped $swapped flip-flops"

# Every flip-flop left without a scan pin is a fault of the swap table
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master_name]} {
        check_fail "[$inst getName] ($master_name) has no scan twin"
    }
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
read_constraints $::env(SDC_FUNC)
check_macros
check_constrained
finish_stage 3_scan_swap
