# ==============================================================================
# endpoint_paths.tcl - full path reports for listed endpoints
# ==============================================================================

set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set side   $::env(PATHS_SIDE)

# ------------------------------------------------------------------------------
# Routed design at one corner
# ------------------------------------------------------------------------------
set corner_key [string toupper $corner]
read_liberty $::env(PDK_LIB_$corner_key)
foreach lib $::env(SRAM_LIBS_$corner_key) {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
source $::env(PATHS_SDC)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set delay [expr {$side eq "setup" ? "max" : "min"}]
set listed [open $::env(PATHS_LIST)]
set out $::env(PATHS_OUT)
file delete $out
set count 0

while {[gets $listed line] >= 0} {
    lassign [split $line \t] listed_mode listed_corner listed_side pin
    if {$listed_mode ne $mode || $listed_corner ne $corner || $listed_side ne $side} {
        continue
    }
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
        error "endpoint $pin not found"
    }
    with_output_to_variable text {
        report_checks -path_delay $delay -to $found -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4
    }
    if {![string match "*Startpoint:*" $text]} {
        error "no $delay path to $pin"
    }
    set handle [open $out a]
    puts $handle $text
    close $handle
    incr count
}
close $listed

if {!$count} {
    set handle [open $out w]
    close $handle
}
puts "paths $mode $corner $side: $count reported in $out"
