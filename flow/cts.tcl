# ----------------------------------------------------------------------------
# cts.tcl    Clock trees, early macro clocks, timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_stage $results_dir/3_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Each macro's gate is sized up, because an x1 gate takes 200 ps to drive
# the macro's clock pin at the slow corner
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "macro [$inst getName] is not clocked through its own clock gate"
  }
  $gate swapMaster [$db findMaster $macro_gate_cell]
  lappend macro_pins [get_pins [$inst getName]/clk]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The macros' clock pins are built early, which gives the decode stage that
# time and meets the macros' input hold without hold buffers
set_clock_latency -$macro_clock_lead $macro_pins

# The registers that the command inputs reach through the bank select and the
# credit check, and those that take the free port's ready, are built late.
# Those paths are the longest from any port, and in run 005 the paths that
# start at these registers had 73 ps or more to spare.
set late_pins {}
foreach pattern $late_clock_registers {
  foreach cell [get_cells $pattern] {
    lappend late_pins [get_pins [get_full_name $cell]/CLK]
  }
}
if {[llength $late_pins] == 0} {
  error "no register matches $late_clock_registers"
}
set_clock_latency $late_clock_delay $late_pins

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance {*}$::env(CTS_ARGS)
unset_clock_latency $macro_pins
unset_clock_latency $late_pins
set_propagated_clock [all_clocks]
source [file join $flow_dir scan_reorder.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set register_sum [dict create]
set register_count [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {!([string match DFF* $master_name] || [string match SDF* $master_name])
      || ![regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    continue
  }
  if {![dict exists $register_sum $bank]} {
    dict set register_sum $bank 0.0
  }
  dict incr register_count $bank
  dict set register_sum $bank [expr {[dict get $register_sum $bank] + [pin_arrival $inst CLK]}]
}

set report [open $results_dir/macro_clocks.txt w]
puts $report [format "%-44s %10s %10s %8s" macro registers macro lead]
set worst_lead 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  set register_arrival [expr {[dict get $register_sum $bank] / [dict get $register_count $bank]}]
  set macro_arrival [pin_arrival $inst clk]
  set lead [expr {$register_arrival - $macro_arrival}]
  set worst_lead [expr {min($worst_lead, $lead)}]
  puts $report [format "%-44s %10.1f %10.1f %8.1f" [$inst getName] $register_arrival $macro_arrival $lead]
}
close $report
puts [format "Macro clock lead  %10.1f ps at the least, aim %.1f" $worst_lead $macro_clock_lead]

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $results_dir/cts.rpt
report_clock_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
write_db  $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
