# ==============================================================================
# local_skew.tcl - local clock targets of the SRAM read and pass-select paths
# ==============================================================================
# The global skew limit (0.6 ns) is larger than the margin of the paths that
# set a fast grade's wall, so two local targets are measured at the slow
# corner, on late clock arrivals:
#
#   - each SRAM read port against its capture registers (the registers whose
#     data pin a data output of that port drives): every capture register
#     is clocked 0 to +0.1 ns after the port's clock pin;
#   - the array's gated clock branch against pass_sched's leaf: every clock
#     pin below the array's clock gate lies within 0.1 ns of the mean
#     arrival at the pass select registers (u_pass_sched.stage_pass).
#
# Sourced by flow/cts.tcl after the tree, on placement estimates, and by
# scripts/clock_check.py on the extracted final layout. Both need timing
# loaded with a propagated clock. local_skew_measure returns a list of
# result lines and a list of failures.

set local_skew_macro_window {0.0 0.1}
set local_skew_branch_bound 0.1
set local_skew_gate         {u_bfly_array.u_clock_gate.u_cell}
set local_skew_leaf_pattern {u_pass_sched.stage_pass*}

proc local_skew_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

# Clock pins below a net, through buffers, inverters and clock gates
proc local_skew_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [$iterm getName]
            }
        }
    }
    return $found
}

# SRAM read ports with capture registers: macro name, clock pin, registers
proc local_skew_read_ports {} {
    set ports {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach clock_iterm [$inst getITerms] {
            set clock_name [[$clock_iterm getMTerm] getName]
            if {![regexp {^([A-Z])_CLK$} $clock_name - side]} {
                continue
            }
            set registers [dict create]
            foreach iterm [$inst getITerms] {
                if {![string match "${side}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set register [$load getInst]
                    if {[$load isInputSignal] && [$register findITerm CLK] ne "NULL"} {
                        dict set registers [$register getName] 1
                    }
                }
            }
            if {[dict size $registers] > 0} {
                lappend ports [list [$inst getName] [$clock_iterm getName] [dict keys $registers]]
            }
        }
    }
    return $ports
}

proc local_skew_measure {} {
    set block [ord::get_db_block]
    set lines {}
    set failures {}
    lassign $::local_skew_macro_window low high

    # --------------------------------------------------------------------------
    # SRAM read ports and their capture registers
    # --------------------------------------------------------------------------
    set ports 0
    foreach port [local_skew_read_ports] {
        lassign $port inst_name clock_pin registers
        set macro_arrival [local_skew_arrival $clock_pin]
        set offsets {}
        foreach register $registers {
            lappend offsets [list [expr {[local_skew_arrival $register/CLK] - $macro_arrival}] $register]
        }
        set offsets [lsort -real -index 0 $offsets]
        lassign [lindex $offsets 0] first first_register
        lassign [lindex $offsets end] last last_register
        incr ports
        lappend lines [format "read port %s: clock pin %.3f ns, %d capture registers %+.3f to %+.3f ns" \
            $clock_pin $macro_arrival [llength $offsets] $first $last]
        if {$first < $low - 1e-9} {
            lappend failures [format "%s: capture register %s clocked %+.3f ns from the macro, under %+.3f" \
                $clock_pin $first_register $first $low]
        }
        if {$last > $high + 1e-9} {
            lappend failures [format "%s: capture register %s clocked %+.3f ns from the macro, over %+.3f" \
                $clock_pin $last_register $last $high]
        }
    }
    if {$ports == 0} {
        lappend failures "no SRAM read port with capture registers found"
    }

    # --------------------------------------------------------------------------
    # The array's gated branch against pass_sched's leaf
    # --------------------------------------------------------------------------
    set gate [$block findInst $::local_skew_gate]
    set leaf {}
    foreach inst [$block getInsts] {
        if {[string match $::local_skew_leaf_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend leaf [$inst getName]/CLK
        }
    }
    if {$gate eq "NULL" || [llength $leaf] == 0} {
        lappend failures "no clock gate $::local_skew_gate or no register $::local_skew_leaf_pattern"
    } else {
        set sum 0.0
        foreach pin $leaf {
            set sum [expr {$sum + [local_skew_arrival $pin]}]
        }
        set leaf_mean [expr {$sum / [llength $leaf]}]
        set branch [local_skew_sinks [[$gate findITerm GCLK] getNet]]
        if {[llength $branch] == 0} {
            lappend failures "no clock pins below $::local_skew_gate"
        } else {
            set offsets [lsort -real -index 0 [lmap pin $branch {
                list [expr {[local_skew_arrival $pin] - $leaf_mean}] $pin
            }]]
            lassign [lindex $offsets 0] first first_pin
            lassign [lindex $offsets end] last last_pin
            lappend lines [format "array gated branch: %d clock pins %+.3f to %+.3f ns from pass_sched's leaf (%d pins, mean %.3f ns)" \
                [llength $offsets] $first $last [llength $leaf] $leaf_mean]
            foreach {offset pin} [list $first $first_pin $last $last_pin] {
                if {abs($offset) > $::local_skew_branch_bound + 1e-9} {
                    lappend failures [format "array gated branch: %s clocked %+.3f ns from pass_sched's leaf, beyond %.3f" \
                        $pin $offset $::local_skew_branch_bound]
                }
            }
        }
    }
    return [list $lines $failures]
}
