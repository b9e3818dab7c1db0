# ----------------------------------------------------------------------------
# report.tcl    Slack of one layout in one mode, by corner
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

# The SDC of the mode comes from the environment, and holds the scan enable
# as that mode does
eco_load $eco_start 0
eco_summary $::env(ECO_LABEL)
