# ==============================================================================
# synth.tcl - gatesyn synthesis at the slow corner
# ==============================================================================

set top     $::env(DESIGN)
set layers  $::env(LAYERS_PER_PASS)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The cell library is read first because it sets the time and load units.
read_liberty $::env(PDK_LIB_SLOW)
foreach sram_lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $sram_lib
}
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS)

# Every flop left to the mapper has a scan twin (dfrbp, dfrbpq), because the
# layout swaps them in place. The only latch kept is the lockup latch, and the
# only clock gate the one with a test enable.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_fill_*
  sg13g2_decap_*
  sg13g2_antennanp
  sg13g2_sdf*
  sg13g2_dlhq_1
  sg13g2_dlhr_1
  sg13g2_dlhrq_1
  sg13g2_dllr_1
  sg13g2_lgcp_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
# Registers keep their RTL names and polarity, and none is merged or dropped
# for being constant after reset, so that register-by-register checks of the
# netlist against the RTL pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n ring_rst_n}

# Module borders are kept only as name prefixes for the unit count and for
# placement by unit. Logic is still optimized across them.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Read and constrain
# ------------------------------------------------------------------------------
read_slang -top $top -G LAYERS_PER_PASS=$layers {*}$::env(RTL_FILES)

set sdc_dir [file dirname [file normalize $::env(SDC_FUNC)]]
read_sdc -read_dir /opt/signoff -read_dir $sdc_dir $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Synthesize
# ------------------------------------------------------------------------------
synthesize -stages $::env(SYNTH_STAGES)

report_results                                  > $reports/results.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
report_wns                                      > $reports/wns.txt
report_checks -unconstrained -path_count 5      > $reports/unconstrained.txt
report_cell_usage                               > $reports/usage.txt

write_netlist -flat -paths $netlist

# ------------------------------------------------------------------------------
# Cells and area by unit
# ------------------------------------------------------------------------------
# Taken from the usage report: each module's own cells, and its submodules with
# their counts. A cell belongs to the nearest enclosing unit module. Macros are
# left out, and buffers and ties are counted apart as well.
set unit_of {
  bfly_array  bfly_array
  xbar_rd     xbars
  xbar_wr     xbars
  bank_port   bank_ports
  loader      loader_intakes
  ct_intake   loader_intakes
  wt_intake   loader_intakes
  pass_sched  pass_sched
  fold_unit   fold_unit
  syn_out     syn_out
  ring_node   ring_cfg
  cfg_regs    ring_cfg
  core_status ring_cfg
}

set own_cells   [dict create]
set own_area    [dict create]
set own_buffers [dict create]
set children    [dict create]
set module ""
set in_submodules 0
set usage [open $reports/usage.txt]
while {[gets $usage line] >= 0} {
  if {[regexp {^=== (.+) ===} $line -> heading]} {
    set module [expr {[string match "* *" $heading] ? "" : $heading}]
    set in_submodules 0
    if {$module ne ""} {
      dict set children    $module {}
      dict set own_cells   $module 0
      dict set own_area    $module 0.0
      dict set own_buffers $module 0
    }
  } elseif {$module eq ""} {
    continue
  } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
    set in_submodules 1
  } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
    dict lappend children $module [list $child $count]
  } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell]} {
    if {$cell eq "cells" || [string match RM_* $cell]} {
      continue
    }
    dict incr own_cells $module $count
    dict set own_area $module [expr {[dict get $own_area $module] + $area}]
    if {[regexp {^sg13g2_(buf|tie)} $cell]} {
      dict incr own_buffers $module $count
    }
  }
}
close $usage

proc unit_name {module default} {
  global unit_of
  regsub {(__|\$).*$} $module {} base
  if {[dict exists $unit_of $base]} {
    return [dict get $unit_of $base]
  }
  return $default
}

proc add_unit {module copies unit} {
  global own_cells own_area own_buffers children unit_cells unit_area unit_buffers
  set unit [unit_name $module $unit]
  dict incr unit_cells   $unit [expr {$copies * [dict get $own_cells $module]}]
  dict incr unit_buffers $unit [expr {$copies * [dict get $own_buffers $module]}]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $copies * [dict get $own_area $module]}]
  foreach entry [dict get $children $module] {
    lassign $entry child count
    add_unit $child [expr {$copies * $count}] $unit
  }
}

set unit_list {bfly_array xbars bank_ports loader_intakes pass_sched fold_unit syn_out ring_cfg top_and_sync}
set unit_cells   [dict create]
set unit_buffers [dict create]
set unit_area    [dict create]
foreach unit $unit_list {
  dict set unit_cells   $unit 0
  dict set unit_buffers $unit 0
  dict set unit_area    $unit 0.0
}
add_unit $top 1 top_and_sync

set table [open $reports/units.txt w]
puts $table "LAYERS_PER_PASS $layers (cells and area without macros)"
puts $table [format "%-16s %8s %8s %12s" unit cells buf_tie area_um2]
set total_cells   0
set total_buffers 0
set total_area    0.0
foreach unit $unit_list {
  set cells   [dict get $unit_cells $unit]
  set buffers [dict get $unit_buffers $unit]
  set area    [dict get $unit_area $unit]
  puts $table [format "%-16s %8d %8d %12.1f" $unit $cells $buffers $area]
  incr total_cells   $cells
  incr total_buffers $buffers
  set total_area [expr {$total_area + $area}]
}
puts $table [format "%-16s %8d %8d %12.1f" total $total_cells $total_buffers $total_area]
close $table
