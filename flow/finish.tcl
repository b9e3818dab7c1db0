# ----------------------------------------------------------------------------
# finish.tcl    Fill, final views and timing on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results_dir/5_route.odb
set_propagated_clock [all_clocks]

# Decap cells after routing can break spacing to the wires, so only plain fill
filler_placement $filler_cells
global_connect
check_placement

# The views are written before extraction, which drops the router's patches
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $results_dir/6_final.v
write_sdc     $results_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The timer takes extracted parasitics only through a SPEF file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef  $results_dir/6_final.spef
reload_constraints 0
read_spef  $results_dir/6_final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
