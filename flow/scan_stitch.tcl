# ==============================================================================
# scan_stitch.tcl - scan chains stitched by placed location
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 6_gpl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------
# Followed back through buffers, inverters and clock gates to the clock port
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        check_fail "[$inst getName]: clock does not come from a port"
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set flop_count [llength $flops]
set domains [lsort -unique [lmap flop $flops {lindex $flop 1}]]
puts "$flop_count scan flops in clock domains: $domains"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Chains start and end at the scan ports, so each takes one sector around
# them, runs out along one half and back along the other. Within a half the
# flops are visited in radial bands, in alternate directions.
set anchor_x 0.0
set anchor_y 0.0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        error "no port scan_in\[$index\]"
    }
    set box [$bterm getBBox]
    set anchor_x [expr {$anchor_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / $scan_chain_count}]
    set anchor_y [expr {$anchor_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / $scan_chain_count}]
}

proc polar {flop} {
    lassign $flop inst clock x y
    set dx [expr {$x - $::anchor_x}]
    set dy [expr {$y - $::anchor_y}]
    return [list $inst $clock [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}

proc serpentine {flops outward} {
    set band_width 20.0
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 3] / $band_width)}] $flop
    }
    set order {}
    set turn 0
    foreach band [lsort -integer [dict keys $bands]] {
        set sorted [lsort -real -index 2 [dict get $bands $band]]
        if {$turn % 2} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        incr turn
    }
    if {!$outward} {
        set order [lreverse $order]
    }
    return $order
}

# Flops of the other clocks ride in the first chain right behind its first
# flop, so that the scan ports stay on the main clock and each change of clock
# sits behind a lockup latch near the ports.
set main_clock ""
set main_count 0
foreach domain $domains {
    set count [llength [lsearch -all -index 1 $flops $domain]]
    if {$count > $main_count} {
        set main_clock $domain
        set main_count $count
    }
}
set main_flops  [lsort -real -decreasing -index 2 [lmap flop $flops {
    if {[lindex $flop 1] ne $main_clock} continue
    polar $flop
}]]
set other_flops [lsort -index 1 [lsort -real -index 3 [lmap flop $flops {
    if {[lindex $flop 1] eq $main_clock} continue
    polar $flop
}]]]

# A synchronizer's first stage may feed a lockup latch on no chain: it must
# feed only flops of its own clock. Where a run of one clock among the other
# flops ends on a first stage, that flop trades places with the one before
# it, which puts its second stage or a neighbour of its clock behind it.
for {set k 0} {$k < [llength $other_flops]} {incr k} {
    set flop [lindex $other_flops $k]
    set next [lindex $other_flops [expr {$k + 1}]]
    if {$k == 0 || ![string match *sync_q1* [[lindex $flop 0] getName]] ||
        ($next ne "" && [lindex $next 1] eq [lindex $flop 1])} {
        continue
    }
    set before [lindex $other_flops [expr {$k - 1}]]
    if {[lindex $before 1] ne [lindex $flop 1]} {
        continue
    }
    set other_flops [lreplace $other_flops [expr {$k - 1}] $k $flop $before]
    puts "scan order: [[lindex $flop 0] getName] moved ahead of [[lindex $before 0] getName] before a change of clock"
}

set chain_lengths {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    lappend chain_lengths [expr {$flop_count / $scan_chain_count + ($index < $flop_count % $scan_chain_count)}]
}
proc drives_port {flop} {
    set net [[[lindex $flop 0] findITerm Q] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set chains {}
set next 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set length [lindex $chain_lengths $index]
    if {$index == 0} {
        set length [expr {$length - [llength $other_flops]}]
    }
    set sector [lrange $main_flops $next [expr {$next + $length - 1}]]
    incr next $length
    set half [expr {[llength $sector] / 2}]
    set chain [serpentine [lrange $sector 0 [expr {$half - 1}]] 1]
    lappend chain {*}[serpentine [lrange $sector $half end] 0]
    if {$index == 0} {
        set chain [linsert $chain 1 {*}$other_flops]
    }

    # The last flop drives the scan output, so it must be no synchronizer's
    # first stage and must drive no other port.
    for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
        set flop [lindex $chain $last]
        if {![string match *sync_q1* [[lindex $flop 0] getName]] && ![drives_port $flop] &&
            [lindex $flop 1] eq $main_clock} {
            break
        }
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains $chain
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster $scan_lockup_cell]
set tie_master    [$db findMaster [lindex $tie_cells 0]]
set report [open [report_file 7_scan_chains.rpt] w]
set lockups 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set net [port_net "scan_in\[$index\]"]
    set clock ""
    set clock_net "NULL"
    set position 0
    foreach flop [lindex $chains $index] {
        lassign $flop inst flop_clock
        if {$clock ne "" && $flop_clock ne $clock} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
            set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
            set tie_net [odb::dbNet_create $block "scan_lockup_tie_${lockups}_out"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect $clock_net
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set net [output_net $latch Q]
            puts $report "chain $index lockup [$latch getName] $clock -> $flop_clock"
            incr lockups
        }
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $inst Q]
        set clock $flop_clock
        set clock_net [[$inst findITerm CLK] getNet]
        set previous $inst
        puts $report "chain $index $position [$inst getName] $flop_clock"
        incr position
    }

    # Scan outputs are tied off in the netlist until now
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set driver [lindex [$old_net getITerms] 0]
            set driver_inst [$driver getInst]
            odb::dbNet_destroy $old_net
            if {[string match *tie* [[$driver_inst getMaster] getName]]} {
                odb::dbInst_destroy $driver_inst
            }
        }
    }
    $out_port connect $net
    puts [format "chain %d: %5d flops, from %s" $index $position [[$out_port getNet] getName]]
}
close $report
puts "$lockups lockup latches"

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
set longest  [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
if {100.0 * ($longest - $shortest) / $longest > $scan_balance_pct} {
    check_fail "chains differ by more than $scan_balance_pct % ($shortest to $longest)"
}

read_constraints $::env(SDC_FUNC)
check_cells_placed
check_macros
check_constrained
finish_stage 7_scan_stitch
