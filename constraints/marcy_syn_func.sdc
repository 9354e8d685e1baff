# ==============================================================================
# marcy_syn_func.sdc - functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# One core period. A speed grade's own mode file sets core_clk_period before
# it reads this one; the released revisions leave it unset and run at 8.70 ns.
# Every one-period bound below and in the common file follows it.
if {![info exists core_clk_period]} {
  set core_clk_period 8.70
}
set core_period $core_clk_period
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional operation holds test_mode low, so both reset synchronizers are in
# the reset path.
set_case_analysis 0 [get_ports test_mode]

# Functional operation holds scan_en low, so the array's clock gate follows its
# enable and the scan flip-flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] marcy_syn_common.sdc]

# ------------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ------------------------------------------------------------------------------
set sync_first [get_pins -hierarchical *sync_q1*/D]

# The two clocks are asynchronous in this mode. Every single-bit crossing lands
# on the first stage of a two-flop synchronizer, which is given one core period
# of wire and logic and no hold relation.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $sync_first
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first
set_false_path -hold -from [get_clocks ring_clk] -to $sync_first
set_false_path -hold -from [get_clocks core_clk] -to $sync_first

# Handshake data is loaded into the hold register before the request rises and
# is held until the acknowledge returns, so the capture register sees a stable
# value. The path gets the same bound as the request and no hold relation.
set hold_registers [get_cells -hierarchical *hold_q*]
set capture_pins   [get_pins -hierarchical *dst_data*/D]
set_max_delay $core_clk_period -ignore_clock_latency -from $hold_registers -to $capture_pins
set_false_path -hold -from $hold_registers -to $capture_pins

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set lockups [get_cells -quiet -hierarchical scan_lockup_*]

if {[llength $lockups] > 0} {
  set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]
  # A lockup latch (scan_lockup_*) sits where a chain passes from one clock to
  # the other. Its output reaches only the scan data pin of the next flop, which
  # is timed even with scan_en low, so in this mode the path crosses between
  # asynchronous clocks. It gets the crossing bound and no hold relation.
  set_max_delay $core_clk_period -ignore_clock_latency -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}
