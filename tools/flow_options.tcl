# ----------------------------------------------------------------------------
# flow_options.tcl    laypnr's own repair options, read by every stage
# ----------------------------------------------------------------------------

# Repair stops where 1% of the period costs more than this many percent of
# cell area. laypnr's default of about 1.2 left the port paths 20 to 46 ps
# short with 29,000 um2 of the core still free (RSZ-9933).
set_opt_config -area_per_period 10
