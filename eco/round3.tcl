# ----------------------------------------------------------------------------
# round3.tcl    Hold repair at the fast corner
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

# The scan enable is left free, as in the flow's own hold repair, so that
# the shift paths between scan flip-flops are repaired too
eco_load $eco_start 1
eco_summary before
set before [cell_snapshot]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Ends under the hold margin get delay cells or larger loads, and setup
# keeps its own margin
remove_fillers
global_route -start_incremental
if {[worst_hold] < $hold_margin} {
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $revision_setup_margin {*}$eco_hold_repair_options
  set_dont_use $hold_delay_cells
}

set changed [changed_cells $before]
puts "ECO cells to place and route [llength $changed]"
place_and_route_changes $changed
filler_placement $filler_cells
global_connect
check_placement

write_changes $before $eco_results/changes.tsv
write_round
eco_summary after
require_hold
