# ==============================================================================
# marcy_syn_shift.sdc - scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The tester drives both clock pins from one 25 MHz source in phase, so the two
# clocks are timed together here, crossings included.
set core_period 40.0
set ring_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift holds test_mode high, so the reset pins of every register follow the
# reset ports directly and the tester controls them.
set_case_analysis 1 [get_ports test_mode]

# Shift holds scan_en high, so the chains shift and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# The bounds of one functional core period (reset ports) keep that period in
# this mode too. A speed grade's own mode file sets core_clk_period first; the
# released revisions leave it unset and keep 8.70 ns.
if {![info exists core_clk_period]} {
  set core_clk_period 8.70
}

source [file join [file dirname [info script]] marcy_syn_common.sdc]
