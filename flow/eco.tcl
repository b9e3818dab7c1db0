# ----------------------------------------------------------------------------
# eco.tcl    Closing timing ECO on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results_dir/5_2_route.odb

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# The budgets are read again on extracted wires, and the SPEF again after
# them, because a load set after the SPEF is timed wrongly until then
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_2_route.spef
read_spef  $results_dir/5_2_route.spef
reload_constraints
read_spef  $results_dir/5_2_route.spef

puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the nets whose pins change are routed anew
global_route -start_incremental

# Hold buffers went in on estimated wires, and on extracted wires some ends
# keep far more hold slack than they need, while the same buffers cost them
# setup. On an end under the setup margin, the hold buffers in a chain at
# its data pin are taken out, the nearest first, while the hold slack left
# covers the hold margin, the ports' extra margin and the speed that the
# setup repair below may still give the path. Each buffer's delay is read
# from its own arrivals at the fast corner.
set unpadded 0
set unpad_floor [expr {$hold_margin + $port_hold_margin + $unpad_reserve}]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $eco_setup_margin] {
  set end_pin [get_property $path_end endpoint]
  if {[get_property $end_pin direction] ne "input"} {
    continue
  }
  set hold_slack [get_property $end_pin slack_min]
  set pin $end_pin
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set buffer [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $buffer]]
        || [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] != 1} {
      break
    }
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set delay [expr {max([get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $driver arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$hold_slack - $delay < $unpad_floor} {
      break
    }
    remove_buffers $buffer
    set hold_slack [expr {$hold_slack - $delay}]
    incr unpadded
  }
}
puts "Hold buffers taken out of ends under the setup margin: $unpadded"
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells

# ----------------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------------

# Repair takes SLVT cells wherever it sizes up, also on paths that end with
# far more slack than they need. Those go back to their LVT twin, which has
# the same footprint, so no wire changes. Registers, clock gates and the
# tree keep their cells.
proc lvt_twin {master_name} {
  if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
    return $twin
  }
  return ""
}

set recover_cells {}
foreach cell [get_cells *] {
  set master_name [get_property $cell ref_name]
  set twin [lvt_twin $master_name]
  if {$twin eq "" || [regexp {^(DFF|SDF|ICG|DLL)} $master_name] || [string match clk* [get_full_name $cell]]} {
    continue
  }
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  if {$worst >= $recover_slack && $worst < 1e8} {
    lappend recover_cells $cell $twin
  }
}

# The slacks are read before any swap, and a path may hold several of the
# swapped cells, so the reports below show what is left
set recovered 0
foreach {cell twin} $recover_cells {
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  incr recovered
}
puts "Threshold recovery: $recovered SLVT cells with $recover_slack ps or more of setup slack moved to LVT"
report_worst_slack -max
report_worst_slack -min

# A path that held several of the swapped cells can fall under the margin.
# Sizes and thresholds alone mend it, so no cell is added after the hold
# repair.
repair_timing -setup -setup_margin $eco_setup_margin -sequence "size vt_swap"
report_worst_slack -max
report_worst_slack -min

detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $results_dir/route_drc.rpt
global_connect
check_antennas -report_file $results_dir/antenna.rpt

write_db      $results_dir/5_route.odb
write_def     $results_dir/5_route.def
write_verilog -remove_cells $tap_cell $results_dir/5_route.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_route.spef
read_spef  $results_dir/5_route.spef
puts "After the ECO"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
