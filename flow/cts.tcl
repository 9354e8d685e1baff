# ==============================================================================
# cts.tcl - clock trunk, clock trees and repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 8_place
set_wire_models

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------
set slow_libraries [lmap library [get_libs *slow*] {get_name $library}]
set fast_libraries [lmap library [get_libs *fast*] {get_name $library}]

set_mode func
read_constraints $::env(SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries
read_constraints $::env(SDC_SHIFT)
set_mode func

# ------------------------------------------------------------------------------
# Trunk settings
# ------------------------------------------------------------------------------
set trunk_cell         sg13g2_buf_16
set pad_cell           sg13g2_buf_8
# A build with a power goal pads with a smaller buffer (CLOCK_PAD_CELL): a
# pad of sg13g2_buf_2 has about the delay of one of sg13g2_buf_8 behind
# another pad at a quarter of the energy, and a balanced tree of the
# low-power revision carried about 100 pads.
if {[info exists ::env(CLOCK_PAD_CELL)] && $::env(CLOCK_PAD_CELL) ne ""} {
    set pad_cell $::env(CLOCK_PAD_CELL)
}
set trunk_spacing      600.0
set trunk_layers       Metal4-Metal5
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# The kit's fanout limit of 8 binds the clock pins too. No distance between
# tree buffers is given: 200 um strung chains of single-fanout repeaters,
# 12 levels deep for 650 registers, where the tree builder's own choice
# gives 4 or 5.
set tree_cluster_size  8

# The bound on the trees' skew is an option of the place-and-route tool
# beyond OpenROAD's, so its make include passes it in CTS_TOOL_ARGS.
set tree_tool_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    set tree_tool_args $::env(CTS_TOOL_ARGS)
}

# Hold into the SRAMs' data pins needs this margin at the fast corner.
set hold_margin        0.10

set macro_kinds {
    bank   RM_IHPSG13_2P_512x32_c2_bm_bist
    weight RM_IHPSG13_1P_512x64_c2_bm_bist
}
# A derivative on other macros names them in its settings.
if {[info exists macro_masters]} {
    set macro_kinds {}
    foreach {kind master_name count} $macro_masters {
        if {$kind in {bank weight}} {
            lappend macro_kinds $kind $master_name
        }
    }
}

# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------
proc to_um {value} {
    expr {double($value) / $::dbu}
}

proc to_dbu {value} {
    expr {int(round($value * $::dbu))}
}

# Box {x0 y0 x1 y1} in um around a list of instances
proc bounding_box {insts} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [to_um [$box xMin]])}]
        set y0 [expr {min($y0, [to_um [$box yMin]])}]
        set x1 [expr {max($x1, [to_um [$box xMax]])}]
        set y1 [expr {max($y1, [to_um [$box yMax]])}]
    }
    list $x0 $y0 $x1 $y1
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Middle of the widest gap between the macros of one column, the lowest of
# equal ones
proc channel_middle {insts} {
    set spans [lsort -real -index 0 [lmap inst $insts {
        set box [$inst getBBox]
        list [to_um [$box yMin]] [to_um [$box yMax]]
    }]]
    set best_gap 0.0
    set best_y 0.0
    foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
        set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
        if {$gap > $best_gap} {
            set best_gap $gap
            set best_y [expr {([lindex $upper 0] + [lindex $lower 1]) / 2}]
        }
    }
    return $best_y
}

# ------------------------------------------------------------------------------
# Regions from the placed macros
# ------------------------------------------------------------------------------
foreach {kind master_name} $macro_kinds {
    set macros($kind) {}
}
foreach inst [block_macros] {
    foreach {kind master_name} $macro_kinds {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend macros($kind) $inst
        }
    }
}

# The bank column nearer the west edge is the one with the smallest x.
set bank_x_min [lindex [bounding_box $macros(bank)] 0]
set west_banks {}
set east_banks {}
foreach inst $macros(bank) {
    if {[to_um [[$inst getBBox] xMin]] < $bank_x_min + 1.0} {
        lappend west_banks $inst
    } else {
        lappend east_banks $inst
    }
}
if {[llength $west_banks] == 0 || [llength $east_banks] == 0} {
    error "bank macros do not form two columns"
}

set core [$block getCoreArea]
set core_box [list [to_um [$core xMin]] [to_um [$core yMin]] \
    [to_um [$core xMax]] [to_um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign [bounding_box $west_banks] west_x0 bank_y0 west_x1 bank_y1
lassign [bounding_box $east_banks] east_x0 - east_x1 -
lassign [bounding_box $macros(weight)] - weight_y0 - -

set channel_y   [channel_middle $west_banks]
set array_x     [expr {($west_x1 + $east_x0) / 2}]
set band_y      [expr {($bank_y1 + $weight_y0) / 2}]
set west_x      [expr {($core_x0 + $west_x0) / 2}]
set east_x      [expr {($east_x1 + $core_x1) / 2}]

puts [format "array column x %.1f to %.1f, band y %.1f to %.1f, east region from x %.1f" \
    $west_x1 $east_x0 $bank_y1 $weight_y0 $east_x1]

# Region of a sink. The bank channels belong to the array column, which they
# open into, and everything above the bank columns west of the east region
# belongs to the band.
proc sink_region {x y} {
    if {$x >= $::east_x1} {
        return east
    }
    if {$y >= $::bank_y1} {
        return band
    }
    if {$x < $::west_x0} {
        return west
    }
    return array
}

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------
# The legalizer keeps every cell outside a region that is not in its group,
# clock buffers too. The regions are lifted while the trunk and the trees
# are built, and come back with every new cell inside them as members.
set lifted_regions {}
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set groups {}
    foreach group [$region getGroups] {
        lappend groups [list [$group getName] [lmap inst [$group getInsts] {$inst getName}]]
        odb::dbGroup_destroy $group
    }
    lappend lifted_regions [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
}

proc join_region_groups {} {
    foreach region [$::block getRegions] {
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        foreach inst [$::block getInsts] {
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

proc restore_regions {} {
    foreach entry $::lifted_regions {
        lassign $entry name type boxes groups
        set region [odb::dbRegion_create $::block $name]
        $region setRegionType $type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        foreach entry $groups {
            lassign $entry group_name members
            set group [odb::dbGroup_create $region $group_name]
            foreach member $members {
                set inst [$::block findInst $member]
                if {$inst ne "NULL"} {
                    $group addInst $inst
                }
            }
        }
    }
    join_region_groups
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------
set clock_port  [$block findBTerm core_clk]
set root_net    [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] - pin_x pin_y
set pin_x [to_um $pin_x]
set pin_y [to_um $pin_y]

proc mean_place {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [inst_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Clock gates move to the middle of their registers, where the placer may
# have left them near their enable logic instead. The enable has most of a
# cycle, and the gated tree is then as short as its registers allow.
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $clock_gate_masters} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads [lmap load [$gated_net getITerms] {
        if {[$load isInputSignal]} { set load } else { continue }
    }]
    if {[llength $loads] == 0} {
        continue
    }
    lassign [mean_place $loads] x y
    set master [$inst getMaster]
    $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] \
        [expr {[to_dbu $y] - [$master getHeight] / 2}]
}
detailed_placement

set regions {west array band east}
foreach region $regions {
    set sinks($region) {}
    set gates($region) {}
}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    lassign [inst_center $inst] x y
    if {[[$inst getMaster] getName] in $clock_gate_masters} {
        lappend gates([sink_region $x $y]) $iterm
    } else {
        lappend sinks([sink_region $x $y]) $iterm
    }
}

# Tap points sit at the mean place of each region's sinks.
foreach region $regions {
    if {[llength $sinks($region)] == 0} {
        error "region $region has no sinks of core_clk"
    }
    set tap($region) [mean_place $sinks($region)]
    puts [format "region %-6s %6d sinks, %3d clock gates, tap at %7.1f %7.1f" $region \
        [llength $sinks($region)] [llength $gates($region)] {*}$tap($region)]
}

# ------------------------------------------------------------------------------
# Trunk routes
# ------------------------------------------------------------------------------
# Each leg is a list of corner points. Legs start where an earlier leg ends,
# and the last buffer of a leg drives the net named after it.
set hub [list $array_x $channel_y]
set legs [list \
    main  root [list [list $pin_x $pin_y] [list $west_x $channel_y] $hub] \
    west  main_start [list [list $west_x $channel_y] $tap(west)] \
    array main [list $hub $tap(array)] \
    band  main [list $hub [list $array_x $band_y] [list [lindex $tap(band) 0] $band_y]] \
    east  main [list $hub [list $east_x $channel_y] $tap(east)]]

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# Point at a distance along a Manhattan path, x first on each segment
proc point_along {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set run [expr {abs($bx - $ax)}]
        set rise [expr {abs($by - $ay)}]
        if {$distance <= $run + $rise} {
            if {$distance <= $run} {
                return [list [expr {$ax + ($bx > $ax ? 1 : -1) * $distance}] $ay]
            }
            set distance [expr {$distance - $run}]
            return [list $bx [expr {$ay + ($by > $ay ? 1 : -1) * $distance}]]
        }
        set distance [expr {$distance - $run - $rise}]
    }
    return [lindex $points end]
}

# ------------------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------------------
set trunk_master [[ord::get_db] findMaster $trunk_cell]

proc new_trunk_buffer {name x y input_net {master ""}} {
    if {$master eq ""} {
        set master $::trunk_master
    }
    set inst [odb::dbInst_create $::block $master $name]
    set width  [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {[to_dbu $x] - $width / 2}] [expr {[to_dbu $y] - $height / 2}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $::block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    lappend ::trunk_insts $inst
    return $output_net
}

set trunk_insts {}
set end_net(root) $root_net
foreach {leg from points} $legs {
    set length [path_length $points]
    set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    set step [expr {$length / $count}]
    if {$leg eq "main"} {
        # First buffer right at the pin, so that the port drives only a stub.
        set net [new_trunk_buffer clock_trunk_main_0 {*}[lindex $points 0] $end_net($from)]
        set end_net(main_start) $net
    } else {
        set net $end_net($from)
    }
    for {set k 1} {$k <= $count} {incr k} {
        lassign [point_along $points [expr {$k * $step}]] x y
        set net [new_trunk_buffer clock_trunk_${leg}_$k $x $y $net]
    }
    set end_net($leg) $net
    puts [format "trunk leg %-5s %7.1f um, %d buffers, %.0f um apart" $leg $length $count $step]
}

# ------------------------------------------------------------------------------
# Clock gate taps
# ------------------------------------------------------------------------------
# A clock gate on a tap net would be a leaf of the tree that its own
# registers are balanced against, and the tree builder then delays both in
# turn. The gates of a region hang on a buffer of their own beside the tap
# buffer instead, at the same depth of the trunk.
#
# A build with many gates sets CLOCK_GATE_TAP to split. A gate with many
# registers then gets a buffer of its own, as the array's gate has in the
# base, and the smaller gates of a region share one at their mean place,
# fed from the leg's buffer nearest to it with repeaters on the way. One
# buffer for all gates of a region put a tree over the gates in front of
# the largest branches, and a long unbuffered feed, which made them 0.3 to
# 0.5 ns later than the region's tap.
set gate_tap_split [expr {[info exists ::env(CLOCK_GATE_TAP)] && $::env(CLOCK_GATE_TAP) eq "split"}]
set large_gate_sinks 200

proc gated_sink_count {iterm} {
    set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        return 0
    }
    llength [lmap load [$gated_net getITerms] {
        if {[$load isInputSignal]} { set load } else { continue }
    }]
}

foreach region $regions {
    set gate_groups($region) {}
    if {[llength $gates($region)] == 0} {
        continue
    }
    set tap_buffer [$end_net($region) getFirstOutput]
    set feed_net [[[$tap_buffer getInst] findITerm A] getNet]
    if {!$gate_tap_split} {
        set net [new_trunk_buffer clock_trunk_${region}_gates {*}[mean_place $gates($region)] $feed_net]
        lappend gate_groups($region) [list $net $gates($region)]
        continue
    }

    set small {}
    set large_count 0
    foreach iterm $gates($region) {
        if {[gated_sink_count $iterm] < $large_gate_sinks} {
            lappend small $iterm
            continue
        }
        set net [new_trunk_buffer clock_trunk_${region}_gate_$large_count {*}[inst_center [$iterm getInst]] $feed_net]
        lappend gate_groups($region) [list $net [list $iterm]]
        incr large_count
    }
    if {[llength $small] == 0} {
        continue
    }

    # Clusters of at most eight gates along the longer side of their spread,
    # so that each buffer drives its gates with no tree in between
    set xs [lmap iterm $small {lindex [inst_center [$iterm getInst]] 0}]
    set ys [lmap iterm $small {lindex [inst_center [$iterm getInst]] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set small [lsort -command [list apply {{axis a b} {
        set delta [expr {[lindex [inst_center [$a getInst]] $axis] - [lindex [inst_center [$b getInst]] $axis]}]
        expr {$delta < 0 ? -1 : ($delta > 0 ? 1 : 0)}
    }} $axis] $small]
    set cluster_count [expr {int(ceil([llength $small] / 8.0))}]
    set cluster_size [expr {int(ceil([llength $small] / double($cluster_count)))}]
    for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
        set members [lrange $small [expr {$cluster * $cluster_size}] [expr {($cluster + 1) * $cluster_size - 1}]]
        lassign [mean_place $members] gate_x gate_y

        # Nearest buffer of the region's leg
        set best_distance 1e12
        foreach inst $trunk_insts {
            if {![string match clock_trunk_${region}_* [$inst getName]] ||
                [string match clock_trunk_${region}_gate* [$inst getName]]} {
                continue
            }
            lassign [inst_center $inst] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_inst $inst
                set best_place [list $x $y]
            }
        }

        # The tap buffer's own net carries the region's tree, so a feed
        # beside the tap buffer is taken from the tap buffer's input.
        if {$best_inst eq [$tap_buffer getInst]} {
            set net $feed_net
        } else {
            set net [[$best_inst findITerm X] getNet]
        }
        set path [list $best_place [list $gate_x [lindex $best_place 1]] [list $gate_x $gate_y]]
        set count [expr {int(ceil($best_distance / $trunk_spacing))}]
        for {set k 1} {$k < $count} {incr k} {
            set net [new_trunk_buffer clock_trunk_${region}_gate_feed_${cluster}_$k \
                {*}[point_along $path [expr {$k * $best_distance / $count}]] $net]
        }
        set net [new_trunk_buffer clock_trunk_${region}_gates_$cluster $gate_x $gate_y $net]
        lappend gate_groups($region) [list $net $members]
        puts [format "region %-6s gate cluster %d: %d gates fed from %s, %.0f um, %d repeaters" \
            $region $cluster [llength $members] [$best_inst getName] $best_distance [expr {$count - 1}]]
    }
    puts "region $region: $large_count large gates alone, [llength $small] small gates in $cluster_count clusters"
}

# ------------------------------------------------------------------------------
# Local target taps
# ------------------------------------------------------------------------------
# A build whose read paths leave no room for skew inside a read port
# (local_target_taps in its settings) gives each SRAM read port a tap of its
# own beside its region's tap buffer, for the port's capture registers and
# the macro's clock pin. The registers then share one small tree, and once
# it is built the clock pin moves up to the tree's root, ahead of them, for
# the pads below to set. pass_sched's leaf gets a tap of its own too,
# so that the balance below sets it against the array's gated branch.
set port_taps {}
set local_taps [expr {[info exists local_target_taps] && $local_target_taps}]
if {$local_taps} {
    source [file join $flow_dir local_skew.tcl]
    set tap_groups {}
    set local_iterms [dict create]
    foreach port [local_skew_read_ports] {
        lassign $port inst_name clock_pin registers
        set clock_iterm [[$block findInst $inst_name] findITerm [lindex [split $clock_pin /] end]]
        set register_iterms [lmap register $registers {[$block findInst $register] findITerm CLK}]
        lappend tap_groups [list port_[llength $tap_groups] $clock_iterm $register_iterms \
            [inst_center [$block findInst $inst_name]]]
    }
    set leaf_iterms {}
    foreach inst [$block getInsts] {
        if {[string match $local_skew_leaf_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend leaf_iterms [$inst findITerm CLK]
        }
    }
    lappend tap_groups [list leaf "" $leaf_iterms [mean_place $leaf_iterms]]

    # The taps of a region hang on one buffer beside the region's tap
    # buffer, which keeps the feed within the fanout limit. The taps' small
    # trees are the shallowest, so the extra stage takes the place of pads.
    set group_regions {}
    foreach group $tap_groups {
        lassign $group tag clock_iterm register_iterms place
        set region [sink_region {*}$place]
        lappend group_regions $region
        dict lappend local_iterms $region {*}$register_iterms
    }
    foreach region [lsort -unique $group_regions] {
        set feed_net [[[[$end_net($region) getFirstOutput] getInst] findITerm A] getNet]
        set local_feed($region) [new_trunk_buffer clock_trunk_${region}_local \
            {*}[mean_place [dict get $local_iterms $region]] $feed_net]
    }
    foreach group $tap_groups region $group_regions {
        lassign $group tag clock_iterm register_iterms place
        foreach iterm [concat $clock_iterm $register_iterms] {
            foreach other $regions {
                set sinks($other) [lsearch -all -inline -not -exact $sinks($other) $iterm]
            }
        }
        set net [new_trunk_buffer clock_trunk_${region}_$tag {*}[mean_place $register_iterms] $local_feed($region)]
        lappend port_taps [list $net $clock_iterm $register_iterms]
        puts [format "local target tap %s: %d registers%s from the %s feed" [$net getName] \
            [llength $register_iterms] [expr {$clock_iterm eq "" ? "" : " and [$clock_iterm getName]"}] $region]
    }
}

# ------------------------------------------------------------------------------
# Insertion trim of a grade
# ------------------------------------------------------------------------------
# A grade that takes a released revision's place at the top must keep that
# revision's insertion delay, so that the top's tree stays balanced. Its own
# tree can come out earlier; CLOCK_ROOT_PAD then names a buffer that is put
# between the clock port and the first trunk buffer, and delays every sink
# alike.
if {[info exists ::env(CLOCK_ROOT_PAD)] && $::env(CLOCK_ROOT_PAD) ne ""} {
    set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_PAD)]
    if {$root_master eq "NULL"} {
        error "no cell $::env(CLOCK_ROOT_PAD) for the root pad"
    }
    set first_input [[$block findInst clock_trunk_main_0] findITerm A]
    lassign [inst_center [$first_input getInst]] x y
    set pad_net [new_trunk_buffer clock_trunk_root_pad $x $y [$first_input getNet] $root_master]
    $first_input disconnect
    $first_input connect $pad_net
    puts "root pad $::env(CLOCK_ROOT_PAD) between the clock port and clock_trunk_main_0"
}

detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Sinks onto their taps
# ------------------------------------------------------------------------------
set tap_nets {}
foreach region $regions {
    foreach iterm $sinks($region) {
        $iterm disconnect
        $iterm connect $end_net($region)
    }
    lappend tap_nets [$end_net($region) getName]
    foreach group $gate_groups($region) {
        lassign $group net group_gates
        foreach iterm $group_gates {
            $iterm disconnect
            $iterm connect $net
        }
        lappend tap_nets [$net getName]
    }
}
foreach entry $port_taps {
    lassign $entry net clock_iterm register_iterms
    foreach iterm [concat $clock_iterm $register_iterms] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
}

# Gated clocks get a tree only if their nets are listed.
set gated_nets {}
foreach region $regions {
    foreach iterm $gates($region) {
        set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated_net ne "NULL"} {
            lappend gated_nets [$gated_net getName]
        }
    }
}
puts "gated clock nets: [llength $gated_nets]"

set ring_net [[$block findBTerm ring_clk] getNet]

# The tap nets stay free until their trees are built, since the tree builder
# skips a net that is dont_touch.
foreach inst $trunk_insts {
    set_dont_touch [get_cells [$inst getName]]
    set output_net [[$inst findITerm X] getNet]
    if {[$output_net getName] ni $tap_nets} {
        set_dont_touch [get_nets [$output_net getName]]
    }
}
set_routing_layers -clock $trunk_layers

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets [concat $tap_nets $gated_nets [list [$ring_net getName]]] \
    -sink_clustering_size $tree_cluster_size \
    {*}$tree_tool_args
report_cts -out_file [report_file 9_cts_tree.rpt]

# ------------------------------------------------------------------------------
# Fanout of the tree roots
# ------------------------------------------------------------------------------
# The tree builder can hang all leaf buffers of a small tap straight on the
# tap net (13 on the east tap), above the kit's fanout limit of 8. Such a
# net gets one more level: its loads, in order of x, are split into groups
# that each get an sg13g2_buf_8 at their centre.
set tree_max_fanout 8
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] <= $tree_max_fanout} {
        continue
    }
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set groups [expr {int(ceil([llength $loads] / double($tree_max_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] - load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set name clock_split_$split_count
        set inst [odb::dbInst_create $block $split_master $name]
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        set output_net [odb::dbNet_create $block ${name}_out]
        $output_net setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output_net
        incr split_count
    }
}
puts "clock nets split for fanout: $split_count buffers"

# ------------------------------------------------------------------------------
# Balance between taps
# ------------------------------------------------------------------------------
# Each tap net is a tree of its own, and the trees are not balanced against
# one another. The taps that end early get small buffers in front of their
# tap buffer, one at a time, until the middle of their sinks' arrival window
# comes within half a stage of the latest tap's.
proc tree_cell {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
          $name in $::clock_gate_masters}
}

# Clock pins of registers and macros below a net, through buffers and gates
proc tree_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend found [$iterm getName]
            }
        }
    }
    return $found
}

proc arrival_window {pins} {
    set earliest 1e9
    set latest 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    list $earliest $latest
}

# A build whose insertion delay is held to a reference balances the taps by
# their latest sinks instead (CLOCK_BALANCE = latest), so that no tap is
# padded past the latest sink of the tree.
set balance_latest [expr {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) eq "latest"}]

proc arrival_middle {pins} {
    lassign [arrival_window $pins] earliest latest
    if {$::balance_latest} {
        return $latest
    }
    expr {($earliest + $latest) / 2}
}

# Each read port's clock pin moves up to the shallowest net of its port's
# tree that can take one more load, ahead of the registers. Lower down, it
# would slow the registers of the leaf that it joins.
foreach entry $port_taps {
    lassign $entry net clock_iterm register_iterms
    if {$clock_iterm eq ""} {
        continue
    }
    set nets [list $net]
    set target ""
    while {$target eq "" && [llength $nets] > 0} {
        set nets [lassign $nets candidate]
        set loads [lmap iterm [$candidate getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] < $tree_max_fanout} {
            set target $candidate
            break
        }
        foreach iterm $loads {
            set output [[$iterm getInst] findITerm X]
            if {[tree_cell [$iterm getInst]] && $output ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    if {$target eq ""} {
        error "no net of [$net getName] can take the clock pin of [[$clock_iterm getInst] getName]"
    }
    set leaf [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $target
    puts "local target tap [$net getName]: clock pin moved from [$leaf getName] to [$target getName]"
}

set tap_sinks [dict create]
foreach net_name $tap_nets {
    dict set tap_sinks $net_name [tree_sinks [$block findNet $net_name]]
}

foreach inst $trunk_insts {
    unset_dont_touch [get_cells [$inst getName]]
    unset_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
}

# The placement estimate puts the long trunk legs about 0.25 ns later than
# extraction does, against 0.08 ns on the short ones, so the taps are
# balanced on a first global route instead.
global_route -allow_congestion
estimate_parasitics -global_routing

set pad_master [[ord::get_db] findMaster $pad_cell]
set pad_delay 0.10
set balance_rounds 4
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set target 0.0
    foreach net_name $tap_nets {
        set middle($net_name) [arrival_middle [dict get $tap_sinks $net_name]]
        set target [expr {max($target, $middle($net_name))}]
    }
    set changed 0
    global_route -start_incremental
    foreach net_name $tap_nets {
        # Whole pads only, so that no tap overtakes the target and lifts it.
        set deficit [expr {$target - $middle($net_name)}]
        set count [expr {int(floor($deficit / $pad_delay))}]
        if {$count == 0 && $deficit > $pad_delay / 2} {
            set count 1
        }
        set added($net_name) $count
        set tap_inst [[[$block findNet $net_name] getFirstOutput] getInst]
        lassign [inst_center $tap_inst] x y
        for {set k 0} {$k < $count} {incr k} {
            set input [$tap_inst findITerm A]
            set pad_net [new_trunk_buffer clock_pad_${round}_${k}_[$tap_inst getName] \
                $x $y [$input getNet] $pad_master]
            $input disconnect
            $input connect $pad_net
            incr changed
        }
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    puts [format "balance round %d: target %.3f ns, %d buffers added" $round $target $changed]
    if {$changed == 0} {
        break
    }

    # The delay of one pad, from what this round gained
    set gained 0.0
    set pads 0
    foreach net_name $tap_nets {
        if {$added($net_name) > 0} {
            set gained [expr {$gained + [arrival_middle [dict get $tap_sinks $net_name]] - $middle($net_name)}]
            incr pads $added($net_name)
        }
    }
    set pad_delay [expr {max(0.03, $gained / $pads)}]
}

# ------------------------------------------------------------------------------
# Local clock targets of a fast grade
# ------------------------------------------------------------------------------
# A grade whose wall is the SRAM read path (LOCAL_CLOCK_TARGETS = 1) holds
# each read port's capture registers 0 to +0.1 ns after the macro's clock
# pin (flow/local_skew.tcl). The tree clocks the macros at a leaf level like
# any register, so a read port whose registers come too late gets pads in
# front of its clock pin, beside its registers, one a round, until the middle
# of their offsets comes within half a pad of the window's middle. A pad of
# sg13g2_buf_4 there gave 0.131 ns on a global route, more than the window
# is wide, so one a round keeps a port from overshooting.
set local_targets [expr {[info exists ::env(LOCAL_CLOCK_TARGETS)] && $::env(LOCAL_CLOCK_TARGETS) eq "1"}]
if {$local_targets} {
    source [file join $flow_dir local_skew.tcl]
    set macro_pad_master [[ord::get_db] findMaster sg13g2_buf_4]
    set macro_pad_delay 0.13
    lassign $local_skew_macro_window window_low window_high
    # The extracted layout of the first grade run read the offsets about
    # 0.02 ns later than the global route here, so the pads aim that much
    # below the window's middle.
    set window_middle [expr {($window_low + $window_high) / 2 - 0.02}]
    # A build whose read ports have trees of their own sets its aim in its
    # settings (local_target_aim), from what its own layouts moved between
    # this point and the end of the stage.
    if {[info exists local_target_aim]} {
        set window_middle $local_target_aim
    }

    proc read_port_offset {port} {
        lassign $port inst_name clock_pin registers
        set arrivals [lmap register $registers {local_skew_arrival $register/CLK}]
        expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 -
              [local_skew_arrival $clock_pin]}
    }

    for {set round 1} {$round <= 4} {incr round} {
        set changed 0
        set before [dict create]
        global_route -start_incremental
        foreach port [local_skew_read_ports] {
            lassign $port inst_name clock_pin registers
            set offset [read_port_offset $port]
            dict set before $clock_pin [list $offset 0]
            set count [expr {min(1, int(floor(($offset - $window_middle) / $macro_pad_delay + 0.5)))}]
            # A port with a tree of its own takes a pad once it nears the
            # window's upper edge, since its tree's cells can then set it
            # later again.
            if {$count <= 0 && $local_taps && $offset > $window_high - 0.02} {
                set count 1
            }
            if {$count <= 0} {
                continue
            }
            lassign [mean_place [lmap register $registers {[$block findInst $register] findITerm CLK}]] x y
            set clock_iterm [[$block findInst $inst_name] findITerm [lindex [split $clock_pin /] end]]
            set tag [string map {[ _ ] _ . _ / _ \\ {}} $clock_pin]
            for {set k 0} {$k < $count} {incr k} {
                set pad_net [new_trunk_buffer clock_macro_${round}_${k}_$tag $x $y \
                    [$clock_iterm getNet] $macro_pad_master]
                $clock_iterm disconnect
                $clock_iterm connect $pad_net
            }
            dict set before $clock_pin [list $offset $count]
            incr changed $count
        }
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        puts [format "read port round %d: %d pads added" $round $changed]
        if {$changed == 0} {
            break
        }
        # The delay of one pad, from what this round moved
        set moved 0.0
        set pads 0
        foreach port [local_skew_read_ports] {
            set clock_pin [lindex $port 1]
            lassign [dict get $before $clock_pin] offset count
            if {$count > 0} {
                set moved [expr {$moved + $offset - [read_port_offset $port]}]
                incr pads $count
            }
        }
        set macro_pad_delay [expr {max(0.03, $moved / $pads)}]
        puts [format "read port round %d: %.3f ns a pad" $round $macro_pad_delay]
    }

    # A pad moves a port by more than the window is wide, so the last pad of
    # each padded port is then trimmed by its cell: each candidate is tried
    # in its place and the one that brings the port's offsets nearest the aim
    # stays. The buffers' delays here do not follow their drive strength
    # (sg13g2_buf_4 was slower than buf_1, buf_2 and buf_8 at a macro clock
    # pin), so every candidate is measured rather than ranked.
    set pad_candidates {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1}

    # The candidate that brings a port nearest the aim, left in place
    proc trim_pad {port pad} {
        set best [[$pad getMaster] getName]
        set best_error [expr {abs([read_port_offset $port] - $::window_middle)}]
        set tried {}
        foreach candidate $::pad_candidates {
            $pad swapMaster [[ord::get_db] findMaster $candidate]
            set offset [read_port_offset $port]
            lappend tried [format "%s %+.3f" $candidate $offset]
            if {abs($offset - $::window_middle) < $best_error - 1e-6} {
                set best $candidate
                set best_error [expr {abs($offset - $::window_middle)}]
            }
        }
        $pad swapMaster [[ord::get_db] findMaster $best]
        puts [format "read port trim: %s pad %s (%s)" [lindex $port 1] $best [join $tried ", "]]
        return $best_error
    }

    global_route -start_incremental
    foreach port [local_skew_read_ports] {
        lassign $port inst_name clock_pin registers
        set clock_iterm [[$block findInst $inst_name] findITerm [lindex [split $clock_pin /] end]]
        set driver [[$clock_iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_macro_* [[$driver getInst] getName]]} {
            continue
        }
        set pad [$driver getInst]
        set error [trim_pad $port $pad]
        # A port still off the aim by more than 0.015 ns gets its pad moved
        # away from the macro, which adds wire between pad and clock pin: on
        # the first grade layout 30 um moved a buf_1 pad's port by 0.02 ns and
        # 60 um by 0.05 ns. Places and cells are compared on placement
        # estimates, and the change from the present one is added to the
        # global route figure.
        set offset [read_port_offset $port]
        if {$offset - $window_middle > 0.015} {
            estimate_parasitics -placement
            set reference [read_port_offset $port]
            set start_master [$pad getMaster]
            lassign [$pad getLocation] pad_x pad_y
            lassign [$clock_iterm getAvgXY] - pin_x pin_y
            set direction [expr {$pad_y >= $pin_y ? 1 : -1}]
            set best [list [expr {abs($offset - $window_middle)}] 0 [$start_master getName]]
            foreach distance {15 30 45 60 90 120} {
                $pad setLocation $pad_x [expr {$pad_y + $direction * [to_dbu $distance]}]
                estimate_parasitics -placement
                foreach candidate [lrange $pad_candidates 0 end-1] {
                    $pad swapMaster [[ord::get_db] findMaster $candidate]
                    set predicted [expr {$offset + [read_port_offset $port] - $reference}]
                    if {abs($predicted - $window_middle) < [lindex $best 0] - 1e-6} {
                        set best [list [expr {abs($predicted - $window_middle)}] $distance $candidate $predicted]
                    }
                }
            }
            lassign $best - distance candidate predicted
            $pad setLocation $pad_x [expr {$pad_y + $direction * [to_dbu $distance]}]
            $pad swapMaster [[ord::get_db] findMaster $candidate]
            if {$distance > 0} {
                puts [format "read port trim: %s pad %s moved %d um from the macro, %+.3f ns expected" \
                    $clock_pin $candidate $distance $predicted]
            }
            estimate_parasitics -global_routing
            set error [expr {abs([read_port_offset $port] - $window_middle)}]
        }
        # A port still later than the aim by more than a fifth of the window
        # gets a second pad, trimmed the same way, which stays only if it
        # brings the port nearer.
        if {[read_port_offset $port] - $window_middle > ($window_high - $window_low) / 5} {
            lassign [inst_center [$driver getInst]] x y
            set tag [string map {[ _ ] _ . _ / _ \\ {}} $clock_pin]
            set feed_net [$clock_iterm getNet]
            set second_net [new_trunk_buffer clock_macro_trim_$tag $x $y $feed_net $macro_pad_master]
            $clock_iterm disconnect
            $clock_iterm connect $second_net
            set second [[$second_net getFirstOutput] getInst]
            if {[trim_pad $port $second] >= $error} {
                $clock_iterm disconnect
                $clock_iterm connect $feed_net
                [$second findITerm A] disconnect
                [$second findITerm X] disconnect
                set trunk_insts [lsearch -all -inline -not -exact $trunk_insts $second]
                odb::dbInst_destroy $second
                odb::dbNet_destroy $second_net
                puts "read port trim: $clock_pin second pad taken out again"
            }
        }
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing

    # Where each port has a tree of its own (local target taps), the cells
    # of that tree are the last, finer step: all of them take the one
    # buffer size that brings the registers nearest the aim. A pad moves a
    # port by more than the window is wide, so a port that took none can
    # still stand near the window's upper edge.
    if {$local_taps} {
        foreach port [local_skew_read_ports] {
            lassign $port inst_name clock_pin registers
            set root ""
            foreach entry $port_taps {
                set clock_iterm [lindex $entry 1]
                if {$clock_iterm ne "" && [$clock_iterm getName] eq $clock_pin} {
                    set root [lindex $entry 0]
                }
            }
            if {$root eq "" || abs([read_port_offset $port] - $window_middle) < 0.01} {
                continue
            }
            set cells {}
            set nets [list $root]
            while {[llength $nets] > 0} {
                set nets [lassign $nets net]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || ![tree_cell $inst] || [string match clock_* [$inst getName]]} {
                        continue
                    }
                    lappend cells $inst
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
            if {[llength $cells] == 0} {
                continue
            }
            set masters [lmap inst $cells {[$inst getMaster] getName}]
            set best [list [expr {abs([read_port_offset $port] - $window_middle)}] ""]
            set tried {}
            foreach candidate [lrange $pad_candidates 0 end-1] {
                foreach inst $cells {
                    $inst swapMaster [[ord::get_db] findMaster $candidate]
                }
                set offset [read_port_offset $port]
                lappend tried [format "%s %+.3f" $candidate $offset]
                if {abs($offset - $window_middle) < [lindex $best 0] - 1e-6} {
                    set best [list [expr {abs($offset - $window_middle)}] $candidate]
                }
            }
            foreach inst $cells master $masters {
                set name [expr {[lindex $best 1] eq "" ? $master : [lindex $best 1]}]
                $inst swapMaster [[ord::get_db] findMaster $name]
            }
            puts [format "read port tree trim: %s, %d cells %s (%s)" $clock_pin [llength $cells] \
                [expr {[lindex $best 1] eq "" ? "kept" : "to [lindex $best 1]"}] [join $tried ", "]]
        }
    }
}

restore_regions
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
}

# The long legs of the trunk get double width and spacing, for half the
# resistance and less coupling from their neighbours.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $trunk_insts {
    set net_name [[[$inst findITerm X] getNet] getName]
    if {[string match clock_trunk_* $net_name] && $net_name ni $tap_nets} {
        assign_ndr -ndr clock_trunk -net $net_name
    }
}

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists.
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC_FUNC)
set_mode shift
read_constraints $::env(SDC_SHIFT)
set_mode func

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_region_groups
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Late arrivals at the slow corner, on placement estimates, which put the
# long trunk legs a little later than extraction does
estimate_parasitics -placement
set clock_report {}
lappend clock_report [format "%-30s %6s %9s %9s %9s" tap sinks "tap (ns)" "first" "last"]
foreach net_name $tap_nets {
    set pins [dict get $tap_sinks $net_name]
    lassign [arrival_window $pins] earliest latest
    set tap_arrival [get_property [get_pins [[[$block findNet $net_name] getFirstOutput] getName]] arrival_max_rise]
    lappend clock_report [format "%-30s %6d %9.3f %9.3f %9.3f" $net_name [llength $pins] \
        $tap_arrival $earliest $latest]
}
with_output_to_variable latency_report {
    report_clock_latency -scenes slow
    report_clock_skew -scenes slow
}
lappend clock_report $latency_report
set report [open [report_file 9_cts_clock.rpt] w]
foreach line $clock_report {
    puts $line
    puts $report $line
}
close $report

foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set mode [lindex {func shift} [string match shift_* $scene_name]]
    puts [format "%-6s %-11s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns" $mode $scene_name \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}

# The local targets are judged on a global route, as the pads were set.
if {$local_targets} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    lassign [local_skew_measure] local_lines local_failures
    set report [open [report_file 9_cts_local_skew.rpt] w]
    foreach line $local_lines {
        puts "local skew: $line"
        puts $report $line
    }
    close $report
    foreach failure $local_failures {
        check_fail "local clock target: $failure"
    }
}

check_cells_placed
finish_stage 9_cts
