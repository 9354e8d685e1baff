# ==============================================================================
# exception_endpoints.tcl - endpoints covered by each timing exception
# ==============================================================================

set mode     $::env(EXCEPTION_MODE)
set sdc_file [file normalize $::env(EXCEPTION_SDC)]
set out_file $::env(EXCEPTION_OUT)

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------
read_liberty $::env(PDK_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
    read_liberty $lib
}
read_db $::env(EXCEPTION_ODB)
read_spef $::env(EXCEPTION_SPEF)

# ------------------------------------------------------------------------------
# Exception capture
# ------------------------------------------------------------------------------
# Each exception command is recorded with the constraint line that called it.
# False paths, multicycle paths and clock groups are held back until their
# endpoints are counted, because once applied they hide the paths they cut.
set watched  {set_false_path set_multicycle_path set_max_delay set_min_delay
              set_clock_groups set_case_analysis set_disable_timing}
set deferred {set_false_path set_multicycle_path set_clock_groups}
set exceptions {}

proc constraint_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
            return "[file tail [dict get $frame file]]:[dict get $frame line]"
        }
    }
    error "exception called from outside a constraint file"
}

proc record_exception {command arguments} {
    lappend ::exceptions [list $command [constraint_line] $arguments]
    if {$command ni $::deferred} {
        uplevel 2 [list original_$command {*}$arguments]
    }
}

foreach command $watched {
    rename $command original_$command
    proc $command {args} "record_exception $command \$args"
}

set ::clock_tree_built 1
source $sdc_file

# ------------------------------------------------------------------------------
# Endpoint count
# ------------------------------------------------------------------------------
proc path_filter {arguments} {
    set filter {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr index]]
        } elseif {$word in {-comment -name}} {
            incr index
        }
    }
    return $filter
}

proc clock_name {clock} {
    if {$clock in {NULL {}}} {
        return none
    }
    get_name $clock
}

# Distinct endpoint pins of every path, early or late, that the filter selects,
# with the launch and capture clocks of each.
proc covered_endpoints {line filter} {
    set pins {}
    set pairs {}
    foreach end [find_timing_paths -path_delay min_max {*}$filter -group_path_count 100000000 \
                     -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set pair "[clock_name [get_property $end startpoint_clock]]>[clock_name [$end target_clk]]"
        if {![dict exists $pins $pin]} {
            puts $::endpoint_out [join [list $::mode $line $pin $pair [$end check_role]] \t]
        }
        dict set pins $pin 1
        dict set pairs $pair $pin 1
    }
    set counts [lmap pair [lsort [dict keys $pairs]] { format %s:%d $pair [dict size [dict get $pairs $pair]] }]
    list [dict size $pins] [join $counts ,]
}

# Objects named by each option, as the constraint resolved them
proc object_summary {arguments} {
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {![regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            continue
        }
        set objects [lindex $arguments [incr index]]
        set kinds {}
        foreach object $objects {
            dict incr kinds [string tolower [sta::object_type $object]]
        }
        set named [lmap object $objects { get_full_name $object }]
        set counts [lmap kind [dict keys $kinds] { format "%d %s" [dict get $kinds $kind] $kind }]
        if {[llength $objects] <= 2} {
            lappend words "$word [join $counts ,] ([join $named {, }])"
        } else {
            lappend words "$word [join $counts ,]"
        }
    }
    join $words "; "
}

set out [open $out_file w]
set endpoint_out [open [file rootname $out_file].endpoints.tsv w]
puts $out [join {mode command line endpoints clocks objects} \t]
puts $endpoint_out [join {mode line endpoint clocks check} \t]

foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command in {set_case_analysis set_disable_timing}} {
        set count -
        set pairs -
    } else {
        set filter [path_filter $arguments]
        if {![llength $filter]} {
            error "$line: $command names no -from, -through or -to"
        }
        lassign [covered_endpoints $line $filter] count pairs
    }
    if {$command eq "set_case_analysis"} {
        set objects "[lindex $arguments 0] on [join [lmap object [lindex $arguments 1] { get_full_name $object }] {, }]"
    } else {
        set objects [object_summary $arguments]
    }
    puts $out [join [list $mode $command $line $count $pairs $objects] \t]
}

# ------------------------------------------------------------------------------
# Held-back exceptions
# ------------------------------------------------------------------------------
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command in $deferred} {
        original_$command {*}$arguments
    }
}

# A hold-only false path must leave no early path behind, and a delay bound
# must turn every late path that it covers into a bounded one.
set failed 0
foreach exception $exceptions {
    lassign $exception command line arguments
    set filter [path_filter $arguments]
    if {$command eq "set_false_path" && "-hold" in $arguments} {
        set left [llength [find_timing_paths -path_delay min {*}$filter -group_path_count 100000000]]
        if {$left} {
            puts "$line: $left early paths left after the false path"
            set failed 1
        }
    } elseif {$command eq "set_max_delay"} {
        foreach end [find_timing_paths -path_delay max {*}$filter -group_path_count 100000000] {
            if {![$end is_path_delay]} {
                puts "$line: [get_full_name [$end pin]] is not bounded by the delay limit"
                set failed 1
            }
        }
    }
}
close $out
close $endpoint_out

if {$failed} {
    error "exceptions of mode $mode do not take effect as recorded"
}
puts "exceptions $mode: [llength $exceptions] recorded in $out_file"
