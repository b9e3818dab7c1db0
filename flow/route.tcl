# ----------------------------------------------------------------------------
# route.tcl    Detailed route on M2 to M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results_dir/5_1_global_route.odb
set_propagated_clock [all_clocks]

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -output_drc $results_dir/route_drc.rpt
global_connect

write_db $results_dir/5_2_route.odb
