# ----------------------------------------------------------------------------
# route.tcl    Detailed route on M1 to M7, repair on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results_dir/5_1_global_route.odb
set_propagated_clock [all_clocks]

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $results_dir/route_drc.rpt

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The estimates of the earlier stages leave a few ends a little short. They
# are repaired on extracted wires, and only the nets touched are routed anew.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_route.spef
read_spef  $results_dir/5_route.spef
global_route -start_incremental
repair_timing -setup -setup_margin 0
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 0
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $results_dir/route_drc.rpt
global_connect
check_antennas -report_file $results_dir/antenna.rpt

write_db      $results_dir/5_route.odb
write_def     $results_dir/5_route.def
write_verilog -remove_cells $tap_cell $results_dir/5_route.v
