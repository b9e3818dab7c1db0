# ----------------------------------------------------------------------------
# place.tcl    Global placement, scan stitch, repair and legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_stage $results_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Every port gets its own buffer, which sign-off asks for
buffer_ports -buffer_cell $port_buffer_cell

# A first placement with free pins lets the pins follow their logic
global_placement -skip_io -density $place_density -random_seed $place_seed
place_pins_by_edge
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join $flow_dir scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
write_db  $results_dir/3_place.odb
write_def $results_dir/3_place.def
