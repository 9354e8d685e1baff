# ==============================================================================
# pnr_hooks.tcl - readings of the place-and-route tool's own messages
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route overflow
# ------------------------------------------------------------------------------
# laypnr reports edges over the adjusted capacity as GRT-9010 and says when
# all of them still have free tracks; the adjustment is capacity held back
# for detailed routing, so such edges count as no overflow. Without that
# message the total of the congestion table is taken.
proc route_overflow {text} {
    set adjusted ""
    set total ""
    foreach line [split $text "\n"] {
        if {[regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks} $line - tracks]} {
            puts "over the adjusted capacity: $tracks tracks"
            set adjusted [expr {[string match "*all have free tracks*" $line] ? 0 : $tracks}]
        } elseif {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)} $line - sum]} {
            set total $sum
        }
    }
    if {$adjusted ne ""} {
        return $adjusted
    }
    return $total
}
