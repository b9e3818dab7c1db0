# ----------------------------------------------------------------------------
# eco_options.tcl    laypnr's own repair options for the ECO rounds
# ----------------------------------------------------------------------------

# Hold repair with delay cells, without moving cells or the clock tree.
# Without -hold_missed_only laypnr also pads the ends that already meet the
# margin: on run 004 it put 162 delay cells in for one end 0.01 ps under it.
set eco_hold_repair_options {-hold_missed_only -skip_cell_moves -skip_last_gasp}
