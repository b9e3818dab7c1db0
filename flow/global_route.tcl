# ----------------------------------------------------------------------------
# global_route.tcl    Global route, congestion, repair and antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results_dir/4_cts.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Lower layers lose capacity to pin access and the rails' vias
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
reload_constraints
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_route -congestion_report_file $results_dir/congestion.rpt

# ASAP7 has no antenna rules, so the check is expected to find nothing
if {[check_antennas -report_file $results_dir/antenna.rpt] > 0} {
  repair_antennas
  global_route -congestion_report_file $results_dir/congestion.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
write_db  $results_dir/5_1_global_route.odb
